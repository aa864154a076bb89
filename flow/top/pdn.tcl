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
# M7 stands at half the M8 and M9 pitch. At 10.8 um the drop to the slices
# read 2.56% at sign-off (run T5), the slices' current entering through the
# M6-M7 vias of too few straps; the same layout with the M7 straps of this
# pitch read 1.94%.
add_pdn_stripe -grid block -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.000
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
