# ============================================================================
# views.tcl   Slice timing view for one corner
# ============================================================================

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.

set corner $::env(CORNER)

read_db $::env(SLICE_DB)
foreach library $::env(LIBERTY) {
    read_liberty $library
}

# scan_en stays free so that the view keeps both the functional and the
# shift arcs, which the top's two modes select by case analysis.
read_sdc $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # extract_parasitics alone leaves the timer without wires: the views of
    # runs S4 and S5 were written so, which put the slice's clock tree paths
    # at 158 to 185 ps at SS against 208 to 241 ps with its parasitics read
    # (29,374 drivers unannotated). The extracted parasitics are written and
    # read back; 14 drivers of run S5's slice stay without them (nets with no
    # wire), and more than 100 stop the view.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(OUTPUT).spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    sta::with_output_to_variable annotation_report {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation_report -> unannotated]} {
        error "views: no parasitic annotation report"
    }
    # Drivers of nets without wire, such as tie cells on a pin, stay unannotated
    puts "views: $unannotated drivers without parasitics"
    if {$unannotated > 100} {
        error "views: $unannotated drivers without parasitics"
    }
} else {
    # As in the slice's clock-tree stage: the platform's clock wire of
    # 51 ohm/um put the early views' insertion about 90 ps above the routed
    # slice's views as they were then written, without parasitics.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name dcr_slice_$corner -cell_name dcr_slice \
    $::env(OUTPUT)
puts "views: dcr_slice_$corner from [file tail $::env(SLICE_DB)],\
      [expr {$routed ? "extracted" : "placement estimate"}]"
