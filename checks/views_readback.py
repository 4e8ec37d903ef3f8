import argparse
import re
import sys
from pathlib import Path

TOP = "fap_top"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SUPPLIES = {"VDD", "VSS"}


class Unreadable(Exception):
    pass


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(msb) <= int(lsb) else -1
    return [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]


# NETLIST PORTS
def netlist_ports(path):
    text = path.read_text()
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no module {TOP}")
    listed = [name.strip() for name in header.group(1).split(",")]
    ports = {}
    declared = set()
    for line in text[header.end():].splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;\s*", line)
        if not match:
            if re.match(r"\s*(input|output|inout)\b", line):
                raise Unreadable(f"{path}: unparsed port line: {line.strip()}")
            break
        direction, msb, lsb, name = match.groups()
        declared.add(name)
        for bit in expand(name, msb, lsb):
            ports[bit] = direction
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise Unreadable(f"{path}: ports without a declaration: {' '.join(undeclared)}")
    return listed, ports


# ABSTRACT
def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+" + TOP + r"\s*$(.*?)^END\s+" + TOP + r"\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {TOP}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise Unreadable(f"{path}: MACRO {TOP} has no SIZE")
    pins = {}
    supplies = set()
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name = pin.group(1).replace("\\", "")
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
        use = re.search(r"USE\s+(\w+)", pin.group(2))
        if not direction:
            raise Unreadable(f"{path}: pin {name} has no DIRECTION")
        if re.search(r"^\s*LAYER\s", pin.group(2), re.M) is None:
            raise Unreadable(f"{path}: pin {name} has no shape")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies.add(name)
        else:
            pins[name] = direction.group(1).lower()
    declared = len(re.findall(r"^\s*PIN\s", body, re.M))
    if declared != len(pins) + len(supplies):
        raise Unreadable(f"{path}: {declared} PIN statements, {len(pins) + len(supplies)} read")
    return (float(size.group(1)), float(size.group(2))), pins, supplies


