#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Sign-off power split by class and clock domain
# ============================================================================

import argparse
import glob
import json
import os
import re
import shlex
import sys
import tomllib

TOLERANCE = 0.001

# Output pins of ASAP7 cells (all other pins are inputs)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

CLOCK_PINS = "register-file clock pins"
DATA_PINS = "register-file data pins"
MACRO_FIGURES = "macro figures of the limits"
CLOCK_CELLS = "clock-tree cells and clock gates"
REGISTERS = "flip-flops and latches"
LOGIC = "other logic"
LEAKAGE = "standard-cell leakage"
CLASSES = [CLOCK_PINS, DATA_PINS, MACRO_FIGURES, CLOCK_CELLS, REGISTERS, LOGIC, LEAKAGE]
SHORT = {CLOCK_PINS: "RF clock", DATA_PINS: "RF data", MACRO_FIGURES: "RF limits",
         CLOCK_CELLS: "clock", REGISTERS: "flops", LOGIC: "logic", LEAKAGE: "leakage"}


class InputError(Exception):
    pass


def fail(message):
    print(f"power-breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"no {what} at {path}")
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Report and limits
# ============================================================================

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns", "workload_energy_nj"]


def report_figures(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
    except json.JSONDecodeError as error:
        raise InputError(f"{path} is not JSON ({error})")
    found = report.get("figures")
    if not isinstance(found, dict):
        raise InputError(f"{path} has no figures")
    figures = {}
    for name in FIGURES:
        value = found.get(name)
        if isinstance(value, dict):
            value = value.get("value")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"{path} has no figure {name}")
        figures[name] = float(value)
    return report, figures


def limits_macro_mw(path):
    try:
        limits = tomllib.loads(read_text(path, "limits file"))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path} is not TOML ({error})")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict) or not macro_mw:
        raise InputError(f"{path} has no [power] macro_mw")
    clocks = [clock.get("name") for clock in limits.get("timing", {}).get("clock", [])]
    if not clocks or not all(isinstance(name, str) for name in clocks):
        raise InputError(f"{path} names no clock under [[timing.clock]]")
    return {cell: float(value) for cell, value in macro_mw.items()}, clocks


