# ============================================================================
# dcr_slice_func.sdc   Resolver slice, functional mode
# ============================================================================

# Times in ps and loads in fF, as in the ASAP7 cell libraries

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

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

# The ports that face the block's own pins (tap, descriptor and fetch) also
# carry the top's share of the path: the block's port buffer and the wire to
# the slice pin (about 45 ps at SS), and the early and late derates on the
# top's clock tree ahead of the slice's clock pin, which the block's budget,
# counted from the mean arrival over every register, does not share with the
# slice's registers (about 65 ps at SS, with the spread of the slice clock
# pins). Flat timing of run T7 lost 108 ps of setup and 11 ps of hold on these
# paths against the slice alone. The block's budgets below are widened by
# 130 ps (late) and 20 ps (early) here; neighbour and reset ports keep
# theirs.

# Tap port, west
set_input_delay  {*}$outside -max 480 [get_ports {tap_valid tap_data[*]}]
set_input_delay  {*}$outside -min -20 [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$outside -max 480 [get_ports tap_ready]
set_output_delay {*}$outside -min -20 [get_ports tap_ready]

# Descriptor port, east
set_output_delay {*}$outside -max 530 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$outside -max 530 [get_ports desc_ready]
set_input_delay  {*}$outside -min -20 [get_ports desc_ready]

# Fetch request and completion ports, east
set_output_delay {*}$outside -max 580 [get_ports {l1req_valid l1req_data[*]}]
set_output_delay {*}$outside -min -20 [get_ports {l1req_valid l1req_data[*]}]
set_input_delay  {*}$outside -max 580 [get_ports {l1req_ready l1cmp_valid l1cmp_tag[*]}]
set_input_delay  {*}$outside -min -20 [get_ports {l1req_ready l1cmp_valid l1cmp_tag[*]}]

# Broadcast and lanes, between neighbouring slices. Both ends are registers,
# so each slice takes half the cycle.
set neighbour_in  [get_ports {bcast_in_* lane_in[*] slice_id[*] scan_in[*]}]
set neighbour_out [get_ports {bcast_out_* lane_out[*]}]
set_input_delay  {*}$outside -max 500 $neighbour_in
set_input_delay  {*}$outside -min 0   $neighbour_in
set_output_delay {*}$outside -max 500 $neighbour_out
set_output_delay {*}$outside -min 0   $neighbour_out

# Raw reset, north
set_input_delay  {*}$outside -max 500 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The raw reset is asserted asynchronously and released through the reset
# synchronizer, so only its delay to the synchronizer is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The scan outputs carry no functional data, and their lockup latches launch
# on the falling edge. They keep the neighbours' budget, so that every output
# has one, and are then cut. Until the chains are stitched the outputs are
# tied low and there is no latch, so the exception would match nothing.
if {[llength [get_cells -quiet -filter "ref_name =~ DLLx*" *]]} {
  set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
  set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
  set_false_path -to [get_ports {scan_out[*]}]
}
