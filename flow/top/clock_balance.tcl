# ============================================================================
# clock_balance.tcl   Slice clock tree, balance delays and figures
# ============================================================================

namespace eval clock_balance {
  variable corners {ss ff}
  variable limit_ps [expr {[info exists ::env(BALANCE_LIMIT_PS)] ? $::env(BALANCE_LIMIT_PS) : 20}]
  # Parasitics are estimated again after each edit. On a routed database the
  # ECO stage empties this, and the unchanged nets keep their extracted
  # parasitics, while a net whose pins change is timed without wire.
  variable refresh {estimate_parasitics -placement}
}

proc clock_balance::refresh_parasitics {} {
  variable refresh
  if {$refresh ne ""} {
    uplevel #0 $refresh
  }
}

proc clock_balance::fail {message} {
  error "clock_balance: $message"
}

# ----------------------------------------------------------------------------
# Slice insertion from its timing views
# ----------------------------------------------------------------------------

# The slice's insertion is the mean over its registers, midway between the
# early and the late view's clock tree paths. The views stage writes it
# beside the views against the clock pin transition, and it is read at each
# slice pin's transition and averaged over the slices.
proc clock_balance::slice_insertion {corner} {
  set path $::env(SLICE_VIEWS)/dcr_slice_[string toupper $corner].insertion
  if {![file exists $path]} {
    fail "no mean register insertion $path"
  }
  set stream [open $path]
  set table {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^([-\d.]+)\t([-\d.]+)$} $line -> slew time]} {
      fail "$path: line not understood: $line"
    }
    lappend table $slew $time
  }
  close $stream
  if {[llength $table] < 4} {
    fail "$path holds no table"
  }
  sta::worst_slack_cmd max
  set sum 0.0
  set pins [slice_pins]
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set text [$vertex slew_scenes_string rise [list [sta::find_scene $corner]] max 0 3]
    if {![regexp {[-\d.]+} $text slew]} {
      fail "no $corner transition at [get_full_name $pin]"
    }
    set sum [expr {$sum + [interpolate $table $slew]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Linear in a table of x y pairs, and beyond its ends along the last segment
proc clock_balance::interpolate {table x} {
  set count [expr {[llength $table] / 2}]
  for {set k 1} {$k < $count - 1} {incr k} {
    if {$x <= [lindex $table [expr {2 * $k}]]} {
      break
    }
  }
  lassign [lrange $table [expr {2 * $k - 2}] [expr {2 * $k + 1}]] x0 y0 x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Each corner reads the slice's early view for the early analysis and its
# late view for the late one
proc clock_balance::read_slice_views {} {
  foreach corner {ss ff} {
    set stem $::env(SLICE_VIEWS)/dcr_slice_[string toupper $corner]
    read_liberty -corner $corner -min ${stem}_early.lib
    read_liberty -corner $corner -max ${stem}_late.lib
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Rising-edge clock arrival at a pin in ps, midway between early and late, as
# a dict of corner to time
proc clock_balance::arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      dict lappend times $corner [sta::time_sta_ui $time]
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

# Arrivals of a list of pins, as a dict of corner to list
proc clock_balance::arrivals {pins} {
  variable corners
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set times [arrival $pin]
    foreach corner $corners {
      if {![dict exists $times $corner]} {
        fail "no propagated clock at [get_full_name $pin] in corner $corner"
      }
      dict lappend found $corner [dict get $times $corner]
    }
  }
  return $found
}

proc clock_balance::mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins of the top's own registers and latches of one clock
proc clock_balance::register_pins {clock} {
  set blocks {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} {
        lappend blocks [$master getName]
      }
    }
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[$pin instance] cell] name] ni $blocks} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    fail "no register on $clock"
  }
  return $pins
}

proc clock_balance::slice_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  return $pins
}

# Mean arrival of some pins, as a dict of corner to time
proc clock_balance::means {pins} {
  set found {}
  dict for {corner values} [arrivals $pins] {
    dict set found $corner [mean $values]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

proc clock_balance::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no master $name"
  }
  return $master
}

