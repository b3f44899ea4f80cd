#!/usr/bin/env python3
# ============================================================================
# compare_views.py
# Liberty views against flat timing at the ports
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
CLOCKS = {"func": ["clk_core", "clk_atb", "clk_ring"], "shift": ["scan_clk"]}

# Port paths by interface: name, report_checks selection, side of the
# block the budget is set on
PATHS = [
    ("cmt_* in",      "-from [get_ports cmt_*]",                                  "input"),
    ("atb_ready in",  "-from [get_ports atb_ready]",                              "input"),
    ("atb_* out",     "-to [get_ports atb_* -filter \"direction == output\"]",    "output"),
    ("ring_in_* in",  "-from [get_ports ring_in_*]",                              "input"),
    ("ring_out_* out", "-to [get_ports ring_out_*]",                              "output"),
    ("scan_in in",    "-from [get_ports scan_in*]",                               "input"),
    ("scan_out out",  "-to [get_ports scan_out*]",                                "output"),
]


def fail(text):
    print(f"compare views: error: {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def wrapper(netlist, path):
    text = open(netlist).read(400000)
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", text, re.M)
    if not ports:
        fail(f"no ports in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module kaval_dte_top ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  kaval_dte u_dte ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# The timer passes no rising edge through a clock gate whose SE is held at
# 1, which leaves the gated flops of shift mode untimed. The case analysis
# on scan_en is therefore removed in shift, in both sessions. It reaches
# only SE pins.
def reports(out, clocks, mode):
    lines = ["unset_case_analysis [get_ports scan_en]"] if mode == "shift" else []
    for clock in clocks:
        lines.append(f"puts \"MEAN {clock} [mean_clock_arrival {clock}]\"")
    lines.append(f"report_clock_latency -include_internal_latency -digits 2 > {out}/latency.rpt")
    for number, (_, selection, _) in enumerate(PATHS):
        for side in ("max", "min"):
            lines.append(f"report_checks {selection} -path_delay {side} -digits 2 -unconstrained "
                         f"> {out}/path_{number}_{side}.rpt")
    return lines


def flat_script(args, mode, corner, out, sdc):
    return "\n".join([
        "source flow/settings.tcl",
        f"sta::set_thread_count {args.threads}",
        f"foreach lib [concat $corner_libs({corner}) $macro_libs] {{ read_liberty $lib }}",
        f"read_verilog {args.netlist}",
        "link_design kaval_dte",
        f"read_spef {args.spef}",
        "set ::clock_tree_built 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
        *reports(out, CLOCKS[mode], mode),
    ]) + "\n"


def view_script(args, mode, corner, out, sdc, top):
    return "\n".join([
        f"read_liberty {args.views}/kaval_dte_{mode}_{corner}.lib",
        f"read_verilog {top}",
        "link_design kaval_dte_top",
        "set ::clock_tree_built 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
        *reports(out, [], mode),
    ]) + "\n"


def run(args, script, log):
    with open(log, "w") as file:
        result = subprocess.run(args.sta + [script], stdout=file, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the session {script} stopped, see {log}")
    return open(log).read()


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

# Worst path: slack, the clock latency of the launching and capturing
# edges, which locate the budget's reference, the port's external delay
# (its budget) and the clock that times it
def read_path(path):
    text = open(path).read()
    if "No paths found" in text or "slack" not in text:
        return None
    match = re.search(r"^\s*(-?[\d.]+)\s+slack", text, re.M)
    latencies = [float(value) for value in
                 re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", text, re.M)]
    launch_edge = bool(re.search(r"input external delay", text))
    capture_edge = bool(re.search(r"output external delay", text))
    external = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+(?:[v^]\s+)?(?:input|output) external delay", text, re.M)
    group = re.search(r"^Path Group: (\S+)", text, re.M)
    return {
        "slack": float(match.group(1)) if match else None,
        "launch": latencies[0] if launch_edge and latencies else 0.0,
        "capture": latencies[-1] if capture_edge and latencies else 0.0,
        "budget": abs(float(external.group(1))) if external else None,
        "clock": group.group(1) if group else None,
    }


def read_latency(path):
    found = {}
    clock = None
    rising = False
    for line in open(path):
        head = re.match(r"^Clock (\S+)", line)
        if head:
            clock = head.group(1)
            continue
        if line.startswith("rise -> rise"):
            rising = True
        elif line.startswith("fall -> fall"):
            rising = False
        values = re.match(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$", line)
        if values and rising and clock:
            found[clock] = (float(values.group(1)), float(values.group(2)))
    return found


def session(args, kind, mode, corner, sdc, top):
    out = os.path.join(args.out, f"{kind}_{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    script = os.path.join(out, "session.tcl")
    with open(script, "w") as file:
        if kind == "view":
            file.write(view_script(args, mode, corner, out, sdc, top))
        else:
            file.write(flat_script(args, mode, corner, out, sdc))
    log = run(args, script, os.path.join(out, "session.log"))
    means = {name: float(value) for name, value in re.findall(r"^MEAN (\S+) (-?[\d.eE+-]+)$", log, re.M)}
    paths = {}
    for number in range(len(PATHS)):
        for side in ("max", "min"):
            paths[number, side] = read_path(os.path.join(out, f"path_{number}_{side}.rpt"))
    return {"means": means, "latency": read_latency(os.path.join(out, "latency.rpt")), "paths": paths}


# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Flat budgets count from a register near the mean clock arrival, the
# black box's from its clock pin. The view's slack is moved by the flat
# reference's latency on the side that carries the budget, as a cluster
# that balances its launch and capture to the block's insertion sees it.
def balanced(view, flat, direction, side):
    if view is None or view["slack"] is None:
        return None
    if flat is None:
        return view["slack"]
    if direction == "input":
        shift = flat["launch"]
        return view["slack"] - shift if side == "max" else view["slack"] + shift
    shift = flat["capture"]
    return view["slack"] + shift if side == "max" else view["slack"] - shift


def number(value):
    return "n/a" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--views", required=True, help="folder of the views of cell kaval_dte")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sta", default="sta -no_init -no_splash -exit")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()
    args.sta = args.sta.split()
    for path in [args.netlist, args.spef]:
        if not os.path.isfile(path):
            fail(f"no input file {path}")
    os.makedirs(args.out, exist_ok=True)
    top = os.path.join(args.out, "kaval_dte_top.v")
    wrapper(args.netlist, top)

    path_rows = ["mode\tcorner\tpath\tcheck\tview_ps\tflat_ps\tdifference_ps\tclock\tbudget_ps"]
    clock_rows = ["mode\tcorner\tclock\tview_min_ps\tview_max_ps\tflat_min_ps\tflat_mean_ps\tflat_max_ps"]
    for mode in args.modes.split(","):
        sdc = os.path.join(args.views, f"view_{mode}.sdc")
        if not os.path.isfile(sdc):
            fail(f"no input file {sdc}")
        for corner in args.corners.split(","):
            lib = os.path.join(args.views, f"kaval_dte_{mode}_{corner}.lib")
            if not os.path.isfile(lib):
                fail(f"no input file {lib}")
            flat = session(args, "flat", mode, corner, sdc, top)
            view = session(args, "view", mode, corner, sdc, top)

            for number_, (name, _, direction) in enumerate(PATHS):
                for side in ("max", "min"):
                    flat_path = flat["paths"][number_, side]
                    flat_slack = flat_path["slack"] if flat_path else None
                    view_slack = balanced(view["paths"][number_, side], flat_path, direction, side)
                    difference = None if None in (flat_slack, view_slack) else view_slack - flat_slack
                    check = "setup" if side == "max" else "hold"
                    path_rows.append("\t".join([mode, corner, name, check, number(view_slack),
                                                number(flat_slack), number(difference),
                                                (flat_path or {}).get("clock") or "n/a",
                                                number((flat_path or {}).get("budget"))]))

            for clock in CLOCKS[mode]:
                view_min, view_max = view["latency"].get(clock, (None, None))
                flat_min, flat_max = flat["latency"].get(clock, (None, None))
                clock_rows.append("\t".join([mode, corner, clock, number(view_min), number(view_max),
                                             number(flat_min), number(flat["means"].get(clock)),
                                             number(flat_max)]))
            print(f"compare views: {mode} {corner} done", flush=True)

    with open(os.path.join(args.out, "paths.tsv"), "w") as file:
        file.write("\n".join(path_rows) + "\n")
    with open(os.path.join(args.out, "clocks.tsv"), "w") as file:
        file.write("\n".join(clock_rows) + "\n")
    print(f"compare views: {args.out}/paths.tsv and {args.out}/clocks.tsv")


if __name__ == "__main__":
    main()
