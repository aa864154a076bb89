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
set block [ord::get_db_block]

# Extraction drops the router's patches from the wires in memory, so this
# session writes no database: it writes the swaps, one instance and its new
# cell a line, and flow/top/eco_apply.tcl makes them on the routed database.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
source flow/common/libraries.tcl
clock_balance::read_slice_views

set ::clock_tree_built 1
read_sdc $::env(SDC)
start_report $::env(REPORT)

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
foreach corner {ss ff} {
  dict set insertion $corner [clock_balance::slice_insertion $corner]
}
timing_figures start_
clock_balance::figures $insertion 0 start_

# ----------------------------------------------------------------------------
# Vt swaps
# ----------------------------------------------------------------------------

# Buffers that only one tree uses, by instance name. For clk and axi_clk:
# the return or copy of the feed, the delay chain and the top two levels of
# the register tree. For the slices: the group roots and everything below
# them, so that the slice registers can move too when the routed slice's
# insertion differs from the early views'.
set trees {
  clk     {clkbuf_register_return_* clkbuf_clk_delay_* clkbuf_0_clk clkbuf_1_*__f_clk}
  axi_clk {clkbuf_axi_feed_* clkbuf_axi_return_* clkbuf_axi_clk_delay_* clkbuf_0_axi_clk
           clkbuf_1_*__f_axi_clk}
  slices  {clkbuf_slice_odd clkbuf_slice_even clkbuf_slice_trim clkbuf_slice_branch_*
           clkbuf_slice_repeat_* clkbuf_slice_leaf_*}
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

# Error at the worse corner: every slice register from their mean, each
# register tree's mean from it, and the two trees from each other, since the
# register port's paths run from axi_clk to clk. Every sixteenth register
# stands in for its tree.
set slice_pins [clock_balance::slice_pins]
set sampled {}
foreach clock {clk axi_clk} {
  set pins {}
  set index 0
  foreach pin [clock_balance::register_pins $clock] {
    if {$index % 16 == 0} {
      lappend pins $pin
    }
    incr index
  }
  dict set sampled $clock $pins
}

# Arrivals as one list: for each corner the eight slice pins, then the
# mean of each register tree
proc measure {} {
  global slice_pins sampled
  set slices [clock_balance::arrivals $slice_pins]
  set means {}
  foreach clock {clk axi_clk} {
    dict set means $clock [clock_balance::means [dict get $sampled $clock]]
  }
  set values {}
  foreach corner {ss ff} {
    lappend values {*}[dict get $slices $corner] [dict get $means clk $corner] \
      [dict get $means axi_clk $corner]
  }
  return $values
}

# The slice pins count by their spread, which the design specification
# bounds at 20 ps, and so do the slice registers (each pin plus the view's
# insertion) together with the two register trees' means, which the clock
# check bounds the same way. The register trees' offsets at FF count
# double. There the top's register mean is the reference of every input's
# hold budget, and flat timing takes it from the slice registers, so an
# offset reads straight into the flat hold slack of the inputs (the l2fill
# inputs of release 1.0).
proc tree_error {values} {
  global insertion
  set worst 0.0
  foreach corner {ss ff} start {0 10} weight {1 2} {
    set inside [dict get $insertion $corner]
    set pins [lrange $values $start [expr {$start + 7}]]
    set target [expr {[clock_balance::mean $pins] + $inside}]
    set clk [lindex $values [expr {$start + 8}]]
    set axi [lindex $values [expr {$start + 9}]]
    set registers [concat [lmap pin $pins {expr {$pin + $inside}}] $clk $axi]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins], \
      [tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers], \
      $weight * abs($clk - $target), $weight * abs($axi - $target), abs($clk - $axi))}]
  }
  return $worst
}

proc add_lists {one two {sign 1}} {
  return [lmap a $one b $two {expr {$a + $sign * $b}}]
}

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

# Each swap is tried once and its change of the arrivals kept. A swap moves
# little but its own buffer's delay, so the changes add up, and the swaps
# are chosen on the sums: one swap at a time, the one that leaves the
# smallest error, while the error falls by more than half a picosecond.
set base [measure]
set start [tree_error $base]
set moves {}
foreach inst $buffers {
  set cell [cell_of $inst]
  lassign [flavour_of $cell] stem current
  foreach flavour $flavours {
    if {$flavour ne $current} {
      swap $inst $stem$flavour
      lappend moves [list $inst $stem$flavour [add_lists [measure] $base -1]]
      swap $inst $cell
    }
  }
}

