#!/usr/bin/env python3
# Supply feed points for sign-off

import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, which brings the odb module
    command = ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]]
    sys.exit(subprocess.run(command).returncode)

# Bumps of each rail on a 43.2 um pitch across the straps, 40 um along them
BUMP_STRAPS = 2
BUMP_PITCH_ALONG = 40.0


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py DATABASE.odb")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Print one TOML table of points on the M9 straps
    print("# Written by flow/power_sources.py from the final database")
    print("[power]")
    print('mode = "func"')
    for net_name, phase in (("VDD", 0), ("VSS", 1)):
        found = straps(block, net_name, "M9")
        if not found:
            sys.exit(f"power_sources: {net_name} has no M9 straps")
        points = []
        for index, (x0, y0, x1, y1) in enumerate(found):
            if index % BUMP_STRAPS != phase % BUMP_STRAPS:
                continue
            x = (x0 + x1) / 2 / dbu
            bottom = y0 / dbu
            top = y1 / dbu
            y = bottom + BUMP_PITCH_ALONG / 2
            while y < top:
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
                y += BUMP_PITCH_ALONG
        print(f"sources.{net_name} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
        print(f"power_sources: {net_name} {len(points)} points on {len(found)} straps", file=sys.stderr)


main()
