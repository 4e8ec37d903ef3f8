#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "fast")
NUMBER = r"[+-]?\d+\.\d+"

# REPORT LINES
# Each pattern names the figures that its line gives. The lines without figures are read only to be sure
# that nothing in the report goes unread.
LINES = [
    ("header", r"clock report of \S+ at the (?P<corner>\w+) corner, parasitics .+"),
    ("clk insertion", rf"clk +registers +\d+ +insertion min (?P<insertion_min>{NUMBER}) "
                      rf"mean (?P<insertion_mean>{NUMBER}) max (?P<insertion_max>{NUMBER}) ns "
                      rf"+skew (?P<skew>{NUMBER}) ns +with derates {NUMBER} ns"),
    ("aclk", rf"aclk +registers +\d+ +insertion min {NUMBER} mean {NUMBER} max {NUMBER} ns +skew {NUMBER} ns "
             rf"+with derates {NUMBER} ns"),
    ("register", r" +(earliest|latest) +\S.*"),
    ("clk without early stages", rf" +clk without the \d+ early-clocked synchronizer stages: insertion min {NUMBER} "
                                 rf"max {NUMBER} ns +skew (?P<skew_rest>{NUMBER}) ns"),
    ("aclk without early stages", rf" +aclk without the \d+ early-clocked synchronizer stages: insertion min {NUMBER} "
                                  rf"max {NUMBER} ns +skew {NUMBER} ns"),
    ("aclk offset", rf"aclk branch against clk: mean (?P<aclk_offset>{NUMBER}) ns"),
    ("macro", rf"macro \S+ +latency {NUMBER} ns +early by {NUMBER} ns"),
    ("macro leads", rf"macro clocks early by (?P<lead_min>{NUMBER}) to (?P<lead_max>{NUMBER}) ns \(target .+\)"),
    ("worst transition", rf"clock pins \d+ +worst transition (?P<transition>{NUMBER}) ns at .*"),
    ("clock tree", rf"clock tree +buffers above the gates (?P<above_total>\d+) +below the gates (?P<below_total>\d+) "
                   rf"+clock gates (?P<gates>\d+) +cell area (?P<area>{NUMBER}) um2"),
    ("buffers above the gates", r" +above +(?P<above>\S.*)"),
    ("buffers below the gates", r" +below +(?P<below>\S.*)"),
    ("other loads", r" +other loads +(?P<other>\S.*)"),
    ("fault", r"FAIL .+"),
    ("verdict", r"clock report \((?P<verdict_corner>\w+)\): (?P<verdict>PASS|FAIL \(\d+ faults?\))"),
]
REPEATED = {"register", "macro", "fault"}
NEEDED = ["header", "clk insertion", "aclk offset", "macro leads", "worst transition", "clock tree",
          "buffers above the gates", "buffers below the gates", "other loads", "verdict"]


def cell_counts(text, path, number):
    if text == "none":
        return {}
    fields = text.split()
    if len(fields) % 2 or not all(count.isdigit() for count in fields[1::2]):
        raise ValueError(f"{path}:{number}: cannot read the cell counts '{text}'")
    return {cell: int(count) for cell, count in zip(fields[::2], fields[1::2])}


def read(path, corner):
    """Figures of one corner's report by name, and the faults found in reading it."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return {}, [f"{path}: {error.strerror}"]
    figures, seen, faults = {}, set(), []
    for number, line in enumerate(lines, 1):
        for kind, pattern in LINES:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            faults.append(f"{path}:{number}: cannot read '{line}'")
            continue
        if kind in seen and kind not in REPEATED:
            faults.append(f"{path}:{number}: a second {kind} line")
        seen.add(kind)
        for name, value in match.groupdict().items():
            if name in ("above", "below"):
                try:
                    figures[name] = cell_counts(value, path, number)
                except ValueError as error:
                    faults.append(str(error))
            else:
                figures[name] = value
    for kind in NEEDED:
        if kind not in seen:
            faults.append(f"{path}: no {kind} line")
    for key in ("corner", "verdict_corner"):
        if key in figures and figures[key] != corner:
            faults.append(f"{path}: the report is of the {figures[key]} corner")
    for side in ("above", "below"):
        if side in figures and f"{side}_total" in figures:
            if sum(figures[side].values()) != int(figures[f"{side}_total"]):
                faults.append(f"{path}: the buffers {side} the gates by cell do not add up to "
                              f"{figures[side + '_total']}")
    return figures, faults


def table(names, reports):
    """Rows of the side-by-side table, each a label and one cell a layout."""
    rows = []
    first = [reports[name]["slow"] for name in names]
    for side in ("above", "below"):
        cells = sorted({cell for report in first for cell in report[side]},
                       key=lambda cell: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", cell)])
        rows.append((f"clock buffers {side} the gates", [report[f"{side}_total"] for report in first]))
        for cell in cells:
            rows.append((f"clock buffers {side} the gates, {cell}",
                         [str(report[side].get(cell, 0)) for report in first]))
    rows.append(("clock gates", [report["gates"] for report in first]))
    rows.append(("tree cell area (um²)", [report["area"] for report in first]))
    rows.append(("other loads of the tree", [report["other"] for report in first]))
    for corner in CORNERS:
        figures = [reports[name][corner] for name in names]
        for label, key in (("clk insertion min (ns)", "insertion_min"), ("clk insertion mean (ns)", "insertion_mean"),
                           ("clk insertion max (ns)", "insertion_max"), ("clk register skew (ns)", "skew"),
                           ("clk register skew without the early-clocked synchronizer stages (ns)", "skew_rest"),
                           ("aclk offset from clk (ns)", "aclk_offset"), ("macro lead min (ns)", "lead_min"),
                           ("macro lead max (ns)", "lead_max"), ("worst clock transition (ns)", "transition"),
                           ("clock report", "verdict")):
            rows.append((f"{corner}, {label}", [report.get(key, "not in the report") for report in figures]))
    return rows


def list_table(names, rows):
    lines = [".. list-table:: Clock trees", "   :header-rows: 1", "   :stub-columns: 1", ""]
    for label, cells in [("figure", names)] + rows:
        lines.append(f"   * - {label}")
        lines.extend(f"     - {cell}" for cell in cells)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock reports of two or more layouts, side by side.")
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True,
                        help="a layout's name and the folder with its slow.txt and fast.txt")
    parser.add_argument("--out", required=True, help="reStructuredText file for the table")
    arguments = parser.parse_args()
    names = [name for name, _ in arguments.layout]
    if len(names) < 2 or len(set(names)) != len(names):
        parser.error("give two or more layouts under different names")

    # READ EVERY REPORT
    reports, faults = {}, []
    for name, folder in arguments.layout:
        reports[name] = {}
        for corner in CORNERS:
            figures, found = read(f"{folder}/{corner}.txt", corner)
            reports[name][corner] = figures
            faults += found
        # Both corners read the same database, so their cell counts must agree.
        slow, fast = reports[name]["slow"], reports[name]["fast"]
        for key in ("above", "below", "gates", "area", "other"):
            if key in slow and key in fast and slow[key] != fast[key]:
                faults.append(f"{folder}: the slow and fast reports differ in {key}, so they are not of one layout")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        print("clock compare: FAIL")
        return 1

    # WRITE THE TABLE
    text = list_table(names, table(names, reports))
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"clock compare: wrote {arguments.out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
