# ============================================================================
# hold_eco.tcl   Slice routed ECO by threshold-flavour swaps
# ============================================================================

# Setup, clock pins and hold are mended on the routed slice by swaps of
# threshold flavour. The flavours of a cell share one layout, so the routing
# stands.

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

proc setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -corner ss -to $pin]
  return [picoseconds [[lindex $ends 0] slack]]
}

# Worst hold slack at FF of the paths through an output pin, in ps
proc hold_through {pin} {
  set ends [find_timing_paths -path_delay min -corner ff -through $pin]
  if {![llength $ends]} {
    return 1e6
  }
  return [picoseconds [[lindex $ends 0] slack]]
}

# Swaps in cell order, kept in one dictionary for eco_apply.tcl
set swaps {}

proc swap_cell {inst cell} {
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
}

proc keep_swap {inst cell} {
  dict set ::swaps [[sta::sta_to_db_inst $inst] getName] $cell
}

proc flavour_of {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem flavour]} {
    return {}
  }
  return [list $stem $flavour]
}

set faster {R L L SL}
set slower_flavour {SL L L R}
set floor $::env(HOLD_FLOOR_PS)

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# The flow's extraction reads setup about 13 ps better than sign-off's
# (run S13: +8.3 ps here, -4.6 ps at sign-off, on one path; after the ECO,
# +17.5 ps here on the worst path and +5.2 ps at sign-off), so the floor of
# 25 ps aims at about 12 ps at sign-off. Each cell on the
# worst path to an endpoint under SETUP_FLOOR_PS at SS takes the faster
# flavour, kept where the endpoint gains and hold through the cell at FF
# stays at the hold floor or above.
set setup_floor $::env(SETUP_FLOOR_PS)
set setup_ends [find_timing_paths -path_delay max -corner ss -group_path_count 200 \
  -endpoint_path_count 1 -slack_max $setup_floor]
figure eco_setup_endpoints [llength $setup_ends]
set setup_paths [lmap end $setup_ends {list [$end pin] [lmap pin [[$end path] pins] {get_full_name $pin}]}]

foreach setup_path $setup_paths {
  lassign $setup_path end_pin pins
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^(SDF|DFF|DLL|ICG)} $cell] || [dict exists $swaps [[sta::sta_to_db_inst $inst] getName]]} {
      continue
    }
    lassign [flavour_of $cell] stem flavour
    if {$flavour eq "" || $flavour eq "SL"} {
      continue
    }
    set before [setup_slack $end_pin]
    if {$before >= $setup_floor} {
      break
    }
    set next $stem[dict get $faster $flavour]
    swap_cell $inst $next
    set after [setup_slack $end_pin]
    set hold [hold_through $pin]
    if {$after > $before + 0.5 && $hold >= $floor} {
      keep_swap $inst $next
      puts "setup_eco: [get_full_name $end_pin] [format %.1f $before] to [format %.1f $after] ps, $name $cell to $next"
    } else {
      swap_cell $inst $cell
      puts "setup_eco: [get_full_name $end_pin] [format %.1f $before] ps, $name to $next refused\
        ([format %.1f $after] ps, hold through it [format %.1f $hold] ps)"
    }
  }
}
set setup_swaps [dict size $swaps]
figure eco_setup_swaps $setup_swaps

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# A register that the tree builder hangs on a branch buffer in place of a
# leaf is clocked early and sees a long branch wire (run S13: one port
# register 62 ps before the mean arrival, and one clock pin at 72 ps of slew
# at SS, 62 ps at TT in sign-off). The tree stage now moves such registers
# onto leaves (flow/slice/cts.tcl), and this pass stays as a backstop for a
# pin that routing leaves slow or early. The branch buffer of a clock pin over
# CLOCK_SLEW_PS at SS takes the faster flavour. Then that of a register more
# than EARLY_PS before the mean arrival at SS takes the slower one, unless
# it was swapped for slew. Sign-off
# measures the arrival of the early side, about 0.89 times the figure here.
set clock_pins [all_registers -clock_pins]
set total 0
foreach pin $clock_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $clock_pins]}]
figure eco_clock_mean_ss_ps [format %.1f $mean]

