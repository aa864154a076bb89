# ============================================================================
# unextracted.tcl   Bad case: views written from a database without wires
# ============================================================================

# The top after its clock tree has no signal wires to extract, so
# read_extracted_parasitics must stop rather than leave the timer without
# parasitics.
source flow/common/extracted.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
read_liberty -corner ss $::env(SLICE_SLOW)
read_liberty -corner ff $::env(SLICE_FAST)
read_extracted_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(OUTPUT)
