# ============================================================================
# global_place.tcl   Slice global placement, timing driven
# ============================================================================

source flow/common/stage_checks.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
restrict_cells

read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M4-M6

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

check_constrained
check_macros {R0 MY}
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_worst_slack -max
report_tns -digits 1
report_design_area

write_db $::env(OUT)
