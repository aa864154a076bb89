# ============================================================================
# abstract.tcl   Slice abstract for the top level
# ============================================================================

read_db $::env(SLICE_DB)

# Every layer that the slice uses is blocked whole, because the top may only
# cross a slice on M7 and above.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

set supplies {}
foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
    }
}
if {[llength $supplies] != 2} {
    error "abstract: expected the supply pins VDD and VSS, found '$supplies'"
}
puts "abstract: [file tail $::env(OUTPUT)] with supply pins $supplies"
