# ============================================================================
# overlapping_macro.tcl   Bad case: a tag macro moved onto its neighbour
# ============================================================================

source flow/common/stage_checks.tcl
read_db $::env(IN)

set tags {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    lappend tags $inst
  }
}
set moved [lindex $tags 0]
set target [[lindex $tags 1] getBBox]
$moved setPlacementStatus PLACED
$moved setLocation [$target xMin] [expr {[$target yMin] + 1000}]
$moved setPlacementStatus FIRM
check_macros {R0 MY}