# A clock buffer of its own net, placed at x y
proc clock_balance::add_buffer {name cell input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation $x [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A buffer put in ahead of one input pin, in the row of its cell and a given
# number of slots toward the middle of the core, so that a chain lines up
# before legalization
proc clock_balance::insert_ahead {iterm cell name {slot 1}} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch [expr {[[master BUFx12_ASAP7_75t_L] getWidth] + 2 * [$site getWidth]}]
  if {$x > ([$core xMin] + [$core xMax]) / 2} {
    set pitch [expr {-$pitch}]
  }
  set inst [add_buffer $name $cell $net [expr {$x + $slot * $pitch}] $y]
  $iterm disconnect
  $iterm connect [[$inst findITerm Y] getNet]
  return $inst
}

# Removes a buffer that insert_ahead put in
proc clock_balance::take_out {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# ----------------------------------------------------------------------------
# Slice clock tree
# ----------------------------------------------------------------------------

# The slice clock pins stand one slice pitch apart down the column, and
# buffers can only stand in the channel above each slice (site k above
# u_slice<k>). Each leaf buffer drives one slice pin from the channel just
# above it, and every net above the leaves spans one pitch on each side of
# its driver, so that each leaf sees the same wire:
#
#   even leaves 0 2 4 6: E (site 3) to P (site 2) and Q (site 4), P to its
#                        repeaters at sites 1 and 3, Q to sites 3 and 5
#   odd leaves 1 3 5 7:  O (site 4) to S (site 3) and T (site 5), S to its
#                        repeaters at sites 2 and 4, T to sites 4 and 6
#
# The pins of a group average to the site of its root, so the two roots
# stand one pitch apart and no driver can sit midway between them. The
# feed reaches site 4 and drives O there and E one pitch up, and a trim
# buffer ahead of the earlier group evens out that pitch.
namespace eval clock_balance {
  variable tree_cell BUFx12_ASAP7_75t_L
  variable leaf_cell BUFx24_ASAP7_75t_L
}

# Lowest row above a slice, in the channel or strip north of it
proc clock_balance::site {index} {
  set block [ord::get_db_block]
  set slice [$block findInst u_slice$index]
  if {$slice eq "NULL"} {
    fail "no u_slice$index"
  }
  set top [[$slice getBBox] yMax]
  set best ""
  foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $top && ($best eq "" || $y < $best)} {
      set best $y
    }
  }
  if {$best eq ""} {
    fail "no row above u_slice$index"
  }
  return $best
}

proc clock_balance::build_slice_tree {feed_net} {
  variable tree_cell
  variable leaf_cell
  set block [ord::get_db_block]

  set pins {}
  set column_x ""
  for {set index 0} {$index < 8} {incr index} {
    set slice [$block findInst u_slice$index]
    if {$slice eq "NULL"} {
      fail "no u_slice$index"
    }
    set pin [$slice findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      fail "u_slice$index/clk is still connected"
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$column_x ne "" && $x != $column_x} {
      fail "the slice clock pins are not in one column"
    }
    set column_x $x
    lappend pins $pin
  }
  set width [[master $tree_cell] getWidth]
  set x $column_x

  # Feed from the port down to site 4, one repeater a pitch
  set net $feed_net
  set feed {}
  foreach index {0 1 2 3 4} {
    set inst [add_buffer clkbuf_slice_feed_$index $tree_cell $net $x [site $index]]
    set net [[$inst findITerm Y] getNet]
    lappend feed $inst
  }
  set root_net $net

  # Roots of the groups, the even one a pitch up
  set odd_root  [add_buffer clkbuf_slice_odd  $tree_cell $root_net [expr {$x + $width}] [site 4]]
  set even_root [add_buffer clkbuf_slice_even $tree_cell $root_net [expr {$x + $width}] [site 3]]

  # Branches, repeaters and leaves
  set count 0
  foreach {root branch_site leaves} [list \
      $even_root 2 {0 4} $even_root 4 {2 6} \
      $odd_root  3 {1 5} $odd_root  5 {3 7}] {
    set root_out [[$root findITerm Y] getNet]
    set branch [add_buffer clkbuf_slice_branch_$branch_site $tree_cell $root_out \
      [expr {$x + 2 * $width}] [site $branch_site]]
    set branch_out [[$branch findITerm Y] getNet]
    foreach leaf $leaves {
      set repeat_site [expr {$leaf < $branch_site ? $branch_site - 1 : $branch_site + 1}]
      set repeater [add_buffer clkbuf_slice_repeat_$leaf $tree_cell $branch_out \
        [expr {$x + 3 * $width}] [site $repeat_site]]
      set repeat_out [[$repeater findITerm Y] getNet]
      set driver [add_buffer clkbuf_slice_leaf_$leaf $leaf_cell $repeat_out \
        [expr {$x - [[master $leaf_cell] getWidth] / 2}] [site $leaf]]
      [lindex $pins $leaf] connect [[$driver findITerm Y] getNet]
      incr count
    }
  }
  if {$count != 8} {
    fail "the tree reaches $count slices"
  }
  return [list $even_root $odd_root $root_net]
}

