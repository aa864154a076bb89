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

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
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
# INSTANCE_SPEF: MASTER=SPEF pairs, one SPEF for every instance of MASTER.
# The level's SPEF and the instances' are read together each time: read
# again alone, the level's SPEF leaves each net that crosses into an
# instance without the instance's part of its wire (the top's slice ports
# read up to 44.8 ps off in run T22's views).
proc read_parasitics {} {
  global level
  read_spef $::env(SPEF)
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
}
read_parasitics
sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no parasitic annotation report"
}
# A driver without parasitics is timed without its wire. The outputs that a
# level leaves open have none, and they are few.
set nets [llength [get_nets -hierarchical *]]
puts "measure: $unannotated drivers without parasitics, of $nets nets, read in [elapsed]"
if {$unannotated > 0.01 * $nets} {
  fail "$unannotated drivers without parasitics, more than 1% of the nets"
}

# ----------------------------------------------------------------------------
# Clocks, mode and variation
# ----------------------------------------------------------------------------

# Every clock gets one long period, and clock k its rising edge k windows
# after the first. An input's check and an output's arrival then fall in the
# window of the edge that they belong to, which names it without a path
# search.
set period 100000.0
set half   [expr {$period / 2}]
set clock_ports [get_ports $::env(CLOCKS)]
if {[llength $clock_ports] != [llength $::env(CLOCKS)]} {
  fail "not every clock port of {$::env(CLOCKS)} is a port of $level"
}
set window [expr {$half / [llength $clock_ports]}]
set clocks {}
foreach port $clock_ports {
  set name [get_full_name $port]
  set offset [expr {[llength $clocks] * $window}]
  create_clock -name $name -period $period -waveform [list $offset [expr {$offset + $half}]] $port
  lappend clocks $name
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
# The resets' bound ignores the clock latency and has no hold check, so
# their setup is made against the same bound, the data delay and the
# register's check alone, and they get no hold arc.
if {[llength $bounded]} {
  set_max_delay $period -ignore_clock_latency -from $bounded
  set_false_path -hold -from $bounded
}

proc ps {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return "-"
  }
  return [format %.3f [sta::time_sta_ui $value]]
}

set stream [open $output.tmp w]
puts $stream "session\t$level\t$corner\t$mode\t[format %.3f $early_factor]\t[format %.3f $late_factor]"

# ----------------------------------------------------------------------------
# Index points
# ----------------------------------------------------------------------------

set clock_slews $::env(CLOCK_SLEWS)
set data_slews  $::env(DATA_SLEWS)
set loads       $::env(LOADS)
if {[llength $data_slews] != [llength $loads]} {
  fail "DATA_SLEWS and LOADS differ in length"
}
puts $stream "index\tclock\t[join $clock_slews \t]"
puts $stream "index\tdata\t[join $data_slews \t]"
puts $stream "index\tload\t[join $loads \t]"

# Capacitance of each port's net inside the level, early and late
set scene [sta::cmd_scene]
foreach port [concat $clock_ports $enable $inputs] {
  set net [get_nets -quiet [get_full_name $port]]
  if {[llength $net] != 1} {
    fail "[get_full_name $port] has no net"
  }
  puts $stream "cap\t[get_full_name $port]\t[format %.4f [sta::capacitance_sta_ui [$net capacitance $scene min]]]\t[format %.4f [sta::capacitance_sta_ui [$net capacitance $scene max]]]"
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# The clock whose window holds an input's check: index k of CLOCKS, or
# empty for an input without a path. A bounded input takes its clock from
# its worst path, since its bound ignores the clock edges.
proc input_clock {name slacks} {
  global period window clocks bounded
  set port [get_ports $name]
  if {$port in $bounded} {
    foreach path [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      return [lsearch $clocks [get_name [[$path target_clk_edge] clock]]]
    }
    return ""
  }
  set found {}
  foreach slack $slacks side {max max min min} {
    if {$slack eq ""} {
      continue
    }
    for {set k 0} {$k < [llength $clocks]} {incr k} {
      set setup_edge [expr {$k == 0 ? $period : $k * $window}]
      set value [expr {$side eq "max" ? $setup_edge - $slack : -$slack - ($setup_edge - $period)}]
      if {abs($value) < $window / 2} {
        lappend found $k
      }
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    fail "$name is checked against more than one clock ([lmap k $found {lindex $clocks $k}])"
  }
  if {[llength $found] == 0 && [llength [lsearch -all -not $slacks ""]]} {
    fail "$name has a check at no rising clock edge, which the views do not model"
  }
  return [lindex $found 0]
}

# The window of an output's launching edge: k for the rising edge of clock
# k, and the number of clocks plus k for its falling edge
proc output_edge {name arrivals} {
  global window clocks
  set found {}
  foreach arrival $arrivals {
    if {$arrival ne ""} {
      lappend found [expr {int(floor($arrival / $window))}]
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] > 1} {
    fail "$name is launched at more than one clock edge"
  }
  if {[llength $found] && [lindex $found 0] >= 2 * [llength $clocks]} {
    fail "$name is launched outside every clock window"
  }
  return [lindex $found 0]
}

# Registers whose clock pin starts a path, as the port budgets count them:
# clock gates and the like are left out.
source /opt/signoff/sdc.tcl
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge ne ""} {
    lappend registers [list $vertex $edge]
  }
}
if {![llength $registers]} {
  fail "no register clock pin"
}