# ============================================================================
# Macro Liberty
# ============================================================================

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def liberty_groups(text, path):
    """Nested groups as dictionaries with kind, arguments, attributes
    and children."""
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if token.strip() and token != "\\\n" and not token.startswith("/*")]
    root = {"kind": "", "arguments": [], "attributes": {}, "children": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            value = " ".join(tokens[index + 2:end]).strip('"')
            stack[-1]["attributes"][token] = value
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
            continue
        if following == "(":
            close = index + 2
            while close < len(tokens) and tokens[close] != ")":
                close += 1
            if close == len(tokens):
                raise InputError(f"{path}: no ')' after '{token}('")
            arguments = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"kind": token, "arguments": arguments, "attributes": {}, "children": []}
                stack[-1]["children"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attributes"].setdefault(token, arguments)
                index = close + 1
            continue
        raise InputError(f"{path}: cannot read Liberty near '{token}'")
    if len(stack) != 1:
        raise InputError(f"{path}: unbalanced braces")
    return root


def table_values(group):
    values = group["attributes"].get("values")
    if values is None:
        return []
    try:
        return [float(value) for item in values for value in item.split(",") if value.strip()]
    except ValueError:
        raise InputError(f"cannot read the table values {values}")


def energy_scale(library, path):
    """Joules per unit of an internal_power table: the capacitance unit
    times the square of the voltage unit."""
    capacitance = library["attributes"].get("capacitive_load_unit")
    voltage = library["attributes"].get("voltage_unit", "")
    if not capacitance or len(capacitance) != 2:
        raise InputError(f"{path} has no capacitive_load_unit")
    farads = {"ff": 1e-15, "pf": 1e-12}.get(capacitance[1].lower())
    volts = {"1v": 1.0, "1mv": 1e-3}.get(voltage.lower())
    if farads is None or volts is None:
        raise InputError(f"{path}: cannot read units {capacitance} and '{voltage}'")
    return float(capacitance[0]) * farads * volts * volts


def macro_liberty(path):
    """Per cell: pin directions, clock pins with their energy per
    transition, and the clock pin each input is timed against."""
    library = liberty_groups(read_text(path, "macro Liberty"), path)["children"]
    if len(library) != 1 or library[0]["kind"] != "library":
        raise InputError(f"{path} holds no library group")
    library = library[0]
    scale = energy_scale(library, path)
    cells = {}
    for cell in library["children"]:
        if cell["kind"] != "cell":
            continue
        directions, related, energy = {}, {}, {}
        for pin in cell["children"]:
            if pin["kind"] not in ("pin", "bus"):
                continue
            name = pin["arguments"][0]
            directions[name] = pin["attributes"].get("direction", "")
            for timing in (group for group in pin["children"] if group["kind"] == "timing"):
                related.setdefault(name, timing["attributes"].get("related_pin", "").strip('"'))
            if pin["attributes"].get("clock") != "true":
                continue

            # The pin's slew is not in the run folder, so each rise and fall
            # table is taken at its mean over the slew points, and the two
            # means are averaged because the toggle rate counts both edges.
            rise, fall = [], []
            for power in (group for group in pin["children"] if group["kind"] == "internal_power"):
                for table in power["children"]:
                    if table["kind"] == "rise_power":
                        rise += table_values(table)
                    elif table["kind"] == "fall_power":
                        fall += table_values(table)
            if not rise and not fall:
                raise InputError(f"{path}: clock pin {name} of {cell['arguments'][0]} has no internal power table")
            mean_rise = sum(rise) / len(rise) if rise else 0.0
            mean_fall = sum(fall) / len(fall) if fall else 0.0
            values = rise + fall
            energy[name] = {"joules": (mean_rise + mean_fall) / 2 * scale,
                            "spread": (max(values) - min(values)) * scale}
        if not energy:
            raise InputError(f"{path}: cell {cell['arguments'][0]} has no clock pin")
        cells[cell["arguments"][0]] = {"directions": directions, "related": related, "energy": energy}
    if not cells:
        raise InputError(f"{path} holds no cell")
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][\w]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def net_name(tokens, index):
    """One net reference: an identifier with an optional bit select.
    Returns the name (or None for a constant) and the next index."""
    token = tokens[index]
    if "'" in token:
        return None, index + 1
    name = token[1:] if token.startswith("\\") else token
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return f"{name}[{tokens[index + 2]}]", index + 4
    return name, index + 1


def read_netlist(path):
    try:
        return parse_netlist(path)
    except (IndexError, ValueError):
        raise InputError(f"{path} ends early or holds a statement that cannot be read")


