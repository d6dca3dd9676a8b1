#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# enable_case.sh  Bad inputs that the enable cross-check must refuse
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
: "${ENABLE_OUT:?ENABLE_OUT names the folder of a finished count}"
: "${ENABLE_ACTIVITY:?ENABLE_ACTIVITY names the activity file of a sign-off run}"
case_dir=${ENABLE_CASE_OUT:-$ENABLE_OUT/../enable_case}

fail() {
  echo "FAIL enable count case: $1"
  exit 1
}

log=$ENABLE_OUT/verilator.log
[[ -f $log ]] || fail "no count in $ENABLE_OUT"
[[ -f $ENABLE_ACTIVITY ]] || fail "no activity file $ENABLE_ACTIVITY"
rm -rf "$case_dir"
mkdir -p "$case_dir"

# Bad inputs: one table's counter left out, and one write enable's duty
# lowered from about 42 % to 38 %
grep -v 'g_table\[2\]' "$log" > "$case_dir/missing.log"
sed -E 's/^(set "::so::activity\(u_planes\.g_plane\\\[3\\\]\.u_ram\.u_macro\.wen_in\)" \{[^ ]+) [^}]+\}/\1 0.38}/' \
  "$ENABLE_ACTIVITY" > "$case_dir/activity.tcl"
! cmp -s "$ENABLE_ACTIVITY" "$case_dir/activity.tcl" || fail "the duty was not changed"

check() {
  local name=$1 counts=$2 activity=$3 status
  set +e
  python3 "$root/tests/revision_c/enable_table.py" --log "$counts" --activity "$activity" \
    --csv "$case_dir/$name.csv" --rst "$case_dir/$name.rst" --label "case $name" > "$case_dir/$name.txt"
  status=$?
  set -e
  [[ $status -eq 1 ]] || fail "$name: exit status $status, the bad input was not refused"
  echo "PASS enable count case $name: $(head -1 "$case_dir/$name.txt" | sed 's/^ *//')"
}

check missing "$case_dir/missing.log" "$ENABLE_ACTIVITY"
check duty "$log" "$case_dir/activity.tcl"
