#!/usr/bin/env bash
# ============================================================================
# stage_cases.sh   Top stage checks fail on their bad cases
# ============================================================================
set -uo pipefail

work=${1:?folder for damaged copies}
scan_db=${2:?scan database}
cts_db=${3:?clock tree database}
mkdir -p "$work"
failed=0
passed=0

# expect NAME PATTERN COMMAND...: the command must fail and print PATTERN
expect() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $status -ne 0 ]] && grep -qE "$pattern" "$work/$name.log"; then
    echo "caught  $name"
    passed=$((passed + 1))
  else
    echo "MISSED  $name (exit $status, see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# damage NAME INPUT COMMAND...: writes the damaged copy $work/NAME.odb
damage() {
  local name=$1 input=$2
  shift 2
  INPUT=$input OUTPUT=$work/$name.odb "$@" > "$work/$name.damage.log" 2>&1 \
    || { echo "damage $name failed, see $work/$name.damage.log"; exit 1; }
}

# Chain 8 from clock to clock without its lockup latch
damage skipped_lockup "$scan_db" openroad -python -exit flow/top/cases/skipped_lockup.py
expect skipped_lockup "passes from axi_clk to clk .* without a lockup latch" \
  env TRACE_ONLY=1 INPUT="$work/skipped_lockup.odb" openroad -python -exit flow/top/scan_chain.py

# One slice clocked late, against the database it was made from
if env INPUT="$cts_db" REPORT="$work/balanced.rpt" openroad -no_init -exit flow/top/balance_check.tcl \
    > "$work/balanced.log" 2>&1; then
  echo "passed  balanced"
else
  echo "FAILED  balanced, the clock tree database itself (see $work/balanced.log)"
  failed=$((failed + 1))
fi
damage late_slice "$cts_db" openroad -no_init -exit flow/top/cases/late_slice.tcl
expect late_slice "clock_balance: arrivals stray more than" \
  env INPUT="$work/late_slice.odb" REPORT="$work/late_slice.rpt" openroad -no_init -exit flow/top/balance_check.tcl

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
