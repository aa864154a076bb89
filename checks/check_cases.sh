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

# Early and final slice abstracts: a moved pin and an obstruction on another
# layer fail, an implant obstruction alone passes
expect lef_moved_pin "FAIL item .*pin a" python3 flow/top/lef_same.py "$cases/lef_same/block.lef" "$cases/lef_same/moved_pin.lef"
expect lef_obs_layer "FAIL item .*obs: 'LAYER M4" python3 flow/top/lef_same.py "$cases/lef_same/block.lef" "$cases/lef_same/obs_layer.lef"
if python3 flow/top/lef_same.py "$cases/lef_same/block.lef" "$cases/lef_same/block_implant.lef" > "$work/lef_implant.log" 2>&1; then
  echo "passed  lef_implant"
  passed=$((passed + 1))
else
  echo "MISSED  lef_implant (an implant obstruction failed the comparison, see $work/lef_implant.log)"
  failed=$((failed + 1))
fi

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

# ============================================================================
# Sign-off scripts: scan flush, clock check and flat timing
# ============================================================================

# expect_pass NAME PATTERN COMMAND...: the command must pass and print PATTERN
expect_pass() {
  local name=$1 pattern=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]] && grep -qE "$pattern" "$work/$name.log"; then
    echo "passed  $name"
    passed=$((passed + 1))
  else
    echo "MISSED  $name (exit $status, see $work/$name.log)"
    failed=$((failed + 1))
  fi
}

# Scan flush, on the small netlists and damaged copies of the slice
scan_cases=$cases/scan_flush
scan_flush() {
  local name=$1
  shift
  python3 checks/scan_flush.py --liberty-dir "$PLATFORM_DIR/lib" --models rtl/macro_models --jobs 3 \
    --work "$work/$name" "$@"
}
scan_damage() {
  python3 "$scan_cases/damage.py" "$scan_cases/slice.v" "$work/$1.v" "${@:2}" > "$work/$1.damage.log" 2>&1 \
    || { echo "damage script $1 failed, see $work/$1.damage.log"; exit 1; }
}
scan_damage swapped_si --swap-si chain0_flop0 chain0_flop2
scan_damage cut_chain --cut-si chain3_flop1
scan_damage enable_low --tie-se chain5_flop0
expect_pass scan_slice "PASS scan_flush: 8 chains" \
  scan_flush scan_slice --top dcr_slice --chains 8 --netlist "$scan_cases/slice.v"
expect_pass scan_top "PASS scan_flush: 9 chains" \
  scan_flush scan_top --top dcr_top --chains 9 --netlist "$scan_cases/slice.v" --netlist "$scan_cases/top.v"
expect swapped_si "2 of 17 scan flops are on no traced chain" \
  scan_flush swapped_si --top dcr_slice --chains 8 --netlist "$work/swapped_si.v"
expect cut_chain "3 .*FAIL trace: 0 scan loads on net middle\[3\]" \
  scan_flush cut_chain --top dcr_slice --chains 8 --netlist "$work/cut_chain.v"
expect enable_low "5 .*FAIL first mismatch" \
  scan_flush enable_low --top dcr_slice --chains 8 --netlist "$work/enable_low.v"

# Clock check, on the slice before its tree
expect no_clock_tree "FAIL clock_check: no clock tree on clk" \
  python3 checks/clock_check.py --level slice --database "$placed" --sdc constraints/dcr_slice_func.sdc \
  --platform-dir "$PLATFORM_DIR" --work "$work/no_clock_tree" \
  $(for macro in $MACROS; do echo --macro-liberty "$PLATFORM_DIR/lib/$macro.lib"; done)

# Flat timing without the slice's parasitics
expect missing_spef "missing slice SPEF $work/no_such.spef" \
  python3 checks/flat_timing.py --top-netlist "$scan_cases/top.v" --slice-netlist "$scan_cases/slice.v" \
  --top-spef "$cases/flat_timing/top.spef" --slice-spef "$work/no_such.spef" \
  --view SS="$cases/flat_timing/dcr_slice_view.lib,$cases/flat_timing/dcr_slice_view.lib" \
  --view TT="$cases/flat_timing/dcr_slice_view.lib,$cases/flat_timing/dcr_slice_view.lib" \
  --view FF="$cases/flat_timing/dcr_slice_view.lib,$cases/flat_timing/dcr_slice_view.lib" \
  --sdc constraints/dcr_top_func.sdc --platform-dir "$PLATFORM_DIR" --work "$work/missing_spef"

