import argparse
import re
import sys

import numpy

WIRE_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4"]

# Bounds of the simple relation: wire resistance as the rules give it, one capacitance factor a corner
WIRE_RESISTANCE_SPREAD = 0.02
UNIFORM_FIT_MIN = 0.99
NET_COVERAGE_MIN = 0.99


def plain_name(name):
    return name.replace("\\", "")


# DEF ROUTES
def read_routes(path):
    """Routed length per wire layer (um), cuts per via layer and pin count of every net of the NETS section."""
    units = None
    via_cuts = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("VIAS "):
                for line in handle:
                    if line.startswith("END VIAS"):
                        break
                    match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
                    if match:
                        via_cuts[match.group(1)] = match.group(3)
            elif line.startswith("NETS "):
                break
        if units is None:
            sys.exit(f"rc_calibrate: no UNITS or NETS section in {path}")

        record = None
        header = False
        for number, line in enumerate(handle, 1):
            if line.startswith("END NETS"):
                break
            tokens = line.split()
            index = 0
            layer = None
            last = None
            if tokens and tokens[0] == "-":
                record = {"length": numpy.zeros(len(WIRE_LAYERS)), "cuts": numpy.zeros(len(CUT_LAYERS)),
                          "pins": 0, "use": "SIGNAL"}
                nets[plain_name(tokens[1])] = record
                header = True
                index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "+":
                    header = False
                    keyword = tokens[index + 1]
                    if keyword == "USE":
                        record["use"] = tokens[index + 2]
                        index += 3
                    elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                        layer = tokens[index + 2]
                        last = None
                        index += 3
                    else:
                        index += 3
                elif token == "NEW":
                    layer = tokens[index + 1]
                    last = None
                    index += 2
                elif token == "(":
                    close = tokens.index(")", index)
                    point = tokens[index + 1:close]
                    index = close + 1
                    if header:
                        record["pins"] += 1
                        continue
                    x = last[0] if point[0] == "*" else float(point[0])
                    y = last[1] if point[1] == "*" else float(point[1])
                    if last is not None and layer in WIRE_LAYERS:
                        record["length"][WIRE_LAYERS.index(layer)] += (abs(x - last[0]) + abs(y - last[1])) / units
                    last = (x, y)
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token in ("TAPER", "VIRTUAL", ";"):
                    index += 1
                elif token in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                    index += 2
                elif header:
                    index += 1
                else:
                    match = re.match(r"(Via\d|TopVia\d)_", token)
                    cut = match.group(1) if match else via_cuts.get(token)
                    if cut is None:
                        sys.exit(f"rc_calibrate: {path}, net line {number}: cannot read '{token}' in: {line.strip()}")
                    if cut in CUT_LAYERS:
                        record["cuts"][CUT_LAYERS.index(cut)] += 1
                    index += 1
    if not nets:
        sys.exit(f"rc_calibrate: no routed nets in {path}")
    return nets


# SPEF NET TOTALS
def read_spef(path, paths=False):
    """Total capacitance (fF) and resistor sum (ohm) of every net, and with paths=True the driver-to-load
    resistance (ohm) and Elmore delay (ps) of each load pin, with couplings taken as grounded."""
    scale = {"FF": 1.0, "PF": 1000.0}
    names = {}
    nets = {}
    capacitance_unit = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                capacitance_unit = float(value) * scale[unit]
            elif line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
                sys.exit(f"rc_calibrate: {path}: resistance unit is not 1 OHM: {line.strip()}")
            elif line.startswith("*NAME_MAP"):
                break
        if capacitance_unit is None:
            sys.exit(f"rc_calibrate: {path}: no *C_UNIT line")
        for line in handle:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            tokens = line.split()
            if len(tokens) == 2:
                names[tokens[0]] = plain_name(tokens[1])

        record = None
        section = None
        for line in _from(line, handle):
            tokens = line.split()
            if not tokens:
                continue
            head = tokens[0]
            if head == "*D_NET":
                if record is not None and paths:
                    _finish_paths(record, names)
                record = {"capacitance": float(tokens[2]) * capacitance_unit, "resistance": 0.0,
                          "resistors": [], "node_caps": {}, "driver": None, "loads": []}
                nets[names.get(tokens[1], plain_name(tokens[1]))] = record
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*END"):
                section = head
            elif record is None:
                continue
            elif section == "*CONN" and head in ("*I", "*P"):
                driving = (tokens[2] == "O") if head == "*I" else (tokens[2] == "I")
                if driving:
                    record["driver"] = tokens[1]
                else:
                    record["loads"].append(tokens[1])
            elif section == "*CAP" and paths:
                node = tokens[1]
                record["node_caps"][node] = record["node_caps"].get(node, 0.0) + float(tokens[-1]) * capacitance_unit
            elif section == "*RES":
                value = float(tokens[3])
                record["resistance"] += value
                if paths:
                    record["resistors"].append((tokens[1], tokens[2], value))
        if record is not None and paths:
            _finish_paths(record, names)
    for record in nets.values():
        for key in ("resistors", "node_caps", "driver", "loads"):
            record.pop(key, None)
    return nets