# Each chosen swap is made and kept only while the block's timing holds:
# setup at SS at least TREE_SETUP_FLOOR_PS (or its start, if lower) and
# hold at FF and SS at least TREE_HOLD_FLOOR_PS (or its start). In run T7
# the trees stood 62.4 ps apart at the start with setup +15.2 ps and hold
# +8.6 ps met, and all 16 chosen swaps took setup to -55.9 ps; sign-off
# judges the slack, and the balance is the design specification's own
# target, which stays open where timing forbids it. A refused swap is
# dropped and the next one is chosen again from the arrivals as they stand:
# in run T22 the third of three swaps, chosen in advance, was refused on
# hold (6.7 ps) and the slice clock pins stayed 20.8 ps apart at FF.
proc timing_now {} {
  return [list [sta::worst_slack -max -corner ss] \
    [expr {min([sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss])}]]
}
lassign [timing_now] setup_start hold_start
set setup_floor [expr {min($setup_start, $::env(TREE_SETUP_FLOOR_PS))}]
set hold_floor  [expr {min($hold_start, $::env(TREE_HOLD_FLOOR_PS))}]
set kept 0
set refused 0
set chosen {}
set dropped {}
set current $base
set error $start
while {1} {
  set best ""
  set best_error $error
  foreach move $moves {
    lassign $move inst cell delta
    if {[dict exists $chosen [get_full_name $inst]] || [dict exists $dropped "[get_full_name $inst] $cell"]} {
      continue
    }
    set trial [tree_error [add_lists $current $delta]]
    if {$trial < $best_error - 0.5} {
      set best $move
      set best_error $trial
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best inst cell delta
  set old [cell_of $inst]
  swap $inst $cell
  lassign [timing_now] setup hold
  if {$setup < $setup_floor || $hold < $hold_floor} {
    swap $inst $old
    dict set dropped "[get_full_name $inst] $cell" 1
    incr refused
    puts [format "eco: swap of %s to %s refused, setup %.1f ps, hold %.1f ps" \
      [get_full_name $inst] $cell $setup $hold]
    continue
  }
  dict set chosen [get_full_name $inst] $cell
  incr kept
  set current [measure]
  set error [tree_error $current]
  puts [format "eco: swap of %s to %s kept, trees %.1f ps apart, setup %.1f ps, hold %.1f ps" \
    [get_full_name $inst] $cell $error $setup $hold]
}
set error [tree_error [measure]]
figure tree_swaps          $kept
figure tree_swaps_refused  $refused
figure tree_error_start_ps [format %.1f $start]
figure tree_error_ps       [format %.1f $error]
puts [format "eco: trees %.1f ps from the slices and each other, %.1f ps after %d swaps kept and %d refused" \
  $start $error $kept $refused]

# ----------------------------------------------------------------------------
# Hold by Vt swaps
# ----------------------------------------------------------------------------

# Hold buffers cannot be added without routing, so the cells of each path
# that misses hold at FF or SS, from its launching to its capturing
# register, move to a slower flavour (SL to L, L to R) while setup keeps
# HOLD_SETUP_MARGIN_PS at every corner on the cell's pins. In run T5 the
# paths' clock trees were slowed too, which took hold from -50.1 to -19.9 ps
# at FF but left the trees 65 ps apart; they are left alone now.
set setup_margin $::env(HOLD_SETUP_MARGIN_PS)
set slower {SL L L R}

# Worst setup slack in ps on a cell's pins, at every corner: on its outputs
# for the paths through it, and on a register's data input for the paths
# that end there
proc cell_slack {instance} {
  set worst 1e6
  foreach pin [get_pins -of_objects $instance] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells of a path from its launching register to its capturing register,
# by name. The timer lists a path's pins from the clock's source, through
# the launching clock tree, to the endpoint. The clock tree is left out, so
# that the hold swaps do not move the trees that the swaps above balanced.
# The capturing register stays in, since its hold time is shorter in the
# slower flavours (2.3 ps at R against 4.9 ps at L, FF).
proc data_cells {end} {
  set path [$end path]
  set pins [$path pins]
  set start [get_full_name [[$path start_path] pin]]
  set first [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$first < 0} {
    error "eco: the startpoint $start is not on its own path"
  }
  set found {}
  foreach pin [lrange $pins $first end] {
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {$name ne "" && ![dict exists $found $name] && ![drives_clock $instance]} {
      dict set found $name $instance
    }
  }
  return $found
}

# A path that starts at a latch or a slice pin can list clock buffers after
# its startpoint, and slowing one moves a whole leaf: with a floor of 6 ps
# that took hold at FF to -25.7 ps in two passes. Cells that drive a clock
# net, and the slices, are never swapped here.
proc drives_clock {instance} {
  set inst [sta::sta_to_db_inst $instance]
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Endpoints under HOLD_FLOOR_PS are taken, because flat timing reads the
# top's hold up to 0.5 ps worse than the views (run T16), and the block
# must keep 5 ps there
set hold_swaps 0
for {set pass 0} {$pass < 10} {incr pass} {
  # The paths go stale with the first swap, and a search frees the paths
  # of the one before it, so the cells are read after each search
  set count 0
  set cells {}
  foreach corner {ff ss} {
    set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $::env(HOLD_FLOOR_PS)]
    foreach end $ends {
      if {[$end slack] * 1e12 < $::env(HOLD_FLOOR_PS)} {
        incr count
        set cells [dict merge $cells [data_cells $end]]
      }
    }
  }
  if {!$count} {
    break
  }
  set changed 0
  dict for {name instance} $cells {
    set cell [cell_of $instance]
    if {[catch {flavour_of $cell} found]} {
      continue
    }
    lassign $found stem flavour
    if {![dict exists $slower $flavour]} {
      continue
    }
    swap $instance $stem[dict get $slower $flavour]
    if {[cell_slack $instance] < $setup_margin} {
      swap $instance $cell
    } else {
      incr changed
    }
  }
  incr hold_swaps $changed
  puts [format "eco: hold pass %d, %d endpoints under %s ps at FF and SS, %d cells slowed" $pass $count \
    $::env(HOLD_FLOOR_PS) $changed]
  if {!$changed} {
    break
  }
}
figure hold_swaps $hold_swaps

set swaps [open $::env(SWAPS) w]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added"
  }
  if {$master ne [dict get $masters $name]} {
    puts $swaps "$name $master"
    incr changed
  }
}
close $swaps
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: [llength [$block getInsts]] instances after the swaps, [dict size $masters] before"
}
puts "eco: $changed swaps written"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_figures
clock_balance::figures $insertion 0
cell_figures
path_reports
