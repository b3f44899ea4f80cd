#!/usr/bin/env python3
# ============================================================================
# integration_figures.py
# Pin, clock and slack tables for the integration notes
# ============================================================================

import argparse
import csv
import hashlib
import re

INTERFACES = [
    ("Commit",  ["cmt_valid", "cmt_pc", "cmt_addr", "cmt_size", "cmt_store", "cmt_ctx"]),
    ("ATB",     ["atb_data", "atb_bytes", "atb_id", "atb_valid", "atb_ready", "atb_afvalid", "atb_afready"]),
    ("Ring",    ["ring_in_data", "ring_in_frame", "ring_out_data", "ring_out_frame"]),
    ("Test",    ["scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"]),
    ("Clocks and resets", ["clk_core", "rst_core_n", "clk_atb", "rst_atb_n", "clk_ring", "rst_ring_n"]),
]

def read_pins(lef):
    pins = {}
    name = None
    for line in open(lef):
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            name = match.group(1)
            pins[name] = {}
            continue
        if name is None:
            continue
        if re.match(r"^  END ", line):
            name = None
            continue
        direction = re.match(r"^\s+DIRECTION (\S+) ;", line)
        layer = re.match(r"^\s+LAYER (\S+) ;", line)
        rect = re.match(r"^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if direction:
            pins[name]["direction"] = direction.group(1).lower()
        if layer and "layer" not in pins[name]:
            pins[name]["layer"] = layer.group(1)
        if rect and "rect" not in pins[name]:
            pins[name]["rect"] = [float(value) for value in rect.groups()]
    return pins


def side(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return "south", (x0 + x1) / 2


def pin_table(lef):
    text = open(lef).read()
    width, height = [float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups()]
    pins = read_pins(lef)
    rows = []
    for interface, buses in INTERFACES:
        for bus in buses:
            members = [(name, pin) for name, pin in pins.items()
                       if name == bus or re.fullmatch(re.escape(bus) + r"\[\d+\]", name)]
            if not members:
                continue
            places = [side(pin["rect"], (width, height)) + (pin["layer"], name) for name, pin in members]
            sides = sorted({place[0] for place in places})
            layers = sorted({place[2] for place in places})
            along = [place[1] for place in places]
            order = sorted(places, key=lambda place: place[1])
            axis = "y" if sides[0] in ("west", "east") else "x"
            span = f"{axis} {min(along):.3f} to {max(along):.3f}"
            bits = [int(re.search(r"\[(\d+)\]", place[3]).group(1)) for place in order if "[" in place[3]]
            steps = sorted(b[1] - a[1] for a, b in zip(order, order[1:]))
            pitch = f"{steps[0]:.3f}" if steps else ""
            if len(bits) < 2:
                sequence = "single"
            elif bits == sorted(bits):
                sequence = f"bit {bits[0]} first, ascending"
            elif bits == sorted(bits, reverse=True):
                sequence = f"bit {bits[0]} first, descending"
            else:
                sequence = f"bit {bits[0]} first, mixed"
            rows.append([interface, bus, str(len(members)), members[0][1].get("direction", ""),
                         "/".join(sides), "/".join(layers), pitch, span, sequence])
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


# Ports by interface in the order of the notes, each in the mode whose
# constraints set its budget
SLACK_PATHS = [
    ("cmt_* in", "func"), ("atb_ready in", "func"), ("atb_* out", "func"),
    ("ring_in_* in", "func"), ("ring_out_* out", "func"),
    ("scan_in in", "shift"), ("scan_out out", "shift"),
]
INSERTION_CLOCKS = [("clk_core", "func"), ("clk_atb", "func"), ("clk_ring", "func"), ("scan_clk", "shift")]
CORNER_NAMES = [("slow", "SS"), ("typical", "TT"), ("fast", "FF")]


# A figure that the comparison could not read stops the tables
def figure(found, key, column):
    row = found.get(key)
    value = row.get(column) if row else None
    if value in ("", "n/a", None):
        raise SystemExit(f"integration figures: no {column} for {' '.join(key)}")
    return value


def slack_table(paths):
    found = {}
    for row in paths:
        found[row["mode"], row["corner"], row["path"], row["check"]] = row
    rows = []
    for path, mode in SLACK_PATHS:
        budgets = [f"{float(figure(found, (mode, 'slow', path, check), 'budget_ps')):.0f}"
                   for check in ("setup", "hold")]
        slack = [f"{float(figure(found, (mode, corner, path, check), 'flat_ps')):+.1f}"
                 for corner in ("slow", "fast") for check in ("setup", "hold")]
        rows.append([path, mode, figure(found, (mode, "slow", path, "setup"), "clock"), ", ".join(budgets)] + slack)
    return table(["Port", "Mode", "Clock", "Max, min ps", "SS setup", "SS hold", "FF setup", "FF hold"], rows)


def insertion_table(clocks):
    found = {(row["clock"], row["mode"], row["corner"]): row for row in clocks}
    rows = []
    for clock, mode in INSERTION_CLOCKS:
        for corner, name in CORNER_NAMES:
            rows.append([clock, name] + [figure(found, (clock, mode, corner), column) for column in
                                         ("flat_min_ps", "flat_mean_ps", "flat_max_ps", "view_min_ps", "view_max_ps")])
    return table(["Clock", "Corner", "Earliest", "Mean", "Latest", "View min", "View max"], rows)


# Clocks by mean insertion at each corner, and clk_core's mean less
# clk_atb's, the two clocks that the cluster balances together
def order_table(clocks):
    found = {(row["clock"], row["mode"], row["corner"]): row for row in clocks}
    rows = []
    for corner, name in CORNER_NAMES:
        means = [(float(found[clock, mode, corner]["flat_mean_ps"]), clock) for clock, mode in INSERTION_CLOCKS]
        core = float(found["clk_core", "func", corner]["flat_mean_ps"])
        atb = float(found["clk_atb", "func", corner]["flat_mean_ps"])
        rows.append([name, ", ".join(clock for _, clock in sorted(means)), f"{core - atb:+.1f}"])
    return table(["Corner", "Mean insertion, earliest first", "clk_core less clk_atb (ps)"], rows)


# Largest difference of the views from flat timing on the functional ports
def view_agreement(paths):
    differences = [abs(float(row["difference_ps"])) for row in paths
                   if row["mode"] == "func" and not row["path"].startswith("scan_")
                   and row["difference_ps"] not in ("", "n/a")]
    if not differences:
        raise SystemExit("integration figures: no functional port compared")
    return f"The views agree with flat timing within {max(differences):.1f} ps on every functional port and corner."


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit-file", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the views come from")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()
    commit = open(args.commit_file).read().strip()
    source = f"build {args.level}, commit {commit}, final DEF md5 {file_md5(args.def_file)}"

    clocks = list(csv.DictReader(open(f"{args.compare}/clocks.tsv"), delimiter="\t"))
    paths = list(csv.DictReader(open(f"{args.compare}/paths.tsv"), delimiter="\t"))

    sections = [f"Pins from the LEF abstract of {source}.", "",
                table(["Interface", "Port", "Bits", "Dir", "Side", "Layer", "Pitch (um)", "Span (um)",
                       "Order from S or W"], pin_table(args.lef)),
                "", f"Port slack from flat timing of {source}.", "",
                slack_table(paths),
                "", view_agreement(paths),
                "", f"Clock insertion in ps from flat timing of {source}.", "",
                insertion_table(clocks),
                "", f"Order of the clocks from flat timing of {source}.", "",
                order_table(clocks)]

    with open(args.out, "w") as file:
        file.write("\n".join(sections) + "\n")
    print(f"integration figures: {args.out}")
    print("\n".join(sections))


if __name__ == "__main__":
    main()
