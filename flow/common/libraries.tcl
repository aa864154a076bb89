# ============================================================================
# libraries.tcl   Corners, Liberty and parasitics for OpenROAD stages
# ============================================================================

set platform $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Cell libraries go first, so that the session takes their units (ps, fF).
# The macros have only a typical view, which serves both corners under the
# 10% derate of the constraints.
define_corners ss ff
foreach {corner kit_corner} {ss SS ff FF} {
  foreach vt {LVT RVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [glob $platform/lib/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_*.lib]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $platform/lib/$macro.lib
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cell use
# ----------------------------------------------------------------------------

# Called once a design is loaded. DFFHQx4 has no scan twin, and the xp
# cells are barred by the platform.
proc restrict_cells {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */DFFHQx4_* */DFFLQx4_*}]
}
