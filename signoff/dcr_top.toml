# ============================================================================
# dcr_top.toml   Sign-off configuration of the top level
# ============================================================================

include = ["signoff/dcr_top.limits.toml", "signoff/dcr_top_bumps.toml"]
design  = "designs/dcr_top.json"

# axi_clk is clk divided by 2 outside the block and reaches its pin within
# 20 ps of a clk edge, so the two clocks have a fixed phase.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/dcr_top/1_synth.v"
odb   = "build/dcr_top/6_final.odb"
gds   = "build/dcr_top/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcr_top_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/dcr_top_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice
# ----------------------------------------------------------------------------

[[macro]]
name = "dcr_slice"
lef  = "build/slice_views/dcr_slice.lef"
gds  = "build/dcr_slice/6_final.gds"
# One view a corner is read: the late view where setup binds and the early
# view at the fast corner, where hold binds. Flat timing reads the rest.
lib  = { slow = "build/slice_views/dcr_slice_SS_late.lib", typical = "build/slice_views/dcr_slice_TT_late.lib", fast = "build/slice_views/dcr_slice_FF_early.lib" }

# ----------------------------------------------------------------------------
# Macros inside the slice, each with the project's own model
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
model = ["rtl/macro_models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["rtl/macro_models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops become scan flops after placement, where chain 8, its lockup latches and port buffers are added and scan_out[8] loses its tie"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "chain 8 passes a lockup latch where it leaves axi_clk for clk and ends in one, each open while its clock is low"

# Each slice synchronizes rst_n inside its own layout, whose reset scheme the
# slice's own run checks.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_slice*.rst_n"]
reason = "each slice takes the raw rst_n into its own reset synchronizer, which the slice's own sign-off run checks as a reset crossing"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
reason = "each raw reset is asserted asynchronously into the reset synchronizer of its own domain"
