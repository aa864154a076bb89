# ============================================================================
# views.tcl   Slice timing view for one corner
# ============================================================================

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.

set corner $::env(CORNER)
source flow/common/extracted.tcl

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
    read_extracted_parasitics $::env(PLATFORM_DIR)/rcx_patterns.rules $::env(OUTPUT)
} else {
    # As in the slice's clock-tree stage: the platform's clock wire of
    # 51 ohm/um put the early views' insertion about 90 ps above the routed
    # slice's views as they were then written, without parasitics.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Register insertion
# ----------------------------------------------------------------------------

# The top balances its registers to the mean arrival at the slice
# registers. The view's clock tree paths give only the earliest and the
# latest register, and their midpoint lay 4.8 ps above the mean at FF in
# the release 1.0 slice, so the mean is written beside the view.
source /opt/signoff/sdc.tcl
set stream [open $::env(INSERTION) w]
puts $stream [format %.2f [mean_clock_arrival clk]]
close $stream

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------

write_timing_model -library_name dcr_slice_$corner -cell_name dcr_slice \
    $::env(OUTPUT)
puts "views: dcr_slice_$corner from [file tail $::env(SLICE_DB)],\
      [expr {$routed ? "extracted" : "placement estimate"}], mean register insertion\
      [format %.1f [mean_clock_arrival clk]] ps"
