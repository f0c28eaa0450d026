# Compares a drt::check_drc report with sign-off's routing/violations.txt of
# the same layout: how many of sign-off's markers lie within 60 nm of one of
# the checker's on the same layer, and the checker's others by kind.
#   python3 marker_compare.py CHECK_DRC_REPORT SIGNOFF_VIOLATIONS_TXT
import collections
import re
import sys

mine = []
for block in open(sys.argv[1]).read().split("violation type:")[1:]:
    kind = block.split("\n")[0].strip()
    m = re.search(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\) on Layer (\S+)", block)
    if m is None:
        sys.exit(f"unparsed marker: {block[:200]!r}")
    mine.append((kind, m.group(5), (float(m.group(1)) + float(m.group(3))) / 2,
                 (float(m.group(2)) + float(m.group(4))) / 2))
theirs = []
for line in open(sys.argv[2]):
    m = re.match(r"(.+?)/(\S+): .* at ([\d.]+) ([\d.]+) um", line)
    if m is None:
        sys.exit(f"unparsed line: {line!r}")
    theirs.append((m.group(1), m.group(2), float(m.group(3)), float(m.group(4))))


def near(a, others, d=0.06):
    return any(b[1] == a[1] and abs(b[2] - a[2]) < d and abs(b[3] - a[3]) < d for b in others)


print("checker", len(mine), "sign-off", len(theirs))
print("sign-off markers near one of the checker's", sum(near(t, mine) for t in theirs))
rest = collections.Counter((m[0], m[1]) for m in mine if not near(m, theirs))
print("checker's others", sum(rest.values()), sorted(rest.items()))
