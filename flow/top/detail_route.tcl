# ============================================================================
# detail_route.tcl   Top detailed route
# ============================================================================

read_db $::env(INPUT)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
tee -variable route_log {detailed_route -output_drc $::env(VIOLATIONS) -verbose 1}
write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Violations
# ----------------------------------------------------------------------------

# Each pass of the router ends with its count, and the last one stands
set counts [regexp -all -inline -line {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
  error "detail_route: no violation count in the router's log"
}
set violations [lindex $counts end]
set antennas [check_antennas]
puts "detail_route: $violations violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  error "detail_route: violations left, see $::env(VIOLATIONS)"
}
