# ============================================================================
# eco.tcl   Top clock balance and hold repair on the routed, extracted layout
# ============================================================================

# The clock trees are balanced on estimated parasitics before routing. Once
# routed and extracted, the long nets of the column differ from their
# estimate net by net (run T3: the clk return 61 to 66 ps a pitch, the
# axi_clk copy beside it 45), so the register trees strayed 50 to 58 ps
# from the slices' registers and hold failed by 55 ps at FF. This stage
# extracts the routed top, lengthens or shortens the delay chains ahead of
# the clk and axi_clk register trees against the slices' final views,
# repairs hold, and routes the changed nets again, in up to ECO_ROUNDS
# rounds, until the balance is within BALANCE_LIMIT_PS and hold is met.

source flow/common/stage_checks.tcl
source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
read_liberty -corner ss $::env(SLICE_SLOW)
read_liberty -corner ff $::env(SLICE_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_dont_use [get_lib_cells {*/DFFHQx4_* */*x1p*_ASAP7_* */*xp*_ASAP7_*}]

# As at global route: M8 with no capacity, so that M7 stays open over the
# slices.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
start_report $::env(REPORT)

set block [ord::get_db_block]
set rounds $::env(ECO_ROUNDS)
set clock_balance::refresh {}

# ----------------------------------------------------------------------------
# Parasitics and figures
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
  read_spef -corner ss $::env(SPEF)
  read_spef -corner ff $::env(SPEF)
}

set insertion {}
foreach corner {ss ff} liberty [list $::env(SLICE_SLOW) $::env(SLICE_FAST)] {
  dict set insertion $corner [lindex [clock_balance::slice_insertion $liberty] 2]
}

# Balance and timing of one round, figures under the given prefix. Returns
# the worst balance and the worst hold slack.
proc eco_figures {prefix} {
  global insertion
  timing_figures $prefix
  clock_balance::figures $insertion 0 $prefix
  set worst 0.0
  foreach line [split [read [set channel [open $::stage_report]]] \n] {
    if {[regexp "^${prefix}balance_worst_\\S+_ps\\s+(\\S+)" $line -> value]} {
      set worst [expr {max($worst, $value)}]
    }
  }
  close $channel
  set hold [expr {min([sta::worst_slack -min -corner ff], [sta::worst_slack -min -corner ss])}]
  return [list $worst $hold]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

# The chain of a register tree runs from the last buffer of its return to the
# tree's root buffer. Returns the chain, the buffer next to the root last, and
# the root's input.
proc eco_chain {return_net patterns} {
  set net [[ord::get_db_block] findNet $return_net]
  if {$net eq "NULL"} {
    error "eco: no net $return_net"
  }
  set chain {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "eco: [$net getName] drives [llength $loads] pins, expected one in the chain"
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set found 0
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set found 1
      }
    }
    if {!$found} {
      return [list $chain $iterm]
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
}

# ----------------------------------------------------------------------------
# Legalization and routing of the changes
# ----------------------------------------------------------------------------

# Pins of every net, to find the nets that an edit touched
proc eco_connections {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

# New cells are legalized around the others, which stay where they were
proc eco_legalize {before} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The wires of every net whose pins changed are taken out, so that the
# router connects it again
proc eco_unroute {connections} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    if {[dict exists $connections $name] && [dict get $connections $name] eq [lsort $pins]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

set delay_cells {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
# Each chain: its clock, the net it starts from, its buffers' names and the
# prefix of the buffers that this stage adds
set chains {
  clk     clkbuf_register_return_0_out {clkbuf_clk_delay_* clkbuf_clk_eco_*}     clkbuf_clk_eco
  axi_clk clkbuf_axi_return_0_out      {clkbuf_axi_clk_delay_* clkbuf_axi_clk_eco_*} clkbuf_axi_clk_eco
}

eco_extract
lassign [eco_figures start_] balance hold
set round 0
while {$round < $rounds && ($balance > $clock_balance::limit_ps || $hold < 0.0)} {
  incr round
  puts [format "eco: round %d, balance %.1f ps, hold %.1f ps" $round $balance $hold]
  set connections [eco_connections]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  global_route -start_incremental

  # The chains are measured on the extracted nets. A net whose pins change
  # loses its parasitics and is timed without wire, which the next
  # extraction corrects.
  set slice_means [clock_balance::means [clock_balance::slice_pins]]
  set targets [dict map {corner time} $slice_means {
    expr {$time + [dict get $insertion $corner]}
  }]
  foreach {clock return_net patterns prefix} $chains {
    lassign [eco_chain $return_net $patterns] chain root
    set chain [clock_balance::delay_to $root $delay_cells ${prefix}_r${round} $targets \
      [list clock_balance::means [clock_balance::register_pins $clock]] $chain]
  }
  eco_legalize $before

  # Hold, with the balance restored
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 10
  eco_legalize $before
  global_connect

  set changed [eco_unroute $connections]
  puts "eco: round $round, $changed nets to route again"
  global_route -end_incremental -verbose
  tee -variable route_log [list detailed_route -verbose 1]
  set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
  if {![llength $counts]} {
    error "eco: no violation count in the router's log"
  }
  figure round${round}_nets_rerouted $changed
  figure round${round}_violations    [lindex $counts end]

  eco_extract
  lassign [eco_figures round${round}_] balance hold
}
figure rounds $round

check_placement -verbose
global_connect
check_supplies VDD VSS
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

cell_figures
path_reports
