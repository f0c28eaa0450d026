"""Print a short excerpt of a sign-off report.json: the verdict, each check's
status with its item count, and the items that did not pass.

    python3 runs/report_summary.py build/signoff/rtt_tile/report.json RUN > runs/RUN/signoff-summary.txt
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: report_summary.py REPORT.json RUN")
        return 2
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    print(f"# Excerpt of the sign-off report.json of run {sys.argv[2]}, written by runs/report_summary.py:")
    print("# each check's status and its items that did not pass (texts cut at 300 characters).")
    print("verdict:", report["verdict"])
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item["status"] == "pass")
        print(f"{name:12s} {check['status']:5s} {passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
        for item in items:
            if item["status"] != "pass":
                print(f"    {item['status']} {item['name']}: {item.get('text', '')[:300]}")
    figures = report.get("figures", {})
    print("figures:", " ".join(f"{key}={value:.6g}" if isinstance(value, float) else f"{key}={value}"
                               for key, value in sorted(figures.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
