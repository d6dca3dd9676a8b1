#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bound_checks.sh  Testbench runs with the bound RTL assertions
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
build=${BOUND_DIR:-$root/build/bound}
limit=${BOUND_SECONDS:-120}

fail() {
  echo "FAIL bound checks: $1"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Cell models
# shellcheck disable=SC2086
python3 "$root/tests/scan/cell_models.py" --output "$build/cells.v" $CELL_LIBERTY \
  || fail "no cell models"

# Sources
{
  echo "$build/cells.v"
  for file in $RTL_FILES; do
    [[ $file = /* ]] && echo "$file" || echo "$root/$file"
  done
  echo "$root/tb/weidenbach_cmp_tb.sv"
  echo "$root/tb/cmp_core_cmd_checks.sv"
} > "$build/files.f"

# Runs of the sign-off bench at the first clock's period
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/design.json")
[[ ${#runs[@]} -gt 0 ]] || fail "design.json lists no bench runs"

cd "$root"
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$build/$name.log
  set +e
  # shellcheck disable=SC2086
  timeout "$limit" $SIMULATE -I "$root/tb" -f "$build/files.f" --top weidenbach_cmp_tb \
    $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  set -e

  [[ $status -ne 124 ]] || fail "$name: no result within $limit s"
  [[ $status -eq 0 ]] || { tail -20 "$log"; fail "$name: simulator exit status $status"; }
  grep -q '^BENCH PASS' "$log" || { tail -20 "$log"; fail "$name: no BENCH PASS in $log"; }
  decisions=$(sed -n 's/^BOUND reply decisions \([0-9]*\)$/\1/p' "$log")
  [[ -n $decisions && $decisions -gt 0 ]] || fail "$name: the reply assertion was not bound or never judged"
  echo "PASS $name: $decisions reply decisions checked"
done
echo "PASS bound checks: ${#runs[@]} runs at $period ns"
