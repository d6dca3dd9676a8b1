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

# shellcheck source=../simulation.sh
source "$root/tests/simulation.sh"

# SIX is the six-lane derivative: revision C's macro clock gates, its own ID
[[ $revision = A || $revision = B || $revision = C || $revision = SIX ]] \
  || fail "XPROP_REVISION $revision is not A, B, C or SIX"

rm -rf "$build"
mkdir -p "$build"

# Cell models
# The clock gate is the one kit cell that the RTL instantiates. A netlist
# (XPROP_NETLIST) runs in place of the RTL with a model of each of its cells.
cell_models "$build/cells.v" "${XPROP_NETLIST:-}"
run_option=()
[[ -z ${XPROP_NETLIST:-} ]] || run_option=(+netlist)

# Simulate
source_list "$build/files.f" "$build/cells.v" "$root/tests/xprop/xprop_tb.sv"

# The block's instance, under the top module that a derivative names
# (DUT_MODULE)
dut_option=(-I "$root/tests/scan")
[[ -z ${DUT_MODULE:-} ]] || dut_option+=(-D "DUT_MODULE=$DUT_MODULE")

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

# shellcheck disable=SC2086
simulate_to_pass "$build/xprop.log" 'PASS xprop_tb' \
  $SIMULATE -f "$build/files.f" "${dut_option[@]}" --top xprop_tb "${run_option[@]}" +revision="$revision"
