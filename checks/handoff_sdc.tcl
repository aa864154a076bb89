# ============================================================================
# handoff_sdc.tcl   Hand-off SDC read alone against sign-off figures
# ============================================================================

proc fail {message} {
  puts "handoff_sdc: FAIL $message"
  exit 1
}

foreach name {LEVEL SDC LIBERTY NETLIST SPEF TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set sdc $::env(SDC)
foreach path [concat $sdc $::env(LIBERTY) $::env(NETLIST) $::env(SPEF) $::env(TABLE)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# ----------------------------------------------------------------------------
# Text of the file
# ----------------------------------------------------------------------------

# Plain SDC only: the chip's timer has neither the sign-off installation nor
# the level's inside
set commands {
  current_design set_operating_conditions set_units create_clock create_generated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock
  set_clock_groups set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path set_case_analysis set_timing_derate
  set_driving_cell set_input_transition set_load set_max_transition
  set_max_capacitance set_max_fanout
}
set queries {get_ports get_clocks get_lib_cells list current_design}

set stream [open $sdc]
set text [read $stream]
close $stream
if {[string first /opt $text] >= 0} {
  fail "$sdc names /opt"
}
set count 0
set number 0
foreach line [split [string map [list "\\\n" " "] $text] \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![info complete $line]} {
    fail "$sdc, command $number is not complete: $line"
  }
  set command [lindex [split $line] 0]
  if {$command ni $commands} {
    fail "$sdc, command $number: $command is not an SDC command"
  }
  if {[string first -reference_pin $line] >= 0} {
    fail "$sdc, command $number: a delay against a reference pin"
  }
  # Names in braces are left out, because their bus indices are brackets too
  regsub -all {\{[^\{\}]*\}} $line {} bare
  foreach {- query} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
    if {$query ni $queries} {
      fail "$sdc, command $number: $query names objects inside the level or is no SDC query"
    }
  }
  incr count
}
if {$count == 0} {
  fail "$sdc holds no command"
}

# ----------------------------------------------------------------------------
# Sign-off figures
# ----------------------------------------------------------------------------

set stream [open $::env(TABLE)]
set rows [lmap line [split [string trimright [read $stream] \n] \n] {split $line \t}]
close $stream
if {[lindex $rows end] ne "end"} {
  fail "$::env(TABLE) is not complete"
}
set session [lindex $rows 0]
if {[lindex $session 0] ne "session" || [lindex $session 1] ne $::env(LEVEL)} {
  fail "$::env(TABLE) is no table of $::env(LEVEL)"
}
lassign [lrange $session 2 4] mode corner side
set ports {}
set probes {}
set setup {}
foreach row $rows {
  switch -- [lindex $row 0] {
    port  { dict set ports [lindex $row 1] [lrange $row 2 end] }
    probe { dict set probes [lindex $row 1] [lrange $row 2 end] }
    setup { lappend setup [string map {\\ {}} [lindex $row 1]] }
  }
}
if {![dict size $ports] || ![dict size $probes]} {
  fail "$::env(TABLE) holds no port or no probe"
}

# ----------------------------------------------------------------------------
# Level, with nothing of sign-off's
# ----------------------------------------------------------------------------

suppress_msg 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
if {[llength [info procs ::clock_arrival::*]] || [info exists ::clock_tree_built]} {
  fail "the session holds the sign-off's procedures"
}

# ----------------------------------------------------------------------------
# Unconstrained ports
# ----------------------------------------------------------------------------

sta::with_output_to_variable report {check_setup -verbose}
set lines {}
foreach line [split $report \n] {
  if {[string trim $line] ne ""} {
    lappend lines [string map {\\ {}} $line]
  }
}
foreach line $lines {
  if {[regexp {ports? missing set_(input|output)_delay} $line]} {
    fail "check_setup: $line"
  }
  if {[llength [get_ports -quiet [string trim $line]]]} {
    fail "check_setup names the port [string trim $line]"
  }
}
if {[lsort $lines] ne [lsort $setup]} {
  set extra 0
  foreach line $lines {
    if {$line ni $setup} {
      incr extra
      set example $line
    }
  }
  set missing 0
  foreach line $setup {
    if {$line ni $lines} {
      incr missing
      set example $line
    }
  }
  fail "check_setup differs from sign-off's by $extra lines more and $missing fewer ($example)"
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

set tolerance 0.01
proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.4f $value]
}
proc differ {first second} {
  if {$first eq "-" || $second eq "-"} {
    return [expr {$first ne $second}]
  }
  return [expr {abs($first - $second) > $::tolerance}]
}

set compared 0
set worst 0.0
dict for {name expected} $ports {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "$name is not a port of the netlist"
  }
  if {[get_property $port direction] ne [lindex $expected 0]} {
    fail "$name is an [get_property $port direction] here and an [lindex $expected 0] at sign-off"
  }
  set pin [sta::get_port_pin $port]
  set found {}
  foreach property [list arrival_${side}_rise arrival_${side}_fall slack_${side}_rise slack_${side}_fall] {
    lappend found [ps [get_property $pin $property]]
  }
  foreach value $found reference [lrange $expected 1 end] label {"rise arrival" "fall arrival" "rise slack" "fall slack"} {
    if {[differ $value $reference]} {
      fail "$name: $label $value ps, $reference ps at sign-off ($corner, $side)"
    }
    if {$value ne "-"} {
      set worst [expr {max($worst, abs($value - $reference))}]
    }
  }
  incr compared
}

dict for {name expected} $probes {
  set port [get_ports $name]
  set paths [find_timing_paths -from $port -path_delay $side]
  if {![llength $paths]} {
    fail "probe $name starts no $side path"
  }
  set path [lindex $paths 0]
  set arrival [ps [sta::time_sta_ui [$path data_arrival_time]]]
  set slack [ps [sta::time_sta_ui [$path slack]]]
  report_checks -from $port -path_delay $side -format full_clock_expanded -digits 4
  lassign $expected signoff_arrival signoff_slack
  puts "handoff_sdc: $name arrival $arrival ps, slack $slack ps; sign-off $signoff_arrival and $signoff_slack ps"
  if {[differ $arrival $signoff_arrival] || [differ $slack $signoff_slack]} {
    fail "probe $name differs from sign-off"
  }
}

puts "handoff_sdc: PASS [file tail [string map {.sdc.tmp .sdc} $sdc]] at $corner ($side): $compared ports and [dict size $probes] probes\
      within $tolerance ps of sign-off (worst [format %.4f $worst] ps), check_setup as at sign-off\
      ([llength $lines] lines) and no unconstrained port"
