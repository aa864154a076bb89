# ============================================================================
# floating_supply.tcl   Bad case: one flop's VDD pin left off the grid
# ============================================================================

source flow/common/stage_checks.tcl
read_db $::env(IN)

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supplies VDD VSS
