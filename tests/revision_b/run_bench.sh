#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh  Revision B's bench on a chosen design
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
: "${BENCH_EXPECT:?BENCH_EXPECT is pass or revision-a}"
: "${BENCH_OUT:?BENCH_OUT names the folder of the runs}"
label=${BENCH_LABEL:-design}
period=${BENCH_PERIOD:-1.000}
limit=${BENCH_SECONDS:-300}
bench=$root/build/revision_b/tb
design=$root/eco/revision_b/design.json

fail() {
  echo "FAIL revision B bench on $label: $1"
  exit 1
}

[[ -f $bench/weidenbach_cmp_tb.sv ]] || fail "no revision B bench in $bench"
rm -rf "$BENCH_OUT"
mkdir -p "$BENCH_OUT"
out=$(cd "$BENCH_OUT" && pwd)

# Cell models, of the netlist's cells when BENCH_NETLIST names one
netlist_option=()
if [[ -n ${BENCH_NETLIST:-} ]]; then
  [[ -f $BENCH_NETLIST ]] || fail "no netlist $BENCH_NETLIST"
  netlist_option=(--netlist "$BENCH_NETLIST")
fi
# shellcheck disable=SC2086
python3 "$root/tests/scan/cell_models.py" "${netlist_option[@]}" --output "$out/cells.v" $CELL_LIBERTY \
  || fail "no cell models"

# Sources
{
  echo "$out/cells.v"
  for file in $RTL_FILES; do
    [[ $file = /* ]] && echo "$file" || echo "$root/$file"
  done
  echo "$bench/weidenbach_cmp_tb.sv"
} > "$out/files.f"
while read -r file; do
  [[ -f $file ]] || fail "no source $file"
done < "$out/files.f"

# Runs of the bench list
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[[ ${#runs[@]} -gt 0 ]] || fail "the design file lists no bench runs"

cd "$root"
logs=()
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$out/$name.log
  logs+=("$log")
  set +e
  # shellcheck disable=SC2086
  timeout "$limit" $SIMULATE -I "$bench" -f "$out/files.f" --top weidenbach_cmp_tb \
    $plusargs +period_ns="$period" > "$log" 2>&1
  status=$?
  set -e
  error=$(grep -m1 'ERROR' "$log" || true)
  if [[ $status -eq 124 ]]; then
    result="FAIL no result within $limit s"
  elif [[ $status -ne 0 ]]; then
    result="FAIL exit status $status"
  elif ! grep -q '^BENCH PASS' "$log"; then
    result="FAIL no BENCH PASS${error:+: $error}"
  elif [[ -n $error ]]; then
    result="FAIL $error"
  else
    result="PASS"
  fi
  printf 'RUN %-28s %s\n' "$name" "$result" | tee -a "$out/runs.txt"
done

# Cases
python3 "$root/tests/revision_b/judge_cases.py" --expect "$BENCH_EXPECT" --runs "$out/runs.txt" \
  --report "$out/cases.txt" "${logs[@]}" || fail "see $out/cases.txt"
echo "PASS revision B bench on $label: ${#runs[@]} runs at $period ns, cases as expected for $BENCH_EXPECT"
