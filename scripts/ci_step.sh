#!/usr/bin/env bash
# ==============================================================================
# ci_step.sh
# Run one landing check and record its verdict
# ==============================================================================

set -uo pipefail

dir=$1
name=$2
shift 2
mkdir -p "$dir"
log=$dir/$name.log

echo "=== $name: $*"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

# A sign-off run can exit 0 with a FAIL verdict line; the verdict decides.
verdict=PASS
if [ $status -ne 0 ]; then
  verdict=FAIL
elif grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$log"; then
  verdict=FAIL
fi

tail -15 "$log"
echo "$verdict $name ${seconds}s" | tee -a "$dir/summary.txt"
[ $verdict = PASS ]
