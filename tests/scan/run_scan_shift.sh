#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_scan_shift.sh  Trace and flush the scan chains of a netlist
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIMULATE_GATES:?the simulator command comes from the make include}"
: "${NETLIST:?NETLIST names the netlist to test}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
build=${DFT_DIR:-$root/build/dft}/scan_shift
limit=${SCAN_SHIFT_SECONDS:-300}

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

[[ -f $NETLIST ]] || fail "no netlist $NETLIST"
rm -rf "$build"
mkdir -p "$build"

# Cell models
# shellcheck disable=SC2086
python3 "$root/tests/scan/cell_models.py" --netlist "$NETLIST" --output "$build/cells.v" $CELL_LIBERTY \
  || fail "no cell models"

# Chains
python3 "$root/tests/scan/scan_chains.py" --netlist "$NETLIST" --output "$build/scan_chains.svh" \
  | tee "$build/chains.txt"
[[ ${PIPESTATUS[0]} -eq 0 ]] || fail "chains could not be traced"

# Simulate
printf '%s\n' "$build/cells.v" \
  "$root/rtl/models/fakeregfile_128x64.sv" \
  "$root/rtl/models/fakeram_256x128.sv" \
  "$NETLIST" \
  "$root/tests/scan/scan_shift_tb.sv" > "$build/files.f"

# A derivative's netlist names its own top module (DUT_MODULE)
dut_option=()
[[ -z ${DUT_MODULE:-} ]] || dut_option=(-D "DUT_MODULE=$DUT_MODULE")

# SCAN_MACRO_CLOCKS=20 counts the edges at that many macro clock pins, which
# a design with gated macro clocks must keep still through shift
[[ -z ${SCAN_MACRO_CLOCKS:-} ]] || dut_option+=(-D "MACRO_CLOCKS=$SCAN_MACRO_CLOCKS")

log=$build/scan_shift.log
set +e
# shellcheck disable=SC2086
timeout "$limit" $SIMULATE_GATES -f "$build/files.f" -I "$build" "${dut_option[@]}" --top scan_shift_tb > "$log" 2>&1
status=$?
set -e
cat "$log"

[[ $status -ne 124 ]] || fail "no result within $limit s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q '^PASS scan_shift_tb' "$log" || fail "no pass line in $log"
