#!/usr/bin/env bash
# ==============================================================================
# equiv.sh
# eqcheck of a layout netlist against the RTL
# ==============================================================================
#
# Words: build folder of the design (holding synth/), netlist to prove, and
# optionally the design file that names the RTL (design.json by default),
# the top module (the design file's top by default), the instance of the
# design file's top inside it, and more RTL files that the top needs.
# The reference of such a top names its registers below that instance,
# while the netlist and the synthesis stages that guide eqcheck name them
# as the design file's top does. The instance's prefix is therefore taken
# off the reference's inner names where no other name takes its place, and
# the stages' module is renamed to the top. Such a top runs in a folder of
# its own beside equiv/.
# eqcheck refuses paths through links and inputs in its own folder, so the
# job runs in the real build folder with its inputs one folder below.

set -euo pipefail

build=$(realpath "$1")
netlist=$(realpath "$2")
design=${3:-design.json}
synth_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
top=${4:-$synth_top}
instance=${5:-}
shift $(( $# < 5 ? $# : 5 ))
extra_files="$*"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ "$top" != "$synth_top" ] && [ -z "$instance" ]; then
  echo "equiv.sh: top $top needs the instance of $synth_top inside it"
  echo "EQUIVALENCE FAIL (arguments)"
  exit 1
fi

work=$build/equiv
[ "$top" = "$synth_top" ] || work=$build/equiv_$top
rm -rf "$work"
mkdir -p "$work/in"

lib_list=""
lib_flags=""
for vt in RVT LVT SLVT; do
  for group in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
               AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    lib_list="$lib_list'$lib_dir/asap7sc7p5t_$group', "
    lib_flags="$lib_flags --lib $lib_dir/asap7sc7p5t_$group"
  done
done
lib_list="$lib_list'$lib_dir/fakeregfile_128x64.lib', '$lib_dir/fakeregfile_64x64.lib'"
lib_flags="$lib_flags --lib $lib_dir/fakeregfile_128x64.lib --lib $lib_dir/fakeregfile_64x64.lib"

# Reference without the scan outputs, which only the stitched netlist drives
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
defines=$(python3 -c 'import json, sys; print(" ".join(f"-D {k}={v}" for k, v in json.load(open(sys.argv[1])).get("defines", {}).items()))' "$design")
gatesyn ref --top $top $lib_flags $defines --remove-port scan_out -o "$work/in/reference.v" $files $extra_files \
  > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; echo "EQUIVALENCE FAIL (reference)"; exit 1; }

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, rest = text.partition(";")
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
rest = re.sub(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if "scan_out" in head:
    sys.exit("equiv.sh: scan_out left in the port list")
open(sys.argv[2], "w").write(head + sep + rest)
PY
cp -r "$build/synth/stages" "$work/in/stages"

# Another top: reference names without the instance's prefix, stages
# under the top's name
if [ "$top" != "$synth_top" ]; then
  python3 - "$work/in" "$synth_top" "$top" "$instance" <<'PY' || { echo "EQUIVALENCE FAIL (names)"; exit 1; }
import os, re, sys
folder, synth_top, top, instance = sys.argv[1:]
reference = os.path.join(folder, "reference.v")
text = open(reference).read()
escaped = set(re.findall(r"\\(\S+)", text))
plain = set(re.findall(r"(?<![\\\w$.])([A-Za-z_][\w$]*)", text))
prefix = instance + "."
renamed = {}
for name in escaped:
    if name.startswith(prefix):
        short = name[len(prefix):]
        if short not in escaped and short not in plain:
            renamed[name] = short
if not renamed:
    sys.exit(f"equiv.sh: no name of the reference starts with {prefix}")
text = re.sub(r"\\(\S+)", lambda match: "\\" + renamed.get(match.group(1), match.group(1)), text)
open(reference, "w").write(text)
print(f"equiv.sh: {len(renamed)} reference names taken out of {instance}, "
      f"{sum(name.startswith(prefix) for name in escaped) - len(renamed)} kept beside ports of the same name")

hints = os.path.join(folder, "stages", "hints.lec")
lines = []
for line in open(hints):
    words = line.split()
    if len(words) == 4 and words[0] == "middle" and words[3] == synth_top:
        stage = os.path.join(folder, "stages", words[2])
        stage_text = open(stage).read()
        stage_text, count = re.subn(r"^module\s+" + re.escape(synth_top) + r"\b", f"module {top}", stage_text,
                                    count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv.sh: no module {synth_top} in {stage}")
        open(stage, "w").write(stage_text)
        line = " ".join(words[:3] + [top]) + "\n"
    lines.append(line)
open(hints, "w").write("".join(lines))
PY
fi
cp "$work/in/reference.v.boxes" "$work/in/netlist.v.boxes"

cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/netlist.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_atb', 'clk_ring', 'scan_clk']
control_rule: off
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
  echo "EQUIVALENCE FAIL (eqcheck exit $status)"
  exit 1
fi
echo "EQUIVALENCE PASS"
