# ============================================================================
# stage_report.tcl   Figures of a slice stage after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Report file
# ----------------------------------------------------------------------------

proc start_report {path} {
  set ::stage_report $path
  close [open $path w]
}

proc figure {name value} {
  set line [format "%-28s %s" $name $value]
  set channel [open $::stage_report a]
  puts $channel $line
  close $channel
  puts $line
}

proc append_report {text} {
  set channel [open $::stage_report a]
  puts $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

proc timing_figures {{prefix ""}} {
  figure ${prefix}setup_wns_ss_ps [format %.1f [sta::worst_slack -max -corner ss]]
  figure ${prefix}setup_tns_ss_ps [format %.1f [sta::total_negative_slack -max -corner ss]]
  figure ${prefix}setup_wns_ff_ps [format %.1f [sta::worst_slack -max -corner ff]]
  figure ${prefix}hold_wns_ff_ps  [format %.1f [sta::worst_slack -min -corner ff]]
  figure ${prefix}hold_tns_ff_ps  [format %.1f [sta::total_negative_slack -min -corner ff]]
  figure ${prefix}hold_wns_ss_ps  [format %.1f [sta::worst_slack -min -corner ss]]
  figure ${prefix}hold_tns_ss_ps  [format %.1f [sta::total_negative_slack -min -corner ss]]
}

# Insertion delay and skew of the rising edge at the register clock pins
proc clock_figures {} {
  foreach corner {ss ff} {
    tee -quiet -variable latency [list report_clock_latency -clocks clk -scenes $corner -digits 1]
    append_report $latency
    if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s*([-\d.]+) skew} $latency -> low high skew]} {
      error "clock_figures: no latency in the report of corner $corner"
    }
    figure clock_latency_min_${corner}_ps $low
    figure clock_latency_max_${corner}_ps $high
    figure clock_skew_${corner}_ps        $skew
  }
}

# ----------------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------------

proc cell_figures {} {
  set block [ord::get_db_block]
  set counts [dict create cells 0 slvt 0 flops 0 buffers 0 clock_buffers 0 hold_buffers 0]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
      continue
    }
    set name [$master getName]
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      dict incr counts flops
    }
    if {[string match BUF* $name]} {
      dict incr counts buffers
      if {[string match clkbuf* [$inst getName]]} {
        dict incr counts clock_buffers
      } elseif {[string match hold* [$inst getName]]} {
        dict incr counts hold_buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  figure cells            [dict get $counts cells]
  figure flops            [dict get $counts flops]
  figure buffers          [dict get $counts buffers]
  figure clock_buffers    [dict get $counts clock_buffers]
  figure hold_buffers     [dict get $counts hold_buffers]
  figure slvt_pct         [format %.1f [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  figure cell_area_um2    [format %.1f $cell_area]
  figure utilization_pct  [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

proc path_reports {} {
  sta::with_output_to_variable paths {
    report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
      -fields {fanout cap slew}
    report_checks -path_delay min -scenes ff -group_path_count 5 -endpoint_path_count 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  append_report $paths
}
