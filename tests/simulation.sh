# ----------------------------------------------------------------------------
# simulation.sh  Steps shared by the simulation scripts
# ----------------------------------------------------------------------------
# Sourced after the script has set root and limit and defined fail.

# Cell models of the kit, or of a netlist's cells when $2 names one
cell_models() {
  local output=$1 netlist=${2:-}
  local netlist_option=()
  if [[ -n $netlist ]]; then
    [[ -f $netlist ]] || fail "no netlist $netlist"
    netlist_option=(--netlist "$netlist")
  fi
  # shellcheck disable=SC2086
  python3 "$root/tests/scan/cell_models.py" "${netlist_option[@]}" --output "$output" $CELL_LIBERTY \
    || fail "no cell models"
}

# The source list: the cell models $2, RTL_FILES from the project root, then
# the files after them
source_list() {
  local list=$1 cells=$2 file
  shift 2
  {
    echo "$cells"
    for file in $RTL_FILES; do
      [[ $file = /* ]] && echo "$file" || echo "$root/$file"
    done
    printf '%s\n' "$@"
  } > "$list"
}

check_sources() {
  local file
  while read -r file; do
    [[ -f $file ]] || fail "no source $file"
  done < "$1"
}

# Plusargs of each run of a design file's bench list, one line a run
bench_list() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$1"
}

# The output folder, cell models and source list of a bench run
bench_prepare() {
  [[ -f $bench/weidenbach_cmp_tb.sv ]] || fail "no $bench_name bench in $bench"
  rm -rf "$BENCH_OUT"
  mkdir -p "$BENCH_OUT"
  out=$(cd "$BENCH_OUT" && pwd)

  # Of the netlist's cells when BENCH_NETLIST names one
  cell_models "$out/cells.v" "${BENCH_NETLIST:-}"
  source_list "$out/files.f" "$out/cells.v" "$bench/weidenbach_cmp_tb.sv"
  check_sources "$out/files.f"
}

# Every run of the runs array on the bench in folder bench, one line each in
# out/runs.txt, leaving the logs in logs and the count of failed runs in
# failures. Where macro_pins is set, a run must also report exactly that
# many macro clock pins, none with misses.
bench_runs() {
  local plusargs name log status error reports missed result
  logs=()
  failures=0
  cd "$root"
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
    reports=$(grep -c '^MACRO CLOCK ' "$log" || true)
    missed=$(grep '^MACRO CLOCK ' "$log" | grep -vc ' misses 0$' || true)
    if [[ $status -eq 124 ]]; then
      result="FAIL no result within $limit s"
    elif [[ $status -ne 0 ]]; then
      result="FAIL exit status $status"
    elif [[ -n ${macro_pins:-} && $reports -ne $macro_pins ]]; then
      result="FAIL $reports macro clock reports, not $macro_pins"
    elif ! grep -q '^BENCH PASS' "$log"; then
      result="FAIL no BENCH PASS${error:+: $error}"
    elif [[ -n $error ]]; then
      result="FAIL $error"
    elif [[ -n ${macro_pins:-} && $missed -ne 0 ]]; then
      result="FAIL $missed macro clock pins with misses"
    else
      result="PASS"
    fi
    [[ $result = PASS ]] || failures=$((failures + 1))
    printf 'RUN %-28s %s\n' "$name" "$result" | tee -a "$out/runs.txt"
  done
}

# A test bench that ends in a pass line $2, run into log $1
simulate_to_pass() {
  local log=$1 pass=$2 status
  shift 2
  set +e
  timeout "$limit" "$@" > "$log" 2>&1
  status=$?
  set -e
  cat "$log"

  [[ $status -ne 124 ]] || fail "no result within $limit s"
  [[ $status -eq 0 ]] || fail "simulator exit status $status"
  grep -q "^$pass" "$log" || fail "no pass line in $log"
}
