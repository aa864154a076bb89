# ============================================================================
# place.tcl   Port buffers, placement, repair and timing of the top
# ============================================================================

source flow/common/stage_checks.tcl
source flow/top/clock_balance.tcl

read_db $::env(INPUT)
source flow/common/libraries.tcl
clock_balance::read_slice_views
read_sdc $::env(SDC)

# Flops without a scan twin and the weak x1p and xp sizes stay out of repair
set_dont_use [get_lib_cells {*/DFFHQx4_* */*x1p*_ASAP7_* */*xp*_ASAP7_*}]

set block [ord::get_db_block]
set reports $::env(REPORTS)

check_macros {R0}

# ----------------------------------------------------------------------------
# Constraint check
# ----------------------------------------------------------------------------

# Until the slice's chains are stitched its scan outputs are tied inside, and
# its view has no arc to them. The block's scan outputs behind the column are
# then left out of the check, and the log says so.
set unstitched [expr {![llength [get_timing_edges -to [get_pins {u_slice7/scan_out[0]}]]]}]
sta::with_output_to_variable found {
    check_setup -verbose -unconstrained_endpoints -no_input_delay \
        -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
set faults {}
foreach line [split $found \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    if {$unstitched && [regexp {^scan_out\[[0-7]\]$} $name]} {
        continue
    }
    lappend faults $name
}
if {$unstitched} {
    puts "place: the slice view has no scan arcs, scan_out\[0\] to scan_out\[7\] not checked"
}
if {[llength $faults]} {
    puts $found
    error "place: check_setup is not clean"
}
puts "place: check_setup is clean"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Case analysis holds the scan enable, and the resizer then neither buffers
# its port nor repairs its net, which reaches every slice. Both are done with
# the enable free, because the net does switch between the modes.
proc with_scan_enable_free {script} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $script
    set_case_analysis 0 [get_ports scan_en]
}

# One buffer for every port that switches
with_scan_enable_free {
    buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind for the slice numbers and the
# lanes into slice 7. Each load gets its own, next to the slice pin.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    expr {[string match TIE* $name] ? $name : [continue]}
}]] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$master/$port] 0]
}

# ----------------------------------------------------------------------------
# North strip
# ----------------------------------------------------------------------------

# The strip is the row band along the north edge. The top logic is held in it
# by a region, while the port and tie cells stay in the channels beside the
# pins they serve. Without the region the global placer pushes cells across
# the slices into distant channels and does not converge.
set die [$block getDieArea]
set bands [lsort -integer -decreasing -index 3 [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set strip_top [lindex $bands 0 3]
set strip_bottom $strip_top
foreach band $bands {
    if {[lindex $band 3] < $strip_bottom} {
        break
    }
    set strip_bottom [lindex $band 1]
}

set region [odb::dbRegion_create $block north_strip]
odb::dbBox_create $region [$die xMin] $strip_bottom [$die xMax] $strip_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region top_logic]

# Cells already placed (port buffers and tie cells) are held where they
# stand unless one of their nets reaches the top logic.
set unplaced [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        dict set unplaced $inst 1
    }
}

set fixed_cells {}
set strip_cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set in_strip [dict exists $unplaced $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$in_strip || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $unplaced [$other getInst]]} {
                set in_strip 1
                break
            }
        }
    }
    if {$in_strip} {
        set x [expr {[$die xMin] + ($strip_cells * 7919) % [$die dx]}]
        $inst setLocation $x [expr {($strip_bottom + $strip_top) / 2}]
        $inst setPlacementStatus PLACED
        $group addInst $inst
        incr strip_cells
    } else {
        lappend fixed_cells $inst
        $inst setPlacementStatus FIRM
    }
}
puts "place: $strip_cells cells in the north strip from [expr {$strip_bottom / 1000.0}] um,\
      [llength $fixed_cells] port and tie cells held"

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -skip_initial_place -density $::env(TOP_DENSITY) \
    -pad_left 1 -pad_right 1
foreach inst $fixed_cells {
    $inst setPlacementStatus PLACED
}

# The region goes once the strip is placed. Repair buffers join no group, and
# the legalizer would move them out of it, away from the nets they serve.
odb::dbRegion_destroy $region
detailed_placement
estimate_parasitics -placement
with_scan_enable_free {
    repair_design -slew_margin 20
}
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold is repaired after the clock tree, once the skew is known.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20

with_scan_enable_free {
    repair_design -slew_margin 20
}
detailed_placement

check_placement -verbose
global_connect
check_supplies VDD VSS

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -path_delay max -corner ss -group_path_count 5 \
    -fields {slew capacitance fanout} -digits 1 > $reports/5_place_setup_ss.txt
report_checks -path_delay min -corner ff -group_path_count 5 \
    -digits 1 > $reports/5_place_hold_ff.txt
report_checks -path_delay min -corner ss -group_path_count 5 \
    -digits 1 > $reports/5_place_hold_ss.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/5_place_electrical.txt

set cells 0
set port_buffers 0
set slvt_cells 0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt_cells
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    if {[regexp {^(input|output)\d+$} [$inst getName]]} {
        incr port_buffers
    }
}
set micron [$block getDbUnitsPerMicron]

set summary [open $reports/5_place_summary.txt w]
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach side {max min} check {setup hold} {
        puts $summary [format "%-3s %-5s WNS %8.1f ps  TNS %10.1f ps" $corner $check \
            [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
}
puts $summary [format "cells %d, port buffers %d, SLVT %.1f%%, cell area %.1f um2" \
    $cells $port_buffers [expr {100.0 * $slvt_cells / $cells}] \
    [expr {double($area) / $micron / $micron}]]
close $summary

# The supply straps of M7 to M9 cover the whole block, so the picture leaves
# them out.
save_image -resolution 0.5 -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(IMAGE)

write_db $::env(OUTPUT)
