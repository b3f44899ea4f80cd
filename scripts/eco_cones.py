#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers as an ECO patch
# ============================================================================

import argparse
import json
import re
import sys


# ============================================================================
# Reading
# ============================================================================

def lef_pins(paths):
    """Direction of each pin of each master in the LEF files."""
    directions = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return directions


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def read_netlist(path):
    text = open(path).read()
    ports = set()
    for match in PORT.finditer(text):
        name = match.group(5)
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for index in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{index}]")
        else:
            ports.add(name)
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin in PIN.finditer(body):
            if pin.group(2) is not None:
                pins[pin.group(1)] = plain(pin.group(2))
        instances[name] = (master, pins)
    return ports, instances


# ============================================================================
# Cones
# ============================================================================

def is_leaf_master(master):
    # Registers, clock gates, latches and macros stay in the database; every
    # other cell of a cone is copied
    return bool(re.match(r"(DFF|SDF|DLL|DHL|ICG|ASYNC|fakeregfile)", master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--changed", required=True, help="difference list, one compare point a line")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-cells", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"eco_cones: no LEF for {master} of {name}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                if net in drivers:
                    sys.exit(f"eco_cones: net {net} has two drivers")
                drivers[net] = (name, pin)

    points = [line.strip() for line in open(args.changed) if line.strip()]
    endpoints = []
    for point in points:
        register, _, kind = point.rpartition(":")
        if kind != "data" or register not in instances:
            sys.exit(f"eco_cones: compare point {point} is not a register's data input")
        endpoints.append((register, "D"))

    # Copy each cone from its endpoint back to the leaves, in a fixed order
    copied = {}
    order = []
    net_refs = {}
    leaves = {}

    def reference(net):
        if net in net_refs:
            return net_refs[net]
        if net in ports:
            net_refs[net] = f"port:{net}"
            leaves[net] = "port"
            return net_refs[net]
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        inst, pin = drivers[net]
        master, pins = instances[inst]
        if is_leaf_master(master):
            net_refs[net] = f"driver:{inst}:{pin}"
            leaves[net] = master
            return net_refs[net]
        net_refs[net] = f"new:{args.prefix}net_{len(net_refs)}"
        copy(inst)
        return net_refs[net]

    def copy(inst):
        if inst in copied:
            return
        copied[inst] = f"{args.prefix}{len(copied)}"
        master, pins = instances[inst]
        for pin in sorted(pins):
            if directions[master].get(pin) != "output":
                reference(pins[pin])
        order.append(inst)

    for register, pin in endpoints:
        master, pins = instances[register]
        reference(pins[pin])

    # A cone far larger than the change asks for means a change elsewhere,
    # which an ECO placed next to its loads alone cannot carry
    if len(order) > args.max_cells:
        sys.exit(f"eco_cones: {len(order)} cells to copy, over the bound of {args.max_cells}")

    with open(args.out, "w") as patch:
        patch.write("# generated by scripts/eco_cones.py from the new netlist; one step a line\n")
        for inst in order:
            master, pins = instances[inst]
            patch.write(f"cell\t{copied[inst]}\t{master}\t{inst}\n")
        for inst in order:
            master, pins = instances[inst]
            for pin in sorted(pins):
                if pins[pin] in net_refs:
                    patch.write(f"join\t{copied[inst]}\t{pin}\t{net_refs[pins[pin]]}\n")
        for register, pin in endpoints:
            master, pins = instances[register]
            patch.write(f"load\t{register}\t{pin}\t{net_refs[pins[pin]]}\n")

    kinds = {}
    for kind in leaves.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    summary = {
        "changed_registers": [register for register, _ in endpoints],
        "cells_copied": len(order),
        "nets_new": sum(1 for ref in net_refs.values() if ref.startswith("new:")),
        "leaves": kinds,
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(json.dumps(summary))


if __name__ == "__main__":
    main()