def _from(first, handle):
    yield first
    yield from handle


def _finish_paths(record, names):
    neighbours = {}
    for first, second, value in record["resistors"]:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    record["paths"] = {}
    driver = record["driver"]
    if driver not in neighbours:
        return
    parent = {driver: None}
    resistance = {driver: 0.0}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = node
                resistance[other] = resistance[node] + value
                order.append(other)
    downstream = {node: record["node_caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above = parent[node]
        delay[node] = delay[above] + (resistance[node] - resistance[above]) * downstream[node] * 1e-3
    for load in record["loads"]:
        if load in resistance:
            instance, _, pin = load.partition(":")
            record["paths"][names.get(instance, instance) + ":" + pin] = (resistance[load], delay[load])


# FITS
def least_squares(features, target):
    coefficients, *_ = numpy.linalg.lstsq(features, target, rcond=None)
    residual = target - features @ coefficients
    spread = ((target - target.mean()) ** 2).sum()
    return coefficients, float(numpy.sqrt((residual ** 2).mean())), float(1 - (residual ** 2).sum() / spread)


def fit_resistance(length, cuts, resistance):
    coefficients, rms, quality = least_squares(numpy.column_stack([length, cuts]), resistance)
    return coefficients[:len(WIRE_LAYERS)], coefficients[len(WIRE_LAYERS):], rms, quality


def calibrate(routes, flow, signoff, steiner):
    names = sorted(name for name, route in routes.items()
                   if route["use"] in ("SIGNAL", "CLOCK") and route["length"].sum() > 0)
    matched = [name for name in names if name in flow and all(name in nets for nets in signoff.values())]
    coverage = len(matched) / len(names)
    if coverage < NET_COVERAGE_MIN:
        sys.exit(f"rc_calibrate: only {len(matched)} of {len(names)} routed nets are in every extraction")

    length = numpy.array([routes[name]["length"] for name in matched])
    cuts = numpy.array([routes[name]["cuts"] for name in matched])
    clock = numpy.array([routes[name]["use"] == "CLOCK" for name in matched])
    total_length = length.sum(axis=1)
    # The placement estimate leaves out constant nets, such as tie cells' and the buffer trees behind them.
    estimated = numpy.array([name in steiner for name in matched])
    steiner_length = numpy.array([steiner[name]["capacitance"] if name in steiner else 0.0 for name in matched])
    flow_capacitance = numpy.array([flow[name]["capacitance"] for name in matched])
    flow_resistance = numpy.array([flow[name]["resistance"] for name in matched])
    lines = [f"nets: {len(names)} routed signal and clock nets, {len(matched)} in every extraction, "
             f"{estimated.sum()} of them in the placement estimate"]
    result = {"corners": {}}

    # Resistance of the flow's extraction
    flow_wire, flow_cut, flow_rms, flow_fit = fit_resistance(length, cuts, flow_resistance)
    lines.append("")
    lines.append("resistor sum on routed length and cuts (ohm/um, ohm a cut)")
    lines.append(_row("flow", flow_wire, flow_cut) + f"  rms {flow_rms:.2f} ohm  r2 {flow_fit:.5f}")

    for corner, nets in signoff.items():
        capacitance = numpy.array([nets[name]["capacitance"] for name in matched])
        resistance = numpy.array([nets[name]["resistance"] for name in matched])

        # Resistance of sign-off's extraction
        wire, cut, rms, fit = fit_resistance(length, cuts, resistance)
        ratio = wire / flow_wire
        lines.append(_row(corner, wire, cut) + f"  rms {rms:.2f} ohm  r2 {fit:.5f}")
        lines.append("  wire ratio to flow " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(WIRE_LAYERS, ratio)))
        if numpy.abs(ratio - 1).max() > WIRE_RESISTANCE_SPREAD:
            sys.exit(f"rc_calibrate: {corner}: sign-off's wire resistance differs from the flow's by more than "
                     f"{WIRE_RESISTANCE_SPREAD:.0%} on some layer ({', '.join(f'{value:.3f}' for value in ratio)}), "
                     "so the rules' resistances cannot be kept")
        cut_delta = resistance - flow_resistance
        delta, delta_rms, _ = least_squares(numpy.column_stack([flow_resistance, cuts]), resistance)
        lines.append(f"  sign-off = {delta[0]:.4f} x flow + " +
                     " ".join(f"{layer} {value:.2f}" for layer, value in zip(CUT_LAYERS, delta[1:])) +
                     f" ohm a cut  rms {delta_rms:.2f} ohm (difference before: rms {numpy.sqrt((cut_delta ** 2).mean()):.1f} ohm)")

        # Capacitance: one factor on the flow's extraction
        factor = float(flow_capacitance @ capacitance / (flow_capacitance @ flow_capacitance))
        residual = capacitance - factor * flow_capacitance
        uniform_fit = 1 - (residual ** 2).sum() / ((capacitance - capacitance.mean()) ** 2).sum()
        lines.append("")
        lines.append(f"{corner} capacitance = {factor:.4f} x flow  rms {numpy.sqrt((residual ** 2).mean()):.3f} fF  "
                     f"r2 {uniform_fit:.5f}  (sum ratio {capacitance.sum() / flow_capacitance.sum():.4f})")
        for low, high in ((0, 20), (20, 200), (200, 1000), (1000, None)):
            band = (total_length > low) & ((total_length <= high) if high else True)
            scaled = factor * flow_capacitance[band] / capacitance[band]
            label = f"{low}-{high} um" if high else f"over {low} um"
            lines.append(f"  nets {label:>12}: {band.sum():6d}, flow x factor / sign-off median {numpy.median(scaled):.4f}"
                         f", 5% {numpy.percentile(scaled, 5):.3f}, 95% {numpy.percentile(scaled, 95):.3f}")
        if uniform_fit < UNIFORM_FIT_MIN:
            sys.exit(f"rc_calibrate: {corner}: one capacitance factor explains only {uniform_fit:.3f} of sign-off's "
                     "net capacitance")

        # Capacitance per layer, flow and sign-off, with a term for pins and one for cuts
        features = numpy.column_stack([length, cuts.sum(axis=1), [routes[name]["pins"] for name in matched]])
        flow_layers, _, _ = least_squares(features, flow_capacitance)
        signoff_layers, layer_rms, layer_fit = least_squares(features, capacitance)
        lines.append("  per layer aF/um, flow / sign-off / ratio (with cut and pin terms, rms "
                     f"{layer_rms:.3f} fF, r2 {layer_fit:.5f}):")
        for index, layer in enumerate(WIRE_LAYERS):
            lines.append(f"    {layer} {flow_layers[index] * 1e3:7.1f} {signoff_layers[index] * 1e3:7.1f} "
                         f"{signoff_layers[index] / flow_layers[index]:.3f}")

        # Values for estimates: per layer on the routed length alone, as the estimator sees a route, per um of the
        # placement estimate's Steiner tree for signals, and per um of routed length for clock nets, which the clock
        # tree builder prices
        estimate, estimate_rms, estimate_fit = least_squares(length, capacitance)
        signal = estimated & ~clock
        signal_resistance = _slope(steiner_length[signal], resistance[signal])
        signal_capacitance = _slope(steiner_length[signal], capacitance[signal])
        clock_resistance = _slope(total_length[clock], resistance[clock])
        clock_capacitance = _slope(total_length[clock], capacitance[clock])
        lines.append(f"  estimates, capacitance on routed length alone (rms {estimate_rms:.3f} fF, r2 {estimate_fit:.5f}): " +
                     " ".join(f"{layer} {value * 1e3:.1f}" for layer, value in zip(WIRE_LAYERS, estimate)) + " aF/um")
        lines.append(f"  estimates, signal per um of Steiner tree (routed / Steiner length "
                     f"{total_length[signal].sum() / steiner_length[signal].sum():.3f}): {signal_resistance:.3f} ohm "
                     f"{signal_capacitance * 1e3:.1f} aF; clock per um of route: {clock_resistance:.3f} ohm "
                     f"{clock_capacitance * 1e3:.1f} aF")

        result["corners"][corner] = {
            "capacitance_factor": factor,
            "via_resistance": dict(zip(CUT_LAYERS, cut)),
            "layer_resistance": dict(zip(WIRE_LAYERS, wire)),
            "layer_capacitance": dict(zip(WIRE_LAYERS, estimate)),
            "signal": (signal_resistance, signal_capacitance),
            "clock": (clock_resistance, clock_capacitance),
        }
    return result, lines


def _slope(x, y):
    return float(x @ y / (x @ x))


def _row(label, wire, cut):
    return (f"  {label:>5}: " + " ".join(f"{layer} {value:.4f}" for layer, value in zip(WIRE_LAYERS, wire)) + " | " +
            " ".join(f"{layer} {value:.2f}" for layer, value in zip(CUT_LAYERS, cut)))


# TCL
def write_tcl(path, result, sources, estimate_corner):
    corners = result["corners"]
    values = corners[estimate_corner]
    kilo = 1e-3
    lines = [
        f"# Generated by flow/rc_calibrate.py from {sources}; do not edit.",
        "",
        "# WIRE VALUES",
        f"# Sign-off's resistance and capacitance at the {estimate_corner} corner, in kohm and pF, per um on a layer and per",
        "# cut on a via layer. Every corner takes them without -corner, as it takes the platform's values: per-corner",
        "# values made the router's global-route estimates add about 0.6 fF at every pin, twice sign-off's capacitance on",
        "# nets under 20 um. Without -corner the via resistances also go into the technology, where extraction reads them.",
        "proc set_calibrated_wire_values {} {",
    ]
    for layer in WIRE_LAYERS:
        lines.append(f"    set_layer_rc -layer {layer} -resistance {values['layer_resistance'][layer] * kilo:.4e} "
                     f"-capacitance {values['layer_capacitance'][layer] * kilo:.4e}")
    for layer in CUT_LAYERS:
        lines.append(f"    set_layer_rc -via {layer} -resistance {values['via_resistance'][layer] * kilo:.4e}")
    for kind in ("signal", "clock"):
        resistance, capacitance = values[kind]
        lines.append(f"    set_wire_rc -{kind} -resistance {resistance * kilo:.4e} -capacitance {capacitance * kilo:.4e}")
    lines += [
        "    set_routing_layers -signal $::route_layer_min-$::route_layer_max",
        "}",
        "",
        "# EXTRACTION",
        "# The rules' capacitances are scaled by one factor a corner and their resistances kept.",
        "proc write_calibrated_rules {source target factor} {",
        "    set input [open $source]",
        "    set output [open $target w]",
        "    set scaled 0",
        "    while {[gets $input line] >= 0} {",
        "        if {[regexp {^Metal \\d+ (\\w+)} $line -> table]} {",
        "            set scaled [expr {$table ne \"RESOVER\"}]",
        "        } elseif {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {",
        "            lassign $line distance coupling fringe resistance",
        "            set line \"$distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance\"",
        "        }",
        "        puts $output $line",
        "    }",
        "    close $input",
        "    close $output",
        "}",
        "",
        "# Extraction takes its via resistances from the technology, where the platform's wire values have left 2 ohm",
        "# a cut in revision A's database. The calibrated values go in for each extraction and the previous ones back.",
        "proc extract_calibrated {build stage} {",
        "    set tech [ord::get_db_tech]",
        "    foreach {corner factor cuts} {",
    ]
    for corner, values in corners.items():
        cuts = " ".join(f"{layer} {values['via_resistance'][layer]:.2f}" for layer in CUT_LAYERS)
        lines.append(f"        {corner} {values['capacitance_factor']:.4f} {{{cuts}}}")
    lines += [
        "    } {",
        "        set previous {}",
        "        foreach {cut ohms} $cuts {",
        "            set layer [$tech findLayer $cut]",
        "            lappend previous $layer [$layer getResistance]",
        "            $layer setResistance $ohms",
        "        }",
        "        write_calibrated_rules $::platform_dir/IHP_rcx_patterns.rules $build/${stage}_$corner.rules $factor",
        "        extract_parasitics -ext_model_file $build/${stage}_$corner.rules",
        "        write_spef $build/${stage}_$corner.spef",
        "        foreach {layer ohms} $previous { $layer setResistance $ohms }",
        "    }",
        "    foreach corner {" + " ".join(corners) + "} { read_spef -corner $corner $build/${stage}_$corner.spef }",
        "}",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", action="append", required=True, metavar="CORNER=SPEF")
    parser.add_argument("--steiner-spef", required=True, help="placement estimate at 1 fF a um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--estimate-corner", default="slow")
    args = parser.parse_args()

    routes = read_routes(args.def_path)
    flow = read_spef(args.flow_spef)
    signoff = {}
    for item in args.signoff_spef:
        corner, _, path = item.partition("=")
        signoff[corner] = read_spef(path)
    result, lines = calibrate(routes, flow, signoff, read_spef(args.steiner_spef))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sources = ", ".join([args.def_path, args.flow_spef, args.steiner_spef] +
                        [item.partition("=")[2] for item in args.signoff_spef])
    if args.estimate_corner not in signoff:
        sys.exit(f"rc_calibrate: no sign-off extraction of the {args.estimate_corner} corner")
    write_tcl(args.out, result, sources, args.estimate_corner)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