# TIMING VIEWS
def liberty_pins(path):
    text = path.read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?' + TOP + r'"?\s*\)\s*\{', text, re.M)
    if not cell:
        raise Unreadable(f"{path}: no cell {TOP}")
    body = text[cell.end():]
    pins = {}
    arcs = {}
    starts = [match for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(body)
        group = body[match.end():end]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", group, re.M)
        if not direction:
            raise Unreadable(f"{path}: pin {match.group(1)} has no direction")
        pins[match.group(1)] = direction.group(1)
        arcs[match.group(1)] = set(re.findall(r"^\s*timing_type\s*:\s*(\w+)\s*;", group, re.M))
    return pins, arcs


def compare_ports(ports, pins, view):
    failures = [f"{view} lacks port {name}" for name in sorted(set(ports) - set(pins))]
    failures += [f"{view} pin {name} is no netlist port" for name in sorted(set(pins) - set(ports))]
    failures += [f"{view} pin {name} is {pins[name]}, netlist port is {ports[name]}"
                 for name in sorted(set(ports) & set(pins)) if pins[name] != ports[name]]
    return failures


def check_ports(views, out):
    failures = []
    listed, ports = netlist_ports(views / f"{TOP}.v")
    print(f"netlist: {len(listed)} ports, {len(ports)} bits")

    size, lef_pins, supplies = lef_macro(views / f"{TOP}.lef")
    print(f"abstract: SIZE {size[0]:g} by {size[1]:g} um, {len(lef_pins)} signal pins, supplies {' '.join(sorted(supplies))}")
    if supplies != SUPPLIES:
        failures.append(f"abstract supply pins {sorted(supplies)}, expected {sorted(SUPPLIES)}")
    failures += compare_ports(ports, lef_pins, "abstract")

    for corner in CORNERS:
        path = views / f"{TOP}_{corner}.lib"
        if not path.exists():
            failures.append(f"no Liberty for {corner}")
            continue
        pins, arcs = liberty_pins(path)
        print(f"Liberty {corner}: {len(pins)} pins")
        failures += compare_ports(ports, pins, f"Liberty {corner}")
        for name, kind in (("res_valid", "rising_edge"), ("res_data[0]", "rising_edge"), ("res_ready", "setup_rising")):
            if name in pins and kind not in arcs[name]:
                failures.append(f"Liberty {corner} has no {kind} arc at {name}")

    # Every port joins a wire of its own name, so the link also checks names and directions against the abstract.
    declarations = []
    for name in listed:
        bits = [bit for bit in ports if bit == name or bit.startswith(name + "[")]
        direction = ports[bits[0]]
        width = f"[{len(bits) - 1}:0] " if bits[0] != name else ""
        declarations.append(f"  {direction} {width}{name}")
    connections = [f"    .{name}({name})" for name in listed]
    wrapper = (f"module {TOP}_wrapper (\n" + ",\n".join(declarations) + "\n);\n\n"
               f"  {TOP} u_block (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    out.mkdir(parents=True, exist_ok=True)
    (out / "wrapper.v").write_text(wrapper)
    (out / "lef_size.txt").write_text(f"{size[0]} {size[1]}\n")
    return failures


# LAYOUT
def check_gds(views, out):
    import klayout.db

    width, height = (float(value) for value in (out / "lef_size.txt").read_text().split())
    layout = klayout.db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS: top cells {' '.join(tops)}, {layout.cells()} cells, dbu {layout.dbu} um")
    if tops != [TOP]:
        return [f"GDS top cells are {tops}, expected [{TOP!r}]"]
    box = layout.cell(TOP).dbbox()
    print(f"GDS: {TOP} spans ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
    failures = []
    if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3:
        failures.append(f"GDS origin ({box.left:g}, {box.bottom:g}) is not the abstract's (0, 0)")
    if abs(box.width() - width) > 1e-3 or abs(box.height() - height) > 1e-3:
        failures.append(f"GDS size {box.width():g} by {box.height():g} um, abstract SIZE {width:g} by {height:g}")
    return failures


# TIMING AGAINST THE BLOCK
FIGURES = ("clock_to_output res_data", "clock_to_output res_valid", "setup res_ready")


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        if not line.startswith("figure "):
            continue
        match = re.fullmatch(r"figure (\S+ \S+) (-?\d+\.\d+)", line)
        if not match:
            raise Unreadable(f"{path}: unparsed figure line: {line}")
        figures[match.group(1)] = float(match.group(2))
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        raise Unreadable(f"{path}: no figure for {', '.join(missing)}")
    return figures


def check_timing(out, tolerance):
    failures = []
    print(f"{'corner':16s} {'figure':26s} {'Liberty':>8s} {'netlist':>8s} {'database':>8s}")
    for corner in CORNERS:
        figures = {}
        for side in ("abstract", "netlist", "database"):
            path = out / f"{corner}_{side}.txt"
            try:
                if not path.exists():
                    raise Unreadable(f"{corner}: no figures of the {side} session")
                figures[side] = read_figures(path)
            except Unreadable as error:
                failures.append(str(error))
        if len(figures) < 3:
            continue
        for name in FIGURES:
            block = figures["database"][name]
            print(f"{corner:16s} {name:26s} {figures['abstract'][name]:8.3f} {figures['netlist'][name]:8.3f} {block:8.3f}")
            for side, label in (("abstract", "Liberty"), ("netlist", "netlist")):
                if abs(figures[side][name] - block) > tolerance:
                    failures.append(f"{corner} {name}: {label} {figures[side][name]:.3f} ns, database {block:.3f} ns")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("ports", "gds", "timing"))
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    # The chip reads the Liberty tables between their index points, which costs a few picoseconds.
    parser.add_argument("--tolerance", type=float, default=0.02)
    args = parser.parse_args()
    try:
        if args.step == "ports":
            failures = check_ports(args.views, args.out)
        elif args.step == "gds":
            failures = check_gds(args.views, args.out)
        else:
            failures = check_timing(args.out, args.tolerance)
    except (Unreadable, OSError) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