# The register trees of clk hang on a return from site 4 back to the strip,
# one repeater a pitch, so that they share the feed with the slices. Timing
# between the levels then loses the derate on the feed, and the return
# scales between the corners as the slice tree does.
proc clock_balance::build_return {root_net {prefix clkbuf_register_return} {slot 4}} {
  variable tree_cell
  set source [[$root_net getFirstOutput] getInst]
  lassign [$source getLocation] x
  set width [[master $tree_cell] getWidth]
  set net $root_net
  foreach index {3 2 1 0} {
    set inst [add_buffer ${prefix}_$index $tree_cell $net [expr {$x + $slot * $width}] [site $index]]
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# axi_clk comes from a port of its own, so its tree cannot share the feed.
# It gets a copy of the feed and the return instead, beside them, which
# scales between the corners as they do.
#
# The copy stands east of the return, so that the whole column of buffers
# lies in one band from the slice clock pin eastward (about 7 um), which the
# power grid leaves free of M7 straps. In run T6 the copy stood west of the
# pin under a pair of straps, and its spaced nets took 30 um detours on M4
# and M6 around them (+8 to +15 ps a hop against the estimate).
proc clock_balance::build_replica {port_net} {
  variable tree_cell
  set box [[[[ord::get_db_block] findInst u_slice0] findITerm clk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 + 5 * [[master $tree_cell] getWidth]}]
  set net $port_net
  foreach index {0 1 2 3 4} {
    set inst [add_buffer clkbuf_axi_feed_$index $tree_cell $net $x [site $index]]
    set net [[$inst findITerm Y] getNet]
  }
  return [build_return $net clkbuf_axi_return 1]
}

# ----------------------------------------------------------------------------
# Column wires
# ----------------------------------------------------------------------------

# The feed, the returns, the copy for axi_clk and the slice tree's upper
# levels are each one to two slice pitches (108 to 235 um) of M7, about a
# dozen side by side in a band 6 um wide. Extracted in run T5, a hop with a
# neighbour on the next track carried 12 to 13 fF of coupling over its
# 12.6 fF to ground and arrived up to 16 ps later than estimated, while a
# hop with free tracks beside it arrived 4 to 5 ps earlier, so that the
# trees drifted 50 to 90 ps apart between estimate and extraction. Each such
# net is given a rule that keeps other wires three tracks away.
namespace eval clock_balance {
  variable column_rule clock_column
  variable column_spacing {M4 0.12 M5 0.12 M6 0.16 M7 0.16}
  # The returns' last nets and the trim stay in the strip or channel on M4
  # and M5, and are left out: with the rule on the last return, the global
  # router counted 99 tracks of use against 5 in a column of the north strip
  # and overflowed (455 in all, 452 on M6, in the first global route of run
  # T6).
  variable column_nets {clkbuf_slice_feed_*_out clkbuf_slice_even_out clkbuf_slice_odd_out
                        clkbuf_slice_branch_*_out clkbuf_slice_repeat_*_out
                        clkbuf_register_return_[123]_out clkbuf_axi_feed_*_out
                        clkbuf_axi_return_[123]_out}
  # Wire of a spaced column hop as extracted in run T5 (axi_clk's return and
  # copy of the feed, and the slice repeaters with free tracks beside them:
  # 1,542 to 1,639 ohm and 12.6 to 13.3 fF over 108 to 113 um, vias and the
  # short ends on lower layers included), in kohm and fF a micron. The
  # platform's M7 figures (12.5 ohm, 0.147 fF) put a hop 4 to 5 ps late.
  variable column_rc {0.0143 0.116}
}

# Estimated clock wires take the spaced column's figures
proc clock_balance::column_wire_rc {} {
  variable column_rc
  lassign $column_rc resistance capacitance
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# The spacing rule on every column net; returns the number of nets
proc clock_balance::space_column_nets {} {
  variable column_rule
  variable column_spacing
  variable column_nets
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule $column_rule]
  if {$rule eq "NULL"} {
    set spacing {}
    foreach {layer value} $column_spacing {
      lappend spacing "$layer $value"
    }
    create_ndr -name $column_rule -spacing [join $spacing " "]
    set rule [$block findNonDefaultRule $column_rule]
  }
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    foreach pattern $column_nets {
      if {[string match $pattern $name]} {
        $net setNonDefaultRule $rule
        incr count
        break
      }
    }
  }
  # feed 5, roots 2, branches 4, repeaters 8, return 3, copy 5 and 3
  if {$count != 30} {
    fail "$count column nets found for the spacing rule, expected 30"
  }
  return $count
}

# Takes the spacing rule off the column nets for the global route and
# returns their names. With the rule on, the global router gave the axi_clk
# return, the copy's last net and the slice repeaters M7 runs 19 to 21 um
# from the column (x = 89.5 and 46.7 um in run T7), whatever the rule's M7
# spacing (0.096 or 0.16 um) or the M7 capacity adjustment (0 to 0.25), and
# the detailed router followed those guides. Without the rule, on run T7's
# tree database, the same nets kept to the column (the axi_clk return at
# x = 70.7 um, 108 um of guide for 108 um between its pins), and the guides
# of the 30 column nets came to 4,069 um against 4,479 um. The rule is put
# back before the detailed route, which keeps the spacing inside the
# straight guides.
proc clock_balance::lift_column_rule {} {
  variable column_rule
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $column_rule} {
      $net setNonDefaultRule NULL
      lappend names [$net getName]
    }
  }
  if {[llength $names] != 30} {
    fail "[llength $names] column nets held the spacing rule, expected 30"
  }
  return $names
}

