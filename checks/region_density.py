#!/usr/bin/env python3
"""Cell density of the floorplan's regions: each lane's strip and the back end's strip."""
import argparse
import collections
import os
import math
import sys

from placed import ROW_HEIGHT, cells, masters, read_config, read_def

BIN = 100.0


def overlap(low_a, high_a, low_b, high_b):
    return max(0.0, min(high_a, high_b) - max(low_a, low_b))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", help="settings file; a later one overrides")
    args = parser.parse_args()
    args.config = args.config or ["flow/config.tcl"]
    for path in (args.def_path, *args.config):
        if path and not os.path.isfile(path):
            print(f"region density: FAIL (no file {path})")
            return 1

    settings = read_config(args.config)
    limit = float(settings["utilization_max"])
    lanes = int(settings["lane_count"])
    lane_width = float(settings["lane_width"])
    design = read_def(args.def_path)
    placed = cells(design, masters(settings))
    rows = design["rows"]
    if not rows or not placed:
        print(f"region density: FAIL (no rows or no placed cells in {args.def_path})")
        return 1

    # REGIONS
    # The lanes share the strip west of lane_width in equal bands of whole rows, lane 0 to the north, as the
    # floorplan cuts them. The back end takes the rest of the core.
    left = min(x for x, _, _ in rows)
    right = max(x + width for x, _, width in rows)
    bottom = min(y for _, y, _ in rows)
    top = max(y for _, y, _ in rows) + ROW_HEIGHT
    boundaries = [bottom + math.floor(index * (top - bottom) / lanes / ROW_HEIGHT + 0.5) * ROW_HEIGHT
                  for index in range(1, lanes)]
    edges = [bottom] + boundaries + [top]
    regions = []
    for lane in range(lanes):
        regions.append((f"lane {lane}", (left, edges[lanes - lane - 1], lane_width, edges[lanes - lane])))
    regions.append(("back end", (lane_width, bottom, right, top)))

    # ROW AREA
    # Rows are cut around the macros and their halos, so the row area is the area that cells can take.
    free = collections.Counter()
    bins_free = collections.Counter()
    for x, y, width in rows:
        for name, (x0, y0, x1, y1) in regions:
            free[name] += overlap(x, x + width, x0, x1) * overlap(y, y + ROW_HEIGHT, y0, y1)
        for column in range(int(x // BIN), int((x + width) // BIN) + 1):
            bins_free[column, int((y + ROW_HEIGHT / 2) // BIN)] += overlap(x, x + width, column * BIN, (column + 1) * BIN) * ROW_HEIGHT

    # CELL AREA
    # A cell counts in the region and bin that hold its centre.
    used = collections.Counter()
    bins_used = collections.Counter()
    for _, _, (x0, y0, x1, y1) in placed:
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        area = (x1 - x0) * (y1 - y0)
        for name, (rx0, ry0, rx1, ry1) in regions:
            if rx0 <= cx < rx1 and ry0 <= cy < ry1:
                used[name] += area
                break
        else:
            print(f"cell centre ({cx:.1f}, {cy:.1f}) lies in no region")
            used["outside"] += area
        bins_used[int(cx // BIN), int(cy // BIN)] += area

    faults = []
    if used["outside"]:
        faults.append(f"{used['outside']:.0f} um2 of cells lie outside every region")
    print(f"{'region':10s} {'x from':>8s} {'x to':>8s} {'y from':>8s} {'y to':>8s} {'rows um2':>12s} {'cells um2':>12s} {'density':>8s}")
    for name, (x0, y0, x1, y1) in regions:
        if free[name] <= 0:
            faults.append(f"{name} has no rows")
            continue
        density = used[name] / free[name]
        print(f"{name:10s} {x0:8.1f} {x1:8.1f} {y0:8.1f} {y1:8.1f} {free[name]:12.0f} {used[name]:12.0f} {density:8.3f}")
        if density > limit:
            faults.append(f"{name} is at {density:.3f}, over {limit}")

    # Bins are shown for the ECO's room only, because a bin cut by a macro halo can read high on a few cells.
    full = [(bins_used[key] / area, key) for key, area in bins_free.items() if area >= BIN * BIN / 2]
    if full:
        worst, (column, row) = max(full)
        over = sum(1 for density, _ in full if density > limit)
        print(f"worst {BIN:.0f} um bin with at least half its area in rows: {worst:.3f} at x {column * BIN:.0f}, "
              f"y {row * BIN:.0f}; {over} of {len(full)} such bins over {limit}")

    for fault in faults:
        print("FAIL", fault)
    print(f"region density: {'FAIL' if faults else 'PASS'} ({len(regions)} regions, limit {limit})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
