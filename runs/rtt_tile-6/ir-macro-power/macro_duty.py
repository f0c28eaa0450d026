"""Write each SRAM macro's clock duty if its clock were gated by its enables.

    python3 macro_duty.py build/signoff/rtt_tile/activity/activity.tcl > duty.txt

Reads sign-off's activity file (each pin's toggle rate and the share of the
time it is high) and prints one line per macro instance: the instance and the
share of clock edges that would pass a gate enabled by the macro's enables.
A single-port SRAM's clock would pass while ce_in is high; a register file's
read and write clocks while ren_in and wen_in are high, and the two clock
pins carry half of its clock power each. A design experiment for
ir_macro_power.tcl (MACRO_MODE=gated), not a check.
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: macro_duty.py ACTIVITY.tcl", file=sys.stderr)
        return 2
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.u_macro\.(ce_in|ren_in|wen_in)\)" \{(\S+) (\S+)\}$')
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                duty.setdefault(match.group(1) + ".u_macro", {})[match.group(2)] = float(match.group(4))
    if not duty:
        print("macro_duty.py: no macro enable in " + sys.argv[1], file=sys.stderr)
        return 1
    for name, pins in sorted(duty.items()):
        if "ce_in" in pins:
            share = pins["ce_in"]
        elif "ren_in" in pins and "wen_in" in pins:
            share = (pins["ren_in"] + pins["wen_in"]) / 2
        else:
            print("macro_duty.py: %s has neither ce_in nor both ren_in and wen_in" % name, file=sys.stderr)
            return 1
        print("%s %.6f" % (name, share))
    return 0


if __name__ == "__main__":
    sys.exit(main())
