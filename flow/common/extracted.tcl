# ============================================================================
# extracted.tcl   Extracted parasitics for the timer, for writing views
# ============================================================================

# extract_parasitics alone leaves OpenSTA without wires: the slice views of
# runs S4 and S5 were written so (29,374 drivers unannotated), which put the
# slice's clock tree paths at 158 to 185 ps at SS against 208 to 241 ps with
# its parasitics read. The extracted parasitics are written beside OUTPUT,
# read back and deleted. Drivers of nets without wire stay unannotated: 14 in
# run S5's slice, and 393 in run T7's top, the outputs of the slices that the
# top leaves open. More than max_share of the nets' count stops the session.
proc read_extracted_parasitics {rules output {max_share 0.05}} {
  extract_parasitics -ext_model_file $rules
  set spef $output.spef
  file delete $spef
  write_spef $spef
  if {![file exists $spef]} {
    error "extracted: no parasitics were extracted"
  }
  read_spef $spef
  file delete $spef
  sta::with_output_to_variable report {report_parasitic_annotation}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "extracted: no parasitic annotation report"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  set limit [expr {int($max_share * $nets)}]
  puts "extracted: $unannotated drivers without parasitics, of $nets nets"
  if {$unannotated > $limit} {
    error "extracted: $unannotated drivers without parasitics, more than $limit"
  }
  return $unannotated
}
