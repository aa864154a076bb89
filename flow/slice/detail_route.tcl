# ============================================================================
# detail_route.tcl   Slice detailed route
# ============================================================================

read_db $::env(IN)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6
tee -variable route_log [list detailed_route -verbose 1]
write_db $::env(OUT)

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

# The router keeps its last violations as markers in the database. They are
# listed for the final report, and sign-off judges the routing again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(VIOLATIONS) w]
set listed 0
foreach category [$block getMarkerCategories] {
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      set box [$marker getBBox]
      puts $report [format "%-16s %-4s %9.3f %9.3f %9.3f %9.3f" [string map {" " _} [$kind getName]] \
        [[$marker getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      incr listed
    }
  }
}
close $report
puts "detail_route: $violations violations, $listed listed, $antennas antenna violations"
if {$listed != $violations} {
  error "detail_route: the router counted $violations violations but left $listed markers"
}
