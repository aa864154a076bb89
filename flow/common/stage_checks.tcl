# ============================================================================
# stage_checks.tcl   Constraint, macro and supply checks for stages
# ============================================================================

# Each check prints what it found and stops the stage with an error, so that
# make fails on it.

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc check_constrained {} {
  sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_input_delay \
      -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
  }
  if {[string trim $found] ne ""} {
    puts $found
    error "check_constrained: check_setup is not clean"
  }
  puts "check_constrained: check_setup is clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc check_macros {orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
      puts "check_macros: $name is $status, not fixed"
      incr faults
    }
    if {[$inst getOrient] ni $orientations} {
      puts "check_macros: $name is [$inst getOrient], not one of $orientations"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "check_macros: $name leaves the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "check_macros: $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "check_macros: $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $box
  }
  if {$faults} {
    error "check_macros: $faults faults"
  }
  puts "check_macros: [expr {[llength $boxes] / 2}] macros legal"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc check_supplies {power ground} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? $power : $ground}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        puts "check_supplies: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        incr faults
      }
    }
  }
  if {$faults} {
    error "check_supplies: $faults supply pins unconnected"
  }
  puts "check_supplies: every supply pin on $power or $ground"
}
