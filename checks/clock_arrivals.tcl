# ============================================================================
# clock_arrivals.tcl   Clock arrival at every sink, one corner
# ============================================================================

proc fail {message} {
  error "clock_arrivals: $message"
}

foreach name {DATABASE PLATFORM_DIR CORNER SDC CLOCKS CLOCK_LAYER OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [list $::env(DATABASE) $::env(SDC)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(DATABASE) holds no design"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Walks each clock from its port through buffers, inverters and clock gates.
# Without a tree the port, or its port buffer, drives the sinks directly.
set leaf_limit 64

proc is_passing {master_name} {
  return [expr {[string match BUF* $master_name] || [string match INV* $master_name]
                || [string match ICG* $master_name]}]
}

proc tree_leaves {net} {
  set largest 0
  set largest_net ""
  set nets [list $net]
  set visited [dict create]
  set total 0
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[is_passing $master_name] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    incr total $sinks
    if {$sinks > $largest} {
      set largest $sinks
      set largest_net [$net getName]
    }
  }
  return [list $total $largest $largest_net]
}

set output [open $::env(OUTPUT) w]
foreach clock $::env(CLOCKS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  lassign [tree_leaves [$port getNet]] total largest largest_net
  puts $output "tree\t$clock\t$total\t$largest\t$largest_net"
  if {$largest > $leaf_limit} {
    close $output
    fail "no clock tree on $clock: net $largest_net drives $largest of its $total sinks"
  }
}

# ----------------------------------------------------------------------------
# Libraries and parasitics of the corner
# ----------------------------------------------------------------------------

set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform/lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $family $vt $corner library, found [llength $found]"
    }
    read_liberty $found
  }
}
foreach library [concat $::env(MACRO_LIBERTY) $::env(EXTRA_LIBERTY)] {
  if {![file exists $library]} {
    fail "Liberty $library does not exist"
  }
  read_liberty $library
}

set ::clock_tree_built 1
if {$::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "SPEF $::env(SPEF) does not exist"
  }
  read_spef $::env(SPEF)
  puts $output "parasitics\t$::env(SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement
  puts $output "parasitics\testimated from placement, clock wires as $::env(CLOCK_LAYER)"
}
read_sdc $::env(SDC)
foreach clock $::env(CLOCKS) {
  set_propagated_clock [get_clocks $clock]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Scan ports and raw resets are left out: the scan ports serve shift mode
# only, and the resets are bounded without clock latency.
set skipped [concat $::env(CLOCKS) scan_en {scan_in*} {scan_out*} {*rst_n}]
proc skipped {name} {
  foreach pattern $::skipped {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[skipped $name]} {
    continue
  }
  switch [get_property $port direction] {
    input {
      lappend inputs $port
    }
    output {
      lappend outputs $port
    }
  }
}
set port_cells [dict create]
if {[llength $inputs]} {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# The arrival of the rising edge, midway between early and late
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [string match *INF* $late] || [string match *INF* $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

set counted [dict create]
foreach clock $::env(CLOCKS) {
  foreach {kind option} {flop -edge_triggered latch -level_sensitive} {
    foreach pin [all_registers -clock $clock $option -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $pin]
      if {[dict exists $counted $name]} {
        continue
      }
      dict set counted $name 1
      set master [[ord::get_db] findMaster [get_property $cell ref_name]]
      if {$master ne "NULL" && [$master isBlock]} {
        set kind_here macro
      } else {
        set kind_here $kind
      }
      set time [arrival $pin]
      if {$time eq ""} {
        fail "no arrival at $name"
      }
      set on_port [dict exists $port_cells [get_full_name $cell]]
      puts $output [format "sink\t%s\t%s\t%d\t%.2f\t%s\t%s" $kind_here $clock $on_port $time $name \
        [get_property $cell ref_name]]
      if {$kind_here eq "macro"} {
        puts $output [format "slew\t%s\t%.2f" $name [get_property $pin slew_max]]
      }
    }
  }
}

# Clock pins of macros and hardened blocks that all_registers leaves out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set name [get_full_name $pin]
    if {[dict exists $counted $name]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
      fail "no clock reaches $name"
    }
    dict set counted $name 1
    set time [arrival $pin]
    if {$time eq ""} {
      fail "no arrival at $name"
    }
    set on_port [dict exists $port_cells [$inst getName]]
    puts $output [format "sink\tmacro\t%s\t%d\t%.2f\t%s\t%s" [get_name [lindex $clocks 0]] $on_port $time \
      $name [[$inst getMaster] getName]]
    puts $output [format "slew\t%s\t%.2f" $name [get_property $pin slew_max]]
  }
}
puts $output "end"
close $output
puts "clock_arrivals: [dict size $counted] sinks at $corner"
