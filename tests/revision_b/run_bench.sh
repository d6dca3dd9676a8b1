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
bench_name='revision B'

fail() {
  echo "FAIL $bench_name bench on $label: $1"
  exit 1
}

# shellcheck source=../simulation.sh
source "$root/tests/simulation.sh"

bench_prepare

# Runs of the bench list
mapfile -t runs < <(bench_list "$design")
[[ ${#runs[@]} -gt 0 ]] || fail "the design file lists no bench runs"

bench_runs

# Cases
python3 "$root/tests/revision_b/judge_cases.py" --expect "$BENCH_EXPECT" --runs "$out/runs.txt" \
  --report "$out/cases.txt" "${logs[@]}" || fail "see $out/cases.txt"
echo "PASS $bench_name bench on $label: ${#runs[@]} runs at $period ns, cases as expected for $BENCH_EXPECT"
