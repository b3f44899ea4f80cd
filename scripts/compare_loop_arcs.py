# ============================================================================
# compare_loop_arcs.py
# Two timings of one loop path, arc by arc
# ============================================================================

import argparse
import re
import sys

LINE = re.compile(r"^\s*((?:-?[0-9.]+\s+)+)([\^v])\s+(\S+)\s+\((\S+)\)\s*$")
TOTAL = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(clock uncertainty|clock reconvergence pessimism|library setup time)\s*$")
SLACK = re.compile(r"^\s*(-?[0-9.]+)\s+slack\b")


def parse(path, start_pin):
    """Arcs of a full_clock_expanded report: part, pin, cell, delay, cap."""
    arcs = []
    totals = {}
    part = "launch clock"
    slack = None
    scale = None
    for line in open(path):
        if "data arrival time" in line:
            part = "capture clock"
            continue
        match = TOTAL.match(line)
        if match and part == "capture clock":
            totals[match.group(3)] = float(match.group(1))
            continue
        match = SLACK.match(line)
        if match:
            slack = float(match.group(1))
            continue
        match = LINE.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        pin, cell = match.group(3), match.group(4)
        if pin == start_pin:
            part = "data"
        cap = numbers[1] if len(numbers) == 5 else None
        arcs.append({"part": part, "pin": pin, "cell": cell, "delay": numbers[-2], "cap": cap,
                     "output": len(numbers) == 5})
    if slack is None or not arcs:
        sys.exit(f"compare loop arcs: no path in {path}")
    # Reports in ns are given in ps
    if abs(slack) < 1 and all(abs(arc["delay"]) < 1 for arc in arcs):
        scale = 1000.0
    else:
        scale = 1.0
    for arc in arcs:
        arc["delay"] *= scale
    totals = {key: value * scale for key, value in totals.items()}
    return arcs, totals, slack * scale


# With input pins listed, an input pin's delay is the wire's and an output
# pin's the cell's; without them each output pin carries both.
PARTS = ("launch clock", "macro read", "data wire", "data cell", "capture clock")


def kind_of(arc):
    if arc["part"] != "data":
        return arc["part"]
    if "/rdata_out" in arc["pin"]:
        return "macro read"
    return "data cell" if arc["output"] else "data wire"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-pin", required=True, help="first data pin, the table's read data pin")
    parser.add_argument("--name", action="append", required=True, help="name of each report, in order")
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.name) != len(arguments.reports) or len(arguments.reports) < 2:
        sys.exit("compare loop arcs: give a --name for each of two or more reports")

    # Arcs are taken a cell at a time, since a full adder's sum may be timed
    # from its own carry output on one side and from its inputs on the other
    parsed = [parse(path, arguments.start_pin) for path in arguments.reports]
    grouped = []
    for arcs, totals, slack in parsed:
        cells = []
        for arc in arcs:
            instance = arc["pin"].rsplit("/", 1)[0]
            kind = kind_of(arc)
            if cells and cells[-1]["instance"] == instance and cells[-1]["part"] == arc["part"]:
                cells[-1][kind] = cells[-1].get(kind, 0.0) + arc["delay"]
                if arc["cap"] is not None:
                    cells[-1]["cap"] = arc["cap"]
                continue
            cells.append({"instance": instance, "part": arc["part"], "cell": arc["cell"], kind: arc["delay"],
                          "cap": arc["cap"]})
        grouped.append(cells)
    base = grouped[0]
    for name, cells in zip(arguments.name[1:], grouped[1:]):
        if [cell["instance"] for cell in cells] != [cell["instance"] for cell in base]:
            sys.exit(f"compare loop arcs: {name} does not pass the same cells as {arguments.name[0]}")

    # Cell by cell: wire into the cell and the cell's own delay
    names = arguments.name
    print("\t".join(["part", "instance", "cell"] + [f"{name} ps" for name in names] + [f"{name} fF" for name in names]
                    + [f"{names[1]} - {names[0]} ps"]))
    for index, cell in enumerate(base):
        delays = [sum(value for key, value in cells[index].items() if key in PARTS) for cells in grouped]
        caps = [cells[index]["cap"] for cells in grouped]
        print("\t".join([cell["part"], cell["instance"], cell["cell"]] + [f"{delay:.2f}" for delay in delays]
                        + ["-" if cap is None else f"{cap:.3f}" for cap in caps] + [f"{delays[1] - delays[0]:+.2f}"]))

    # Sums by part, and the slack
    print()
    print("\t".join(["sum"] + names + [f"{names[1]} - {names[0]}"]))
    for part in PARTS:
        sums = [sum(cell.get(part, 0.0) for cell in cells) for cells in grouped]
        if not any(sums):
            continue
        print("\t".join([part] + [f"{value:.2f}" for value in sums] + [f"{sums[1] - sums[0]:+.2f}"]))
    for key in ("clock reconvergence pessimism", "library setup time", "clock uncertainty"):
        values = [reports[1].get(key) for reports in parsed]
        if all(value is not None for value in values):
            print("\t".join([key] + [f"{value:.2f}" for value in values] + [f"{values[1] - values[0]:+.2f}"]))
    slacks = [reports[2] for reports in parsed]
    print("\t".join(["slack"] + [f"{value:.2f}" for value in slacks] + [f"{slacks[1] - slacks[0]:+.2f}"]))


if __name__ == "__main__":
    main()
