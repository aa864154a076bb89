# ============================================================================
# flat_timing.tcl   Top timing at one corner, flat or on slice views
# ============================================================================

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

foreach name {MODE CORNER PLATFORM_DIR SDC TOP_NETLIST TOP_SPEF OUTPUT REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    set found [glob -nocomplain $platform/lib/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib]
    if {[llength $found] != 1} {
      fail "expected one $family $vt $corner library, found [llength $found]"
    }
    read_liberty $found
  }
}
if {$mode eq "flat"} {
  foreach library $::env(MACRO_LIBERTY) {
    if {![file exists $library]} {
      fail "Liberty $library does not exist"
    }
    read_liberty $library
  }
} else {
  lassign $::env(VIEW) early late
  foreach {side library} [list -min $early -max $late] {
    if {![file exists $library]} {
      fail "Liberty $library does not exist"
    }
    read_liberty $side $library
  }
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

set netlists [list $::env(TOP_NETLIST)]
set spefs [list $::env(TOP_SPEF)]
if {$mode eq "flat"} {
  set netlists [linsert $netlists 0 $::env(SLICE_NETLIST)]
  lappend spefs $::env(SLICE_SPEF)
}
foreach path [concat $netlists $spefs] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}
foreach netlist $netlists {
  read_verilog $netlist
}
link_design dcr_top

set slices [get_cells -filter "ref_name == dcr_slice" *]
if {[llength $slices] == 0} {
  fail "dcr_top holds no dcr_slice instance"
}
read_spef $::env(TOP_SPEF)
if {$mode eq "flat"} {
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's constraints derate cells and nets by 5%. Flat, the macros inside
# the slices have only a typical view and take 10%, as in the slice's own
# constraints. Ideal clocks serve only trials on a top without a tree.
set ::clock_tree_built [expr {![info exists ::env(IDEAL_CLOCKS)] || $::env(IDEAL_CLOCKS) ne "1"}]
read_sdc $::env(SDC)
if {$mode eq "flat"} {
  set typical_only [get_lib_cells -quiet {*/fakeram_32x46 */fakeram7_64x28 */fakeram_256x64 */fakeregfile_64x64}]
  if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late 1.10 -cell_delay $typical_only
  }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set output [open $::env(OUTPUT) w]
puts $output "slices\t[llength $slices]"
puts $output "instances\t[llength [get_cells -hierarchical *]]"
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack at $corner"
  }
  puts $output [format "%s\t%.2f\t%.2f" $check $worst $total]
}
puts $output "end"
close $output

sta::with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
set report [open $::env(REPORT) w]
puts $report $paths
close $report
puts "flat_timing: $mode at $corner done"
