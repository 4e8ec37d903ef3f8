#!/usr/bin/env python3
"""Area of the cells that hold repair inserted, against the standard-cell area."""
import argparse
import collections
import os
import re
import sys

from placed import cells, masters, read_config, read_def

BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF after hold repair")
    parser.add_argument("--before", help="placed DEF before hold repair; new buffers are counted")
    parser.add_argument("--pattern", default=r"hold\d+", help="instance names of the repair, where no --before is given")
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--limit", type=float, default=0.02)
    args = parser.parse_args()
    for path in (args.def_path, args.config, getattr(args, "before", None)):
        if path and not os.path.isfile(path):
            print(f"hold area: FAIL (no file {path})")
            return 1

    views = masters(read_config(args.config))
    placed = cells(read_def(args.def_path), views)
    total = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in placed)
    if not placed or total <= 0:
        print(f"hold area: FAIL (no standard cells in {args.def_path})")
        return 1

    faults = []
    if args.before:
        earlier = set(read_def(args.before)["components"])
        inserted = [(name, master, box) for name, master, box in placed if name not in earlier]
        how = f"instances new since {args.before}"
        others = [name for name, master, _ in inserted if not BUFFER.match(master)]
        inserted = [cell for cell in inserted if BUFFER.match(cell[1])]
        if others:
            print(f"{len(others)} new instances are not buffers and are left out, such as {others[0]}")
    else:
        pattern = re.compile(args.pattern + "$")
        inserted = [cell for cell in placed if pattern.match(cell[0])]
        how = f"instances named {args.pattern}"
        strays = [name for name, master, _ in inserted if not BUFFER.match(master)]
        if strays:
            faults.append(f"{len(strays)} instances match {args.pattern} but are no buffers, such as {strays[0]}")
        # Hold into the macros' data inputs always needs cells in this design, so none found means a wrong pattern.
        if not inserted:
            faults.append(f"no instance matches {args.pattern}; give --before to compare the instance lists")

    area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, box in inserted)
    share = area / total
    print(f"hold cells: {len(inserted)} ({how})")
    for master, count in sorted(collections.Counter(master for _, master, _ in inserted).items()):
        print(f"  {master:24s} {count:6d}")
    print(f"hold cell area {area:.1f} um2 of {total:.1f} um2 of standard cells: {100 * share:.2f}% (limit {100 * args.limit:.1f}%)")
    if share >= args.limit:
        faults.append(f"hold cells take {100 * share:.2f}% of the cell area, at or over {100 * args.limit:.1f}%")

    for fault in faults:
        print("FAIL", fault)
    print(f"hold area: {'FAIL' if faults else 'PASS'} ({100 * share:.2f}%)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
