#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_seed_sweep.sh  Every testbench run over a range of seeds and periods
# ----------------------------------------------------------------------------
# Runs each test of the sign-off bench list in design.json at every seed of
# SEEDS (a range such as 1-20, or a list such as "1 6 7") and every clk_core
# period of PERIODS, in the four-state simulator of the make include and in
# Verilator built with random initial and X values. A run passes only on a
# zero exit status with BENCH PASS in its log and no ERROR line; a run that
# gives no result within SWEEP_SECONDS fails. The summary lists every failing
# run with its first ERROR line, and the script exits 1 if any run failed.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
: "${PERIODS:?PERIODS lists the clk_core periods in ns}"
build=${SWEEP_DIR:-$root/build/sweep}
seeds=${SEEDS:-1-20}
jobs=${SWEEP_JOBS:-8}
limit=${SWEEP_SECONDS:-300}
simulators=${SWEEP_SIMULATORS:-fourstate verilator}
tests=${SWEEP_TESTS:-}

fail() {
  echo "FAIL seed sweep: $1"
  exit 1
}

# Seeds
case $seeds in
  *-*) first=${seeds%-*}; last=${seeds#*-}
       [[ $first =~ ^[0-9]+$ && $last =~ ^[0-9]+$ && $first -le $last ]] || fail "SEEDS=$seeds is no range"
       seed_list=$(seq "$first" "$last") ;;
  *)   seed_list=$seeds
       for seed in $seed_list; do [[ $seed =~ ^[0-9]+$ ]] || fail "SEEDS=$seeds is no list of numbers"; done ;;
esac
[[ -n $seed_list ]] || fail "no seeds"

# Tests: the sign-off bench runs' test names, seeds dropped
if [[ -z $tests ]]; then
  tests=$(python3 -c '
import json, sys
runs = json.load(open(sys.argv[1]))["bench"]["plusargs"]
names = []
for run in runs:
    test = [word[6:] for word in run.split() if word.startswith("+test=")]
    if len(test) != 1:
        sys.exit("bench run without one +test=: " + run)
    names.append(test[0])
print(" ".join(names))' "$root/design.json") || fail "design.json lists no bench runs"
fi
[[ -n $tests ]] || fail "no tests"

rm -rf "$build"
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Sources: cell models, design, bench
# shellcheck disable=SC2086
python3 "$root/tests/scan/cell_models.py" --output "$build/cells.v" $CELL_LIBERTY \
  || fail "no cell models"
{
  echo "$build/cells.v"
  for file in $RTL_FILES; do
    [[ $file = /* ]] && echo "$file" || echo "$root/$file"
  done
  echo "$root/tb/weidenbach_cmp_tb.sv"
} > "$build/files.f"

# Verilator binary, built once: period and seed are run-time arguments
for simulator in $simulators; do
  case $simulator in
    fourstate) ;;
    verilator)
      command -v verilator > /dev/null || fail "verilator is not on PATH"
      echo "building the bench in Verilator"
      if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
             --x-initial unique --x-assign unique -j "$jobs" -O1 \
             --Mdir "$build/verilator_obj" --top-module weidenbach_cmp_tb -o bench \
             -I"$root/tb" -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
        tail -20 "$build/verilator_build.log"
        fail "the bench does not build in Verilator"
      fi ;;
    *) fail "unknown simulator $simulator" ;;
  esac
done

# One run: simulator, test, period, seed
run_one() {
  local simulator=$1 test=$2 period=$3 seed=$4 log status result error
  log=$build/$simulator/$test.$period.$seed.log
  set +e
  case $simulator in
    fourstate)
      # shellcheck disable=SC2086
      (cd "$root" && timeout "$limit" $SIMULATE -I "$root/tb" -f "$build/files.f" --top weidenbach_cmp_tb \
         +test="$test" +seed="$seed" +period_ns="$period") > "$log" 2>&1 ;;
    verilator)
      (cd "$root" && timeout "$limit" "$build/verilator_obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
         +test="$test" +seed="$seed" +period_ns="$period") > "$log" 2>&1 ;;
  esac
  status=$?
  set -e
  error=$(grep -m1 'ERROR' "$log" || true)
  if [[ $status -eq 124 ]]; then
    result="FAIL no result within $limit s"
  elif [[ $status -ne 0 ]]; then
    result="FAIL exit status $status${error:+: $error}"
  elif ! grep -q '^BENCH PASS' "$log"; then
    result="FAIL no BENCH PASS${error:+: $error}"
  elif [[ -n $error ]]; then
    result="FAIL $error"
  else
    result="PASS"
  fi
  echo "$simulator $test $period $seed $result"
}
export -f run_one
export build limit root SIMULATE

for simulator in $simulators; do mkdir -p "$build/$simulator"; done
for simulator in $simulators; do
  for test in $tests; do
    for period in $PERIODS; do
      for seed in $seed_list; do
        echo "$simulator $test $period $seed"
      done
    done
  done
done > "$build/runs.txt"
total=$(wc -l < "$build/runs.txt")
echo "running $total runs, $jobs at a time"

xargs -P "$jobs" -L 1 bash -c 'run_one "$@"' _ < "$build/runs.txt" \
  | sort -k1,1 -k2,2 -k3,3 -k4,4n > "$build/summary.txt"

done_runs=$(wc -l < "$build/summary.txt")
[[ $done_runs -eq $total ]] || fail "$done_runs of $total runs gave a result"

# Failing seeds per simulator, test and period
awk '{ key = $1 " " $2 " " $3; runs[key]++; if ($5 != "PASS") { bad[key]++; seeds[key] = seeds[key] " " $4 } }
     END { for (key in runs) printf "%-36s %2d of %2d failed%s\n", key, bad[key], runs[key], (bad[key] ? ":" seeds[key] : "") }' \
  "$build/summary.txt" | sort > "$build/table.txt"
cat "$build/table.txt"

failed=$(grep -c -v ' PASS$' "$build/summary.txt" || true)
if [[ $failed -ne 0 ]]; then
  echo "failing runs:"
  grep -v ' PASS$' "$build/summary.txt"
  fail "$failed of $total runs failed"
fi
echo "PASS seed sweep: $total runs, seeds $seeds, periods $PERIODS, simulators $simulators"
