# Rancagua-DCR top level: limits from the specification

kind = "block"
kit  = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode

[[timing.clock]]
name           = "axi_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, functional mode

[[timing.port]]
name      = "tap_*"
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "l1req_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "l1cmp_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "l2req_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "l2fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name      = "s_axi_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Port budgets, scan shift

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Bench figures

[[goal]]
figure = "bench_tap_rate"
min    = 8.0

[[goal]]
figure = "bench_hit_latency"
max    = 12

# Outline of the column: eight slices at 53%, channels of 12 um at most, logic strip

[[goal]]
figure = "die_area_um2"
max    = 120000

# Release 1.1: clock-tree power and the cells added after synthesis

[[goal]]
figure = "clock_power_mw"
max    = 1.8

[[goal]]
figure = "placed_cells"
max    = 17500
