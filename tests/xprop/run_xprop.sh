#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_xprop.sh  Four-state reset run of the RTL
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
build=${DFT_DIR:-$root/build/dft}/xprop
limit=${XPROP_SECONDS:-300}
revision=${XPROP_REVISION:-A}

fail() {
  echo "FAIL xprop: $1"
  exit 1
}

# SIX is the six-lane derivative: revision C's macro clock gates, its own ID
[[ $revision = A || $revision = B || $revision = C || $revision = SIX ]] \
  || fail "XPROP_REVISION $revision is not A, B, C or SIX"

rm -rf "$build"
mkdir -p "$build"

# Cell models
# The clock gate is the one kit cell that the RTL instantiates. A netlist
# (XPROP_NETLIST) runs in place of the RTL with a model of each of its cells.
netlist_option=()
run_option=()
if [[ -n ${XPROP_NETLIST:-} ]]; then
  [[ -f $XPROP_NETLIST ]] || fail "no netlist $XPROP_NETLIST"
  netlist_option=(--netlist "$XPROP_NETLIST")
  run_option=(+netlist)
fi
# shellcheck disable=SC2086
python3 "$root/tests/scan/cell_models.py" "${netlist_option[@]}" --output "$build/cells.v" $CELL_LIBERTY \
  || fail "no cell models"

# Simulate
{
  echo "$build/cells.v"
  for file in $RTL_FILES; do
    [[ $file = /* ]] && echo "$file" || echo "$root/$file"
  done
  echo "$root/tests/xprop/xprop_tb.sv"
} > "$build/files.f"

# A derivative names its own top module (DUT_MODULE)
dut_option=()
[[ -z ${DUT_MODULE:-} ]] || dut_option=(-D "DUT_MODULE=$DUT_MODULE")

# Revision C's twenty macro clock gates, by their RTL names, which the
# six-lane derivative keeps. A flat netlist must hold each of them as an
# escaped instance name.
if [[ $revision = C || $revision = SIX ]]; then
  python3 - "$build/macro_gates.svh" "${XPROP_NETLIST:-}" <<'EOF_GATES' || fail "macro clock gates not found"
import re
import sys

output, netlist = sys.argv[1], sys.argv[2]
names = [f"u_tint.g_table[{t}].u_ram.u_gate.u_icg" for t in range(4)]
names += [f"u_planes.g_plane[{c}].u_ram.u_{port}_gate.u_icg" for c in range(8) for port in ("read", "write")]
if netlist:
    with open(netlist) as handle:
        found = set(re.findall(r"^\s*\w+\s+\\(\S+)\s", handle.read(), re.M))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"netlist lacks {len(missing)} macro clock gates, first {missing[0]}")
    paths = [f"dut.\\{name} .GCLK" for name in names]
else:
    paths = [f"dut.{name}.GCLK" for name in names]
lines = [f"localparam int MACRO_GATE_COUNT = {len(names)};",
         "wire [MACRO_GATE_COUNT-1:0] macro_gate_clock;",
         "string macro_gate_name [MACRO_GATE_COUNT] = '{"
         + ", ".join(f'"{name}"' for name in names) + "};"]
lines += [f"assign macro_gate_clock[{i}] = {path};" for i, path in enumerate(paths)]
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"macro clock gates: {len(names)} in {output}")
EOF_GATES
  dut_option+=(-D MACRO_GATES -I "$build")
fi

log=$build/xprop.log
set +e
# shellcheck disable=SC2086
timeout "$limit" $SIMULATE -f "$build/files.f" "${dut_option[@]}" --top xprop_tb "${run_option[@]}" +revision="$revision" > "$log" 2>&1
status=$?
set -e
cat "$log"

[[ $status -ne 124 ]] || fail "no result within $limit s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q '^PASS xprop_tb' "$log" || fail "no pass line in $log"
