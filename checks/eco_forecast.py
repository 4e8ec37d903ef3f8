#!/usr/bin/env python3
"""Work that the ECO revision will have: nets over its transition limit and endpoints short of its hold margin."""
import argparse
import re
import sys

SECTIONS = ("transition over", "hold slack under")


def read(path):
    """Sections of one corner's report as {title: rows}, and the faults found in reading it."""
    faults, sections, header = [], {}, {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return header, sections, [f"{path}: {error.strerror}"]
    title, expected, ended = None, None, False
    for number, line in enumerate(lines, 1):
        if ended:
            faults.append(f"{path}:{number}: text after the end")
            break
        if line == "end":
            ended = True
        elif line.startswith("section "):
            if title is not None and len(sections[title]) != expected:
                faults.append(f"{path}: section '{title}' lists {len(sections[title])} of {expected}")
            title, expected = line[len("section "):], None
            sections[title] = []
        elif title is None:
            key, _, value = line.partition(" ")
            header[key] = value
        elif expected is None:
            match = re.fullmatch(r"count (\d+)", line)
            if not match:
                faults.append(f"{path}:{number}: section '{title}' has no count")
                expected = -1
            else:
                expected = int(match.group(1))
        elif re.fullmatch(r"-?\d+\.\d+ \S+( \S+)?", line):
            sections[title].append(line)
        else:
            faults.append(f"{path}:{number}: cannot read '{line}'")
    if title is not None and len(sections[title]) != expected:
        faults.append(f"{path}: section '{title}' lists {len(sections[title])} of {expected}")
    if not ended:
        faults.append(f"{path}: the report stops before its end")
    for wanted in SECTIONS:
        if not any(title.startswith(wanted) for title in sections):
            faults.append(f"{path}: no section '{wanted}'")
    for key in ("corner", "database", "parasitics", "worst_hold", "worst_setup"):
        if key not in header:
            faults.append(f"{path}: no {key} line")
    return header, sections, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report a corner")
    parser.add_argument("--show", type=int, default=10, help="rows of each list to print")
    args = parser.parse_args()

    faults, corners = [], set()
    for path in args.reports:
        header, sections, found = read(path)
        faults.extend(found)
        corners.add(header.get("corner"))
        print(f"{header.get('corner', '?')} corner: {header.get('database', '?')}, parasitics {header.get('parasitics', '?')}")
        print(f"  worst hold slack {header.get('worst_hold', '?')} ns, worst setup slack {header.get('worst_setup', '?')} ns")
        for title, rows in sections.items():
            below_zero = sum(1 for row in rows if float(row.split()[0]) < 0) if title.startswith("hold") else None
            extra = f", {below_zero} of them already negative" if below_zero is not None else ""
            print(f"  {title}: {len(rows)}{extra}")
            for row in rows[:args.show]:
                print(f"    {row}")
            if len(rows) > args.show:
                print(f"    ... {len(rows) - args.show} more in {path}")
    for corner in ("slow", "fast"):
        if corner not in corners:
            faults.append(f"no report of the {corner} corner")

    for fault in faults:
        print("FAIL", fault)
    print(f"eco forecast: {'FAIL' if faults else 'PASS'} ({len(args.reports)} reports)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
