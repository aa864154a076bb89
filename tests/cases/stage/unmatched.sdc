# ============================================================================
# unmatched.sdc   Bad case: an exception on a port the slice lacks
# ============================================================================

source constraints/dcr_slice_func.sdc
set_false_path -from [get_ports tap_strobe]
