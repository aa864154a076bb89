# Rancagua-DCR resolver slice: limits from the specification

kind = "block"
kit  = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64    = 4.0
macro_mw.fakeregfile_64x64 = 2.5
macro_mw.fakeram7_64x28    = 1.5
macro_mw.fakeram_32x46     = 1.0

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at the partition's starting utilization of 53%

[[goal]]
figure = "die_area_um2"
max    = 12150

# Release 1.1: clock-tree power and the cells added after synthesis

[[goal]]
figure = "clock_power_mw"
max    = 2.3

[[goal]]
figure = "placed_cells"
max    = 27600
