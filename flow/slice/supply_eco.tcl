# ============================================================================
# supply_eco.tcl   Slice supply ECO on the routed database
# ============================================================================

# Moves each clock buffer of POCKET_MIN_DRIVE or more that sits in a supply
# pocket (supply_pockets.tcl), more than POCKET_UM from the nearest strap,
# onto the nearest strap pair, and routes its nets again. Every other cell
# keeps its place and its wires.
#
# Not part of the flow: tried on the routed slice of run S6 (POCKET_UM=1.0,
# POCKET_MIN_DRIVE=12, IN=5_2_route.odb), it moved 9 buffers, but the
# detailed route left 287 M1 and M2 spacing violations that did not fall
# from one pass to the next, and the run was stopped (runs/s6_slice.rst).
# The selection and the move now run in the tree stage, before the route
# (supply_pockets.tcl, cts.tcl); this script keeps the ECO that was tried.

source flow/slice/stage_report.tcl
source flow/common/stage_checks.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
start_report $::env(REPORT)

source flow/slice/supply_pockets.tcl
set straps [pocket_straps]
figure supply_eco_straps [llength [dict get $straps all]]
set moves [pocket_buffers $straps $::env(POCKET_UM) $::env(POCKET_MIN_DRIVE)]
figure supply_eco_buffers [llength $moves]

# ----------------------------------------------------------------------------
# Move and legalise, every other cell locked
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental
set moved [move_pocket_buffers $straps $moves $::env(POCKET_UM)]
figure supply_eco_kept [expr {[llength $moves] - [llength $moved]}]

# The moved buffers' nets lose their wires
set nets {}
foreach inst $moved {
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
