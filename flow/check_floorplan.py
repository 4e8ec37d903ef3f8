#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""
import argparse
import collections
import os
import re
import sys

SOUTH_PORTS = ("s_axi_", "irq", "scan_", "aclken", "clk", "rst_n", "aresetn")
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d")
FILL = re.compile(r"sg13g2_(fill|decap)_")


def read_config(paths):
    """Settings of one file or of several, a later file overriding an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
                if match and "$" not in match.group(2):
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, r.split())) for r in re.findall(r"RECT ([-\d.\s]+);", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL", rects)
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = {"size": tuple(map(float, size.groups())), "pins": pins, "block": block}
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = tuple(float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    pins = {}
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = (layer.group(1) if layer else None,
                      (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
                      use.group(1) if use else "SIGNAL")
    nets = {}
    routed_layers = set()
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        head = statement.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    supply_layers = set()
    for statement in statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers, "supply_layers": supply_layers}


def placed_box(master, location):
    width, height = master["size"]
    x, y, orient = location
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = master["size"]
    ys = [r[1] for _, use, rects in master["pins"].values() if use == "SIGNAL" for r in rects]
    edge = "south" if sum(ys) / len(ys) < height / 2 else "north"
    turns = {"N": {"south": "south", "north": "north"}, "FS": {"south": "north", "north": "south"},
             "S": {"south": "north", "north": "south"}, "FN": {"south": "south", "north": "north"},
             "W": {"south": "east", "north": "west"}, "E": {"south": "west", "north": "east"},
             "FW": {"south": "west", "north": "east"}, "FE": {"south": "east", "north": "west"}}
    return turns[orient][edge]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, masters, settings):
    faults = []
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    components = design["components"]

    # OUTLINE AND UTILISATION
    if abs(width - float(settings["die_width"])) > 0.01 or abs(height - float(settings["die_height"])) > 0.01:
        faults.append(f"die is {width:.2f} x {height:.2f} um, the settings give {settings['die_width']} x {settings['die_height']}")
    if not design["rows"]:
        faults.append("the DEF has no rows")
        return faults
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 3.78)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    macros, cells = {}, {}
    for name, (master_name, location) in components.items():
        master = masters.get(master_name)
        if master is None:
            faults.append(f"{name}: master {master_name} is in no LEF")
            continue
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        box = placed_box(master, location)
        if master["block"]:
            macros[name] = (master_name, box, location[2])
            macro_area += (box[2] - box[0]) * (box[3] - box[1])
        else:
            cells[name] = box
            if not FILL.match(master_name):
                cell_area += (box[2] - box[0]) * (box[3] - box[1])
    utilisation = (cell_area + macro_area) / core_area
    print(f"utilisation {utilisation:.3f} (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2)")
    if utilisation > float(settings["utilization_max"]):
        faults.append(f"utilisation {utilisation:.3f} is over {settings['utilization_max']}")

    # MACROS AND KEEP-OUTS
    expected = 4 * int(settings["lane_count"]) + 8
    if len(macros) != expected:
        faults.append(f"{len(macros)} macros, the floorplan has {expected}")
    halo = float(settings["macro_halo"])
    for name, (_, box, _) in macros.items():
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"macro {name} lies outside the core")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if overlaps(macros[a][1], macros[b][1]):
                faults.append(f"macros {a} and {b} overlap")
                continue
            # The kit's memories may not abut: their edge shapes break Metal2 and n-well spacing across the seam.
            box_a, box_b = macros[a][1], macros[b][1]
            dx = max(box_a[0], box_b[0]) - min(box_a[2], box_b[2])
            dy = max(box_a[1], box_b[1]) - min(box_a[3], box_b[3])
            gap = max(dx, dy)
            if gap < float(settings["macro_pair_gap"]) - 1e-3:
                faults.append(f"macros {a} and {b} stand {gap:.2f} um apart, under the gap of {settings['macro_pair_gap']} um")
    grid = collections.defaultdict(list)
    for name, (_, box, _) in macros.items():
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for gx in range(int(keep_out[0] // 100), int(keep_out[2] // 100) + 1):
            for gy in range(int(keep_out[1] // 100), int(keep_out[3] // 100) + 1):
                grid[gx, gy].append((name, keep_out))
    intruders = collections.Counter()
    for cell, box in cells.items():
        for name, keep_out in grid.get((int(box[0] // 100), int(box[1] // 100)), []):
            if overlaps(box, keep_out):
                intruders[name] += 1
    for name, count in sorted(intruders.items()):
        faults.append(f"{count} cells lie within the {halo:g} um halo of macro {name}")

    # MACRO ORIENTATION
    # The pin edge must face at least 40 um of free core, and most cells on the macro's nets must lie in front of it.
    loads = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        members = [inst for inst, _ in connections if inst != "PIN"]
        if len(members) > 20:
            continue  # clock, reset and enables reach far beyond the macro
        for inst in members:
            if inst in macros:
                loads[inst].extend(m for m in members if m in cells)
    for name, (master_name, box, orient) in macros.items():
        side = pin_side(masters[master_name], orient)
        room = {"south": box[1] - core[1], "north": core[3] - box[3], "west": box[0] - core[0], "east": core[2] - box[2]}[side]
        if room < 40.0:
            faults.append(f"macro {name} faces its pins {side} onto {room:.1f} um of core")
        if loads[name]:
            ahead = 0
            for cell in loads[name]:
                cx, cy = (cells[cell][0] + cells[cell][2]) / 2, (cells[cell][1] + cells[cell][3]) / 2
                ahead += {"south": cy < box[1], "north": cy > box[3], "west": cx < box[0], "east": cx > box[2]}[side]
            if ahead * 2 <= len(loads[name]):
                faults.append(f"macro {name} faces {side}, but only {ahead} of the {len(loads[name])} cells on its nets lie on that side")

    # PINS
    for name, (layer, location, use) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = location
        edge = ("west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else
                "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else "inside")
        middle = die[1] + height / 3 <= y <= die[1] + 2 * height / 3
        if name.startswith("pix_"):
            wanted, ok = "the middle of the west edge", edge == "west" and middle
        elif name.startswith("res_"):
            wanted, ok = "the middle of the east edge", edge == "east" and middle
        elif name.startswith(SOUTH_PORTS):
            wanted, ok = "the south edge", edge == "south"
        else:
            wanted, ok = "a known edge", False
        if not ok:
            faults.append(f"pin {name} is on the {edge} side at ({x:.1f}, {y:.1f}), not on {wanted}")
        if layer not in ROUTING_LAYERS:
            faults.append(f"pin {name} is on {layer}, outside {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}")

    # ROUTING LAYERS
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index(settings["route_layer_max"]) + 1] if settings.get("route_layer_max") in ROUTING_LAYERS else []
    if settings.get("route_layer_max") != "Metal5":
        faults.append(f"signal routing ends at {settings.get('route_layer_max')}, not Metal5")
    if settings.get("route_layer_min") not in ROUTING_LAYERS:
        faults.append(f"signal routing starts at {settings.get('route_layer_min')}")
    wires = {layer for layer in design["routed_layers"] if not layer.startswith("Via")}
    if wires - set(allowed):
        faults.append(f"signal wires on {sorted(wires - set(allowed))}")
    if design["supply_layers"] - SUPPLY_LAYERS - {l for l in design["supply_layers"] if l.startswith("Via") or l.startswith("TopVia")}:
        faults.append(f"supply wires on {sorted(design['supply_layers'] - SUPPLY_LAYERS)}")
    if "TopMetal2" in design["supply_layers"] or "TopMetal2" in wires:
        faults.append("TopMetal2 carries wires, and it belongs to the chip")

    # SCAN CHAINS
    faults.extend(check_scan(design, masters, settings))
    return faults


def check_scan(design, masters, settings):
    faults = []
    components = design["components"]
    loads_of = collections.defaultdict(list)
    net_of = {}
    driver_of = {}
    port_on = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_on[net].append(pin)
                continue
            net_of[inst, pin] = net
            master = masters.get(components.get(inst, ("", None))[0])
            direction = master["pins"].get(pin, ("INPUT",))[0] if master else "INPUT"
            if direction == "OUTPUT":
                driver_of[net] = (inst, pin)
            else:
                loads_of[net].append((inst, pin))
    scan_flops = {name for name, (master, _) in components.items() if SCAN_FLOP.match(master)}
    plain_flops = {name for name, (master, _) in components.items() if PLAIN_FLOP.match(master)}
    if len(plain_flops) != 4:
        faults.append(f"{len(plain_flops)} flops are left off the chains, where the four reset synchronizer flops should be")

    count = int(settings["scan_chain_count"])
    lengths = []
    on_chain = set()
    for chain in range(count):
        net = net_of_port(design, f"scan_in[{chain}]")
        length = 0
        while net is not None:
            if f"scan_out[{chain}]" in port_on[net] or f"scan_out\\[{chain}\\]" in port_on[net]:
                break
            # the next flop's SCD, on this net or behind buffers that repair put on it
            step, seen, frontier = None, {net}, [net]
            while frontier and step is None:
                current = frontier.pop(0)
                if current != net and (f"scan_out[{chain}]" in port_on[current] or f"scan_out\\[{chain}\\]" in port_on[current]):
                    step = current
                    break
                for inst, pin in loads_of[current]:
                    if inst in scan_flops and pin == "SCD":
                        step = net_of.get((inst, "Q"))
                        on_chain.add(inst)
                        length += 1
                        break
                    if PASS_THROUGH.match(components[inst][0]) and pin == "A":
                        out = net_of.get((inst, "X"))
                        if out and out not in seen:
                            seen.add(out)
                            frontier.append(out)
            if step is None:
                faults.append(f"chain {chain} breaks after {length} flops, on net {net}")
                break
            net = step
        else:
            faults.append(f"chain {chain} has no scan_in[{chain}] net")
        lengths.append(length)
    print(f"scan chains {len(lengths)}, flops {sum(lengths)}, lengths {min(lengths, default=0)} to {max(lengths, default=0)}")
    if scan_flops - on_chain:
        faults.append(f"{len(scan_flops - on_chain)} scan flops are on no chain, such as {sorted(scan_flops - on_chain)[0]}")
    if lengths and min(lengths) and max(lengths) > 1.05 * min(lengths) + 1:
        faults.append(f"chain lengths run from {min(lengths)} to {max(lengths)}")

    # every scan flop on the tree of the clk port, through buffers, inverters and clock gates
    clock_nets = set()
    for net in design["nets"]:
        if "clk" in port_on[net]:
            clock_nets.add(net)
    frontier = list(clock_nets)
    while frontier:
        net = frontier.pop()
        for inst, pin in loads_of[net]:
            master = components[inst][0]
            out = None
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                out = net_of.get((inst, "X")) or net_of.get((inst, "Y"))
            elif master == "sg13g2_slgcp_1" and pin == "CLK":
                out = net_of.get((inst, "GCLK"))
            if out and out not in clock_nets:
                clock_nets.add(out)
                frontier.append(out)
    off_clock = [f for f in scan_flops if net_of.get((f, "CLK")) not in clock_nets]
    if off_clock:
        faults.append(f"{len(off_clock)} scan flops are not clocked from clk, such as {sorted(off_clock)[0]}")
    return faults


def net_of_port(design, port):
    escaped = port.replace("[", "\\[").replace("]", "\\]")
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN" and pin in (port, escaped):
                return net
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, action="append", help="settings file; a later one overrides")
    args = parser.parse_args()

    settings = read_config(args.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    lefs = [os.path.join(platform, "sg13g2_stdcell.lef")]
    for master in settings["macro_masters"].split():
        own = os.path.join(platform, master + ".lef")
        lefs.append(own if os.path.exists(own) else os.path.join(sram, master + ".lef"))
    masters = read_lef(lefs)
    design = read_def(args.def_path)

    faults = check(design, masters, settings)
    for fault in faults:
        print("FAIL", fault)
    print(f"floorplan check: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
