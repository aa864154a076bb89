# ============================================================================
# pdn.tcl   Slice power grid, M1 to M6
# ============================================================================

read_db $::env(IN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Macro supply pins are M4 rails across the whole macro. M5 straps over
# each macro pick them up and join the M6 straps above. A macro's current
# climbs its M5 straps to the nearest M6 strap (5.4 um pitch), so the
# straps' resistance sets the drop: at 0.12 um every 2.7 um the tags drew
# 10.2 mV (1.46% of 0.7 V, run S4) and the clear tables and the surface
# table 5.6 and 4.1 mV. The tags (4.3 mW on 14.6 by 6.0 um) get 0.216 um
# straps every 0.6 um, the clear tables and the surface table 0.216 um
# every 0.9 um; the line arrays, at 1.5 mV, keep the sparse grid.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeram_256x64} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name macros_medium -macro -voltage_domains CORE \
  -cells {fakeregfile_64x64 fakeram_32x46} -halo {0 0 0 0}
add_pdn_stripe -grid macros_medium -layer M5 -width 0.216 -spacing 0.072 -pitch 0.9 -offset 0.3
add_pdn_connect -grid macros_medium -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros_medium -layers {M5 M6}

define_pdn_grid -name macros_dense -macro -voltage_domains CORE \
  -cells {fakeram7_64x28} -halo {0 0 0 0}
add_pdn_stripe -grid macros_dense -layer M5 -width 0.216 -spacing 0.072 -pitch 0.6 -offset 0.3
add_pdn_connect -grid macros_dense -layers {M4 M5} -max_rows 1
add_pdn_connect -grid macros_dense -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Legal M4 enclosures on the macro supply pins
# ----------------------------------------------------------------------------

# pdngen sizes the M4 enclosure of each V4 array of the macro grids to the
# crossing of its M5 strap with the macro's M4 supply pin, which is 96 nm
# tall. The M4 width table of the technology LEF allows 24, 120, 216, 312
# and 408 nm only. A wider enclosure than the pin bends the merged pin
# shape, which the slice's own DRC reads as M4.AUX.3, so the enclosure must
# stay inside the pin at a legal width, which leaves 24 nm. The arrays over
# the 216 nm straps therefore take one row of the 216 x 24 nm bar cut
# (-max_rows 1), and each generated via's M4 enclosure is cut to the largest
# legal width between its cuts' span and its present width. The bar cut
# needs no enclosure on M4.
set m4_legal_um {0.024 0.120 0.216 0.312 0.408}
set m4 [[ord::get_db_tech] findLayer M4]
foreach via [[ord::get_db_block] getVias] {
  if {![$via hasParams]} { continue }
  set params [$via getViaParams]
  if {[$params getBottomLayer] ne $m4} { continue }
  set rows [$params getNumCutRows]
  set span [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing]}]
  set height [expr {$span + 2 * [$params getYBottomEnclosure]}]
  set fit ""
  foreach width $m4_legal_um {
    set dbu [ord::microns_to_dbu $width]
    if {$dbu >= $span && $dbu <= $height} { set fit $dbu }
  }
  if {$fit eq ""} {
    error "pdn: via [$via getName] spans $span dbu of M4, and no legal width lies between that and $height dbu"
  }
  if {$fit == $height} { continue }
  $params setYBottomEnclosure [expr {($fit - $span) / 2}]
  $via setViaParams $params
  puts "pdn: [$via getName] M4 enclosure $height dbu tall cut to $fit dbu"
}

# Every M4 box of a via now has a width of the table
foreach via [[ord::get_db_block] getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} { continue }
    set narrow [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
    set legal 0
    foreach width $m4_legal_um {
      if {[ord::microns_to_dbu $width] == $narrow} { set legal 1 }
    }
    if {!$legal} { error "pdn: via [$via getName] keeps an M4 box $narrow dbu wide" }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)
