#!/usr/bin/env python3
# ============================================================================
# compare_releases.py
# Hand-off views of two builds, pin by pin
# ============================================================================

import argparse
import glob
import os
import re
import sys


# ============================================================================
# Liberty
# ============================================================================

PIN = re.compile(r'^    pin\("([^"]+)"\)')
TABLE = re.compile(r'^\s+(\w+)\(\w*\)\s*\{')
NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?")


def liberty_templates(text):
    """Index values of each table template."""
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        indexes = []
        for number in ("1", "2"):
            match = re.search(r"index_%s\s*\(\s*\"([^\"]*)\"" % number, body)
            if match:
                indexes.append([float(value) for value in NUMBER.findall(match.group(1))])
        templates[name] = indexes
    return templates


def liberty_pins(path):
    """Capacitance and every table of each pin, keyed by arc. A pin can
    have several timing groups of one related pin and type, so each group
    is keyed by its place among them."""
    text = open(path).read()
    templates = liberty_templates(text)
    pins = {}
    pin = arc = None
    related = kind = ""
    seen = {}
    in_values = False
    for line in text.split("\n"):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins[pin] = {"capacitance": None, "tables": {}}
            seen = {}
            continue
        if pin is None:
            continue
        stripped = line.strip()
        if stripped.startswith("capacitance :"):
            pins[pin]["capacitance"] = float(stripped.split(":")[1].rstrip(";"))
        elif stripped.startswith("timing()"):
            related = kind = ""
            group = None
        elif stripped.startswith("related_pin :"):
            related = stripped.split('"')[1]
        elif stripped.startswith("timing_type :"):
            kind = stripped.split(":")[1].strip().rstrip(";")
        elif TABLE.match(line) and not stripped.startswith(("pin(", "timing(")):
            table = TABLE.match(line).group(1)
            template = re.search(r"\((\w*)\)", stripped).group(1)
            key = (related, kind, table)
            seen[key] = seen.get(key, 0) + 1
            arc = (related, kind, seen[key], table)
            pins[pin]["tables"][arc] = {"indexes": templates.get(template, []), "values": []}
        if "values(" in stripped:
            in_values = True
        if in_values and arc:
            body = stripped.split("values(", 1)[-1]
            pins[pin]["tables"][arc]["values"] += [float(value) for value in NUMBER.findall(body.replace('"', " "))]
            if stripped.endswith(");"):
                in_values = False
    return pins


def lookup(table, point):
    """A table's value at a point of its indexes, linear between the
    index values and held at the ends."""
    indexes, values = table["indexes"], table["values"]
    if not indexes or len(values) == 1:
        return values[0]

    def bracket(axis, x):
        if len(axis) == 1:
            return 0, 0, 0.0
        if x <= axis[0]:
            return 0, 1, 0.0
        if x >= axis[-1]:
            return len(axis) - 2, len(axis) - 1, 1.0
        for k in range(len(axis) - 1):
            if axis[k] <= x <= axis[k + 1]:
                return k, k + 1, (x - axis[k]) / (axis[k + 1] - axis[k])

    if len(indexes) == 1:
        low, high, share = bracket(indexes[0], point[0])
        return values[low] + share * (values[high] - values[low])
    columns = len(indexes[1])
    row_low, row_high, row_share = bracket(indexes[0], point[0])
    col_low, col_high, col_share = bracket(indexes[1], point[1])

    def at(row, column):
        return values[row * columns + column]

    low = at(row_low, col_low) + col_share * (at(row_low, col_high) - at(row_low, col_low))
    high = at(row_high, col_low) + col_share * (at(row_high, col_high) - at(row_high, col_low))
    return low + row_share * (high - low)


def table_points(table):
    """Each index point of a table with its value."""
    indexes, values = table["indexes"], table["values"]
    if not indexes or len(values) == 1:
        return [((), values[0])]
    if len(indexes) == 1:
        return [((x,), value) for x, value in zip(indexes[0], values)]
    points = []
    for row, x in enumerate(indexes[0]):
        for column, y in enumerate(indexes[1]):
            points.append(((x, y), values[row * len(indexes[1]) + column]))
    return points


