# ============================================================================
# write_netlist.tcl   Gate netlist, and estimated SPEF, of a database
# ============================================================================

if {![file exists $::env(DATABASE)]} {
  error "write_netlist: database $::env(DATABASE) does not exist"
}
read_db $::env(DATABASE)
if {[ord::get_db_block] eq "NULL"} {
  error "write_netlist: $::env(DATABASE) holds no design"
}
write_verilog $::env(NETLIST)
puts "write_netlist: [file tail $::env(NETLIST)] from $::env(DATABASE)"

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------

# Only for trials before extraction: the wires are estimated from placement,
# with the clock wires on the layer that the level's flow estimates them on.
if {[info exists ::env(ESTIMATED_SPEF)] && $::env(ESTIMATED_SPEF) ne ""} {
  foreach library $::env(LIBERTY) {
    read_liberty $library
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_LAYER)
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
  puts "write_netlist: estimated [file tail $::env(ESTIMATED_SPEF)] from placement"
}
