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

# shellcheck source=../simulation.sh
source "$root/tests/simulation.sh"

[[ -f $NETLIST ]] || fail "no netlist $NETLIST"
rm -rf "$build"
mkdir -p "$build"

cell_models "$build/cells.v" "$NETLIST"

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

# The block's instance, under the top module that a derivative names
# (DUT_MODULE)
dut_option=(-I "$root/tests/scan")
[[ -z ${DUT_MODULE:-} ]] || dut_option+=(-D "DUT_MODULE=$DUT_MODULE")

# SCAN_MACRO_CLOCKS=20 counts the edges at that many macro clock pins, which
# a design with gated macro clocks must keep still through shift
[[ -z ${SCAN_MACRO_CLOCKS:-} ]] || dut_option+=(-D "MACRO_CLOCKS=$SCAN_MACRO_CLOCKS")

# shellcheck disable=SC2086
simulate_to_pass "$build/scan_shift.log" 'PASS scan_shift_tb' \
  $SIMULATE_GATES -f "$build/files.f" -I "$build" "${dut_option[@]}" --top scan_shift_tb