def compare_liberty(start, eco, threshold):
    """Each arc of the ECO's view against the start's at the start's index
    points; where the two tables have other indexes, the ECO's is
    interpolated there."""
    rows = []
    pins_start, pins_eco = liberty_pins(start), liberty_pins(eco)
    if set(pins_start) != set(pins_eco):
        rows.append(("pins differ", sorted(set(pins_start) ^ set(pins_eco)), 0.0))
    for pin in sorted(set(pins_start) & set(pins_eco)):
        worst = 0.0
        where = ""
        arcs_start, arcs_eco = pins_start[pin]["tables"], pins_eco[pin]["tables"]
        if set(arcs_start) != set(arcs_eco):
            rows.append((pin, "arcs differ", float("inf")))
            continue
        for arc in arcs_start:
            old_table, new_table = arcs_start[arc], arcs_eco[arc]
            same_grid = (old_table["indexes"] == new_table["indexes"]
                         and len(old_table["values"]) == len(new_table["values"]))
            for position, (point, old) in enumerate(table_points(old_table)):
                new = new_table["values"][position] if same_grid else lookup(new_table, point)
                if abs(new - old) > abs(worst):
                    worst = new - old
                    where = f"{arc[0]} {arc[1]} {arc[3]}" + (f" (group {arc[2]})" if arc[2] > 1 else "") \
                        + ("" if same_grid else ", interpolated")
        cap_start, cap_eco = pins_start[pin]["capacitance"], pins_eco[pin]["capacitance"]
        if abs(worst) > threshold:
            rows.append((pin, where, worst))
        if cap_start and cap_eco and abs(cap_eco - cap_start) > 0.01 * cap_start:
            rows.append((pin, f"capacitance {cap_start} to {cap_eco} fF", cap_eco - cap_start))
    return rows, len(pins_start)


# ============================================================================
# LEF and chain order
# ============================================================================

def lef_parts(path):
    text = open(path).read()
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S))
    size = re.search(r"\n  SIZE ([^;]+);", text)
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    return pins, size.group(1) if size else None, obstruction.group(1) if obstruction else ""


def chain_lines(path):
    return [line for line in open(path) if not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="hand-off folder of the start")
    parser.add_argument("--eco", required=True, help="hand-off folder of the ECO")
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    args = parser.parse_args()

    status = 0
    print("view\tpins\tpins_changed\tworst_ps\tworst_pin\tworst_arc")
    for start in sorted(glob.glob(os.path.join(args.start, "*.lib"))):
        eco = os.path.join(args.eco, os.path.basename(start))
        if not os.path.exists(eco):
            sys.exit(f"compare_releases: no {eco}")
        rows, count = compare_liberty(start, eco, args.threshold_ps)
        timing_rows = [row for row in rows if isinstance(row[2], float)]
        worst = max(timing_rows, key=lambda row: abs(row[2]), default=("-", "-", 0.0))
        print(f"{os.path.basename(start)}\t{count}\t{len({row[0] for row in rows})}\t{worst[2]:+.2f}\t{worst[0]}\t{worst[1]}")
        for pin, where, change in rows:
            print(f"  {pin}\t{where}\t{change:+.2f}")

    pins_start, size_start, obstruction_start = lef_parts(os.path.join(args.start, "kaval_dte.lef"))
    pins_eco, size_eco, obstruction_eco = lef_parts(os.path.join(args.eco, "kaval_dte.lef"))
    changed = sorted(pin for pin in pins_start if pins_eco.get(pin) != pins_start[pin])
    changed += sorted(set(pins_eco) - set(pins_start))
    print(f"lef\tpins {len(pins_start)}\tpins_changed {len(changed)}\tsize {'equal' if size_start == size_eco else 'differs'}"
          f"\tobstructions {'equal' if obstruction_start == obstruction_eco else 'differ'}")
    for pin in changed:
        print(f"  {pin}")
    if changed or size_start != size_eco:
        status = 1

    same = chain_lines(os.path.join(args.start, "scan_chains.tsv")) == chain_lines(os.path.join(args.eco, "scan_chains.tsv"))
    print(f"scan_chains\t{'equal' if same else 'differ'}")
    if not same:
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
