#!/usr/bin/env python3
"""Supply nets of an ECO's layout against those of its start: every special wire and supply pin the same."""
import argparse
import os
import re
import sys

SUPPLIES = ("VDD", "VSS")


def sections(path):
    """Special-wire shapes and supply-pin lines of each supply net, as sets of normalized lines."""
    shapes = {net: set() for net in SUPPLIES}
    pins = {net: set() for net in SUPPLIES}
    section = None
    net = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "PINS"):
                section = words[0]
                net = None
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "PINS":
                if words[0] == "-":
                    match = re.search(r"\+ NET (\S+)", line)
                    net = match.group(1) if match else None
                if net in pins:
                    pins[net].add(" ".join(words))
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                elif net in shapes:
                    # Connection lists change with the fill cells; only the drawn shapes are compared.
                    text = re.sub(r"^\+ (ROUTED|FIXED|COVER|SHIELD)\b", "NEW", " ".join(words))
                    if text.startswith("NEW"):
                        shapes[net].add(text.rstrip(" ;"))
    return shapes, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the changed layout")
    args = parser.parse_args()
    for path in (args.start, args.def_path):
        if not os.path.isfile(path):
            print(f"grid: FAIL (no file {path})")
            return 1

    start_shapes, start_pins = sections(args.start)
    shapes, pins = sections(args.def_path)
    faults = []
    for net in SUPPLIES:
        if not start_shapes[net]:
            faults.append(f"{net}: no special wires in {args.start}")
        if not start_pins[net]:
            faults.append(f"{net}: no supply pin in {args.start}")
        lost = start_shapes[net] - shapes[net]
        new = shapes[net] - start_shapes[net]
        if lost or new:
            example = sorted(lost or new)[0]
            faults.append(f"{net}: {len(lost)} shapes lost and {len(new)} new, such as '{example}'")
        if pins[net] != start_pins[net]:
            faults.append(f"{net}: supply pins differ")
        print(f"{net}: {len(shapes[net])} shapes, {len(pins[net])} pin lines")

    for fault in faults:
        print("FAIL", fault)
    print(f"grid: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
