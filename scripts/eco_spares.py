#!/usr/bin/env python3
# ============================================================================
# eco_spares.py
# Logic change of changed registers mapped onto spare gates
# ============================================================================

import argparse
import gzip
import itertools
import json
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import plain, read_netlist  # noqa: E402


def fail(text):
    sys.exit(f"eco_spares: {text}")


# ============================================================================
# Liberty
# ============================================================================

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def groups(text, kind):
    """Each top-level group of the kind, as (name, text with braces)."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\)\"]+)\"?\s*\)\s*\{" % kind, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1).strip(), text[match.start():index + 1], match.start()))
                    break
    return found


def read_liberty(paths):
    """Pin directions and output functions of every cell; registers and
    latches are marked sequential."""
    cells = {}
    texts = {}
    for path in paths:
        text = open_text(path).read()
        texts[path] = text
        for name, body, _ in groups(text, "cell"):
            pins = {}
            for pin_name, pin_body, _ in groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin_name] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body))
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells, texts


class Function:
    """A Liberty function string as an evaluator over bit vectors."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^]", text)
        self.position = 0
        self.tree = self.expression()
        if self.position != len(self.tokens):
            fail(f"unread function text: {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expression(self):
        node = self.term()
        while self.peek() in ("|", "+", "^"):
            operator = self.take()
            node = ("or" if operator in "|+" else "xor", node, self.term())
        return node

    def term(self):
        node = self.factor()
        while self.peek() is not None and (self.peek() in ("&", "*", "!", "(")
                                           or re.match(r"[A-Za-z_01]", self.peek())):
            if self.peek() in ("&", "*"):
                self.take()
            node = ("and", node, self.factor())
        return node

    def factor(self):
        token = self.take()
        if token == "!":
            node = ("not", self.factor())
        elif token == "(":
            node = self.expression()
            if self.take() != ")":
                fail("unbalanced function")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None:
            fail("function ends early")
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask & ~self.evaluate(values, mask, node[1])
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


# ============================================================================
# Cones and truth tables
# ============================================================================

class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.drivers = {}
        for name, (master, pins) in list(self.instances.items()):
            if master not in cells:
                # Fill, taps and decaps have no Liberty and no signal pin
                if pins:
                    fail(f"no Liberty for {master} of {name}")
                del self.instances[name]
                continue
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                    if net in self.drivers:
                        fail(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)

    def is_leaf(self, net):
        if net not in self.drivers:
            return True
        master = self.instances[self.drivers[net][0]][0]
        return self.cells[master]["sequential"] or master.startswith("fakeregfile") or master.startswith("TIE")

    def cone(self, net, nets, leaves, depth=0):
        """Nets of the fan-in cone of a net, with their depth from the leaves."""
        if net in nets:
            return nets[net]
        if self.is_leaf(net):
            leaves.add(net)
            nets[net] = 0
            return 0
        inst, pin = self.drivers[net]
        master, pins = self.instances[inst]
        deepest = 0
        for other, other_net in pins.items():
            if self.cells[master]["pins"].get(other, ("output", None))[0] == "input":
                deepest = max(deepest, self.cone(other_net, nets, leaves))
        nets[net] = deepest + 1
        return nets[net]

    def leaf_key(self, net):
        """The name a leaf net goes by in both netlists: a port, or a
        register's output pin with the register's name."""
        if net in self.ports:
            return ("port", net)
        if net not in self.drivers:
            return ("undriven", net)
        inst, pin = self.drivers[net]
        master = self.instances[inst][0]
        return ("register", register_name(inst), pin)

    def tables(self, nets, variables, mask):
        """Truth table of every net of a cone over the leaf variables."""
        values = dict(variables)

        def value(net):
            if net in values:
                return values[net]
            inst, pin = self.drivers[net]
            master, pins = self.instances[inst]
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                fail(f"{master}/{pin} has no function")
            inputs = {}
            for other, other_net in pins.items():
                if self.cells[master]["pins"].get(other, ("output", None))[0] == "input":
                    inputs[other] = value(other_net)
            values[net] = FUNCTIONS.setdefault(function, Function(function)).evaluate(inputs, mask)
            return values[net]

        for net in nets:
            value(net)
        return values


FUNCTIONS = {}


def register_name(inst):
    # Synthesis appends the register's kind after a dollar sign
    return inst.split("$")[0]


# ============================================================================
# Two-level cover over a cut, with don't cares
# ============================================================================

def cover(on, off, width):
    """Prime implicants of the on-set against the off-set, chosen greedily;
    cubes are (care mask, value)."""
    full = (1 << width) - 1
    cubes = []
    for minterm in sorted(on):
        care, value = full, minterm
        for bit in range(width):
            trial = care & ~(1 << bit)
            if not any((point & trial) == (value & trial) for point in off):
                care = trial
        value &= care
        if (care, value) not in cubes:
            cubes.append((care, value))
    chosen = []
    left = set(on)
    while left:
        best = max(cubes, key=lambda cube: (sum(1 for m in left if (m & cube[0]) == cube[1]),
                                            -bin(cube[0]).count("1")))
        chosen.append(best)
        left = {m for m in left if (m & best[0]) != best[1]}
    return chosen


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="start layout's netlist")
    parser.add_argument("--start-def", required=True, help="start layout's DEF, for places and wire layers")
    parser.add_argument("--new", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--changed", required=True, help="compare points that differ, one a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--spare-prefix", required=True)
    parser.add_argument("--net-prefix", required=True, help="prefix of the change's new nets")
    parser.add_argument("--spare-cells", required=True, help="masters of the spare mix, comma separated")
    parser.add_argument("--layers", required=True, help="routing layers that the ECO may change, comma separated")
    parser.add_argument("--synth", required=True, help="command that maps the patch: words, then IN OUT LIB")
    parser.add_argument("--max-support", type=int, default=16)
    parser.add_argument("--max-gates", type=int, required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    cells, texts = read_liberty(args.lib)
    start = Netlist(args.start, cells)
    new = Netlist(args.new, cells)

    # Changed registers, by the start netlist's names
    registers = []
    for line in open(args.changed):
        point = line.strip()
        if not point:
            continue
        register, _, kind = point.rpartition(":")
        if kind != "data":
            fail(f"compare point {point} is not a register's data input")
        if register not in start.instances or register not in new.instances:
            fail(f"register {register} is not in both netlists")
        registers.append(register)
    if not registers:
        fail("no changed register")

    # Start cone of the data pins, and the new one
    start_nets, start_leaves = {}, set()
    new_nets, new_leaves = {}, set()
    old_data = {}
    new_data = {}
    for register in registers:
        old_data[register] = start.instances[register][1]["D"]
        new_data[register] = new.instances[register][1]["D"]
        start.cone(old_data[register], start_nets, start_leaves)
        new.cone(new_data[register], new_nets, new_leaves)

    # Leaves pair by port name or by register name and pin
    start_by_key = {}
    for name, (master, pins) in start.instances.items():
        if start.cells[master]["sequential"]:
            for pin, net in pins.items():
                if start.cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                    start_by_key[(register_name(name), pin)] = net
    variables = {}
    for net in start_leaves:
        key = start.leaf_key(net)
        if key[0] == "undriven":
            fail(f"start cone leaf {net} has no driver")
        variables[key] = net
    new_to_start = {}
    for net in new_leaves:
        key = new.leaf_key(net)
        if key[0] == "port":
            new_to_start[net] = net
        elif key[0] == "register":
            start_net = start_by_key.get((key[1], key[2]))
            if start_net is None:
                fail(f"new cone leaf {net} ({key[1]}/{key[2]}) has no register of that name and pin in the start")
            new_to_start[net] = start_net
            variables.setdefault(key, start_net)
        else:
            fail(f"new cone leaf {net} has no driver")
    support = sorted(set(variables.values()))
    if len(support) > args.max_support:
        fail(f"{len(support)} leaves in the cones, over the bound of {args.max_support}")
    size = 1 << len(support)
    mask = (1 << size) - 1

    def variable(index):
        pattern = 0
        for minterm in range(size):
            if (minterm >> index) & 1:
                pattern |= 1 << minterm
        return pattern

    leaf_values = {net: variable(index) for index, net in enumerate(support)}
    start_values = start.tables(list(start_nets), leaf_values, mask)
    new_values = new.tables(list(new_nets),
                            {net: leaf_values[new_to_start[net]] for net in new_leaves}, mask)
    targets = {register: new_values[new_data[register]] for register in registers}
    for register in registers:
        if targets[register] == start_values[old_data[register]]:
            fail(f"{register} computes the same function in both netlists")

    # Candidate taps: the start cone's nets whose wires lie on the layers that
    # the ECO may change. Of nets with one function, the deepest is taken,
    # since it comes latest and helps hold.
    wire_layers = def_wire_layers(args.start_def, set(start_nets))
    allowed = set(args.layers.split(","))
    candidates = {}
    for net, depth in start_nets.items():
        if not wire_layers.get(net, set()) <= allowed:
            continue
        table = start_values[net]
        best = candidates.get(table)
        if best is None or depth > best[1] or (depth == best[1] and net < best[0]):
            candidates[table] = (net, depth)
    taps = sorted(candidates.values(), key=lambda entry: (-entry[1], entry[0]))

    # Cut: taps added greedily until every target is a function of them
    def conflicts(cut):
        seen = {}
        count = 0
        for minterm in range(size):
            key = tuple((start_values[net] >> minterm) & 1 for net in cut)
            out = tuple((targets[register] >> minterm) & 1 for register in registers)
            if key in seen and seen[key] != out:
                count += 1
            seen.setdefault(key, out)
        return count

    def greedy(seed):
        cut = list(seed)
        while conflicts(cut):
            best = min((net for net, _ in taps if net not in cut),
                       key=lambda net: (conflicts(cut + [net]), -start_nets[net], net), default=None)
            if best is None:
                return None
            cut.append(best)
        # Drop taps that the rest make redundant
        for net in list(cut):
            trial = [other for other in cut if other != net]
            if not conflicts(trial):
                cut = trial
        return cut

    olds = [old_data[r] for r in registers if old_data[r] in dict(taps)]
    # Cuts grown from nothing, from the old data nets, and from the old data
    # nets with each tap in turn. The mapping whose gates land nearest the
    # changed registers, summed over its gates, wins, so that the new wires
    # stay short; fewer gates break a tie.
    seeds = [[], olds] + [olds + [net] for net, _ in taps if net not in olds]
    free, anchor = spare_places(args, registers, start)
    results = []
    cuts_seen = set()
    for index, seed in enumerate(seeds):
        cut = greedy(seed)
        if cut is None or tuple(sorted(cut)) in cuts_seen:
            continue
        cuts_seen.add(tuple(sorted(cut)))
        mapped = map_cut(cut, registers, start_values, targets, size, args, texts, index)
        check_mapping(mapped, cut, registers, start_values, targets, mask, cells, index)
        _, distance = assign(mapped, free, anchor)
        if distance is None:
            print(f"eco_spares: cut {index} needs more spares of a master than are free")
            continue
        print(f"eco_spares: cut {index} of {len(cut)} nets maps to {len(mapped['gates'])} gates, "
              f"{distance:.1f} um from the registers")
        if len(mapped["gates"]) > args.max_gates:
            continue
        results.append((round(distance, 3), len(mapped["gates"]), index, cut, mapped))
    if not results:
        fail(f"no cut of the start cone's taps maps onto at most {args.max_gates} free spares")
    results.sort(key=lambda entry: entry[:3])
    _, gate_count, _, cut, mapped = results[0]

    assign_and_write(mapped, cut, registers, args, start, free, anchor)


def def_wire_layers(path, nets):
    """Routing layers of each net's wires in the DEF."""
    layers = {}
    text = open(path).read()
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    for block in text[begin:end].split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        if name in nets:
            layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", block))
    return layers


# ============================================================================
# Mapping
# ============================================================================

def spare_library(args, texts, path):
    """A Liberty file holding only the spare mix."""
    wanted = args.spare_cells.split(",")
    header = None
    templates = {}
    bodies = {}
    for text in texts.values():
        found = groups(text, "cell")
        if not found:
            continue
        if header is None:
            header = text[:found[0][2]]
        for name, body, _ in groups(text[:found[0][2]], "lu_table_template"):
            templates.setdefault(name, body)
        for name, body, _ in found:
            if name in wanted:
                bodies[name] = body
    missing = [name for name in wanted if name not in bodies]
    if missing:
        fail(f"no Liberty for spare cells {missing}")
    header = re.sub(r"\blu_table_template\s*\([^)]*\)\s*\{[^{}]*(\{[^{}]*\}[^{}]*)*\}", "", header)
    with open(path, "w") as handle:
        handle.write(header)
        for body in templates.values():
            handle.write(body + "\n")
        for name in wanted:
            handle.write(bodies[name] + "\n")
        handle.write("}\n")


def map_cut(cut, registers, start_values, targets, size, args, texts, index):
    width = len(cut)
    on = {register: set() for register in registers}
    off = {register: set() for register in registers}
    for minterm in range(size):
        key = sum(((start_values[net] >> minterm) & 1) << bit for bit, net in enumerate(cut))
        for register in registers:
            (on if (targets[register] >> minterm) & 1 else off)[register].add(key)
    work = os.path.join(args.work, f"cut{index}")
    os.makedirs(work, exist_ok=True)
    lines = ["module eco_patch ("]
    lines.append(",\n".join([f"  input  c{bit}" for bit in range(width)]
                            + [f"  output t{k}" for k in range(len(registers))]))
    lines.append(");")
    for k, register in enumerate(registers):
        terms = []
        for care, value in cover(on[register], off[register], width):
            literals = [("" if (value >> bit) & 1 else "~") + f"c{bit}" for bit in range(width) if (care >> bit) & 1]
            terms.append("(" + (" & ".join(literals) if literals else "1'b1") + ")")
        lines.append(f"  assign t{k} = {' | '.join(terms) if terms else chr(39) + 'b0'};")
    lines.append("endmodule")
    source = os.path.join(work, "patch.v")
    open(source, "w").write("\n".join(lines) + "\n")
    library = os.path.join(args.work, "spares.lib")
    if not os.path.exists(library):
        spare_library(args, texts, library)
    out = os.path.join(work, "mapped.v")
    command = args.synth.split() + [source, out, library]
    result = subprocess.run(command, capture_output=True, text=True)
    open(os.path.join(work, "map.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(out):
        fail(f"mapping of cut {index} failed, see {work}/map.log")
    return read_mapped(out, width, len(registers))


def read_mapped(path, width, outputs):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        gates.append((name, master, pins))
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M):
        if not re.fullmatch(r"\\?[\w\[\]]+|1'[bh][01]", right.strip()):
            fail(f"the mapping in {path} assigns an expression: {left} = {right}")
        aliases[plain(left)] = plain(right)
    return {"gates": gates, "aliases": aliases, "width": width, "outputs": outputs}


def check_mapping(mapped, cut, registers, start_values, targets, mask, cells, index):
    """The mapped gates, evaluated over every value of the leaves, must give
    each changed register's new function."""
    values = {f"c{bit}": start_values[net] for bit, net in enumerate(cut)}
    values["1'b0"] = values["1'h0"] = 0
    values["1'b1"] = values["1'h1"] = mask
    drivers = {}
    for name, master, pins in mapped["gates"]:
        if master not in cells:
            fail(f"cut {index}: no Liberty for {master}")
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin, ("input", None))[0] == "output":
                drivers[net] = (master, pins, pin)

    def value(net, depth=0):
        if depth > 100:
            fail(f"cut {index}: the mapping has a loop at {net}")
        if net in values:
            return values[net]
        if net in mapped["aliases"]:
            values[net] = value(mapped["aliases"][net], depth + 1)
        elif net in drivers:
            master, pins, pin = drivers[net]
            inputs = {other: value(other_net, depth + 1) for other, other_net in pins.items()
                      if cells[master]["pins"].get(other, ("output", None))[0] == "input"}
            function = cells[master]["pins"][pin][1]
            values[net] = FUNCTIONS.setdefault(function, Function(function)).evaluate(inputs, mask)
        else:
            fail(f"cut {index}: net {net} of the mapping has no driver")
        return values[net]

    for k, register in enumerate(registers):
        if value(f"t{k}") != targets[register]:
            fail(f"cut {index}: the mapped gates do not give the new function of {register}")


# ============================================================================
# Spare assignment and patch
# ============================================================================

def def_places(path):
    text = open(path).read()
    begin = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", begin)
    places = {}
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text[begin:end]):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places


def spare_places(args, registers, start):
    """Free spares of each master, and the changed registers' mean place. A
    spare is free while every input is on its own cluster's tie net and its
    output loads nothing, so a spare that an earlier fix used is never
    taken again."""
    places = def_places(args.start_def)
    prefix = args.spare_prefix + "_"
    loads = {}
    for inst, (master, pins) in start.instances.items():
        for pin, net in pins.items():
            if start.cells[master]["pins"].get(pin, ("output", None))[0] == "input":
                loads[net] = loads.get(net, 0) + 1
    free = {}
    for name, (master, x, y) in places.items():
        if not name.startswith(prefix) or master not in args.spare_cells.split(","):
            continue
        cluster = re.match(r"(%s_r\d+_c\d+)_" % re.escape(args.spare_prefix), name)
        if cluster is None or name not in start.instances:
            continue
        tied = True
        for pin, net in start.instances[name][1].items():
            direction = start.cells[master]["pins"].get(pin, ("input", None))[0]
            if direction == "input" and net != cluster.group(1) + "_tie_net":
                tied = False
            if direction == "output" and loads.get(net, 0):
                tied = False
        if tied:
            free.setdefault(master, []).append((name, x, y))
    anchor_points = [places[register][1:] for register in registers if register in places]
    if len(anchor_points) != len(registers):
        fail("a changed register has no place in the start DEF")
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
              sum(p[1] for p in anchor_points) / len(anchor_points))
    for master in free:
        free[master].sort(key=lambda entry: (math.hypot(entry[1] - anchor[0], entry[2] - anchor[1]), entry[0]))
    return free, anchor