def parse_netlist(path):
    """Ports with their direction and leaf instances with cell and
    pin-to-net lists (a bus pin lists its nets most significant first)."""
    tokens = [token for token in VERILOG_TOKEN.findall(read_text(path, "netlist"))
              if not token.startswith(("//", "/*"))]
    ports, instances = {}, {}
    if tokens[:1] != ["module"]:
        raise InputError(f"{path} does not start with a module")
    index = tokens.index(";") + 1
    while index < len(tokens):
        token = tokens[index]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", index)
            body = tokens[index + 1:end]
            bits = [None]
            if body[:1] == ["["]:
                high, low = int(body[1]), int(body[3])
                bits = range(min(high, low), max(high, low) + 1)
                body = body[5:]
            if token != "wire":
                for name in (item for item in body if item != ","):
                    name = name.lstrip("\\")
                    for bit in bits:
                        ports[name if bit is None else f"{name}[{bit}]"] = token
            index = end + 1
            continue
        if token == "assign":
            raise InputError(f"{path}: assign statements are not handled")
        cell, name = token, tokens[index + 1].lstrip("\\")
        if tokens[index + 2] != "(":
            raise InputError(f"{path}: cannot read the statement at '{cell} {name}'")
        index += 3
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise InputError(f"{path}: cannot read a pin of {name}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            if tokens[index] == "{":
                index += 1
                while tokens[index] != "}":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    net, index = net_name(tokens, index)
                    nets.append(net)
                index += 1
            elif tokens[index] != ")":
                net, index = net_name(tokens, index)
                nets.append(net)
            if tokens[index] != ")":
                raise InputError(f"{path}: cannot read pin {pin} of {name}")
            pins[pin] = nets
            index += 1
        if tokens[index + 1] != ";":
            raise InputError(f"{path}: no ';' after instance {name}")
        if name in instances:
            raise InputError(f"{path}: instance {name} is declared twice")
        instances[name] = {"cell": cell, "pins": pins}
        index += 2
    else:
        raise InputError(f"{path} has no endmodule")
    return ports, instances


def connectivity(ports, instances, macros):
    """Loads of every net, each an (instance, pin) pair or (None, port)
    for a port. A net with two drivers stops the run."""
    drivers, loads = {}, {}
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = (None, port)
        else:
            loads.setdefault(port, []).append((None, port))
    for name, instance in instances.items():
        macro = macros.get(instance["cell"])
        for pin, nets in instance["pins"].items():
            if macro:
                direction = macro["directions"].get(pin)
                if direction is None:
                    raise InputError(f"pin {pin} of {name} is not in the Liberty of {instance['cell']}")
                output = direction == "output"
            else:
                output = pin in OUTPUT_PINS
            width = len(nets)
            for position, net in enumerate(nets):
                if net is None:
                    continue
                pin_name = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                if output:
                    if net in drivers:
                        raise InputError(f"net {net} has two drivers")
                    drivers[net] = (name, pin_name)
                else:
                    loads.setdefault(net, []).append((name, pin_name))
    return loads


def output_nets(instance):
    """Nets driven by a standard cell."""
    return [net for pin, connected in instance["pins"].items() if pin in OUTPUT_PINS
            for net in connected if net is not None]


# ============================================================================
# Activity and power rows
# ============================================================================

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Toggles per second of every pin and port. The file ends in a Tcl
    loop that applies the array; its lines are taken by brace count."""
    rates = {}
    depth = 0
    for number, line in enumerate(read_text(path, "activity file").split("\n"), 1):
        stripped = line.strip()
        if depth:
            depth += line.count("{") - line.count("}")
            continue
        if not stripped or stripped.startswith("#"):
            continue
        if stripped.startswith("foreach "):
            depth = line.count("{") - line.count("}")
            continue
        match = ACTIVITY_LINE.match(stripped)
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except (AttributeError, ValueError):
            raise InputError(f"{path} line {number} is not an activity: {stripped[:120]}")
        if rate < 0 or not 0 <= duty <= 1:
            raise InputError(f"{path} line {number} has an activity out of range: {stripped[:120]}")
        rates[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if depth:
        raise InputError(f"{path} ends inside a braced block")
    if not rates:
        raise InputError(f"{path} holds no activity")
    return rates


POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power_rows(path):
    lines = read_text(path, "instance power table").split("\n")
    header = lines[0].split("\t")
    missing = [column for column in POWER_COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)}")
    place = {column: header.index(column) for column in POWER_COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            internal, switching, leakage, total = (float(fields[place[column]]) for column in POWER_COLUMNS[2:])
        except ValueError:
            raise InputError(f"{path} line {number} cannot be read: {line[:120]}")
        if abs(total - internal - switching - leakage) > 1e-12 + 1e-6 * abs(total):
            raise InputError(f"{path} line {number}: total_w is not the sum of its parts")
        instance = fields[place["instance"]]
        if instance in rows:
            raise InputError(f"{path} line {number}: {instance} is listed twice")
        rows[instance] = {"cell": fields[place["cell"]], "internal": internal,
                          "switching": switching, "leakage": leakage, "total": total}
    if not rows:
        raise InputError(f"{path} holds no instance")
    return rows


# ============================================================================
# Clock tracing and domains
# ============================================================================

def kind_of(instance, macros):
    if instance["cell"] in macros:
        return "macro"
    pins = instance["pins"]
    if "CLK" in pins:
        return "gate" if "GCLK" in pins else "register"
    return "logic"


def trace_clocks(clocks, ports, instances, loads, kinds, macros):
    """Walk forward from each clock port through any cell input, and
    through clock gates by their CLK pin only, up to register and
    macro clock pins. A cell counts as a clock cell only if the walk
    goes on from it to a clock pin, so a clock used as data stops
    there. Returns clock cells, and the ports reaching each clock
    cell, register and macro clock pin."""
    reached, sinks, fanout = {}, {}, {}
    for clock in clocks:
        if ports.get(clock) != "input":
            raise InputError(f"clock {clock} is not an input port of the netlist")
        queue = [(None, clock)]
        seen = set()
        while queue:
            source, net = queue.pop()
            for name, pin in loads.get(net, []):
                if name is None:
                    continue
                kind = kinds[name]
                macro = macros.get(instances[name]["cell"])
                if kind == "register" and pin == "CLK" or kind == "macro" and pin in macro["energy"]:
                    sinks.setdefault((name, pin), set()).add(clock)
                    fanout.setdefault(source, set()).add(None)
                    continue
                if kind in ("register", "macro") or kind == "gate" and pin != "CLK":
                    continue
                fanout.setdefault(source, set()).add(name)
                reached.setdefault(name, set()).add(clock)
                if name in seen:
                    continue
                seen.add(name)
                for next_net in output_nets(instances[name]):
                    queue.append((name, next_net))

    feeding = set()
    changed = True
    while changed:
        changed = False
        for name in reached:
            if name not in feeding and any(item is None or item in feeding for item in fanout.get(name, ())):
                feeding.add(name)
                changed = True
    return {name: reached[name] for name in feeding}, sinks


def domain_name(traced, active):
    """Clock ports that do not toggle in the workload carry no power, so
    an active port outranks an idle one (the scan clock behind a mux)."""
    live = sorted(traced & active) or sorted(traced)
    return " + ".join(live) if live else "none"


def logic_domains(instances, kinds, loads, fixed):
    """Domain of each other-logic cell from the cells its output cone
    reaches: registers, clock cells and clock gates give their own
    domain, macro inputs the domain of their clock pin, and output
    ports none. A cone that reaches several domains is named by all."""
    found = {}
    for start in (name for name in instances if name not in fixed and kinds[name] == "logic"):
        if start in found:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in found and not expanded:
                continue
            nets = output_nets(instances[name])
            if not expanded:
                stack.append((name, True))
                found[name] = None
                for net in nets:
                    for load, pin in loads.get(net, []):
                        if load is not None and load not in fixed and load not in found:
                            stack.append((load, False))
                continue
            domains = set()
            for net in nets:
                for load, pin in loads.get(net, []):
                    if load is None:
                        continue
                    if load in fixed:
                        domains |= fixed[load](pin)
                    elif found.get(load):
                        domains |= found[load]
            found[name] = frozenset(domains)
    return found


# ============================================================================
# Breakdown
# ============================================================================

def breakdown(folder, netlist_path, limits_path):
    report, figures = report_figures(os.path.join(folder, "report.json"))
    macro_mw, clocks = limits_macro_mw(limits_path)
    libraries = sorted(glob.glob(os.path.join(folder, "power", "macro*.lib")))
    if not libraries:
        raise InputError(f"no macro Liberty in {os.path.join(folder, 'power')}")
    macros = {}
    for path in libraries:
        macros.update(macro_liberty(path))
    rows = read_power_rows(os.path.join(folder, "power", "instances.tsv"))
    rates = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    ports, instances = read_netlist(netlist_path)
    loads = connectivity(ports, instances, macros)

    # rows against the netlist
    for name, instance in instances.items():
        row = rows.get(name)
        if row is None:
            raise InputError(f"instance {name} has no row in instances.tsv")
        if row["cell"] != instance["cell"]:
            raise InputError(f"instance {name} is {instance['cell']} in the netlist and {row['cell']} in instances.tsv")
    extra = sorted(set(rows) - set(instances))
    if extra:
        raise InputError(f"instances.tsv lists {len(extra)} instances not in the netlist, such as {extra[0]}")

    kinds = {name: kind_of(instance, macros) for name, instance in instances.items()}
    for clock in clocks:
        if clock not in rates:
            raise InputError(f"clock port {clock} has no activity")
    active = {clock for clock in clocks if rates[clock] > 0}
    clock_cells, sinks = trace_clocks(clocks, ports, instances, loads, kinds, macros)

    def traced(name, pin):
        return domain_name(sinks.get((name, pin), set()), active)

    # register files
    macro_rows = []
    for name in sorted(name for name in instances if kinds[name] == "macro"):
        cell = instances[name]["cell"]
        if cell not in macro_mw:
            raise InputError(f"the limits give no macro_mw for {cell}")
        pins = []
        for pin, energy in sorted(macros[cell]["energy"].items()):
            rate = rates.get(f"{name}.{pin}")
            if rate is None:
                raise InputError(f"macro {name} has no activity on clock pin {pin}")
            pins.append({"pin": pin, "rate": rate, "mw": rate * energy["joules"] * 1e3,
                         "energy_pj": energy["joules"] * 1e12, "spread_pj": energy["spread"] * 1e12,
                         "domain": traced(name, pin)})
        liberty_mw = rows[name]["total"] * 1e3
        clock_mw = sum(pin["mw"] for pin in pins)
        if clock_mw > liberty_mw * (1 + TOLERANCE):
            raise InputError(f"the clock pins of {name} take {clock_mw:.3f} mW, more than its {liberty_mw:.3f} mW of Liberty power")
        domains = set()
        for pin in pins:
            domains |= set(pin["domain"].split(" + ")) - {"none"}
        macro_rows.append({"name": name, "cell": cell, "pins": pins, "liberty_mw": liberty_mw,
                           "clock_mw": clock_mw, "data_mw": liberty_mw - clock_mw,
                           "leakage_mw": rows[name]["leakage"] * 1e3, "limits_mw": macro_mw[cell],
                           "domain": " + ".join(sorted(domains)) or "none"})
    if not macro_rows:
        raise InputError("the netlist holds no instance of the macro Liberty cells")

    # standard cells
    cell_domains = {}
    fixed = {}
    for name, kind in kinds.items():
        if kind == "register":
            cell_domains[name] = traced(name, "CLK")
        elif name in clock_cells or kind == "gate":
            cell_domains[name] = domain_name(clock_cells.get(name, set()), active)
        else:
            continue
        label = cell_domains[name]
        fixed[name] = lambda pin, label=label: set() if label == "none" else set(label.split(" + "))
    for row in macro_rows:
        related = macros[row["cell"]]["related"]
        pin_domains = {pin["pin"]: pin["domain"] for pin in row["pins"]}

        def macro_pin(pin, related=related, pin_domains=pin_domains):
            label = pin_domains.get(related.get(pin.split("[")[0], ""), "none")
            return set() if label == "none" else set(label.split(" + "))
        fixed[row["name"]] = macro_pin
    cones = logic_domains(instances, kinds, loads, fixed)

    table = {}

    def add(domain, column, mw):
        table.setdefault(domain, {}).setdefault(column, 0.0)
        table[domain][column] += mw

    cell_types = {}
    for name, kind in kinds.items():
        if kind == "macro":
            continue
        row = rows[name]
        if kind == "register":
            group = REGISTERS
        elif name in clock_cells or kind == "gate":
            group = CLOCK_CELLS
        else:
            group = LOGIC
            cone = cones.get(name) or frozenset()
            cell_domains[name] = " + ".join(sorted(cone)) or "none"
        domain = cell_domains[name]
        add(domain, group, (row["internal"] + row["switching"]) * 1e3)
        add(domain, LEAKAGE, row["leakage"] * 1e3)
        add(domain, (group, "leakage"), row["leakage"] * 1e3)
        cell_types.setdefault(group, {}).setdefault(row["cell"], [0, 0.0])
        cell_types[group][row["cell"]][0] += 1
        cell_types[group][row["cell"]][1] += row["total"] * 1e3
    for row in macro_rows:
        for pin in row["pins"]:
            add(pin["domain"], CLOCK_PINS, pin["mw"])
        add(row["domain"], DATA_PINS, row["data_mw"])
        add(row["domain"], MACRO_FIGURES, row["limits_mw"])
        add(row["domain"], (DATA_PINS, "leakage"), row["leakage_mw"])

    # totals against the report
    total = sum(value for domain in table.values() for column, value in domain.items() if column in CLASSES)
    liberty = sum(row["liberty_mw"] + row["limits_mw"] for row in macro_rows)
    checks = [("power_mw", total),
              ("macro_power_mw", liberty),
              ("internal_power_mw", sum(row["internal"] for row in rows.values()) * 1e3),
              ("switching_power_mw", sum(row["switching"] for row in rows.values()) * 1e3),
              ("leakage_power_mw", sum(row["leakage"] for row in rows.values()) * 1e3)]
    for figure, value in checks:
        if abs(value - figures[figure]) > TOLERANCE * abs(figures[figure]):
            raise InputError(f"the breakdown gives {figure} = {value:.4f} and the report {figures[figure]:.4f}, "
                             f"more than {TOLERANCE:.1%} apart")
    return {"report": report, "figures": figures, "table": table, "macros": macro_rows,
            "types": cell_types, "clocks": clocks, "active": active, "rates": rates,
            "total": total, "counts": {kind: sum(1 for item in kinds.values() if item == kind)
                                       for kind in ("register", "gate", "macro")},
            "clock_cells": len(clock_cells),
            "traced_gates": sum(1 for name in clock_cells if kinds[name] == "gate")}


# ============================================================================
# Output
# ============================================================================

def shown(value, width):
    """An empty cell is '-', and a value that rounds to zero '<0.001'."""
    if value == 0:
        return f"{'-':>{width}}"
    if abs(value) < 0.0005:
        return f"{'<0.001':>{width}}"
    return f"{value:{width}.3f}"


def domain_order(result):
    known = [clock for clock in result["clocks"] if clock in result["table"]]
    return known + sorted(domain for domain in result["table"] if domain not in known)


def class_total(result, column):
    return sum(domain.get(column, 0.0) for domain in result["table"].values())


def write_text(result, args):
    figures = result["figures"]
    power = figures["power_mw"]
    lines = [f"Generated by {shlex.join(['scripts/power_breakdown.py'] + sys.argv[1:])}"]
    if args.run:
        lines.append(f"From {args.run}")
    lines += [f"Design {result['report'].get('name', '?')}, top {result['report'].get('top', '?')}, "
              f"power_mw {power:.2f} over a {figures['workload_ns']:.0f} ns workload "
              f"({figures['workload_energy_nj']:.1f} nJ)", ""]

    lines += ["Power by class", "=============="]
    lines.append(f"{'Class':<34}{'mW':>9}{'%':>8}{'Leakage mW':>13}")
    for column in CLASSES:
        mw = class_total(result, column)
        leakage = class_total(result, (column, "leakage"))
        within = shown(leakage, 13) if column not in (CLOCK_PINS, MACRO_FIGURES, LEAKAGE) else ""
        lines.append(f"{column:<34}{mw:9.3f}{100 * mw / power:8.2f}{within}")
    lines.append(f"{'total':<34}{result['total']:9.3f}{100 * result['total'] / power:8.2f}")
    lines.append(f"{'report power_mw':<34}{power:9.3f}")
    lines += ["",
              "The standard-cell classes count internal plus switching power. Their",
              "leakage is counted once, in the standard-cell leakage row, and the",
              "last column only shows each class's share of it. The register-file",
              "data row is the macros' Liberty power less the clock pins, so it",
              "counts the macros' own leakage, which the last column shows.", ""]

    lines += ["Power by clock domain", "====================="]
    width = max(len(domain) for domain in result["table"]) + 2
    lines.append(f"{'Domain':<{width}}" + "".join(f"{SHORT[column]:>10}" for column in CLASSES) + f"{'total':>10}{'%':>8}")
    for domain in domain_order(result):
        values = [result["table"][domain].get(column, 0.0) for column in CLASSES]
        lines.append(f"{domain:<{width}}" + "".join(shown(value, 10) for value in values)
                     + f"{shown(sum(values), 10)}{100 * sum(values) / power:8.2f}")
    lines += ["",
              "Registers and clock cells take the clock port that their clock pin",
              "traces back to through buffers, inverters, clock gates and muxes. A",
              "port idle in the workload gives no domain where an active one also",
              "reaches the pin. Other logic takes the domains of the registers, clock",
              "gates and macro inputs its output cone reaches (output ports give",
              "none). Register files take the domains of their clock pins. Several",
              "domains are joined with '+', and 'none' is logic no clock or register",
              "claims. Leakage here is the standard cells' only.", ""]

    lines += ["Register files", "=============="]
    lines.append(f"{'Instance':<42}{'Pin':<6}{'Toggles/s':>11}{'Edges %':>9}{'pJ':>8}{'mW':>8}  Domain")
    for row in result["macros"]:
        for pin in row["pins"]:
            rate = result["rates"].get(pin["domain"])
            share = f"{100 * pin['rate'] / rate:9.1f}" if rate else f"{'-':>9}"
            lines.append(f"{row['name']:<42}{pin['pin']:<6}{pin['rate']:11.4g}{share}{pin['energy_pj']:8.3f}"
                         f"{pin['mw']:8.3f}  {pin['domain']}")
    spread = max(pin["spread_pj"] for row in result["macros"] for pin in row["pins"])
    lines += ["",
              "Edges % is the pin's toggle rate against its clock port's.",
              "Each clock pin's power is the toggle rate of its net times the mean of",
              "its Liberty rise and fall energy tables, "
              + ("which are flat over slew." if spread == 0 else f"whose entries differ by up to {spread:.3f} pJ."), ""]
    lines.append(f"{'Instance':<42}{'Cell':<20}{'Liberty':>9}{'clock':>9}{'data':>9}{'limits':>9}")
    for row in result["macros"]:
        lines.append(f"{row['name']:<42}{row['cell']:<20}{row['liberty_mw']:9.3f}{row['clock_mw']:9.3f}"
                     f"{row['data_mw']:9.3f}{row['limits_mw']:9.3f}")
    lines.append("")

    lines += ["Largest cell types", "=================="]
    lines.append(f"{'Class':<34}{'Cell':<24}{'Count':>7}{'mW':>9}")
    for column in (CLOCK_CELLS, REGISTERS, LOGIC):
        ranked = sorted(result["types"].get(column, {}).items(), key=lambda item: -item[1][1])
        for cell, (count, mw) in ranked[:5]:
            lines.append(f"{column:<34}{cell:<24}{count:7d}{mw:9.3f}")
    counts = result["counts"]
    lines += ["", f"The clock trace found {result['clock_cells']} clock cells ({result['traced_gates']} of the "
              f"{counts['gate']} clock gates among them),", f"{counts['register']} registers and {counts['macro']} register files."]
    lines += ["", "The power report's own grouping of the same run, in mW: "
              f"clock {figures['clock_power_mw']:.3f}, sequential {figures['sequential_power_mw']:.3f},",
              f"combinational {figures['combinational_power_mw']:.3f}, macro {figures['macro_power_mw']:.3f}."]
    return "\n".join(lines) + "\n"


def write_tsv(result, path):
    power = result["figures"]["power_mw"]
    lines = ["table\trow\tcolumn\tmw\tpercent"]
    for column in CLASSES:
        mw = class_total(result, column)
        lines.append(f"class\t{column}\tmw\t{mw:.6f}\t{100 * mw / power:.4f}")
        if column not in (CLOCK_PINS, MACRO_FIGURES, LEAKAGE):
            leakage = class_total(result, (column, "leakage"))
            lines.append(f"class\t{column}\tleakage_within\t{leakage:.6f}\t{100 * leakage / power:.4f}")
    lines.append(f"class\ttotal\tmw\t{result['total']:.6f}\t{100 * result['total'] / power:.4f}")
    for domain in domain_order(result):
        values = result["table"][domain]
        for column in CLASSES:
            mw = values.get(column, 0.0)
            lines.append(f"domain\t{domain}\t{column}\t{mw:.6f}\t{100 * mw / power:.4f}")
        mw = sum(values.get(column, 0.0) for column in CLASSES)
        lines.append(f"domain\t{domain}\ttotal\t{mw:.6f}\t{100 * mw / power:.4f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check_gated(result, bound):
    """A gated port is clocked at its enabled edges only. A pin clocked at
    nearly every edge of its clock has lost its gate or has it held open,
    which the bench and the equivalence check cannot see."""
    for row in result["macros"]:
        for pin in row["pins"]:
            clock = pin["domain"]
            if clock not in result["clocks"] or not result["rates"].get(clock):
                raise InputError(f"clock pin {pin['pin']} of {row['name']} has no single active clock ({clock})")
            share = pin["rate"] / result["rates"][clock]
            pin["share"] = share
            if share > bound:
                raise InputError(f"clock pin {pin['pin']} of {row['name']} takes {share:.1%} of the edges of {clock}, "
                                 f"over the {bound:.0%} bound: its gate is missing or held open")


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off power by class and clock domain.")
    parser.add_argument("folder", help="sign-off output folder of one configuration")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--limits", default="signoff/kaval_dte_1g.limits.toml")
    parser.add_argument("--run", help="run and release named in the header")
    parser.add_argument("--tsv", help="also write the tables as TSV")
    parser.add_argument("--gated-share", type=float,
                        help="fail where a register-file clock pin toggles at more than this share of its clock's edges")
    args = parser.parse_args()
    try:
        result = breakdown(args.folder, args.netlist, args.limits)
        if args.gated_share is not None:
            check_gated(result, args.gated_share)
        text = write_text(result, args)
        if args.tsv:
            write_tsv(result, args.tsv)
    except (InputError, OSError) as error:
        fail(str(error))
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
