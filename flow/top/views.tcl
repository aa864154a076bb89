# ============================================================================
# views.tcl   Block hand-off timing view for one corner
# ============================================================================

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.

set corner $::env(CORNER)

read_db $::env(TOP_DB)
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name dcr_top_$corner -cell_name dcr_top $::env(OUTPUT)
puts "views: dcr_top_$corner from [file tail $::env(TOP_DB)], extracted"
