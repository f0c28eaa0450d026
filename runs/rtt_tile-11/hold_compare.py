#!/usr/bin/env python3
"""Hold readings side by side

Joins hold endpoint lists (tab-separated, endpoint and slack_ps columns) on
the endpoint and prints the worst ones of the first list as a reStructuredText
list-table. Each list is given as LABEL=FILE.
"""

import argparse
import csv


def read(path):
    with open(path) as handle:
        return {row["endpoint"]: row for row in csv.DictReader(handle, delimiter="\t")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lists", nargs="+", help="LABEL=FILE, the first one ranks the endpoints")
    parser.add_argument("--count", type=int, default=100)
    args = parser.parse_args()
    labels, tables = [], []
    for item in args.lists:
        label, path = item.split("=", 1)
        labels.append(label)
        tables.append(read(path))
    ranked = sorted(tables[0].values(), key=lambda row: float(row["slack_ps"]))[: args.count]

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Endpoint")
    print("     - Start point")
    for label in labels:
        print(f"     - {label} (ps)")
    for row in ranked:
        print(f"   * - ``{row['endpoint']}``")
        print(f"     - ``{row['startpoint']}``")
        for table in tables:
            other = table.get(row["endpoint"])
            print(f"     - {float(other['slack_ps']):.1f}" if other else "     - not listed")


if __name__ == "__main__":
    main()
