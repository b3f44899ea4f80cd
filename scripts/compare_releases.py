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


def liberty_pins(path):
    """Capacitance and every table value of each pin, keyed by arc."""
    pins = {}
    pin = arc = table = None
    related = kind = ""
    in_values = False
    for line in open(path):
        match = PIN.match(line)
        if match:
            pin = match.group(1)
            pins[pin] = {"capacitance": None, "tables": {}}
            continue
        if pin is None:
            continue
        text = line.strip()
        if text.startswith("capacitance :"):
            pins[pin]["capacitance"] = float(text.split(":")[1].rstrip(";"))
        elif text.startswith("timing()"):
            related = kind = ""
        elif text.startswith("related_pin :"):
            related = text.split('"')[1]
        elif text.startswith("timing_type :"):
            kind = text.split(":")[1].strip().rstrip(";")
        elif TABLE.match(line) and not text.startswith(("pin(", "timing(")):
            table = TABLE.match(line).group(1)
            arc = (related, kind, table)
            pins[pin]["tables"][arc] = []
        if "values(" in text:
            in_values = True
        if in_values and arc:
            body = text.split("values(", 1)[-1]
            pins[pin]["tables"][arc] += [float(value) for value in NUMBER.findall(body.replace('"', " "))]
            if text.endswith(");"):
                in_values = False
    return pins


def compare_liberty(start, eco, threshold):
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
            if len(arcs_start[arc]) != len(arcs_eco[arc]):
                rows.append((pin, f"table size of {arc} differs", float("inf")))
                continue
            for old, new in zip(arcs_start[arc], arcs_eco[arc]):
                if abs(new - old) > abs(worst):
                    worst = new - old
                    where = f"{arc[0]} {arc[1]} {arc[2]}"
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
