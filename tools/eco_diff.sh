#!/usr/bin/env bash
# ==============================================================================
# eco_diff.sh
# eqcheck of the start netlist against the new one
# ==============================================================================
#
# Words: start netlist, new netlist, output folder. Registers pair by name,
# and the compare points that differ go one a line to changed.txt. A list
# cut short, an undecided point, a register on one side only or any exit
# but 0 and 1 stops the ECO. eqcheck refuses paths through links and inputs
# in its own folder, so it runs in the real folder with the inputs below.

set -euo pipefail

start=$(realpath "$1")
new=$(realpath "$2")
mkdir -p "$3"
work=$(realpath "$3")
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$work/in" "$work/report.json" "$work/changed.txt"
mkdir -p "$work/in"
cp "$start" "$work/in/start.v"
cp "$new" "$work/in/new.v"

lib_flags=""
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib_flags="$lib_flags --lib $lib_dir/asap7sc7p5t_$group"
  done
done
lib_flags="$lib_flags --lib $lib_dir/fakeregfile_128x64.lib --lib $lib_dir/fakeregfile_64x64.lib"

cd "$work"
set +e
eqcheck in/start.v in/new.v --top kaval_dte --paired $lib_flags \
  --clock clk_core --clock clk_atb --clock clk_ring --clock scan_clk \
  --threads 4 --wall 900 --report report.json --log eqcheck.log > run.log 2>&1
status=$?
set -e
tail -4 run.log

python3 - "$status" <<'PY'
import json, sys
status = int(sys.argv[1])
if status not in (0, 1):
    sys.exit(f"eco_diff: eqcheck exit {status}, no complete answer")
report = json.load(open("report.json"))
for design in report["designs"]:
    points = design["compare_points"]
    if points["one_sided"] or points["open"] or points["broken"]:
        sys.exit(f"eco_diff: {design['role']} has one-sided, open or broken compare points")
comparison = report["comparison"]
diagnosis = report.get("diagnosis") or {}
if comparison.get("differences_truncated"):
    sys.exit("eco_diff: the difference list is cut short")
if diagnosis.get("undecided"):
    sys.exit(f"eco_diff: {diagnosis['undecided']} points undecided")
points = [difference["candidate"] for difference in comparison.get("differences", [])]
if status == 1 and not points:
    sys.exit("eco_diff: not equal, but no difference is listed")
open("changed.txt", "w").write("".join(point + "\n" for point in sorted(points)))
print(f"eco_diff: {len(points)} compare points differ")
PY
