#!/usr/bin/env python3
"""Reach of each kind of spare cell on a placed DEF, against the settings' bars."""
import argparse
import re
import sys

import numpy

ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", re.M)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
SETTING = re.compile(r"^set\s+(\w+)\s+(.*)$", re.M)
STEP_UM = 5.0


def settings(paths):
    values = {}
    for path in paths:
        with open(path) as handle:
            for name, value in SETTING.findall(handle.read()):
                values[name] = value.strip().strip("{}")
    for name in ("spare_cluster", "spare_reach", "spare_aclk_reach", "spare_tie_cell"):
        if name not in values:
            raise SystemExit(f"spare reach: setting {name} not found")
    return values


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SystemExit(f"spare reach: no {name} section")
    return text[start:end]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", action="append", required=True)
    args = parser.parse_args()
    values = settings(args.config)
    reach = float(values["spare_reach"])
    aclk_reach = float(values["spare_aclk_reach"])
    cluster = values["spare_cluster"].split()
    kinds = sorted(set(cluster[0::2]))

    with open(args.def_path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SystemExit("spare reach: no UNITS line")
    scale = float(units.group(1))

    # Points along every row, one every STEP_UM, at the row's middle
    points = []
    site_height = 3.78
    for x, y, count, _, step, _ in ROW.findall(text):
        x0 = int(x) / scale
        x1 = x0 + int(count) * int(step) / scale
        ys = int(y) / scale + site_height / 2
        xs = numpy.arange(x0, x1 + STEP_UM, STEP_UM)
        points.append(numpy.column_stack([numpy.minimum(xs, x1), numpy.full(len(xs), ys)]))
    if not points:
        raise SystemExit("spare reach: no rows read")
    points = numpy.concatenate(points)

    components = section(text, "COMPONENTS")
    spares = {}
    places = {}
    for name, master, x, y in COMPONENT.findall(components):
        places[name] = (int(x) / scale, int(y) / scale)
        if not name.startswith("spare_"):
            continue
        if master == values["spare_tie_cell"]:
            continue
        kind = "aclk " + master if "_aclk_" in name and master.startswith("sg13g2_sdf") else master
        spares.setdefault(kind, []).append(places[name])
    if not spares:
        raise SystemExit("spare reach: no spare cells in the DEF")

    # aclk registers: every other flop on the clock net of the aclk spare flops, and behind a clock gate on it
    pins = {}
    loads = {}
    for net, text_pins in re.findall(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", section(text, "NETS"), re.M):
        loads[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text_pins)
        for inst, pin in loads[net]:
            pins[(inst, pin)] = net
    aclk_spares = [name for name in places if name.startswith("spare_") and "_aclk_sdf" in name]
    aclk_registers = []
    if aclk_spares:
        clock = pins.get((aclk_spares[0], "CLK"))
        if clock is None:
            raise SystemExit("spare reach: the aclk spare flops have no clock net")
        for inst, pin in loads[clock]:
            if inst.startswith("spare_") or inst not in places:
                continue
            if pin == "CLK" and (inst, "GCLK") in pins:
                aclk_registers += [places[load] for load, load_pin in loads[pins[(inst, "GCLK")]]
                                   if load_pin == "CLK" and load in places]
            elif pin == "CLK":
                aclk_registers.append(places[inst])
        if not aclk_registers:
            raise SystemExit("spare reach: no registers share the aclk spare flops' clock net")

    failed = False
    for kind in kinds:
        if kind not in spares:
            print(f"FAIL {kind}: no spare of this kind")
            failed = True
            continue
        where = numpy.array(spares[kind])
        worst = 0.0
        for chunk in numpy.array_split(points, max(1, len(points) // 20000)):
            distance = numpy.abs(chunk[:, None, 0] - where[None, :, 0]) + numpy.abs(chunk[:, None, 1] - where[None, :, 1])
            worst = max(worst, float(distance.min(axis=1).max()))
        status = "ok" if worst <= reach else "FAIL"
        failed |= worst > reach
        print(f"{status} {kind}: {len(where)} cells, reach {worst:.1f} um (bar {reach:.0f})")

    if "aclk sg13g2_sdfrbpq_1" not in spares:
        print("FAIL aclk flops: none")
        failed = True
    else:
        where = numpy.array(spares["aclk sg13g2_sdfrbpq_1"])
        registers = numpy.array(aclk_registers)
        distance = numpy.abs(registers[:, None, 0] - where[None, :, 0]) + numpy.abs(registers[:, None, 1] - where[None, :, 1])
        worst = float(distance.min(axis=1).max())
        status = "ok" if worst <= aclk_reach else "FAIL"
        failed |= worst > aclk_reach
        print(f"{status} aclk flops: {len(where)} cells, {len(registers)} aclk registers, reach {worst:.1f} um"
              f" (bar {aclk_reach:.0f})")

    print(f"spare reach: {len(points)} row points, {sum(len(cells) for cells in spares.values())} spare cells")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
