#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sg13g2_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=,\s|\)?$)", re.S)
ASSIGN = re.compile(r"^ assign (\S+) = (\S+);", re.M)
FOLLOW = re.compile(r"sg13g2_(buf|dlygate|inv)")
FLOP = re.compile(r"sg13g2_sdfrbpq_")


def read_netlist(text):
    drivers = {}
    scan_inputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if name.startswith("spare_"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body + ")")}
        if FLOP.match(cell):
            drivers[pins["Q"]] = ("flop", name.strip(), pins["SCD"], match.start(3), body)
        elif FOLLOW.match(cell):
            output = pins.get("X", pins.get("Y"))
            drivers[output] = ("inv" if "inv" in cell else "buf", name.strip(), pins["A"], None, None)
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("buf", "assign", source, None, None)
    return drivers


def trace(drivers, chain):
    flops = []
    inversions = 0
    net = f"scan_out[{chain}]"
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            sys.exit(f"chain {chain}: net {net} has no buffer, inverter or scan flop driving it")
        kind, name, source, offset, body = drivers[net]
        if kind == "flop":
            flops.append((name, source, offset, body))
        elif kind == "inv":
            inversions += 1
        net = source
        if len(flops) > 20000:
            sys.exit(f"chain {chain}: loop in the scan path")
    flops.reverse()
    return flops, inversions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--cut", type=int, help="chain whose middle flop loses its scan input")
    parser.add_argument("--output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    drivers = read_netlist(text)
    chains = [trace(drivers, chain) for chain in range(args.chains)]
    for chain, (flops, inversions) in enumerate(chains):
        print(f"chain {chain:2d}  length {len(flops):3d}  inversions {inversions}")
    print(f"scan flops in chains: {sum(len(flops) for flops, _ in chains)}")

    if args.cut is not None:
        flops, _ = chains[args.cut]
        name, source, offset, body = flops[len(flops) // 2]
        cut_body, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", body)
        if count != 1:
            sys.exit(f"no scan input found on {name}")
        with open(args.output, "w") as output:
            output.write(text[:offset] + cut_body + text[offset + len(body):])
        print(f"cut: scan input of {name} (chain {args.cut}, flop {len(flops) // 2 + 1} of {len(flops)}) tied low")


if __name__ == "__main__":
    main()
