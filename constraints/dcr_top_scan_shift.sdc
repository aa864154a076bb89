# ============================================================================
# dcr_top_scan_shift.sdc   Scan-shift constraints of the top level
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

# Both clocks come from one source during shift, and axi_clk still reaches
# its pin up to 20 ps before or after clk.
set_clock_latency -source -early -20 [get_clocks axi_clk]
set_clock_latency -source -late   20 [get_clocks axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Environment and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slice views carry no transition limit, so the cell library's default
# is applied to the whole design, slice pins included.
set_max_transition 320 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

set core_inputs    [get_ports {tap_valid[*] tap_data[*] desc_ready[*]
                               l1req_ready[*] l1cmp_valid[*] l1cmp_tag[*]
                               l2req_ready l2fill_valid l2fill_id[*]
                               l2fill_addr[*] l2fill_data[*] scan_in[*]}]
set core_outputs   [get_ports {tap_ready[*] desc_valid[*] desc_data[*]
                               l1req_valid[*] l1req_data[*] l2req_valid
                               l2req_addr[*] l2req_id[*] l2fill_ready
                               scan_out[*]}]

# Core ports and scan chains
set_input_delay  {*}$core_clock -max 2000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# Register port
set register_inputs  [get_ports {s_axi_*} -filter "direction == input"]
set register_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay  {*}$register_clock -max 2000 $register_inputs
set_input_delay  {*}$register_clock -min 0    $register_inputs
set_output_delay {*}$register_clock -max 2000 $register_outputs
set_output_delay {*}$register_clock -min 0    $register_outputs

# Raw resets, from the clock edge at its pin as in functional mode
set_input_delay  -clock clk     -max 2000 [get_ports rst_n]
set_input_delay  -clock clk     -min 0    [get_ports rst_n]
set_input_delay  -clock axi_clk -max 2000 [get_ports axi_rst_n]
set_input_delay  -clock axi_clk -min 0    [get_ports axi_rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The raw resets are asserted asynchronously and released through the reset
# synchronizers of the top and of every slice. Their paths are bounded by a
# maximum delay in place of a clock edge, and no hold check applies. Each
# bound leaves the wire the same time beyond the port budget as in
# functional mode: 1.0 ns for rst_n and 1.5 ns for axi_rst_n.
set_max_delay 3000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 3500 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