# ----------------------------------------------------------------------------
# Trims
# ----------------------------------------------------------------------------

proc clock_balance::worst_error {means targets} {
  variable corners
  set worst 0.0
  foreach corner $corners {
    set error [expr {abs([dict get $means $corner] - [dict get $targets $corner])}]
    set worst [expr {max($worst, $error)}]
  }
  return $worst
}

# Delay ahead of a pin from a mix of two of the given buffer cells, whose
# delays scale differently between the corners. One of each is measured, the
# pair and counts that leave the smallest error at the worse corner are put
# in, and the mix is then corrected one buffer at a time while the error
# falls. A chain from an earlier call may be passed in, and is then extended
# or shortened. Returns the chain, the buffer next to the pin last.
proc clock_balance::delay_to {iterm cells prefix targets measure {chain {}} {limit 64}} {
  variable corners
  refresh_parasitics
  set base [uplevel 1 $measure]
  set steps {}
  foreach cell $cells {
    set inst [insert_ahead $iterm $cell ${prefix}_probe]
    refresh_parasitics
    set probe [uplevel 1 $measure]
    take_out $inst
    foreach corner $corners {
      dict set steps $cell $corner [expr {[dict get $probe $corner] - [dict get $base $corner]}]
    }
  }

  # Counts by prediction
  set best {}
  set best_error [worst_error $base $targets]
  foreach first $cells {
    foreach second $cells {
      for {set one 0} {$one <= $limit} {incr one} {
        for {set two 0} {$one + $two <= $limit} {incr two} {
          set predicted {}
          foreach corner $corners {
            dict set predicted $corner [expr {[dict get $base $corner] \
              + $one * [dict get $steps $first $corner] + $two * [dict get $steps $second $corner]}]
          }
          set error [worst_error $predicted $targets]
          if {$error < $best_error - 0.5} {
            set best [list $first $one $second $two]
            set best_error $error
          }
        }
      }
    }
  }

  # Chain as predicted, after any that an earlier call left
  foreach {cell count} $best {
    for {set index 0} {$index < $count} {incr index} {
      lappend chain [insert_ahead $iterm $cell ${prefix}_[llength $chain] [expr {[llength $chain] + 1}]]
    }
  }
  refresh_parasitics
  set error [worst_error [uplevel 1 $measure] $targets]

  # Correction, one buffer in or out at a time
  set improved 1
  while {$improved} {
    set improved 0
    set moves {}
    foreach cell $cells {
      lappend moves [list add $cell]
    }
    if {[llength $chain]} {
      lappend moves [list remove [lindex $chain end]]
    }
    foreach move $moves {
      lassign $move kind what
      if {$kind eq "add"} {
        set inst [insert_ahead $iterm $what ${prefix}_[llength $chain] [expr {[llength $chain] + 1}]]
      } else {
        set cell [[$what getMaster] getName]
        set name [$what getName]
        take_out $what
        set chain [lrange $chain 0 end-1]
      }
      refresh_parasitics
      set next [worst_error [uplevel 1 $measure] $targets]
      if {$next < $error - 0.5} {
        set error $next
        if {$kind eq "add"} {
          lappend chain $inst
        }
        set improved 1
        break
      }
      if {$kind eq "add"} {
        take_out $inst
      } else {
        lappend chain [insert_ahead $iterm $cell $name [expr {[llength $chain] + 1}]]
      }
    }
  }
  refresh_parasitics
  set counts [dict create]
  foreach inst $chain {
    dict incr counts [[$inst getMaster] getName]
  }
  puts [format "clock_balance: %s has %d buffers {%s}, %.1f ps from its target at the worse corner" \
    $prefix [llength $chain] $counts $error]
  return $chain
}

