# ============================================================================
# dcr_slice.toml   Sign-off configuration of the resolver slice
# ============================================================================

include = "signoff/dcr_slice.limits.toml"
design  = "designs/dcr_slice.json"

[files]
synth = "build/dcr_slice/1_synth.v"
odb   = "build/dcr_slice/6_final.odb"
gds   = "build/dcr_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dcr_slice_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/dcr_slice_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------

# The block's budgets hold at the slice's own ports. Broadcast, lanes and the
# other ports between neighbours take half the cycle on each side.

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
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["scan_shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Macros, each with the project's own model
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
reason = "plain flops become scan flops after synthesis, and the chains, their lockup latches and port buffers are added after placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that opens on the falling edge"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "the raw core reset is asserted asynchronously into the slice's reset synchronizer"
