# ============================================================================
# eco_apply.tcl   Top ECO swaps made on the routed database
# ============================================================================

# The ECO stage times the routed top on extracted parasitics, and extraction
# drops the router's patches from the wires in memory. The swaps that it
# chose are therefore made here, on the routed database as the router left
# it. The flavours of a cell share one layout, so no wire changes.

source flow/common/stage_checks.tcl

read_db $::env(INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set file [open $::env(SWAPS)]
set count 0
while {[gets $file line] >= 0} {
  # Names keep their escaped brackets, so the line is split as text, not
  # read as a list
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 2} {
    error "eco_apply: unreadable line '$line'"
  }
  lassign $fields name cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $name"
  }
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "eco_apply: no cell $cell"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_apply: $cell does not share the outline of [$old getName]"
  }
  if {![$inst swapMaster $master]} {
    error "eco_apply: $name could not take $cell"
  }
  incr count
}
close $file

check_placement -verbose
global_connect
check_supplies VDD VSS
write_db $::env(OUTPUT)
puts "eco_apply: $count swaps made on [file tail $::env(INPUT)]"
