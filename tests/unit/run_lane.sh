#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_lane.sh  Build and run the blender lane unit testbench
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/lane
seed=${LANE_SEED:-1}

# Build
# The cell model's latch is written with a nonblocking assignment, which the
# simulator runs as blocking. That is harmless because the latch is closed
# whenever the clock rises, so its warning is switched off.
mkdir -p "$build"
verilator --binary --timing -j 4 \
  --timescale 1ns/1ps \
  --top-module cmp_lane_tb \
  -Wno-COMBDLY \
  -Mdir "$build/obj" -o cmp_lane_tb \
  "$root/tests/unit/cells/icg_cell.sv" \
  "$root/rtl/cmp_clock_gate.sv" \
  "$root/rtl/cmp_lane.sv" \
  "$root/tests/unit/cmp_lane_tb.sv" \
  > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "FAIL cmp_lane_tb: build failed"
  exit 1
}

# Run
log=$build/cmp_lane_tb.log
set +e
"$build/obj/cmp_lane_tb" "+seed=$seed" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

if [[ $status -ne 0 ]] || ! grep -q '^PASS cmp_lane_tb' "$log"; then
  echo "FAIL cmp_lane_tb: exit status $status"
  exit 1
fi
