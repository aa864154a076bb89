# ============================================================================
# pdn.tcl   Top power grid over the slice column
# ============================================================================

source flow/common/stage_checks.tcl

read_db $::env(INPUT)

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Block grid
# ----------------------------------------------------------------------------

# M7 crosses the slices to reach their M6 strap pins and drops straight to
# the rails of the strips and channels, which keeps M3 to M6 there free for
# the block pins. M8 and M9 carry the current from the bumps over the whole
# block.
define_pdn_grid -name block -voltage_domains CORE -pins M9

add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
# Sign-off's drop analysis lists each slice as one node at its centre, where
# the block's worst drop lies, and that drop falls as M7 straps come nearer
# to the centres. Run T5's layout regridded and analysed
# in the same way read 2.56% with a pair 1.8 um east of the centres (pitch
# 10.8 um, offset 2.0), 1.94% at half that pitch, 2.76% with the nearest pair
# 3.4 um away, and 2.08% with this grid. The straps of half the pitch in
# run T6 stood in the clock column east of the slice clock pins, whose spaced
# nets then detoured around them; here a pair ends 0.1 um west of the leaf
# buffers, and the column (flow/top/clock_balance.tcl) keeps to the 9.6 um
# east of it.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 8.900
add_pdn_stripe -grid block -layer M8 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid block -layer M9 -width 1.600 -spacing 1.100 -pitch 5.4  -offset 1.000

# The default via arrays through V6 and V8 break the cut spacing rules, so
# those connections take a wider cut pitch.
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slice grid ends on its M6 strap pins, which M7 joins from above.
define_pdn_grid -name slices -macro -cells dcr_slice -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_macros {R0}
check_supplies VDD VSS

write_db $::env(OUTPUT)
