# ============================================================================
# final.tcl   Slice fill, final database, extracted timing and picture
# ============================================================================

source flow/slice/stage_report.tcl
read_db $::env(IN)
source flow/common/libraries.tcl
set_thread_count $::env(THREADS)
start_report $::env(REPORT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and the DEF go out before extraction, which drops the
# router's patches.
write_db $::env(OUT)
write_def $::env(DEF)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

timing_figures
clock_figures
cell_figures
path_reports

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The supply straps hide the cells at this size
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1600 $::env(IMAGE)