def assign(mapped, free, anchor):
    """Each gate on the nearest free spare of its master, and the summed
    distance from the anchor in um; None if a master runs out."""
    taken = {master: 0 for master in free}
    chosen = []
    distance = 0.0
    for name, master, pins in mapped["gates"]:
        if master not in free or taken[master] >= len(free[master]):
            return None, None
        spare = free[master][taken[master]]
        taken[master] += 1
        chosen.append((spare[0], master, name, pins))
        distance += math.hypot(spare[1] - anchor[0], spare[2] - anchor[1]) / 1000.0
    return chosen, distance


def assign_and_write(mapped, cut, registers, args, start, free, anchor):

    start_net_names = set(start.ports)
    for _, pins in start.instances.values():
        start_net_names.update(pins.values())

    # Patch nets: inputs are cut nets, outputs the targets, the rest new
    def resolve(net):
        while net in mapped["aliases"]:
            net = mapped["aliases"][net]
        match = re.fullmatch(r"c(\d+)", net)
        if match:
            return "net:" + cut[int(match.group(1))]
        if net in ("1'b0", "1'h0", "0"):
            return "const:0"
        if net in ("1'b1", "1'h1", "1"):
            return "const:1"
        name = args.net_prefix + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
        if name in start_net_names:
            fail(f"new net {name} already exists in the start")
        return "new:" + name

    chosen, distance = assign(mapped, free, anchor)
    if chosen is None:
        fail("the spares run out of a master that the mapping needs")
    steps = []
    used = []
    for spare_name, master, name, pins in chosen:
        spare = (spare_name,)
        used.append((spare[0], master, name))
        steps.append(f"use\t{spare[0]}\t{master}")
        for pin, net in sorted(pins.items()):
            reference = resolve(net)
            if reference.startswith("const:"):
                fail(f"gate {name} has a constant on {pin}")
            steps.append(f"join\t{spare[0]}\t{pin}\t{reference}")
    for k, register in enumerate(registers):
        reference = resolve(f"t{k}")
        if reference.startswith("const:"):
            fail(f"{register} would load a constant")
        steps.append(f"load\t{register}\tD\t{reference}")

    patch = os.path.join(args.work, "patch.tsv")
    with open(patch, "w") as handle:
        handle.write("# generated by scripts/eco_spares.py from the start and new netlists; one step a line\n")
        handle.write("\n".join(steps) + "\n")
    summary = {
        "changed_registers": registers,
        "cut": cut,
        "gates": len(mapped["gates"]),
        "spare_distance_um": round(distance, 1),
        "spares": [{"spare": spare, "master": master, "gate": gate} for spare, master, gate in used],
        "anchor_um": [round(anchor[0] / 1000.0, 3), round(anchor[1] / 1000.0, 3)],
    }
    json.dump(summary, open(os.path.join(args.work, "spares.json"), "w"), indent=2)
    print(json.dumps(summary, indent=2))


if __name__ == "__main__":
    main()