# The timer keeps an output net's reduced parasitics when only the load on
# its port changes (l2fill_ready read the same at 1, 2.5 and 5 fF), so the
# parasitics are read again for each load.
for {set j 0} {$j < [llength $data_slews]} {incr j} {
  if {$j > 0} {
    read_parasitics
  }
  set_input_transition [lindex $data_slews $j] $inputs
  set_load [lindex $loads $j] $outputs
  for {set i 0} {$i < [llength $clock_slews]} {incr i} {
    set_input_transition [lindex $clock_slews $i] $clock_ports
    sta::worst_slack_cmd max
    # Checks at the inputs, with the derates: setup is the capture edge less
    # the setup slack of an input delay of zero, hold the negated hold slack
    # less the hold edge. Properties read in the library's unit (ps).
    foreach port $inputs {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set slacks {}
      foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set slack [get_property $pin $property]
        lappend slacks [expr {abs($slack) > 1e20 ? "" : $slack}]
      }
      if {![info exists related($name)]} {
        set related($name) [input_clock $name $slacks]
      }
      if {$related($name) eq ""} {
        continue
      }
      set setup_edge [expr {$related($name) == 0 ? $period : $related($name) * $window}]
      set hold_edge  [expr {$setup_edge - $period}]
      if {$port in $bounded} {
        set setup_edge $period
      }
      set values {}
      foreach slack $slacks side {max max min min} {
        if {$slack eq ""} {
          lappend values "-"
        } elseif {$side eq "max"} {
          lappend values [format %.3f [expr {$setup_edge - $slack}]]
        } else {
          lappend values [format %.3f [expr {-$slack - $hold_edge}]]
        }
      }
      puts $stream "check\t$i\t$j\t$name\t[join $values \t]"
    }
    # Clock-to-output at the outputs, from the launching edge and without
    # the derates
    foreach port $outputs {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set arrivals {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        lappend arrivals [expr {abs($arrival) > 1e20 ? "" : $arrival}]
      }
      if {![info exists launch($name)]} {
        set launch($name) [output_edge $name $arrivals]
      }
      if {$launch($name) eq ""} {
        continue
      }
      set slot $launch($name)
      # Arrival properties mix a latch's open-phase passage into its
      # output's arrival, so an output that a falling edge launches is timed
      # by its worst paths instead.
      if {$slot >= [llength $clocks]} {
        set arrivals {}
        foreach side {max max min min} transition {rise fall rise fall} {
          set paths [find_timing_paths -${transition}_to $port -path_delay $side -unconstrained \
                       -group_path_count 1 -endpoint_path_count 1]
          lappend arrivals [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]] : ""}]
        }
      }
      set values {}
      foreach arrival $arrivals factor [list $late_factor $late_factor $early_factor $early_factor] {
        lappend values [expr {$arrival eq "" ? "-" : [format %.3f [expr {($arrival - $slot * $window) / $factor}]]}]
      }
      foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        lappend values [format %.3f [get_property $pin $property]]
      }
      puts $stream "arc\t$i\t$j\t$name\t[join $values \t]"
    }
    if {$j > 0} {
    continue
    }
    # Clock insertion: the mean latency of the registers of each clock, early
    # and late, at their active edge as the port budgets take it, and at the
    # other edge; without the derates
    set sums {}
    foreach entry $registers {
      lassign $entry vertex active
      set other [expr {$active eq "rise" ? "fall" : "rise"}]
      foreach {side factor} [list min $early_factor max $late_factor] {
        foreach {edge name} [list $active active $other other] {
          set times {}
          dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            dict lappend times [lindex $key 0] $time
          }
          dict for {clock values} $times {
            dict lappend sums "$clock $side $name" [expr {[tcl::mathfunc::$side {*}$values] / $factor}]
          }
        }
      }
    }
    dict for {key times} $sums {
      lassign $key clock side edge
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $stream "tree\t$i\t$clock\t$side\t$edge\t[ps $mean]\t[llength $times]"
    }
  }
  puts "measure: load [lindex $loads $j] done at [elapsed]"
}
foreach port $inputs {
  set name [get_full_name $port]
  if {[info exists related($name)] && $related($name) ne ""} {
    puts $stream "input\t$name\t[lindex $clocks $related($name)]\t[expr {$port in $bounded}]"
  }
}
foreach port $outputs {
  set name [get_full_name $port]
  if {[info exists launch($name)] && $launch($name) ne ""} {
    set slot $launch($name)
    set count [llength $clocks]
    puts $stream "output\t$name\t[lindex $clocks [expr {$slot % $count}]]\t[expr {$slot < $count ? "rise" : "fall"}]"
  }
}
puts $stream "end"
close $stream
file rename -force $output.tmp $output
puts "measure: $level $corner $mode, [llength $inputs] inputs, [llength $outputs] outputs,\
      [llength $clock_slews] x [llength $data_slews] index points"
