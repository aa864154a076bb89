# ============================================================================
# dcr_slice_scan_shift.sdc   Resolver slice, scan shift mode
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 cell libraries

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop shifts, and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view
set typical_only [get_lib_cells {*/fakeram_32x46 */fakeram7_64x28 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written without drivers, because write_timing_model
# counts the clock driver into every arc.
if {![info exists ::env(DCR_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port but the clock, the raw reset and the scan enable takes 2 ns
set timed_inputs [get_ports {tap_valid tap_data[*] desc_ready l1req_ready l1cmp_valid l1cmp_tag[*]
                             bcast_in_* lane_in[*] slice_id[*] scan_in[*]}]
set timed_outputs [all_outputs]
set_input_delay  {*}$outside -max 2000 $timed_inputs
set_input_delay  {*}$outside -min 0    $timed_inputs
set_output_delay {*}$outside -max 2000 $timed_outputs
set_output_delay {*}$outside -min 0    $timed_outputs

# Raw reset, north, within its own bound below
set_input_delay  {*}$outside -max 500  [get_ports rst_n]
set_input_delay  {*}$outside -min 0    [get_ports rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The raw reset is asserted asynchronously and released through the reset
# synchronizer, so only its delay to the synchronizer is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
