# ============================================================================
# scan_reorder.tcl   Scan chains grouped by clock leaf once the tree is built
# ============================================================================
#
# The stitch stage orders each chain by location alone, so that consecutive
# flip-flops often hang on different leaves of the clock tree. Each such hop
# sees the skew between two leaves, and most of them then need a hold buffer.
# Once the tree is built, each chain keeps its flip-flops, its scan input and
# its lockup latch, but its flip-flops are regrouped by clock net: the groups
# follow each other in the order in which the location order first meets
# them, then put in the order of the clock tree (tree_order), and the members
# of a group keep their location order. Only the hops between groups then
# see a skew.
#
# Sourced by cts.tcl after the tree is built and before timing repair.

namespace eval scan_reorder {
  variable chain_count 8
  variable passing {BUF* INV* HB*}
}

proc scan_reorder::fail {message} {
  error "scan_reorder: $message"
}

proc scan_reorder::is_passing {master_name} {
  variable passing
  foreach pattern $passing {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

# Scan loads of a net, through the buffers and inverters of earlier repairs.
# Returns a list of {kind iterm} with kind flop (an SI pin) or latch (a lockup
# latch's D pin), and the list of passing cells met on the way.
proc scan_reorder::scan_loads {net} {
  set loads {}
  set cells {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master_name]} {
        lappend loads [list flop $iterm]
      } elseif {$pin eq "D" && [string match DLLx* $master_name]} {
        lappend loads [list latch $iterm]
      } elseif {[is_passing $master_name]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $cells]
}

# Walks chain k from the output of its scan-input buffer. Returns the chain's
# flip-flops in order, its lockup latch and the passing cells on the chain.
proc scan_reorder::walk {block chain} {
  set buffer [$block findInst scan_in_buffer_$chain]
  if {$buffer eq "NULL"} {
    fail "no scan_in_buffer_$chain"
  }
  set net [[$buffer findITerm Y] getNet]
  set flops {}
  set cells {}
  set seen {}
  while {1} {
    lassign [scan_loads $net] loads passed
    lappend cells {*}$passed
    if {[llength $loads] != 1} {
      fail "chain $chain has [llength $loads] scan loads on [$net getName] after [llength $flops] flops"
    }
    lassign [lindex $loads 0] kind iterm
    set inst [$iterm getInst]
    if {$kind eq "latch"} {
      return [list $flops $inst $cells]
    }
    if {[dict exists $seen [$inst getName]]} {
      fail "chain $chain meets [$inst getName] twice"
    }
    dict set seen [$inst getName] 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "[$inst getName] has no QN net"
    }
  }
}

# Early clock arrival at FF of a group's flip-flops, in ps
proc scan_reorder::arrival {members} {
  set total 0.0
  foreach flop $members {
    set total [expr {$total + [get_property [sta::find_pin [$flop getName]/CLK] arrival_min_rise]}]
  }
  return [expr {$total / [llength $members]}]
}

# Clock tree cells from the root down to the group's leaf driver
proc scan_reorder::ancestors {clock_net_name} {
  set net [[ord::get_db_block] findNet $clock_net_name]
  set path {}
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    set net [$input getNet]
  }
  return $path
}

# A hop between two leaves loses hold by their skew and by the derate on
# the clock paths that the two leaves do not share, and nearly every such
# hop needed a hold cell in run S11. The groups are therefore taken in the
# order of the clock tree: siblings together, each subtree where the
# location order first meets it, and among the leaves of one driver the
# latest clock first. Most hops then join two leaves of one driver.
proc scan_reorder::tree_order {groups} {
  set first {}
  set index 0
  set paths {}
  foreach name [dict keys $groups] {
    set path [ancestors $name]
    dict set paths $name $path
    foreach node $path {
      if {![dict exists $first $node]} {
        dict set first $node $index
      }
    }
    incr index
  }
  set keyed {}
  foreach name [dict keys $groups] {
    set key [lmap node [dict get $paths $name] {dict get $first $node}]
    lappend keyed [list $name $key [arrival [dict get $groups $name]]]
  }
  set keyed [lsort -command scan_reorder::compare $keyed]
  return [lmap entry $keyed {lindex $entry 0}]
}

proc scan_reorder::compare {a b} {
  foreach x [lindex $a 1] y [lindex $b 1] {
    if {$x eq ""} {
      return -1
    }
    if {$y eq ""} {
      return 1
    }
    if {$x != $y} {
      return [expr {$x < $y ? -1 : 1}]
    }
  }
  set late_a [lindex $a 2]
  set late_b [lindex $b 2]
  return [expr {$late_a > $late_b ? -1 : ($late_a < $late_b ? 1 : 0)}]
}

proc scan_reorder::run {} {
  variable chain_count
  set block [ord::get_db_block]
  set hops_before 0
  set hops_after 0
  set removed 0
  set total 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [walk $block $chain] flops latch cells
    set start_net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]

    # Groups by clock net, in the order of first appearance
    set groups {}
    set previous ""
    foreach flop $flops {
      set clock_net [[[$flop findITerm CLK] getNet] getName]
      if {$previous ne "" && $clock_net ne $previous} {
        incr hops_before
      }
      set previous $clock_net
      dict lappend groups $clock_net $flop
    }
    set order {}
    foreach group [tree_order $groups] {
      lappend order {*}[dict get $groups $group]
    }
    incr hops_after [expr {[dict size $groups] - 1}]
    incr total [llength $order]

    # Restitch: each SI pin and the latch's D pin go to their predecessor's
    # own net, ahead of any buffer of an earlier repair
    set net $start_net
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set d [$latch findITerm D]
    $d disconnect
    $d connect $net

    # Passing cells that now drive nothing are removed
    foreach inst $cells {
      set loads 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set out_net [$output getNet]
          incr loads [expr {[llength [$out_net getITerms]] - 1 + [llength [$out_net getBTerms]]}]
        }
      }
      if {$loads == 0} {
        set out_nets {}
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend out_nets [$output getNet]
          }
        }
        odb::dbInst_destroy $inst
        foreach out_net $out_nets {
          odb::dbNet_destroy $out_net
        }
        incr removed
      }
    }

    # The chain is walked again and must hold the same flip-flops
    lassign [walk $block $chain] check_flops check_latch
    if {[llength $check_flops] != [llength $flops] || $check_latch ne $latch} {
      fail "chain $chain changed its membership in the reorder"
    }
  }
  puts "scan_reorder: $total flops, clock-net hops $hops_before before and $hops_after after, $removed chain buffers removed"
}

scan_reorder::run
