"""Hold the routed layout's own reports to the closure targets: no negative setup or hold slack, no router DRC
violation, no antenna violation and no pin over the transition limit of its constraints, unless signoff/pending
lists the item; and, for an ECO, its counts of changed cells within their bounds."""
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
    parser.add_argument("--stage", default="7_final", help="file prefix of the stage's reports")
    parser.add_argument("--name", default="fap", help="sign-off configuration whose pending rows count")
    parser.add_argument("--electrical", help="slew report to read in place of the stage's own")
    parser.add_argument("--most", action="append", default=[], metavar="FIGURE=VALUE",
                        help="a summary figure that may not exceed VALUE")
    args = parser.parse_args()
    bounds = {}
    for item in args.most:
        figure, _, value = item.partition("=")
        try:
            bounds[figure] = float(value)
        except ValueError:
            print(f"FAIL: --most {item} is not FIGURE=VALUE")
            return 1

    failures = []
    summary_path = os.path.join(args.reports, f"{args.stage}_summary.txt")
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
    for key in list(wanted) + list(bounds):
        if key not in figures:
            print(f"FAIL: {summary_path} has no {key}")
            return 1

    pending = pending_keys(args.pending)
    slack_open = f"{args.name}:slack" in pending
    for key in ("wns_slow", "hold_slow", "hold_fast"):
        state = "listed in signoff/pending" if slack_open else "not listed"
        print(f"{key} {figures[key]:.3f} ns")
        if figures[key] < 0 and not slack_open:
            failures.append(f"{key} {figures[key]:.3f} ns is negative and {state}")

    for figure, most in bounds.items():
        print(f"{figure} {figures[figure]:.0f} (at most {most:.0f})")
        if figures[figure] > most:
            failures.append(f"{figure} {figures[figure]:.0f} is over {most:.0f}")

    for name, key, pattern in ((f"{args.stage}_drc.rpt", f"{args.name}:routing", r"violation type"),
                               (f"{args.stage}_antenna.rpt", f"{args.name}:antenna", r"\S"),
                               (f"{args.stage}_electrical.txt", f"{args.name}:electrical", None)):
        path = os.path.join(args.reports, name)
        if pattern is None and args.electrical:
            path = args.electrical
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1
        with open(path) as handle:
            text = handle.read()
        if pattern is None:
            # Only the slew section counts: the macros' read-data pins carry a capacitance limit that the
            # configuration lists as the platform's error.
            headers = re.findall(r"^(max \w+)$", text, re.M)
            if text.strip() and not headers or set(headers) - {"max slew", "max capacitance", "max fanout"}:
                print(f"FAIL: {path} is not a report of slew, capacitance and fanout violators")
                return 1
            slew = text.split("max slew", 1)[1] if "max slew" in headers else ""
            slew = re.split(r"^max (capacitance|fanout)$", slew, flags=re.M)[0]
            count = len(re.findall(r"\(VIOLATED\)", slew))
        else:
            count = len(re.findall(pattern, text))
        print(f"{name}: {count}")
        if count and key not in pending:
            failures.append(f"{name} has {count} entries and {key} is not listed")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("flow result: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
