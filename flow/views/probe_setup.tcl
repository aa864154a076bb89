# ============================================================================
# measure.tcl   Port timing of one level at the view index points
# ============================================================================

# One corner and one mode a session: with several corners loaded, a view
# took the slow corner's clock-to-output at the fast one. The level is read
# from its final netlist and SPEF, a top with its slices' netlists and SPEF
# in place, so that a view is made from the same timing as flat analysis.
# The measurements go to a table that flow/views/liberty.py turns into the
# early and late views.

proc fail {message} {
  puts "measure: FAIL $message"
  exit 1
}

set level   $::env(LEVEL)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set output  $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach library $::env(LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level
read_spef $::env(SPEF)
# INSTANCE_SPEF: MASTER=SPEF pairs, one SPEF for every instance of MASTER
foreach pair $::env(INSTANCE_SPEF) {
  lassign [split $pair =] master spef
  set instances [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {![llength $instances]} {
    fail "$level holds no instance of $master"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $spef
  }
}
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
puts "measure: $unannotated drivers without parasitics"

# ----------------------------------------------------------------------------
# Clocks, mode and variation
# ----------------------------------------------------------------------------

# Every clock gets one long period and one waveform, so that an input's
# check and an output's arrival read the same whatever clock the port is
# related to, and a falling-edge launch lies half a period on.
set period 100000.0
set half   [expr {$period / 2}]
set clock_ports [get_ports $::env(CLOCKS)]
if {[llength $clock_ports] != [llength $::env(CLOCKS)]} {
  fail "not every clock port of {$::env(CLOCKS)} is a port of $level"
}
foreach port $clock_ports {
  set name [get_full_name $port]
  create_clock -name $name -period $period -waveform [list 0 $half] $port
}
set_propagated_clock [all_clocks]

set enable [get_ports -quiet $::env(SCAN_ENABLE)]
if {[llength $enable] != 1} {
  fail "no scan enable port $::env(SCAN_ENABLE)"
}
set_case_analysis [expr {$mode eq "scan_shift" ? 1 : 0}] $enable

# The constraints' own derates, and any variable that they name, are taken
# from the level's SDC files line by line.
set early_factor 1.0
set late_factor  1.0
foreach sdc $::env(DERATE_SDC) {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  foreach line $lines {
    if {![regexp {^\s*set_timing_derate\s} $line]} {
      continue
    }
    foreach name [regexp -all -inline {\$\w+} $line] {
      set name [string range $name 1 end]
      set found 0
      foreach definition $lines {
        if {[regexp "^\\s*set\\s+$name\\s" $definition]} {
          eval $definition
          set found 1
        }
      }
      if {!$found} {
        fail "$sdc: $line names \$$name, which the file does not set"
      }
    }
    eval $line
    # The factor on every cell and net delay, by which the arrivals are
    # divided back below
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-cell_delay\s*$} $line -> side factor]} {
      set ${side}_factor $factor
    }
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([\d.]+)\s+-net_delay\s*$} $line -> side factor]} {
      if {$factor != [set ${side}_factor]} {
        fail "$sdc: the $side net derate $factor differs from the cell derate"
      }
    }
  }
}
if {$early_factor == 1.0 || $late_factor == 1.0} {
  fail "no early and late cell derate in {$::env(DERATE_SDC)}"
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set inputs {}
set bounded {}
foreach port [get_ports -filter "direction == input" *] {
  set name [get_full_name $port]
  if {$name in $::env(CLOCKS) || $name eq $::env(SCAN_ENABLE)} {
    continue
  }
  if {[string match $::env(BOUNDED) $name] || $name in $::env(BOUNDED)} {
    lappend bounded $port
  }
  lappend inputs $port
}
set outputs [get_ports -filter "direction == output" *]
set reference [lindex $::env(CLOCKS) 0]
set_input_delay 0 -clock $reference $inputs
# The resets' bound ignores the clock latency, so their checks are made
# against the same bound: the data delay and the register's check alone.
if {[llength $bounded]} {
  set_max_delay $period -ignore_clock_latency -from $bounded
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

set stream [open /dev/null w]
puts $stream "session\t$level\t$corner\t$mode\t[format %.3f $early_factor]\t[format %.3f $late_factor]"

# Each port's clock and edge, from the worst paths at one index point
proc relation {paths} {
  set found {}
  foreach path $paths {
    if {[$path is_unconstrained]} {
      continue
    }
    set edge [$path target_clk_edge]
    lappend found [list [get_name [$edge clock]] [$edge transition]]
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------


set_input_transition 20 [all_inputs]
set_load 5 [all_outputs]
set port [get_ports {scan_out[0]}]
foreach side {max min} {
  foreach tr {rise fall} {
    set paths [find_timing_paths -${tr}_to $port -path_delay $side -unconstrained -group_path_count 1 -endpoint_path_count 1]
    foreach p $paths { puts "$side $tr [sta::time_sta_ui [$p data_arrival_time]] [[[$p path] start_path] tag]" }
    set paths [find_timing_paths -${tr}_to $port -path_delay $side -unconstrained -group_path_count 5 -endpoint_path_count 5]
    foreach p $paths { puts "  all: $side $tr [sta::time_sta_ui [$p data_arrival_time]] [[[$p path] start_path] tag] [get_full_name [[[$p path] start_path] pin]]" }
  }
}
report_checks -fall_to $port -path_delay max -unconstrained -group_path_count 3 -endpoint_path_count 3 -format end
