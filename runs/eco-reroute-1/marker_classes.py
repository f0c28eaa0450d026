"""Classify the markers of a detailed-route report (the router's -output_drc
format) by type, layer and the nets they name, as used in
runs/eco-reroute-1.rst:

    python3 marker_classes.py REPORT ROUTED_NETS

ROUTED_NETS lists the nets that the route destroyed and routed again, one a
line. A marker is put on a routed net if it names one, else on a kept clock
net if it names a net whose name holds clk or clock. Each
marker must have a type, a srcs line and a bbox line; anything else stops
the script with an error.
"""
import collections
import re
import sys


def markers(path):
    text = open(path).read()
    parts = text.split("violation type: ")
    if parts[0].strip():
        sys.exit(f"marker_classes: unparsed text before the first marker in {path}")
    for part in parts[1:]:
        lines = part.strip().split("\n")
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", part)
        if len(lines) < 3 or "srcs:" not in lines[1] or not match:
            sys.exit(f"marker_classes: unparsed marker in {path}: {part[:120]!r}")
        yield lines[0].strip(), lines[1].split("srcs:")[1].split(), match.group(5)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    routed = {line.strip() for line in open(sys.argv[2]) if line.strip()}
    counts = collections.Counter()
    total = 0
    for kind, srcs, layer in markers(sys.argv[1]):
        total += 1
        nets = [s[4:] for s in srcs if s.startswith("net:")]
        signal = [n for n in nets if n not in ("VDD", "VSS")]
        rails = "rail" if len(signal) < len(nets) else "no rail"
        if any(n in routed for n in signal):
            owner = "a routed net"
        elif any("clk" in n or "clock" in n for n in signal):
            owner = "a kept clock net"
        elif signal:
            owner = "kept signal nets"
        else:
            owner = "no signal net"
        counts[(kind, layer, owner, rails)] += 1
    print(f"{total} markers in {sys.argv[1]}")
    for (kind, layer, owner, rails), n in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{n:6d}  {kind:24s} {layer:4s} {owner:18s} {rails}")


main()
