# ============================================================================
# global_route.tcl   Top global route, repair and antennas
# ============================================================================

source flow/common/stage_checks.tcl
source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
clock_balance::read_slice_views

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use [get_lib_cells {*/DFFHQx4_* */*x1p*_ASAP7_* */*xp*_ASAP7_*}]

# The slices block M1 to M6 inside their outline, so the top crosses them on
# M7 alone and uses M2 to M7 in the strips and channels. With M7 as its top
# layer the global router finds no room on M7 over the slices and takes
# every net through the gaps beside them. M8 therefore joins the range with
# no capacity, which opens M7 over the slices and keeps signals off M8.
set_routing_layers -signal M2-M8 -clock M4-M8
start_report $::env(REPORT)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Overflow stops the stage, because detailed routing does not converge on it
proc route_overflow {log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log -> usage horizontal vertical overflow]} {
    error "global_route: no congestion total in the log"
  }
  return [list $usage $overflow]
}

set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
# The column's spacing rule is off for the global route and back on for the
# detailed route (clock_balance::lift_column_rule)
puts "global_route: [llength [clock_balance::lift_column_rule]] column nets routed without their spacing rule"
pin_access
tee -variable route_log [list global_route -verbose -congestion_report_file $::env(CONGESTION)]
lassign [route_overflow $route_log] usage overflow
figure route_usage_pct     $usage
figure route_overflow      $overflow

estimate_parasitics -global_routing
timing_figures unrepaired_

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is freed for the repair, as before, so that its tree keeps
# to the slew limit on the routed parasitics too.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100

# HB4xp67 only where 100 ps of setup remain, as at the tree stage
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 100 -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 40

# Hold cells pile up beside the input ports, and packed HB4xp67 left one
# M2 overflow at the incremental route of run T14. A site of padding on
# each side spreads them.
set_placement_padding -masters {HB*xp67_ASAP7_75t_R} -left 1 -right 1
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose -congestion_report_file $::env(CONGESTION)]
lassign [route_overflow $route_log] usage overflow
check_placement -verbose
global_connect
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The technology has no antenna rules, so repair runs only if a check finds
# something, and then needs a diode the platform lacks.
set antennas [check_antennas]
figure antenna_violations  $antennas
if {$antennas > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement -verbose
}

estimate_parasitics -global_routing
puts "global_route: [clock_balance::space_column_nets] column nets held three tracks from other wires again"
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

figure route_usage_final_pct $usage
figure route_overflow_final  $overflow
timing_figures
cell_figures
path_reports

# The balance is set at the tree and only reported here, on routed wires
set insertion {}
foreach corner {ss ff} {
  dict set insertion $corner [clock_balance::slice_insertion $corner]
}
clock_balance::figures $insertion 0

if {$overflow > 0} {
  error "global_route: overflow of $overflow after repair"
}
