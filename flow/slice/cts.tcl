# ============================================================================
# cts.tcl   Slice clock tree, timing repair and legalization
# ============================================================================

source flow/slice/stage_report.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
restrict_cells

read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6
start_report $::env(REPORT)

# The platform's clock wire is 51 ohm/um, and the tree is routed on M5 and
# M6 with 19 ohm/um or less.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan nets
# ----------------------------------------------------------------------------

# The scan enable is freed, as at placement, so that its tree is repaired too
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins are taken off the root before the
# tree is built and hung on the register tree after it.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro clock pins off the root"

# Each ROB entry gate gets its own tree (gated_trees.tcl) and stays on the
# root as a sink. The builder is limited to the root net, because it would
# otherwise rebuild every gated net below the gates.
set gates {}
foreach iterm [$clock_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}
source flow/slice/gated_trees.tcl
gated_trees::build_all $gates

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $::env(LEAF_SIZE) \
  -sink_clustering_max_diameter $::env(LEAF_DIAMETER) -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -clk_nets clk -repair_clock_nets -dont_use_dummy_load

# Nets of the ungated tree that reach register clock pins
proc register_leaf_nets {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name] || [string match INV* $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[register_leaf_nets [$output getNet]]
        }
      }
    } elseif {[string match SDFH* $name] || [string match DFF* $name] || [string match DLL* $name]} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match SDFH* $name] || [string match DFF* $name] || [string match DLL* $name]}]
}

proc buffer_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    set name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $name] || [string match INV* $name])} {
      incr count
    }
  }
  return $count
}

# The builder can leave a register on a branch net beside the buffers of the
# level below, where it is clocked a level early (run S13: a port register
# 41.7 ps before the flip-flop mean at SS, against the 30 ps of the clock
# balance target). Each such register moves onto the nearest leaf net, one
# that drives registers and no buffer, so that every register sits at the
# full depth of the tree.
set leaf_nets {}
set branch_nets {}
foreach net [register_leaf_nets $clock_net] {
  if {[buffer_loads $net]} {
    lappend branch_nets $net
  } else {
    lappend leaf_nets $net
  }
}
if {![llength $leaf_nets]} {
  error "cts: the register tree has no leaf net"
}
set branch_registers 0
foreach net $branch_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] register_x register_y
    set best ""
    set best_distance 0
    foreach leaf $leaf_nets {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
      set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "cts: %s moved from branch net %s to leaf net %s, %.1f um from its buffer" \
      [[$iterm getInst] getName] [$net getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr branch_registers
  }
}
figure cts_branch_registers_moved $branch_registers
foreach net $branch_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      error "cts: [[$iterm getInst] getName] still on branch net [$net getName]"
    }
  }
}

# A macro clock pin loads 25 fF, as much as a whole leaf of registers. Each
# one gets a buffer of its own, driven from the parent of the leaf buffer
# nearest to it, so that it is clocked with the registers of that leaf.
set leaves [register_leaf_nets $clock_net]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set index 0
foreach iterm $macro_clock_pins {
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf net for [[$iterm getInst] getName]"
  }
  set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]

  # The buffer goes into the pin channel, beside the macro edge that holds the pin
  set macro_box [[$iterm getInst] getBBox]
  set step [ord::microns_to_dbu 1.5]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {max([$core xMin], [$macro_box xMin] - $step - [$macro_buffer getWidth])}]
  } else {
    set x [expr {min([$core xMax] - [$macro_buffer getWidth], [$macro_box xMax] + $step)}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on clkbuf_macro_%d, under %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $index [$parent getName]]
  incr index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
source flow/slice/scan_reorder.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
timing_figures unrepaired_

# The hold margin covers the routed parasitics and the flat timing at the
# top. One HB4xp67 delay cell does the work of a chain of three BUFx2 on a
# scan hop, so the platform's bar on xp cells is lifted for the hold
# buffers. Nearly every scan hop between two leaves needs a cell within the
# margin, which is more than the repair allows by default.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Supply pockets
# ----------------------------------------------------------------------------

# Clock buffers of BUFx12 and more that sit between a row's end and its
# first M5 strap, more than 1 um from it, move onto the nearest strap pair
# (supply_pockets.tcl). The macro clock buffers above stand in such pockets.
source flow/slice/supply_pockets.tcl
set pocket_straps [pocket_straps]
set pocket_candidates [pocket_buffers $pocket_straps 1.0 12]
set pocket_moved [move_pocket_buffers $pocket_straps $pocket_candidates 1.0]
figure pocket_clock_buffers [llength $pocket_candidates]
figure pocket_clock_buffers_moved [llength $pocket_moved]
estimate_parasitics -placement

write_db $::env(OUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_figures
clock_figures
cell_figures
path_reports