# The earlier group of slices gets the one trim buffer of the listed cells
# that leaves the smallest difference at the worse corner, or none.
proc clock_balance::trim_groups {even_root odd_root cells} {
  variable corners
  set even_pins {}
  set odd_pins {}
  foreach pin [slice_pins] {
    regexp {u_slice(\d+)} [get_full_name $pin] -> index
    if {$index % 2} {
      lappend odd_pins $pin
    } else {
      lappend even_pins $pin
    }
  }
  refresh_parasitics
  set even [means $even_pins]
  set odd [means $odd_pins]
  if {[dict get $even ss] < [dict get $odd ss]} {
    set early $even_root
    set early_pins $even_pins
    set late_means $odd
  } else {
    set early $odd_root
    set early_pins $odd_pins
    set late_means $even
  }
  set best ""
  set best_error [worst_error [means $early_pins] $late_means]
  set start_error $best_error
  foreach cell $cells {
    set inst [insert_ahead [$early findITerm A] $cell clkbuf_slice_trim]
    refresh_parasitics
    set error [worst_error [means $early_pins] $late_means]
    take_out $inst
    if {$error < $best_error} {
      set best $cell
      set best_error $error
    }
  }
  if {$best ne ""} {
    insert_ahead [$early findITerm A] $best clkbuf_slice_trim
  }
  refresh_parasitics
  puts [format "clock_balance: group offset %.1f ps, trimmed by %s to %.1f ps" $start_error \
    [expr {$best eq "" ? "nothing" : $best}] $best_error]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

# Figures of the balance at each corner. Slice registers count as the pin
# arrival plus the slice's insertion. Every slice and every register of the
# top must lie within limit_ps of the mean slice register arrival.
proc clock_balance::figures {insertion {check 1} {prefix ""}} {
  variable corners
  variable limit_ps
  set slice_times [arrivals [slice_pins]]
  set clock_times {}
  foreach clock {clk axi_clk} {
    dict set clock_times $clock [arrivals [register_pins $clock]]
  }
  set faults {}
  foreach corner $corners {
    set pins [dict get $slice_times $corner]
    set inside [dict get $insertion $corner]
    set target [expr {[mean $pins] + $inside}]
    figure ${prefix}slice_insertion_${corner}_ps   [format %.1f $inside]
    figure ${prefix}slice_pin_min_${corner}_ps     [format %.1f [tcl::mathfunc::min {*}$pins]]
    figure ${prefix}slice_pin_max_${corner}_ps     [format %.1f [tcl::mathfunc::max {*}$pins]]
    figure ${prefix}slice_pin_skew_${corner}_ps    [format %.1f [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    figure ${prefix}slice_register_${corner}_ps    [format %.1f $target]
    set worst 0.0
    foreach pin $pins {
      set worst [expr {max($worst, abs($pin + $inside - $target))}]
    }
    foreach clock {clk axi_clk} {
      set times [dict get $clock_times $clock $corner]
      set name [string map {axi_clk axi} $clock]
      figure ${prefix}${name}_register_min_${corner}_ps  [format %.1f [tcl::mathfunc::min {*}$times]]
      figure ${prefix}${name}_register_max_${corner}_ps  [format %.1f [tcl::mathfunc::max {*}$times]]
      figure ${prefix}${name}_register_mean_${corner}_ps [format %.1f [mean $times]]
      figure ${prefix}${name}_skew_${corner}_ps          [format %.1f [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
      foreach time $times {
        set worst [expr {max($worst, abs($time - $target))}]
      }
    }
    figure ${prefix}balance_worst_${corner}_ps [format %.1f $worst]
    if {$worst > $limit_ps} {
      lappend faults [format "%s %.1f ps" $corner $worst]
    }
  }
  if {$check && [llength $faults]} {
    fail "arrivals stray more than $limit_ps ps from the slice registers: [join $faults {, }]"
  }
  return $faults
}
