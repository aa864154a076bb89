# ============================================================================
# supply_eco.tcl   Slice supply ECO on the routed database
# ============================================================================

# The rails of a row reach the M5 straps through M2. Where a row ends at a
# macro, the cells between the row's end and its first strap are fed from
# one side only. The slice's largest clock buffers draw about 26 uA each at
# 1 GHz; two of them at such a row end (run S6, beside the clear-table
# macros) dropped 3.8 mV on VSS, against 3.5 mV (0.5%). This script moves
# each clock buffer of POCKET_MIN_DRIVE or more that sits in such a pocket,
# more than POCKET_UM from the nearest strap, onto the nearest strap pair, and
# routes its nets again. Every other cell keeps its place and its wires.
#
# Not part of the flow: tried on the routed slice of run S6 (POCKET_UM=1.0,
# POCKET_MIN_DRIVE=12, IN=5_2_route.odb), it moved 9 buffers, but the
# detailed route left 287 M1 and M2 spacing violations that did not fall
# from one pass to the next, and the run was stopped (runs/s6_slice.rst).
# The selection is meant to move before the route.

source flow/slice/stage_report.tcl
source flow/common/stage_checks.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
start_report $::env(REPORT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pocket [expr {round($::env(POCKET_UM) * $dbu)}]
set min_drive $::env(POCKET_MIN_DRIVE)

# ----------------------------------------------------------------------------
# Core straps
# ----------------------------------------------------------------------------

# The core grid's M5 straps span the rows; the macro grids' straps end at
# their macro. A strap counts if it spans most of the core's height.
set core [$block getCoreArea]
set span [expr {0.8 * ([$core yMax] - [$core yMin])}]
proc strap_centres {net_name span} {
  set net [[ord::get_db_block] findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} { continue }
      if {[[$box getTechLayer] getName] ne "M5"} { continue }
      if {[$box yMax] - [$box yMin] < $span} { continue }
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer $centres]
}
set vdd_straps [strap_centres VDD $span]
set vss_straps [strap_centres VSS $span]
if {![llength $vdd_straps] || ![llength $vss_straps]} {
  error "supply_eco: no core M5 straps found"
}
set straps [lsort -integer [concat $vdd_straps $vss_straps]]
figure supply_eco_straps [llength $straps]

# ----------------------------------------------------------------------------
# Buffers in pockets
# ----------------------------------------------------------------------------

proc row_of {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$box yMin] == [$rbox yMin] && [$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax]} {
      return $row
    }
  }
  error "supply_eco: [$inst getName] lies in no row"
}

proc drive_of {master} {
  if {[regexp {^BUFx(\d+)} [$master getName] -> drive]} { return $drive }
  return 0
}

proc nearest {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} { set best $value }
  }
  return $best
}

set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[drive_of $master] < $min_drive} { continue }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
  }
  if {$output eq "" || [$output getSigType] ne "CLOCK"} { continue }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set rbox [[row_of $inst] getBBox]
  set left 0
  set right 0
  foreach strap $straps {
    if {$strap >= [$rbox xMin] && $strap < $centre} { set left 1 }
    if {$strap <= [$rbox xMax] && $strap > $centre} { set right 1 }
  }
  set distance [expr {abs([nearest $straps $centre] - $centre)}]
  if {($left && $right) || $distance <= $pocket} { continue }
  # The target centres the cell on the nearest VSS strap and its VDD partner
  set vss [nearest $vss_straps $centre]
  set vdd [nearest $vdd_straps $vss]
  set target [expr {($vss + $vdd) / 2 - [$master getWidth] / 2}]
  lappend moves [list $inst $target $distance [$inst getLocation]]
  puts [format "supply_eco: candidate %s %s at %.3f um from a strap" [$inst getName] \
    [$master getName] [expr {$distance / double($dbu)}]]
}
figure supply_eco_buffers [llength $moves]

# ----------------------------------------------------------------------------
# Move and legalise, every other cell locked
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set moved {}
foreach move $moves {
  lappend moved [lindex $move 0]
}
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} { continue }
  lappend statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
foreach move $moves {
  lassign $move inst target distance origin
  $inst setLocation $target [lindex $origin 1]
}
detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose

# A buffer that the legaliser could not bring beside a strap goes back to
# its place, which stayed free, and keeps its wires
set nets {}
set kept 0
foreach move $moves {
  lassign $move inst target distance origin
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set now [expr {abs([nearest $straps $centre] - $centre)}]
  if {$now > $pocket} {
    $inst setLocation {*}$origin
    incr kept
    puts [format "supply_eco: %s kept in place: the nearest free place was %.3f um from a strap" \
      [$inst getName] [expr {$now / double($dbu)}]]
    continue
  }
  puts [format "supply_eco: %s %s from %.3f um to %.3f um of a strap, at x = %.3f um" \
    [$inst getName] [[$inst getMaster] getName] [expr {$distance / double($dbu)}] \
    [expr {$now / double($dbu)}] [expr {[$box xMin] / double($dbu)}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
check_placement -verbose
figure supply_eco_kept [expr {$kept}]
figure supply_eco_nets [llength $nets]
global_route -end_incremental -verbose

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------

tee -variable route_log [list detailed_route -verbose 1]
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {[llength $moves] && ![llength $counts]} {
  error "supply_eco: no violation count in the router's log"
}
set violations [expr {[llength $counts] ? [lindex $counts end] : 0}]
figure supply_eco_violations $violations
global_connect
check_supplies VDD VSS
write_db $::env(OUT)
