# ============================================================================
# dcr_top_func.sdc   Functional-mode constraints of the top level
# ============================================================================

# Times in ps and loads in fF, the units of the ASAP7 Liberty files.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]

# axi_clk is clk divided by 2 outside the block. Its rising edge reaches the
# pin up to 20 ps before or after the clk edge it follows.
set_clock_latency -source -early -20 [get_clocks axi_clk]
set_clock_latency -source -late   20 [get_clocks axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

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

proc set_port_budget {clock budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock -max $budget $inputs
        set_input_delay {*}$clock -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $budget $outputs
        set_output_delay {*}$clock -min 0       $outputs
    }
}

set core_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# Taps, west edge
set_port_budget $core_clock 350 \
    [get_ports {tap_valid[*] tap_data[*]}] \
    [get_ports {tap_ready[*]}]

# Descriptors, east edge
set_port_budget $core_clock 400 \
    [get_ports {desc_ready[*]}] \
    [get_ports {desc_valid[*] desc_data[*]}]

# Fetch requests and completions, east edge
set_port_budget $core_clock 450 \
    [get_ports {l1req_ready[*]}] \
    [get_ports {l1req_valid[*] l1req_data[*]}]
set_port_budget $core_clock 450 \
    [get_ports {l1cmp_valid[*] l1cmp_tag[*]}] \
    {}

# Metadata fill, north edge
set_port_budget $core_clock 550 \
    [get_ports {l2req_ready}] \
    [get_ports {l2req_valid l2req_addr[*] l2req_id[*]}]
set_port_budget $core_clock 550 \
    [get_ports {l2fill_valid l2fill_id[*] l2fill_addr[*] l2fill_data[*]}] \
    [get_ports {l2fill_ready}]

# Register port, north edge
set_port_budget $register_clock 1000 \
    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                s_axi_rready}] \
    [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]

# Scan chains
set_port_budget $core_clock 500 \
    [get_ports {scan_in[*]}] \
    [get_ports {scan_out[*]}]

# Raw resets. Their budgets count from the clock edge at its pin, not from
# the registers' mean arrival, because the bound below is a time from the pin.
set_input_delay -clock clk     -max 500 [get_ports rst_n]
set_input_delay -clock clk     -min 0   [get_ports rst_n]
set_input_delay -clock axi_clk -max 500 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0   [get_ports axi_rst_n]

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The raw resets are asserted asynchronously and released through the reset
# synchronizers of the top and of every slice. Their paths are bounded by a
# maximum delay in place of a clock edge, and no hold check applies. Each
# bound counts from the port budget of 500 ps above. A synchronizer acts at
# the third edge after the raw reset reaches it: two aligning stages, then
# the domain's registers. A fall just before an edge must therefore arrive
# before the next edge, for every flop to enter reset within four edges, and
# a rise just after an edge before the next one, for tap_ready to rise after
# the fifth edge. rst_n thus has one clk cycle, 1.0 ns less the recovery
# time, from the pin to every synchronizer. axi_rst_n keeps its four edges
# with 1.5 ns less the recovery time, inside its 2.0 ns cycle.
set_max_delay 1500 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan outputs carry no functional data, and the lockup latch ahead of each
# one launches on the falling edge.
set_false_path -to [get_ports {scan_out[*]}]
