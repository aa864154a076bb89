# ============================================================================
# unconstrained.sdc   Bad case: inputs timed, outputs left free
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [delete_from_list [all_inputs] [get_ports clk]]
