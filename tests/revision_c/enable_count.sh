#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# enable_count.sh  Enabled cycles of each macro port on the workload
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
: "${ENABLE_OUT:?ENABLE_OUT names the folder of the run}"
: "${ENABLE_ACTIVITY:?ENABLE_ACTIVITY names the activity file of a sign-off run}"
bench=${ENABLE_BENCH:-$root/tb}
period=${ENABLE_PERIOD:-1.000}
limit=${ENABLE_SECONDS:-600}
label=${ENABLE_LABEL:-design}
seed=${ENABLE_SEED:-1}
jobs=${ENABLE_JOBS:-4}

fail() {
  echo "FAIL enable count on $label: $1"
  exit 1
}

# shellcheck source=../simulation.sh
source "$root/tests/simulation.sh"

[[ -f $bench/weidenbach_cmp_tb.sv ]] || fail "no bench in $bench"
[[ -f $ENABLE_ACTIVITY ]] || fail "no activity file $ENABLE_ACTIVITY"
rm -rf "$ENABLE_OUT"
mkdir -p "$ENABLE_OUT"
out=$(cd "$ENABLE_OUT" && pwd)

cell_models "$out/cells.v"
source_list "$out/files.f" "$out/cells.v" "$bench/weidenbach_cmp_tb.sv" "$root/tests/revision_c/enable_count.sv"
check_sources "$out/files.f"

# Workload runs
# The four-state simulator's random stream differs from Verilator's, so only
# the Verilator run, at sign-off's seed, repeats the stimulus of the activity
# file and is checked against its duty.
run() {
  local name=$1 status
  shift
  set +e
  (cd "$root" && timeout "$limit" "$@" +test=workload +period_ns="$period") > "$out/$name.log" 2>&1
  status=$?
  set -e
  [[ $status -ne 124 ]] || fail "$name: no result within $limit s"
  [[ $status -eq 0 ]] || { tail -20 "$out/$name.log"; fail "$name: exit status $status"; }
  grep -q '^BENCH PASS' "$out/$name.log" || { tail -20 "$out/$name.log"; fail "$name: no BENCH PASS"; }
  if grep -q 'ERROR' "$out/$name.log"; then
    fail "$name: $(grep -m1 'ERROR' "$out/$name.log")"
  fi
  echo "PASS $name workload run: $(grep -c '^ENABLE' "$out/$name.log") counters"
}

# shellcheck disable=SC2086
run fourstate $SIMULATE -I "$bench" -f "$out/files.f" --top weidenbach_cmp_tb

command -v verilator > /dev/null || fail "verilator is not on PATH"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique --x-assign unique -j "$jobs" -O1 \
       --Mdir "$out/verilator_obj" --top-module weidenbach_cmp_tb -o bench \
       -I"$bench" -f "$out/files.f" > "$out/verilator_build.log" 2>&1; then
  tail -20 "$out/verilator_build.log"
  fail "the bench does not build in Verilator"
fi
run verilator "$out/verilator_obj/bench" +verilator+seed+"$seed"

# Table and cross-check
python3 "$root/tests/revision_c/enable_table.py" --log "$out/verilator.log" --other-log "$out/fourstate.log" \
  --activity "$ENABLE_ACTIVITY" --csv "$out/enable.csv" --rst "$out/enable.rst" --label "$label" \
  || fail "see $out/enable.rst"