proc clock_driver {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

proc clock_swap {pin inst next measure better} {
  set cell [get_property $inst ref_name]
  set before [get_property $pin $measure]
  set setup_before [sta::worst_slack -max -corner ss]
  set hold_before [sta::worst_slack -min -corner ff]
  swap_cell $inst $next
  set after [get_property $pin $measure]
  set setup [sta::worst_slack -max -corner ss]
  set hold [sta::worst_slack -min -corner ff]
  set gained [expr {$better eq "lower" ? $after < $before : $after > $before}]
  if {$gained && $setup >= min($setup_before, $::setup_floor) && $hold >= min($hold_before, $::floor)} {
    keep_swap $inst $next
    puts "clock_eco: [get_full_name $pin] $measure [format %.1f $before] to [format %.1f $after] ps,\
      [get_full_name $inst] $cell to $next"
  } else {
    swap_cell $inst $cell
    puts "clock_eco: [get_full_name $pin] $measure [format %.1f $before] ps, [get_full_name $inst] to $next refused\
      (setup WNS [format %.1f $setup], hold WNS [format %.1f $hold] ps)"
  }
}

set clock_slew $::env(CLOCK_SLEW_PS)
set early $::env(EARLY_PS)
set slew_pins {}
set early_pins {}
foreach pin $clock_pins {
  if {[get_property $pin slew_max] > $clock_slew} {
    lappend slew_pins $pin
  }
  if {$mean - [get_property $pin arrival_max_rise] > $early} {
    lappend early_pins $pin
  }
}
figure eco_clock_slew_pins [llength $slew_pins]
figure eco_clock_early_pins [llength $early_pins]

foreach pin $slew_pins {
  set inst [clock_driver $pin]
  set flavour ""
  if {$inst ne ""} {
    lassign [flavour_of [get_property $inst ref_name]] stem flavour
  }
  if {$flavour eq "" || $flavour eq "SL" || [dict exists $swaps [[sta::sta_to_db_inst $inst] getName]]} {
    puts "clock_eco: [get_full_name $pin] slew, driver left"
    continue
  }
  clock_swap $pin $inst $stem[dict get $faster $flavour] slew_max lower
}
foreach pin $early_pins {
  set inst [clock_driver $pin]
  set flavour ""
  if {$inst ne ""} {
    lassign [flavour_of [get_property $inst ref_name]] stem flavour
  }
  if {$flavour eq "" || $flavour eq "R" || [dict exists $swaps [[sta::sta_to_db_inst $inst] getName]]} {
    puts "clock_eco: [get_full_name $pin] early, driver left"
    continue
  }
  clock_swap $pin $inst $stem[dict get $slower_flavour $flavour] arrival_max_rise higher
}

figure eco_clock_swaps [expr {[dict size $swaps] - $setup_swaps}]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Hold is repaired with a 10 ps margin at the global route, and the routed,
# extracted slice keeps less at a few endpoints (run S9: +4.7 ps at FF on a
# scan hop with no cell between the flops). The top's flat timing reads
# hold inside a slice up to 6 ps worse than the slice alone, so the cells of
# the worst path to each endpoint under HOLD_FLOOR_PS at FF take a slower
# flavour, from the endpoint back to the launching register, until it
# reaches the floor. A cell at RVT already passes the step to the cell ahead
# of it. A swap is kept only
# if the endpoint gains and the setup WNS at SS stays where it was.
set slower {SL L L R}
set setup_start [sta::worst_slack -max -corner ss]
figure eco_setup_wns_ss_start_ps [format %.1f $setup_start]

set ends [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
  -endpoint_path_count 1 -slack_max $floor]
figure eco_hold_endpoints [llength $ends]

# A swap updates the timing, which frees the path ends, so their pins and
# paths are taken first
set hold_paths [lmap end $ends {list [$end pin] [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]}]

# A slower cell on a clock path delays the capture of every register that it
# clocks as well as the launch. Run S13's hold pass slowed two leaf buffers
# of ROB entry trees for one scan hop each, and left others on those leaves
# at +3.0 to +4.8 ps at FF, as it judged a swap by the endpoint alone. A swap
# is therefore also refused if any other endpoint falls under the floor, or
# one already under it loses more than 0.05 ps.
proc hold_under_floor {} {
  set slacks {}
  foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max $::floor] {
    dict set slacks [get_full_name [$end pin]] [picoseconds [$end slack]]
  }
  return $slacks
}

proc others_lost {end_pin before after} {
  set end_name [get_full_name $end_pin]
  dict for {name slack} $after {
    if {$name eq $end_name} {
      continue
    }
    if {![dict exists $before $name]} {
      return ", $name to [format %.1f $slack] ps"
    }
    if {$slack < [dict get $before $name] - 0.05} {
      return ", $name [format %.1f [dict get $before $name]] to [format %.1f $slack] ps"
    }
  }
  return ""
}

foreach hold_path $hold_paths {
  lassign $hold_path end_pin pins
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {[regexp {^ICG} $cell] || [dict exists $swaps [[sta::sta_to_db_inst $inst] getName]]} {
      continue
    }
    lassign [flavour_of $cell] stem flavour
    if {$flavour eq "" || $flavour eq "R"} {
      continue
    }
    set before [hold_slack $end_pin]
    if {$before >= $floor} {
      break
    }
    set next $stem[dict get $slower $flavour]
    set others_before [hold_under_floor]
    swap_cell $inst $next
    set after [hold_slack $end_pin]
    set setup [sta::worst_slack -max -corner ss]
    set lost [others_lost $end_pin $others_before [hold_under_floor]]
    if {$after > $before && $setup >= $setup_start && $lost eq ""} {
      keep_swap $inst $next
      puts "hold_eco: [get_full_name $end_pin] [format %.1f $before] to [format %.1f $after] ps, $name $cell to $next"
    } else {
      swap_cell $inst $cell
      puts "hold_eco: [get_full_name $end_pin] [format %.1f $before] ps, $name to $next refused\
        (hold [format %.1f $after] ps, setup WNS at SS [format %.1f $setup] ps$lost)"
    }
  }
  if {[hold_slack $end_pin] < $floor} {
    puts "hold_eco: [get_full_name $end_pin] left at [format %.1f [hold_slack $end_pin]] ps"
  }
}

set file [open $::env(SWAPS) w]
dict for {name cell} $swaps {
  puts $file "$name $cell"
}
close $file
figure eco_swaps [dict size $swaps]
timing_figures eco_
