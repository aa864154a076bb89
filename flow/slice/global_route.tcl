# ============================================================================
# global_route.tcl   Slice global route, repair and antennas
# ============================================================================

source flow/slice/stage_report.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
restrict_cells

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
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

set_global_routing_layer_adjustment M2-M6 0.25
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

# The scan enable is constant in functional mode, and repair_design skips a
# constant net. It is freed for the repair, so that its tree keeps to the slew
# limit on the routed parasitics too. At a slew margin of 10% eight
# scan-enable pins of one ROB entry read 328 ps against 320 ps once
# extracted (run S4), 14% above their estimate, so the margin is 20%.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 5 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose -congestion_report_file $::env(CONGESTION)]
lassign [route_overflow $route_log] usage overflow
check_placement -verbose

# Clock buffers that repair and legalization left in a supply pocket
# (supply_pockets.tcl); the tree stage moved them out
source flow/slice/supply_pockets.tcl
figure pocket_clock_buffers [llength [pocket_buffers [pocket_straps] 1.0 12]]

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
write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

figure route_usage_final_pct $usage
figure route_overflow_final  $overflow
timing_figures
cell_figures
path_reports
if {$overflow > 0} {
  error "global_route: overflow of $overflow after repair"
}
