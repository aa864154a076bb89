# ============================================================================
# check_sdc.tcl   Reads a case's constraints and checks them
# ============================================================================

source flow/common/stage_checks.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
read_sdc $::env(SDC)
check_constrained
