#!/usr/bin/env bash
# ============================================================================
# check_cases.sh   Every project check fails on its bad case
# ============================================================================
set -uo pipefail

work=${1:?folder for damaged copies}
slice=${2:?slice build folder}
shift 2
floorplan_args=("$@")
placed=${PLACED:-$slice/3_place.odb}
cases=tests/cases
mkdir -p "$work"
failed=0
passed=0

openroad_py() { openroad -python -exit "$@"; }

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

# Rebank
expect rebank_netlist "line 13: fakeram_256x128" python3 checks/rebank_check.py "$cases/rebank"

# Floorplan, on damaged copies of the slice
floorplan_check() {
  openroad_py checks/floorplan_check.py "${floorplan_args[@]}" "$@"
}
damage() {
  IN=$1 OUT=$work/$2.odb openroad_py "$cases/floorplan/$2.py" > "$work/$2.damage.log" 2>&1 \
    || { echo "damage script $2 failed, see $work/$2.damage.log"; exit 1; }
}
damage "$slice/2_1_floorplan.odb" turned_macro
damage "$placed" pin_on_east_edge
damage "$placed" wire_above_top
expect turned_macro "FAIL orientation .*R90" \
  floorplan_check --floorplan "$work/turned_macro.odb" --placed "$placed"
expect pin_on_east_edge "FAIL pin sides: tap_data\[0\] east" \
  floorplan_check --floorplan "$slice/2_1_floorplan.odb" --placed "$work/pin_on_east_edge.odb"
expect wire_above_top "FAIL signal wires" \
  floorplan_check --floorplan "$slice/2_1_floorplan.odb" --placed "$work/wire_above_top.odb"
expect high_utilization "FAIL setting utilization" \
  floorplan_check --floorplan "$slice/2_1_floorplan.odb" --placed "$placed" \
  $(cat "$cases/floorplan/high_utilization.args")

# SLVT share, on a copy with every other cell swapped to SLVT
damage_slvt() {
  IN=$placed OUT=$work/mostly_slvt.odb openroad_py "$cases/slvt/mostly_slvt.py" > "$work/mostly_slvt.damage.log" 2>&1 \
    || { echo "damage script mostly_slvt failed, see $work/mostly_slvt.damage.log"; exit 1; }
}
damage_slvt
expect mostly_slvt "FAIL slvt: .* more than 25%" openroad_py checks/slvt_check.py "$work/mostly_slvt.odb"

# Stage checks, on the scan database before placement
stage_in=$slice/3_1_scan.odb
expect unconstrained "check_constrained: check_setup is not clean" \
  env IN=$stage_in SDC=$cases/stage/unconstrained.sdc openroad -no_init -exit "$cases/stage/check_sdc.tcl"
env IN=$stage_in SDC=$cases/stage/unmatched.sdc openroad -no_init -exit "$cases/stage/check_sdc.tcl" > "$work/unmatched_stage.log" 2>&1
expect unmatched "tap_strobe' not found" flow/common/no_unmatched.sh "$work/unmatched_stage.log"
expect overlapping_macro "check_macros: .* overlaps" \
  env IN=$stage_in openroad -no_init -exit "$cases/stage/overlapping_macro.tcl"
expect floating_supply "check_supplies: .*/VDD is not on VDD" \
  env IN=$stage_in openroad -no_init -exit "$cases/stage/floating_supply.tcl"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
