# ============================================================================
# cts.tcl   Top clock trees balanced to the slices, timing repair
# ============================================================================

source flow/common/stage_checks.tcl
source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
clock_balance::read_slice_views
read_sdc $::env(SDC)

set_dont_use [get_lib_cells {*/DFFHQx4_* */*x1p*_ASAP7_* */*xp*_ASAP7_*}]
set_routing_layers -signal M2-M7 -clock M4-M7
start_report $::env(REPORT)

# The slice tree runs on M7 down the column, with other wires held off it
# (clock_balance::space_column_nets). Clock wires are estimated with the
# figures of such a wire as extracted, in place of the platform's clock wire
# of 51 ohm/um.
clock_balance::column_wire_rc
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The enable is freed, as at placement, so that the tree of the top's scan
# flops is repaired with the rest of its net.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The slice clock pins are taken off the port, so that the tree builder
# sees the top's registers alone. Each clock then gets an ordinary tree in
# the north strip.
set clock_net [[$block findBTerm clk] getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins $iterm
  }
}
if {[llength $slice_pins] != 8} {
  error "cts: [llength $slice_pins] slice clock pins on clk, expected 8"
}
foreach iterm $slice_pins {
  $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size $::env(LEAF_SIZE) \
  -sink_clustering_max_diameter $::env(LEAF_DIAMETER) -sink_clustering_buffer BUFx8_ASAP7_75t_L \
  -repair_clock_nets -dont_use_dummy_load

# The root buffer of each register tree
proc tree_root {port} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "cts: $port drives [llength $loads] pins after the tree, expected its root buffer"
  }
  return [lindex $loads 0]
}
set clk_root [tree_root clk]
set axi_root [tree_root axi_clk]

# ----------------------------------------------------------------------------
# Slice tree
# ----------------------------------------------------------------------------

lassign [clock_balance::build_slice_tree $clock_net] even_root odd_root slice_root
set return_net [clock_balance::build_return $slice_root]
$clk_root disconnect
$clk_root connect $return_net
set axi_return [clock_balance::build_replica [[$block findBTerm axi_clk] getNet]]
$axi_root disconnect
$axi_root connect $axi_return
set_propagated_clock [all_clocks]
clock_balance::trim_groups $even_root $odd_root \
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
puts "cts: [clock_balance::space_column_nets] column nets held three tracks from other wires"

# ----------------------------------------------------------------------------
# Balance to the slice registers
# ----------------------------------------------------------------------------

# Each register tree is delayed until its registers see the clock with the
# slice registers, at the slice pins' arrival plus the slice's insertion.
# The clk tree starts from the return, the axi_clk tree from its copy.
# The delay mixes two buffers whose delays scale apart between the corners,
# so that it follows the slice at both.
set insertion {}
foreach corner {ss ff} {
  set value [clock_balance::slice_insertion $corner]
  puts [format "cts: slice insertion at %s %.1f ps" $corner $value]
  dict set insertion $corner $value
}
set slice_means [clock_balance::means [clock_balance::slice_pins]]
# Once routed and extracted, the register trees stood 16.5 and 17.8 ps
# later than the slice registers at SS, and 11.6 and 18.0 ps at FF (runs
# T12 and T16), more than the routed ECO's swaps can take back. The trees
# are set that much early here.
set drift [dict create ss $::env(ROUTE_DRIFT_SS_PS) ff $::env(ROUTE_DRIFT_FF_PS)]
set targets [dict map {corner time} $slice_means {
  expr {$time + [dict get $insertion $corner] - [dict get $drift $corner]}
}]
puts "cts: register target [dict map {corner time} $targets {format %.1f $time}] ps"

set delay_cells {BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_SL BUFx2_ASAP7_75t_R}
set chains [list clk $clk_root clkbuf_clk_delay axi_clk $axi_root clkbuf_axi_clk_delay]
set built {}
foreach {clock root prefix} $chains {
  dict set built $clock [clock_balance::delay_to $root $delay_cells $prefix $targets \
    [list clock_balance::means [clock_balance::register_pins $clock]]]
}
global_connect
detailed_placement

# Legalization moves the chains a little, so each is corrected once more
estimate_parasitics -placement
set slice_means [clock_balance::means [clock_balance::slice_pins]]
set targets [dict map {corner time} $slice_means {
  expr {$time + [dict get $insertion $corner] - [dict get $drift $corner]}
}]
foreach {clock root prefix} $chains {
  clock_balance::delay_to $root $delay_cells $prefix $targets \
    [list clock_balance::means [clock_balance::register_pins $clock]] [dict get $built $clock]
}
global_connect
detailed_placement
estimate_parasitics -placement
clock_balance::figures $insertion 0

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
timing_figures unrepaired_

# Hold is repaired with margin, because routed parasitics take a few
# picoseconds from it, and every hop of chain 8 between clock leaves needs a
# cell within that margin. HB4xp67 does the work of a chain of BUFx2, so the
# platform's bar on xp cells is lifted for the hold cells. It is a weak
# cell, and two of them in series on an l2fill input took 118 to 141 ps
# each at SS against 78 ps unloaded. With 40 ps of setup kept at the repair
# such a path still read -22.4 ps at the global route (run T15), so HB goes
# only where 100 ps of setup remain, which every scan hop has, and BUFx2
# serves the rest.
repair_timing -setup -setup_margin 10 -repair_tns 100
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 100 -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
check_supplies VDD VSS
estimate_parasitics -placement

write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

timing_figures
cell_figures
path_reports
sta::with_output_to_variable latency {
  report_clock_latency -scenes ss -digits 1
  report_clock_latency -scenes ff -digits 1
}
append_report $latency

# The balance is checked against the early-set target, and reported against
# the slice registers as well
clock_balance::figures $insertion 0
clock_balance::figures [dict map {corner time} $insertion {
  expr {$time - [dict get $drift $corner]}
}] 1 target_
