# ============================================================================
# dcr_slice_views.sdc   Clock for writing the slice's timing views
# ============================================================================

# The views carry the slice's own arcs only. Uncertainty, derates, port
# budgets and drivers come from the top's constraints, and a driving cell on
# clk here would be counted into every arc of the view.

create_clock -name clk -period 1000 [get_ports clk]

if {$::env(SLICE_CLOCK_PROPAGATED)} {
    set_propagated_clock [get_clocks clk]
}
