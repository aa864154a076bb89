# ============================================================================
# constraints.tcl   A level's constraints as sign-off reads them
# ============================================================================

# The level is loaded as sign-off's timing check loads it, from the final
# database and not from the netlist. The port budgets' reference register is
# chosen among the registers less the macros that the database lists as
# blocks. Read from a netlist, the macros count as registers and the
# reference can move to a macro's clock pin.

proc fail {message} {
  puts "constraints: FAIL $message"
  exit 1
}

foreach name {LEVEL MODE CORNER SIDE LIBERTY DATABASE SPEF SDC OUTPUT TABLE PROBES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set side $::env(SIDE)
if {$side ni {max min}} {
  fail "SIDE is $side, not max or min"
}
foreach path [concat $::env(LIBERTY) $::env(DATABASE) $::env(SPEF) $::env(SDC)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)
if {[ord::get_db_block] eq "NULL"} {
  fail "$::env(DATABASE) holds no design"
}
if {[[ord::get_db_block] getName] ne $::env(LEVEL)} {
  fail "$::env(DATABASE) holds [[ord::get_db_block] getName], not $::env(LEVEL)"
}
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Sign-off drives every input, so the timing views' branch stays closed
unset -nocomplain ::env(DCR_TIMING_VIEW)
set ::clock_tree_built 1
if {[catch {source $::env(SDC)} message]} {
  fail "$::env(SDC): $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the SPEF again, because the budgets' arrivals were asked for before
# the loads were set, and the timer keeps each net's reduced model
read_spef $::env(SPEF)

set output $::env(OUTPUT)
write_sdc -no_timestamp $output.tmp

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------

set stream [open $output.tmp]
set written [read $stream]
close $stream

set table [open $::env(TABLE).tmp w]
puts $table "session\t$::env(LEVEL)\t$::env(MODE)\t$::env(CORNER)\t$side"

# Each register's rising clock arrival, early and late, with the source
# latency and the clock edge still in it
set references {}
foreach {- clock name} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*?-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  if {[dict exists $references $name]} {
    if {[dict get $references $name] ne $clock} {
      fail "$name is the reference of two clocks"
    }
    continue
  }
  dict set references $name $clock
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "reference pin $name is not found again"
  }
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clocks ne [list $clock]} {
    fail "reference pin $name is reached by {$clocks}, not by $clock alone"
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e20 || abs($early) > 1e20} {
    fail "reference pin $name has no rising clock arrival"
  }
  puts $table [format "reference\t%s\t%s\t%.4f\t%.4f" $name $clock $late $early]
}

# ----------------------------------------------------------------------------
# Port figures for the check
# ----------------------------------------------------------------------------

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.4f $value]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set pin [sta::get_port_pin $port]
  set figures {}
  foreach property [list arrival_${side}_rise arrival_${side}_fall slack_${side}_rise slack_${side}_fall] {
    lappend figures [ps [get_property $pin $property]]
  }
  puts $table "port\t$name\t$direction\t[join $figures \t]"
  incr count
}

foreach name $::env(PROBES) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    fail "probe $name is not a port of $::env(LEVEL)"
  }
  set paths [find_timing_paths -from $port -path_delay $side]
  if {![llength $paths]} {
    fail "probe $name starts no $side path"
  }
  set path [lindex $paths 0]
  puts $table "probe\t$name\t[ps [sta::time_sta_ui [$path data_arrival_time]]]\t[ps [sta::time_sta_ui [$path slack]]]"
  report_checks -from $port -path_delay $side -format full_clock_expanded -digits 4
}

sta::with_output_to_variable setup {check_setup -verbose}
foreach line [split $setup \n] {
  if {[string trim $line] ne ""} {
    puts $table "setup\t$line"
  }
}
puts $table "end"
close $table

file rename -force $::env(TABLE).tmp $::env(TABLE)
file rename -force $output.tmp $output
puts "constraints: $::env(LEVEL) $::env(MODE) at $::env(CORNER), [dict size $references] reference pins,\
      $count ports measured on the $side side"