# Nested slice GDS, on small generated layouts: the good case passes, and a
# moved shape, a missing placement, a renamed subcell or text and a missing
# file fail
nested_cases=$work/nested_gds
mkdir -p "$nested_cases"
python3 "$cases/nested_gds/make_cases.py" "$nested_cases" > "$work/nested_gds.make.log" 2>&1 \
  || { echo "case generator nested_gds failed, see $work/nested_gds.make.log"; exit 1; }
nested_gds() {
  python3 checks/nested_gds_check.py --top-gds "$nested_cases/$1.gds" --block-gds "$nested_cases/block.gds" \
    --cell dcr_slice --instances 2
}
expect_pass nested_good "PASS nested_gds" nested_gds top_good
expect nested_moved "FAIL nested_gds: .* differs .* on 1 items" nested_gds top_moved
expect nested_count "FAIL nested_gds: dcr_top places dcr_slice 1 times, expected 2" nested_gds top_count
expect nested_subcell "FAIL nested_gds: subcells differ" nested_gds top_subcell
expect nested_text "layer 40/0: 2 texts differ" nested_gds top_text
expect nested_missing "FAIL nested_gds: .* could not be read" nested_gds no_such_file

# Liberty check, on a small generated block: its own views pass, and a late
# view with the tap outputs 3 ps early, a pair without the scan_out arc, a
# pair whose late view alone lacks it and a missing view fail
liberty_cases=$work/liberty
python3 "$cases/liberty/make_cases.py" "$liberty_cases" "$PLATFORM_DIR" > "$work/liberty.make.log" 2>&1 \
  || { echo "case generator liberty failed, see $work/liberty.make.log"; exit 1; }
liberty_check() {
  local name=$1 top_early=$2 top_late=$3
  python3 checks/liberty_check.py --top-netlist "$liberty_cases/dcr_top.v" --slice-netlist "$liberty_cases/dcr_slice.v" \
    --top-spef "$liberty_cases/dcr_top.spef" --slice-spef "$liberty_cases/dcr_slice.spef" \
    --top-early SS="$liberty_cases/$top_early" --top-late SS="$liberty_cases/$top_late" \
    --slice-early SS="$liberty_cases/dcr_slice_SS_early.lib" --slice-late SS="$liberty_cases/dcr_slice_SS_late.lib" \
    --sdc func="$liberty_cases/func.sdc" --sdc scan_shift="$liberty_cases/scan_shift.sdc" \
    --platform-dir "$PLATFORM_DIR" --work "$work/liberty_$name" --jobs 2 --threads 1 \
    --group "tap=tap_*" --group "l2req=l2req_*" --group "scan=scan_in scan_out" --group "reset=rst_n" \
    --free clk --free scan_en \
    --slice-group "slice_tap=tap_*" --slice-group "slice_scan=scan_*" --slice-group "slice_reset=rst_n" \
    --slice-free clk --slice-free scan_en \
    --no-path reset:in:hold --no-path slice_reset:in:hold \
    --no-path scan:out:setup:func --no-path scan:out:hold:func \
    --no-path tap:out:setup:scan_shift --no-path tap:out:hold:scan_shift \
    --no-path slice_tap:out:setup:scan_shift --no-path slice_tap:out:hold:scan_shift
}
expect_pass liberty_good "PASS liberty_check: 38 port and pin rows and 4 clock tree paths" \
  liberty_check good dcr_top_SS_early.lib dcr_top_SS_late.lib
expect liberty_early_tap "FAIL liberty_check: 1 rows off: block tap out setup at SS func \+3\.[0-9] ps \(optimistic\)" \
  liberty_check early_tap dcr_top_SS_early.lib dcr_top_SS_late_early_tap.lib
expect liberty_no_scan_out "FAIL liberty_check: 2 rows off: block scan out setup at SS scan_shift has no view path; block scan out hold at SS scan_shift has no view path" \
  liberty_check no_scan_out dcr_top_SS_early_no_scan_out.lib dcr_top_SS_late_no_scan_out.lib
expect liberty_unpaired "FAIL liberty_check: the SS late view of dcr_top lacks 1 arcs of the early view, first the falling_edge arc of scan_out from clk" \
  liberty_check unpaired dcr_top_SS_early.lib dcr_top_SS_late_no_scan_out.lib
expect liberty_missing "FAIL liberty_check: 1 inputs are missing, first the SS top late view" \
  liberty_check missing dcr_top_SS_early.lib no_such.lib

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
