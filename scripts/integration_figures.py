#!/usr/bin/env python3
# ============================================================================
# integration_figures.py
# Pin, clock and slack tables for the integration notes
# ============================================================================

import argparse
import collections
import csv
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--compare", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit-file", required=True)
    args = parser.parse_args()
    commit = open(args.commit_file).read().strip()

    sections = [f"Figures from the build of commit {commit}.", ""]
    sections.append(table(["Interface", "Port", "Bits", "Dir", "Side", "Layer", "Pitch (um)", "Span (um)",
                           "Order from S or W"],
                          pin_table(args.lef)))

    clocks = list(csv.DictReader(open(f"{args.compare}/clocks.tsv"), delimiter="\t"))
    rows = []
    for row in clocks:
        rows.append([row["clock"], row["mode"], row["corner"], row["flat_min_ps"], row["flat_mean_ps"],
                     row["flat_max_ps"], row["view_min_ps"], row["view_max_ps"]])
    sections += ["", table(["Clock", "Mode", "Corner", "Earliest", "Mean", "Latest", "View min", "View max"], rows)]

    paths = list(csv.DictReader(open(f"{args.compare}/paths.tsv"), delimiter="\t"))
    slack = collections.OrderedDict()
    for row in paths:
        if row["corner"] not in ("slow", "fast"):
            continue
        key = (row["mode"], row["path"])
        slack.setdefault(key, {})[row["corner"], row["check"]] = row["flat_ps"]
    rows = [[mode, path, values.get(("slow", "setup"), ""), values.get(("slow", "hold"), ""),
             values.get(("fast", "setup"), ""), values.get(("fast", "hold"), "")]
            for (mode, path), values in slack.items()]
    sections += ["", table(["Mode", "Path", "SS setup", "SS hold", "FF setup", "FF hold"], rows)]

    with open(args.out, "w") as file:
        file.write("\n".join(sections) + "\n")
    print(f"integration figures: {args.out}")


if __name__ == "__main__":
    main()
