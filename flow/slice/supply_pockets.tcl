# ============================================================================
# supply_pockets.tcl   Large clock buffers out of the rows' supply pockets
# ============================================================================

# The rails of a row reach the M5 straps through M2. Where a row ends at a
# macro, the cells between the row's end and its first strap are fed from
# one side only. The slice's largest clock buffers draw about 26 uA each at
# 1 GHz; two of them at such a row end (run S6, beside the clear-table
# macros) dropped 3.8 mV on VSS, against 3.5 mV (0.5%), and 0.29% with the
# pair moved onto the strap. The procedures here find each clock buffer of
# a given drive or more that sits in such a pocket, more than a given
# distance from the nearest strap, and move it onto the nearest strap pair
# with every other cell locked. The tree stage (cts.tcl) runs them after
# its last legalization; supply_eco.tcl ran them on a routed database.

# Centres of the core grid's M5 straps of one net. The macro grids' straps
# end at their macro; a strap counts if it spans SPAN or more of height.
proc pocket_strap_centres {net_name span} {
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

proc pocket_row_of {inst} {
  set box [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set rbox [$row getBBox]
    if {[$box yMin] == [$rbox yMin] && [$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax]} {
      return $row
    }
  }
  error "supply_pockets: [$inst getName] lies in no row"
}

proc pocket_drive_of {master} {
  if {[regexp {^BUFx(\d+)} [$master getName] -> drive]} { return $drive }
  return 0
}

proc pocket_nearest {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} { set best $value }
  }
  return $best
}

# The core straps of both nets, as a dict with keys vdd, vss and all
proc pocket_straps {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set span [expr {0.8 * ([$core yMax] - [$core yMin])}]
  set vdd [pocket_strap_centres VDD $span]
  set vss [pocket_strap_centres VSS $span]
  if {![llength $vdd] || ![llength $vss]} {
    error "supply_pockets: no core M5 straps found"
  }
  return [dict create vdd $vdd vss $vss all [lsort -integer [concat $vdd $vss]]]
}

# Clock buffers of MIN_DRIVE or more with no core strap between them and
# their row's end, and more than POCKET_UM from the nearest strap. Each
# entry: instance, target x (centred on the nearest VSS strap and its VDD
# partner), distance from the nearest strap, and the present location.
proc pocket_buffers {straps pocket_um min_drive} {
  set block [ord::get_db_block]
  set pocket [expr {round($pocket_um * [$block getDbUnitsPerMicron])}]
  set all [dict get $straps all]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[pocket_drive_of $master] < $min_drive} { continue }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output [$iterm getNet] }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK"} { continue }
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set rbox [[pocket_row_of $inst] getBBox]
    set left 0
    set right 0
    foreach strap $all {
      if {$strap >= [$rbox xMin] && $strap < $centre} { set left 1 }
      if {$strap <= [$rbox xMax] && $strap > $centre} { set right 1 }
    }
    set distance [expr {abs([pocket_nearest $all $centre] - $centre)}]
    if {($left && $right) || $distance <= $pocket} { continue }
    set vss [pocket_nearest [dict get $straps vss] $centre]
    set vdd [pocket_nearest [dict get $straps vdd] $vss]
    set target [expr {($vss + $vdd) / 2 - [$master getWidth] / 2}]
    lappend candidates [list $inst $target $distance [$inst getLocation]]
  }
  return $candidates
}

# Moves the candidates and legalizes them with every other cell locked. A
# buffer that the legalizer could not bring within POCKET_UM of a strap
# goes back to its place, which stayed free. Returns the moved instances.
proc move_pocket_buffers {straps candidates pocket_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pocket [expr {round($pocket_um * $dbu)}]
  set all [dict get $straps all]
  set moving {}
  foreach candidate $candidates {
    lappend moving [lindex $candidate 0]
  }
  set statuses {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moving $inst] >= 0} { continue }
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach candidate $candidates {
    lassign $candidate inst target distance origin
    $inst setLocation $target [lindex $origin 1]
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set moved {}
  foreach candidate $candidates {
    lassign $candidate inst target distance origin
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set now [expr {abs([pocket_nearest $all $centre] - $centre)}]
    if {$now > $pocket} {
      $inst setLocation {*}$origin
      puts [format "supply_pockets: %s kept in place: the nearest free place was %.3f um from a strap" \
        [$inst getName] [expr {$now / double($dbu)}]]
      continue
    }
    puts [format "supply_pockets: %s %s from %.3f um to %.3f um of a strap, at x = %.3f um" \
      [$inst getName] [[$inst getMaster] getName] [expr {$distance / double($dbu)}] \
      [expr {$now / double($dbu)}] [expr {[$box xMin] / double($dbu)}]]
    lappend moved $inst
  }
  check_placement -verbose
  return $moved
}
