# ============================================================================
# place.tcl   Slice repair, legalization and placement reports
# ============================================================================

read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
restrict_cells

read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The scan enable is constant in functional mode, and repair_design skips a
# constant net. It is freed for the repair, so that its tree meets the slew
# limits for scan shift.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORT)
write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc figure {name value} {
  upvar report report
  set channel [open $report a]
  puts $channel [format "%-28s %s" $name $value]
  close $channel
  puts [format "%-28s %s" $name $value]
}

close [open $report w]
figure setup_wns_ss_ps  [format %.1f [sta::worst_slack -max -corner ss]]
figure setup_tns_ss_ps  [format %.1f [sta::total_negative_slack -max -corner ss]]
figure hold_wns_ff_ps   [format %.1f [sta::worst_slack -min -corner ff]]
figure hold_tns_ff_ps   [format %.1f [sta::total_negative_slack -min -corner ff]]
figure hold_wns_ss_ps   [format %.1f [sta::worst_slack -min -corner ss]]

set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 flops 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match *WELLTAP* [$master getType]] || [string match *SPACER* [$master getType]]
      || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
figure placed_cells     [dict get $counts cells]
figure flops            [dict get $counts flops]
figure buffers          [dict get $counts buffers]
figure slvt_pct         [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
figure cell_area_um2    [format %.1f $cell_area]
figure macro_area_um2   [format %.1f $macro_area]
figure core_area_um2    [format %.1f $core_area]
figure utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

sta::with_output_to_variable paths {
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 \
    -format end
  report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew}
  report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set channel [open $report a]
puts $channel $paths
close $channel

# Congestion from a global route that is not kept
set_global_routing_layer_adjustment M2-M6 0.25
tee -variable route_log [list global_route -verbose -allow_congestion -congestion_report_file $::env(CONGESTION)]
if {![regexp -line {^Total\s+\d+\s+\d+\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> usage horizontal vertical overflow]} {
  error "place: no congestion total in the global route log"
}
figure route_usage_pct    $usage
figure route_overflow     $overflow

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(IMAGE)
