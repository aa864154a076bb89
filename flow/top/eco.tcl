# ============================================================================
# eco.tcl   Top clock balance to the final slice views by Vt swaps
# ============================================================================

# The clock trees are balanced on estimated parasitics and the early slice
# views. Once routed and extracted, and with the routed slice's views, the
# register trees of clk and axi_clk stray from the slices' registers (run
# T3: 50 and 58 ps). Each tree is trimmed back here by swapping the
# threshold flavour of the buffers that only it uses (its return or copy of
# the feed, and its delay chain). The flavours of a cell share one layout,
# so the routing stands and the stage is a metal-free ECO.

source flow/common/stage_checks.tcl
source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
read_liberty -corner ss $::env(SLICE_SLOW)
read_liberty -corner ff $::env(SLICE_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC)
start_report $::env(REPORT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

set insertion {}
foreach corner {ss ff} liberty [list $::env(SLICE_SLOW) $::env(SLICE_FAST)] {
  dict set insertion $corner [lindex [clock_balance::slice_insertion $liberty] 2]
}
timing_figures start_
clock_balance::figures $insertion 0 start_

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# Buffers of each tree alone, by instance name: the return or copy of the
# feed, the delay chain, and the top two levels of the register tree
set trees {
  clk     {clkbuf_register_return_* clkbuf_clk_delay_* clkbuf_0_clk clkbuf_1_*__f_clk}
  axi_clk {clkbuf_axi_feed_* clkbuf_axi_return_* clkbuf_axi_clk_delay_* clkbuf_0_axi_clk
           clkbuf_1_*__f_axi_clk}
}
set flavours {L R SL}

proc flavour_of {cell} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $cell -> stem flavour]} {
    error "eco: $cell has no threshold flavour"
  }
  return [list $stem $flavour]
}

# Swaps take the timer's instances, since names with brackets do not
# survive a get_cells pattern
proc swap {instance cell} {
  replace_cell $instance [lindex [get_lib_cells */$cell] 0]
}

proc cell_of {instance} {
  return [get_property $instance ref_name]
}

set slice_means [clock_balance::means [clock_balance::slice_pins]]
set targets [dict map {corner time} $slice_means {
  expr {$time + [dict get $insertion $corner]}
}]

# Error of the two trees at the worse corner: each from the slices'
# registers, and the one from the other, since the register port's paths
# run from axi_clk to clk
proc tree_error {} {
  global targets
  set means {}
  foreach clock {clk axi_clk} {
    dict set means $clock [clock_balance::means [clock_balance::register_pins $clock]]
  }
  set worst 0.0
  foreach corner {ss ff} {
    set clk [dict get $means clk $corner]
    set axi [dict get $means axi_clk $corner]
    set target [dict get $targets $corner]
    set worst [expr {max($worst, abs($clk - $target), abs($axi - $target), abs($clk - $axi))}]
  }
  return $worst
}

# One swap at a time, the one that leaves the smallest error, while the
# error falls by more than half a picosecond
set buffers {}
foreach {clock patterns} $trees {
  set found 0
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lappend buffers [get_cells [$inst getName]]
        incr found
      }
    }
  }
  if {!$found} {
    error "eco: no buffers of the $clock tree"
  }
}
set error [tree_error]
set start $error
set swaps 0
while {1} {
  set best ""
  set best_error $error
  foreach inst $buffers {
    set cell [cell_of $inst]
    lassign [flavour_of $cell] stem current
    foreach flavour $flavours {
      if {$flavour eq $current} {
        continue
      }
      swap $inst $stem$flavour
      set trial [tree_error]
      swap $inst $cell
      if {$trial < $best_error - 0.5} {
        set best [list $inst $stem$flavour]
        set best_error $trial
      }
    }
  }
  if {$best eq ""} {
    break
  }
  swap {*}$best
  set error $best_error
  incr swaps
}
figure tree_swaps          $swaps
figure tree_error_start_ps [format %.1f $start]
figure tree_error_ps       [format %.1f $error]
puts [format "eco: trees %.1f ps from the slices and each other, %.1f ps after %d swaps" $start $error $swaps]

# ----------------------------------------------------------------------------
# Hold by Vt swaps
# ----------------------------------------------------------------------------

# Hold buffers cannot be added without routing, so the cells of each path
# that misses hold at FF, launching register included, move to a slower
# flavour (SL to L, L to R) while setup keeps HOLD_SETUP_MARGIN_PS at every
# corner on the cell's output.
set setup_margin $::env(HOLD_SETUP_MARGIN_PS)
set slower {SL L L R}

# Worst setup slack in ps on a cell's outputs, at every corner
proc output_slack {instance} {
  set worst 1e6
  foreach pin [get_pins -of_objects $instance -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path from its launching register to its end, by name
proc data_cells {end} {
  set found {}
  foreach pin [[$end path] pins] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {$name ne "" && ![dict exists $found $name]} {
      dict set found $name $instance
    }
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
  }
  return $found
}

set hold_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  set ends [find_timing_paths -path_delay min -corner ff -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0]
  if {![llength $ends]} {
    break
  }
  set tried {}
  set changed 0
  foreach end $ends {
    dict for {name instance} [data_cells $end] {
      if {[dict exists $tried $name]} {
        continue
      }
      dict set tried $name 1
      set cell [cell_of $instance]
      if {[catch {flavour_of $cell} found]} {
        continue
      }
      lassign $found stem flavour
      if {![dict exists $slower $flavour]} {
        continue
      }
      swap $instance $stem[dict get $slower $flavour]
      if {[output_slack $instance] < $setup_margin} {
        swap $instance $cell
      } else {
        incr changed
      }
    }
  }
  incr hold_swaps $changed
  puts [format "eco: hold pass %d, %d endpoints below zero, %d cells slowed" $pass [llength $ends] $changed]
  if {!$changed} {
    break
  }
}
figure hold_swaps $hold_swaps

check_placement -verbose
global_connect
check_supplies VDD VSS
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_figures
clock_balance::figures $insertion 0
cell_figures
path_reports
