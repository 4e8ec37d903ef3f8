"""Hold the routed layout's own reports to the closure targets: no negative setup or hold slack, no router DRC
violation and no antenna violation, unless signoff/pending lists the item."""
import argparse
import os
import re
import sys


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    failures = []
    summary_path = os.path.join(args.reports, "7_final_summary.txt")
    wanted = ("wns_slow", "tns_slow", "hold_slow", "hold_fast")
    figures = {}
    try:
        with open(summary_path) as handle:
            for line in handle:
                match = re.match(r"(\w+)\s+(-?[0-9.]+)", line)
                if match:
                    figures[match.group(1)] = float(match.group(2))
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    for key in wanted:
        if key not in figures:
            print(f"FAIL: {summary_path} has no {key}")
            return 1

    pending = pending_keys(args.pending)
    slack_open = "fap:slack" in pending
    for key in ("wns_slow", "hold_slow", "hold_fast"):
        state = "listed in signoff/pending" if slack_open else "not listed"
        print(f"{key} {figures[key]:.3f} ns")
        if figures[key] < 0 and not slack_open:
            failures.append(f"{key} {figures[key]:.3f} ns is negative and {state}")

    for name, key, pattern in (("7_final_drc.rpt", "fap:routing", r"violation type"),
                               ("7_final_antenna.rpt", "fap:antenna", r"\S")):
        path = os.path.join(args.reports, name)
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1
        with open(path) as handle:
            count = len(re.findall(pattern, handle.read()))
        print(f"{name}: {count}")
        if count and key not in pending:
            failures.append(f"{name} has {count} entries and {key} is not listed")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("flow result: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
