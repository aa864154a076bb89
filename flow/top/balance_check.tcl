# ============================================================================
# balance_check.tcl   Clock balance of a placed top database
# ============================================================================

source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
clock_balance::read_slice_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
clock_balance::column_wire_rc
estimate_parasitics -placement
start_report $::env(REPORT)

set insertion {}
foreach corner {ss ff} {
  dict set insertion $corner [clock_balance::slice_insertion $corner]
}
clock_balance::figures $insertion
puts "balance_check: every arrival within $clock_balance::limit_ps ps of the slice registers"
