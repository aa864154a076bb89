# ============================================================================
# netlist.tcl   Final netlists of one level, with supplies
# ============================================================================

read_db $::env(DATABASE)
if {[ord::get_db_block] eq "NULL"} {
  error "netlist: $::env(DATABASE) holds no design"
}

# This write_verilog keeps fill and tap cells unless told to leave them out
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]

write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(POWER_NETLIST)
puts "netlist: [file tail $::env(DATABASE)] without [llength $physical] physical masters"
