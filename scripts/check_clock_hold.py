# ============================================================================
# check_clock_hold.py
# Clock cells, wires and arrivals kept through a stage
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")


def verdict(ok, text):
    print(f"CHECK clock-hold {'PASS' if ok else 'FAIL'} {text}")
    sys.exit(0 if ok else 1)


def read_names(path):
    names = [line.strip() for line in open(path) if line.strip()]
    if not names:
        verdict(False, f"{path} names nothing")
    return set(names)


# DEF names escape brackets and the database's names keep the escapes, so
# both sides are compared as written.
def def_sections(path, cells, nets):
    text = open(path).read()
    found = {"cells": {}, "nets": {}}
    for section, key, wanted in (("COMPONENTS", "cells", cells), ("NETS", "nets", nets)):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if not match:
            verdict(False, f"{path} has no {section} section")
        for entry in match.group(1).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            name = entry[2:].split(None, 1)[0]
            if name in wanted:
                found[key][name] = " ".join(entry.split())
    return found


def measure(openroad, layout, corner, mode, work):
    stem = os.path.join(work, f"{layout['name']}_{corner}_{mode}")
    sinks = f"{stem}_sinks.tsv"
    environment = dict(os.environ, CLOCK_DEF=layout["def"], CLOCK_SPEF=layout["spef"], CLOCK_CORNER=corner,
                       CLOCK_MODE=mode, CLOCK_OUT=f"{stem}.tsv", CLOCK_MACRO_OUT=f"{stem}_macros.tsv",
                       CLOCK_SINKS_OUT=sinks)
    log = f"{stem}.log"
    with open(log, "w") as handle:
        status = subprocess.run(openroad.split() + ["scripts/clock_tree_measure.tcl"], env=environment,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(sinks):
        return None, f"the measurement of {layout['name']} at {corner} in {mode} mode failed, see {log}"
    arrivals = {}
    for line in open(sinks):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            return None, f"unparsed line in {sinks}: {line[:80]}"
        arrivals[(fields[0], fields[1])] = float(fields[2])
    if not arrivals:
        return None, f"{sinks} lists no sink"
    return arrivals, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--start-spef", required=True)
    parser.add_argument("--end-def", required=True)
    parser.add_argument("--end-spef", required=True)
    parser.add_argument("--clock-cells", required=True)
    parser.add_argument("--clock-nets", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=0.1)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    for path in (arguments.start_def, arguments.start_spef, arguments.end_def, arguments.end_spef,
                 arguments.clock_cells, arguments.clock_nets):
        if not os.path.isfile(path):
            verdict(False, f"no input file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # Clock cells and wiring as drawn
    cells = read_names(arguments.clock_cells)
    nets = read_names(arguments.clock_nets)
    start = def_sections(arguments.start_def, cells, nets)
    end = def_sections(arguments.end_def, cells, nets)
    problems = []
    for key, wanted in (("cells", cells), ("nets", nets)):
        missing = sorted(wanted - set(start[key]))
        if missing:
            problems.append(f"{len(missing)} clock {key} not in the start layout, such as {missing[0]}")
        changed = sorted(name for name in start[key] if end[key].get(name) != start[key][name])
        if changed:
            problems.append(f"{len(changed)} clock {key} changed, such as {changed[0]}")
    print(f"clock hold: {len(start['cells'])} clock cells and {len(start['nets'])} clock nets compared in the DEFs")

    # Every sink's arrival at each corner, in func mode and in shift mode,
    # where scan_clk reaches every register
    layouts = [{"name": "start", "def": arguments.start_def, "spef": arguments.start_spef},
               {"name": "end", "def": arguments.end_def, "spef": arguments.end_spef}]
    cases = [(corner, mode) for mode in MODES for corner in CORNERS]
    jobs = [(layout, corner, mode) for corner, mode in cases for layout in layouts]
    with ThreadPoolExecutor(max_workers=3) as pool:
        results = list(pool.map(lambda job: measure(arguments.openroad, *job, arguments.work), jobs))
    for (arrivals, error) in results:
        if arrivals is None:
            verdict(False, error)
    figures = []
    for index, (corner, mode) in enumerate(cases):
        before = results[2 * index][0]
        after = results[2 * index + 1][0]
        if set(before) != set(after):
            problems.append(f"{corner} {mode}: {len(set(before) ^ set(after))} sinks differ between the layouts")
            continue
        worst = max(before, key=lambda sink: abs(after[sink] - before[sink]))
        shift = after[worst] - before[worst]
        over = sum(1 for sink in before if abs(after[sink] - before[sink]) > arguments.tolerance_ps)
        figures.append(f"{corner.upper()} {mode} {len(before)} sinks, largest shift {shift:+.3f} ps at {worst[1]}")
        if over:
            problems.append(f"{corner} {mode}: {over} sinks moved by more than {arguments.tolerance_ps} ps")
        print(f"clock hold: {figures[-1]}, {over} over {arguments.tolerance_ps} ps")

    text = "; ".join(figures)
    if problems:
        verdict(False, "; ".join(problems) + (f"; {text}" if text else ""))
    verdict(True, f"{len(start['cells'])} clock cells and {len(start['nets'])} clock nets unchanged; {text}")


if __name__ == "__main__":
    main()
