# ============================================================================
# views.tcl   Block hand-off timing view for one corner
# ============================================================================

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.

set corner $::env(CORNER)
source flow/common/extracted.tcl

read_db $::env(TOP_DB)
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_sdc $::env(VIEWS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_extracted_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(OUTPUT)

write_timing_model -library_name dcr_top_$corner -cell_name dcr_top $::env(OUTPUT)
puts "views: dcr_top_$corner from [file tail $::env(TOP_DB)], extracted"
