# ============================================================================
# hold_eco.tcl   Slice hold margin at FF by Vt swaps, routed
# ============================================================================

# Hold is repaired with a 10 ps margin at the global route, and the routed,
# extracted slice keeps less at a few endpoints (run S9: +4.7 ps at FF on a
# scan hop with no cell between the flops). The top's flat timing reads
# hold inside a slice up to 6 ps worse than the slice alone, so the driver
# of each endpoint under HOLD_FLOOR_PS at FF is swapped to a slower
# threshold flavour. The flavours of a cell share one layout, so the routing
# stands. A swap is kept only if the endpoint gains and the setup WNS at SS
# stays where it was.

source flow/slice/stage_report.tcl

# Extraction drops the router's patches from the wires in memory, so this
# session writes no database: flow/top/eco_apply.tcl makes the swaps on the
# routed database.
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
start_report $::env(REPORT)

set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)
file delete $::env(SPEF)

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -corner ff -to $pin]
  return [picoseconds [[lindex $ends 0] slack]]
}

# ----------------------------------------------------------------------------
# Endpoints and swaps
# ----------------------------------------------------------------------------

# Slower flavour of each: SLVT, then LVT, then RVT
set slower {SL L L R}
set floor $::env(HOLD_FLOOR_PS)
set setup_start [sta::worst_slack -max -corner ss]
figure eco_setup_wns_ss_start_ps [format %.1f $setup_start]

set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $floor]
figure eco_hold_endpoints [llength $ends]

# A swap updates the timing, which frees the path ends, so their pins and
# slacks are taken first
set endpoints [lmap end $ends {list [$end pin] [picoseconds [$end slack]]}]

set swaps {}
foreach endpoint $endpoints {
  lassign $endpoint pin before
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "hold_eco: [get_full_name $pin] has no single driver, left"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set name [[sta::sta_to_db_inst $inst] getName]
  if {[dict exists $swaps $name]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem flavour] || $flavour eq "R"} {
    puts "hold_eco: [get_full_name $pin] at [format %.1f $before] ps, driver $name ($cell) has no slower flavour"
    continue
  }
  set next [dict get $slower $flavour]
  replace_cell $inst [lindex [get_lib_cells */$stem$next] 0]
  set after [hold_slack $pin]
  set setup [sta::worst_slack -max -corner ss]
  if {$after > $before && $setup >= $setup_start} {
    dict set swaps $name $stem$next
    puts "hold_eco: [get_full_name $pin] [format %.1f $before] to [format %.1f $after] ps, $name $cell to $stem$next"
  } else {
    replace_cell $inst [lindex [get_lib_cells */$cell] 0]
    puts "hold_eco: [get_full_name $pin] [format %.1f $before] ps, $name to $stem$next refused\
      (hold [format %.1f $after] ps, setup WNS at SS [format %.1f $setup] ps)"
  }
}

set file [open $::env(SWAPS) w]
dict for {name cell} $swaps {
  puts $file "$name $cell"
}
close $file
figure eco_swaps [dict size $swaps]
timing_figures eco_
