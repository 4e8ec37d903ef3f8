#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist from scan_in to scan_out."""
import argparse
import collections
import os
import re
import sys

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for first, second in ASSIGN.findall(text):
            self.alias[clean(first)] = clean(second)
        body = ASSIGN.sub("", text)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "inout"):
                continue
            name = clean(name)
            self.masters[name] = master
            pins = {pin: self.net(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
            self.pins[name] = pins
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
        if not self.masters:
            raise SystemExit(f"no instances read from {path}")

    def net(self, name):
        name = clean(name)
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def trace(netlist, chain):
    """Flops of one chain in shift order and the chain's inversion, or a fault."""
    start = netlist.net(f"scan_in[{chain}]")
    end = netlist.net(f"scan_out[{chain}]")
    flops, inverted, net, visited = [], 0, start, set()
    while True:
        found, frontier, seen, reached = [], [(net, inverted)], {net}, None
        while frontier:
            current, parity = frontier.pop()
            if current == end and current != start:
                reached = parity
            for inst, pin in netlist.loads[current]:
                master = netlist.masters[inst]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append((inst, parity))
                elif PASS_THROUGH.match(master) and pin == "A" or INVERTER.match(master) and pin == "A":
                    out = netlist.pins[inst].get("X", netlist.pins[inst].get("Y"))
                    if out and out not in seen:
                        seen.add(out)
                        frontier.append((out, parity ^ bool(INVERTER.match(master))))
        if reached is not None and not found:
            return flops, reached, None
        if len(found) != 1:
            what = "reaches no scan flop and not scan_out" if not found else f"feeds {len(found)} scan inputs"
            if reached is not None:
                what = f"reaches scan_out[{chain}] and also {len(found)} scan inputs"
            return flops, inverted, f"chain {chain} breaks after {len(flops)} flops: net {net} {what}"
        inst, inverted = found[0]
        if inst in visited:
            return flops, inverted, f"chain {chain} loops back to {inst}"
        visited.add(inst)
        flops.append(inst)
        net = netlist.pins[inst].get("Q")
        if net is None:
            return flops, inverted, f"chain {chain}: flop {inst} has no Q"
        enable = netlist.pins[inst].get("SCE")
        if enable is None:
            return flops, inverted, f"chain {chain}: flop {inst} has no scan enable"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--lengths", help="file to write: one line a chain, length and inversion in hex")
    args = parser.parse_args()

    if not os.path.isfile(args.netlist):
        print(f"FAIL no netlist {args.netlist}")
        return 1
    netlist = Netlist(args.netlist)
    faults, lines, total = [], [], 0
    on_chain = set()
    for chain in range(args.chains):
        flops, inverted, fault = trace(netlist, chain)
        if fault:
            faults.append(fault)
        on_chain.update(flops)
        total += len(flops)
        lines.append(f"{len(flops):08x} {int(inverted):x}")
        print(f"chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}")
    scan_flops = {name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    missing = sorted(scan_flops - on_chain)
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    print(f"{total} flops on {args.chains} chains, {len(scan_flops)} scan flops in the netlist")

    if args.lengths:
        with open(args.lengths, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print("FAIL", fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
