# ============================================================================
# final.tcl   Top fill, final database, extracted timing and picture
# ============================================================================

source flow/slice/stage_report.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
clock_balance::read_slice_views
start_report $::env(REPORT)

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database, the DEF and the netlist go out before extraction, which
# drops the router's patches.
write_db $::env(OUTPUT)
write_def $::env(DEF)

# The netlist leaves out fill and tap cells, which have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one extraction serves both
# corners and is read into each.
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef -corner ss $::env(SPEF)
read_spef -corner ff $::env(SPEF)

timing_figures
cell_figures
path_reports

set insertion {}
foreach corner {ss ff} {
  dict set insertion $corner [clock_balance::slice_insertion $corner]
}
clock_balance::figures $insertion 0

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The supply straps of M7 to M9 cover the whole block
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution 0.5 $::env(IMAGE)
