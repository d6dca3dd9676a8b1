#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane_sweep.sh  All 2^32 operand pairs through both lane multipliers
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane_sweep
jobs=${SWEEP_JOBS:-8}
mkdir -p "$build"

# Build
verilator --cc --exe --build -j 4 -O2 \
  --top-module cmp_lane \
  -Mdir "$build/obj" -o lane_sweep \
  "$root/tests/unit/cells/icg_cell.sv" \
  "$root/rtl/cmp_clock_gate.sv" \
  "$root/rtl/cmp_lane.sv" \
  "$root/tests/unit/lane_sweep.cpp" \
  > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL lane sweep: build failed"
  exit 1
}

# Job list
# Kind 0 covers the first multiply (Screen) and the per-mode difference and
# final add at full opacity; kind 1 covers the opacity multiply.
rm -f "$build/jobs.txt"
for mode in 0 1 2 3 4; do
  for lo in $(seq 0 4096 61440); do
    echo "0 $mode $lo $((lo + 4096))" >> "$build/jobs.txt"
  done
done
for lo in $(seq 0 4096 61440); do
  echo "1 0 $lo $((lo + 4096))" >> "$build/jobs.txt"
done

# Sweep
failed=0
xargs -P "$jobs" -L 1 "$build/obj/lane_sweep" < "$build/jobs.txt" > "$build/sweep.log" 2>&1 || failed=1
pairs=$(grep -c ' 0 mismatches$' "$build/sweep.log" || true)
expected=$(wc -l < "$build/jobs.txt")
if [ "$failed" -ne 0 ] || [ "$pairs" -ne "$expected" ]; then
  grep -v ' 0 mismatches$' "$build/sweep.log" | head -n 20
  echo "FAIL lane sweep: $pairs of $expected ranges clean"
  exit 1
fi
echo "PASS lane sweep: $expected ranges of 2^28 pairs, 0 mismatches"
