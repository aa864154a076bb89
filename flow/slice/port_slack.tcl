# ============================================================================
# port_slack.tcl   Worst slack at the slice's port groups, routed slice
# ============================================================================

# Reads the final slice with its extracted parasitics under the slice's own
# constraints, and writes the worst setup slack at SS and hold slack at FF
# and SS of the paths that start at each group of input ports or end at each
# group of output ports. These are the slack columns of the design
# specification, section 10.7. A group without a timed path stops the run.

source flow/slice/stage_report.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
start_report $::env(REPORT)

set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

# Group name, direction and port patterns
set groups {
  tap_in      from {tap_valid tap_data*}
  tap_ready   to   {tap_ready}
  desc_out    to   {desc_valid desc_data*}
  desc_ready  from {desc_ready}
  l1req_out   to   {l1req_valid l1req_data*}
  l1req_ready from {l1req_ready}
  l1cmp_in    from {l1cmp_*}
  lanes_in    from {bcast_in_* lane_in*}
  lanes_out   to   {bcast_out_* lane_out*}
}

proc port_worst {direction ports delay corner} {
  set ends [find_timing_paths -$direction $ports -path_delay $delay -corner $corner \
    -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} {
    error "port_slack: no $delay path at $corner $direction [get_full_name [lindex $ports 0]]"
  }
  return [sta::format_time $worst 1]
}

foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "port_slack: no port matches $patterns"
  }
  figure port_${name}_setup_ss_ps [port_worst $direction $ports max ss]
  figure port_${name}_hold_ff_ps  [port_worst $direction $ports min ff]
  figure port_${name}_hold_ss_ps  [port_worst $direction $ports min ss]
}
