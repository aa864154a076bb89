# ============================================================================
# dcr_top_views.sdc   Clocks for writing the block's timing views
# ============================================================================

# The views carry the block's own arcs only, as the slice's views do, so the
# chip's constraints give uncertainty, derates, budgets and drivers.

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_propagated_clock [all_clocks]
