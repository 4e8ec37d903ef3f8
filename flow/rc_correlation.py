import argparse
import sys

import numpy

from rc_calibrate import read_spef

FIGURES = ["transition", "setup", "hold"]
# A larger slack or a smaller slew than sign-off's is optimistic
OPTIMISTIC_SIGN = {"transition": -1, "setup": 1, "hold": 1}
# Corner of a setup or hold figure named without one
DEFAULT_CORNER = {"setup": "slow", "hold": "fast"}


def kind(figure):
    """transition, setup or hold, from a figure name such as hold_slow."""
    name = figure.split("_")[0]
    if name not in OPTIMISTIC_SIGN:
        sys.exit(f"rc_correlation: cannot read figure name {figure}")
    return name


def read_figures(paths, names):
    figures = {}
    for path in paths:
        _read_figure_file(path, figures)
    for figure in names + ["design"]:
        if figure not in figures:
            sys.exit(f"rc_correlation: {' and '.join(paths)} have no {figure} figures")
    return figures


def _read_figure_file(path, figures):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"rc_correlation: {path}, line {number}: cannot read: {line.strip()}")
            figure, name, value = fields
            figures.setdefault(figure, {})[name] = float(value)


def summary(states, figures, figure_names, mode=None):
    reference = figures["signoff"]
    lines = []
    for figure in figure_names:
        names = list(reference[figure])
        signoff = numpy.array([reference[figure][name] for name in names])
        worst = signoff.max() if kind(figure) == "transition" else signoff.min()
        heading = figure if mode is None else f"{figure} in {mode}"
        lines.append(f"{heading} ({len(names)} {'pins' if kind(figure) == 'transition' else 'endpoints'}), "
                     f"sign-off worst {worst:.3f} ns, design {_design(reference, figure):.3f} ns")
        lines.append(f"  {'state':16} {'mean':>7} {'mean abs':>8} {'max abs':>8} {'optim.':>7} {'pessim.':>7} "
                     f"{'worst':>7} {'design':>7}")
        for state in states[1:]:
            missing = [name for name in names if name not in figures[state][figure]]
            if missing:
                sys.exit(f"rc_correlation: state {state} has no {figure} figure for {len(missing)} of them, "
                         f"first {missing[0]}")
            values = numpy.array([figures[state][figure][name] for name in names])
            difference = values - signoff
            optimistic = OPTIMISTIC_SIGN[kind(figure)] * difference
            state_worst = values.max() if kind(figure) == "transition" else values.min()
            lines.append(f"  {state:16} {difference.mean():+7.3f} {numpy.abs(difference).mean():8.3f} "
                         f"{numpy.abs(difference).max():8.3f} {max(optimistic.max(), 0):7.3f} "
                         f"{max(-optimistic.min(), 0):7.3f} {state_worst:7.3f} {_design(figures[state], figure):7.3f}")
        lines.append("")
    return lines


def _design(figures, figure):
    side = kind(figure)
    corner = figure.split("_")[1] if "_" in figure else DEFAULT_CORNER.get(side)
    key = {"transition": figure.replace("transition", "worst_slew"), "setup": f"wns_{corner}",
           "hold": f"whs_{corner}"}[side]
    if key not in figures["design"]:
        sys.exit(f"rc_correlation: no design figure {key} for {figure}")
    return figures["design"][key]


def path_summary(signoff_path, others):
    """Driver-to-load resistance and Elmore delay of every load pin against sign-off's, at one corner."""
    reference = read_spef(signoff_path, paths=True)
    lines = [f"load pins against {signoff_path}: ratio to sign-off, median (5% to 95%)"]
    for label, path in others:
        nets = read_spef(path, paths=True)
        resistance = []
        delay = []
        for name, record in reference.items():
            other = nets.get(name)
            if other is None:
                continue
            for pin, (signoff_resistance, signoff_delay) in record["paths"].items():
                if pin in other["paths"] and signoff_delay > 1.0:
                    resistance.append(other["paths"][pin][0] / signoff_resistance)
                    delay.append((other["paths"][pin][1] / signoff_delay, signoff_delay))
        if not resistance:
            sys.exit(f"rc_correlation: no load pin of {path} matches sign-off's")
        resistance = numpy.array(resistance)
        ratio = numpy.array([value for value, _ in delay])
        long = numpy.array([reference_delay > 20.0 for _, reference_delay in delay])
        lines.append(f"  {label:8} {len(ratio)} pins over 1 ps: path resistance {_spread(resistance)}, "
                     f"Elmore {_spread(ratio)}; {long.sum()} pins over 20 ps: Elmore {_spread(ratio[long])}")
    return lines


def _spread(values):
    low, middle, high = numpy.percentile(values, [5, 50, 95])
    return f"{middle:.3f} ({low:.3f} to {high:.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of figures_STATE.txt")
    parser.add_argument("--states", nargs="+", required=True, help="signoff first")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--signoff-spef", help="sign-off's SPEF at slow, for the load pins")
    parser.add_argument("--spef", action="append", default=[], metavar="STATE=SPEF")
    parser.add_argument("--names", nargs="+", default=FIGURES, help="figures, such as transition or hold_fast")
    parser.add_argument("--modes", nargs="+", help="read figures_STATE_MODE_CORNER.txt of each mode")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], help="sessions of one corner with --modes")
    parser.add_argument("--layout", default="revision A", help="the layout, as the CSV's first line names it")
    args = parser.parse_args()
    if args.states[0] != "signoff":
        sys.exit("rc_correlation: the first state must be signoff")
    for figure in args.names:
        kind(figure)

    # figures of each mode, or of the one functional session
    modes = args.modes or [None]
    figures = {}
    lines = []
    for mode in modes:
        suffixes = [""] if mode is None else [f"_{mode}_{corner}" for corner in args.corners]
        figures[mode] = {state: read_figures([f"{args.figures}/figures_{state}{suffix}.txt" for suffix in suffixes],
                                             args.names)
                         for state in args.states}
        lines += summary(args.states, figures[mode], args.names, mode)
    if args.signoff_spef:
        lines += path_summary(args.signoff_spef, [item.split("=", 1) for item in args.spef])
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.csv, "w") as handle:
        handle.write(f"# Generated by flow/rc_correlation.py from the router's timing of {args.layout} on each "
                     "extraction (flow/rc_correlation.tcl); do not edit. Times in ns.\n")
        handle.write(",".join(["figure"] + (["mode"] if args.modes else []) + ["pin"] + args.states) + "\n")
        for mode in modes:
            for figure in args.names:
                for name in figures[mode]["signoff"][figure]:
                    values = [f"{figures[mode][state][figure][name]:.4f}" for state in args.states]
                    pin = f'"{name}"' if "," in name else name
                    handle.write(",".join([figure] + ([mode] if mode else []) + [pin] + values) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
