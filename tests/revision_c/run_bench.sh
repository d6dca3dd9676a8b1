#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh  Revision C's bench on a chosen design
# ----------------------------------------------------------------------------
# A bench made from revision C's (the six-lane derivative's) runs here too:
# BENCH_DIR names its folder and BENCH_LIST its design file, relative to the
# project, and BENCH_NAME names it in the result lines. The defaults are
# revision C's bench and revision B's list, which holds the same runs.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${SIMULATE:?the simulator command comes from the make include}"
: "${RTL_FILES:?RTL_FILES lists the design sources}"
: "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
: "${BENCH_EXPECT:?BENCH_EXPECT is pass, extra-edge, missing-edge or message}"
: "${BENCH_OUT:?BENCH_OUT names the folder of the runs}"
label=${BENCH_LABEL:-design}
period=${BENCH_PERIOD:-1.000}
limit=${BENCH_SECONDS:-300}
bench=$root/${BENCH_DIR:-build/revision_c/tb}
design=$root/${BENCH_LIST:-eco/revision_b/design.json}
bench_name=${BENCH_NAME:-revision C}
macro_pins=20

fail() {
  echo "FAIL $bench_name bench on $label: $1"
  exit 1
}

# shellcheck source=../simulation.sh
source "$root/tests/simulation.sh"

case $BENCH_EXPECT in
  pass) ;;
  extra-edge)   message='MACRO CLOCK: .* rising edges\? in a cycle with its enable low' ;;
  missing-edge) message='MACRO CLOCK: .* no rising edge in a cycle with its enable high' ;;
  # every run must fail, with a line matching BENCH_MESSAGE and none matching BENCH_FORBID
  message)      message=${BENCH_MESSAGE:-}
                [[ -n $message ]] || fail "BENCH_EXPECT message needs BENCH_MESSAGE" ;;
  *)            fail "BENCH_EXPECT $BENCH_EXPECT is not pass, extra-edge, missing-edge or message" ;;
esac

bench_prepare

# Runs: the bench list, or BENCH_RUNS (plusargs of each run, one per line)
if [[ -n ${BENCH_RUNS:-} ]]; then
  mapfile -t runs <<< "$BENCH_RUNS"
else
  mapfile -t runs < <(bench_list "$design")
fi
[[ ${#runs[@]} -gt 0 && -n ${runs[0]} ]] || fail "no bench runs"

bench_runs

# Edges per macro clock pin, summed over the runs
grep -h '^MACRO CLOCK ' "${logs[@]}" | awk '
  { pin = $3 " " $(NF - 8); cycles[pin] += $(NF - 6); enabled[pin] += $(NF - 4); edges[pin] += $(NF - 2); misses[pin] += $NF }
  END {
    printf "%-58s %10s %10s %10s %7s\n", "macro pin", "cycles", "enabled", "edges", "misses"
    for (pin in cycles)
      printf "%-58s %10d %10d %10d %7d\n", pin, cycles[pin], enabled[pin], edges[pin], misses[pin]
  }' | sort > "$out/macro_clocks.txt"

# Cases of a design that the bench must reject: every run fails with the message
if [[ $BENCH_EXPECT = message ]]; then
  hits=$(cat "${logs[@]}" | grep -c -- "$message" || true)
  grep -h -m3 -- "$message" "${logs[@]}" || true
  [[ $failures -eq ${#runs[@]} ]] || fail "a run passed that must fail with '$message'"
  [[ $hits -gt 0 ]] || fail "the runs failed, but not with '$message'"
  if [[ -n ${BENCH_FORBID:-} ]]; then
    forbidden=$(cat "${logs[@]}" | grep -c -- "$BENCH_FORBID" || true)
    grep -h -m3 -- "$BENCH_FORBID" "${logs[@]}" || true
    [[ $forbidden -eq 0 ]] || fail "the runs failed with $forbidden lines '$BENCH_FORBID' as well"
  fi
  echo "PASS $bench_name bench case on $label: the runs fail with $hits lines '$message'"
  exit 0
fi

# Cases with the clock gate's enable tied: the run must fail with the check's own message
if [[ $BENCH_EXPECT != pass ]]; then
  hits=$(cat "${logs[@]}" | grep -c "$message" || true)
  grep -h -m3 'MACRO CLOCK:' "${logs[@]}" || true
  [[ $failures -eq ${#runs[@]} ]] || fail "a run passed with a tied clock gate enable"
  [[ $hits -gt 0 ]] || fail "the runs failed, but not with the $BENCH_EXPECT message of the macro clock check"
  echo "PASS $bench_name clock check case on $label: the runs fail with $hits $BENCH_EXPECT messages"
  exit 0
fi

# Cases
cat "$out/macro_clocks.txt"
[[ $failures -eq 0 ]] || fail "$failures of ${#runs[@]} runs failed"
python3 "$root/tests/revision_b/judge_cases.py" --expect pass --runs "$out/runs.txt" \
  --report "$out/cases.txt" "${logs[@]}" || fail "see $out/cases.txt"
echo "PASS $bench_name bench on $label: ${#runs[@]} runs at $period ns, $macro_pins macro clock pins checked in each"
