# ============================================================================
# synth.tcl   Yosys synthesis of one level on ASAP7
# ============================================================================

yosys -import

set design     $::env(DESIGN)
set platform   $::env(PLATFORM_DIR)
set netlist    $::env(NETLIST)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Flops and ties come from the LVT library, and ABC maps logic onto LVT and
# RVT. SLVT is left to timing repair after placement, because the
# specification caps it at 25% of the cells. The clock gates are the RTL's.
set cell_libs {}
foreach vt {LVT RVT} {
  foreach family {SEQ INVBUF SIMPLE AO OA} {
    lappend cell_libs {*}[glob $platform/lib/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib]
  }
}
set flop_lib [glob $platform/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $platform/lib/$macro.lib
}

# DFFHQx4 has no scan twin, and the xp cells are the platform's own bar.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# White boxes give the cell functions that the hierarchy cost needs
foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -unit_delay -wb \
    -ignore_miss_func -ignore_buses $lib
}

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------

set slang_args [list --top $design --keep-hierarchy --ignore-assertions \
  --threads $::env(THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A black box keeps the parameters that elaboration resolved on its instances,
# which a netlist reader cannot take. The hardened block has no override.
foreach module $::env(BLACKBOXES) {
  setparam -unset ROB_DEPTH t:$module
}
opt_clean -purge

# Register arrays (the ROB's entry states) become flip-flops word by word
# here, before the coarse memory passes can widen or transpose them. Each
# flip-flop then keeps the RTL's name, state[31][0] for bit 0 of entry 31,
# which the comparison of the final netlist with the RTL pairs by name.
yosys proc
memory_collect
memory_map
opt_clean

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------

# Units above KEEP_COST NAND2 equivalents keep their boundary, so ABC works on
# one unit at a time and register names keep their unit's prefix. Smaller
# modules are flattened into their parent.
synth -top $design -run :fine

cellmatch -derive_luts =A:liberty_cell
set nand2_area 0
foreach cell [tee -q -s result.string select -list-mod =*/a:lut=4'b0111 %m] {
  if {[rtlil::has_attr -mod $cell area]} {
    set area [rtlil::get_attr -string -mod $cell area]
    if {$nand2_area == 0 || $area < $nand2_area} {
      set nand2_area $area
    }
  }
}
if {$nand2_area == 0} {
  error "no NAND2 found in the Liberty files"
}
foreach cell [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
  set area [rtlil::get_attr -mod -string $cell area]
  rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {int($area / $nand2_area)}]
}
foreach module $::env(BLACKBOXES) {
  rtlil::set_attr -mod -uint $module gate_cost_equivalent 0
}
keep_hierarchy -min_cost $::env(KEEP_COST)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $design -flatten -run coarse:fine
synth -top $design -noabc -run fine:
chformal -remove
delete t:\$print
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $report_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraints -D $::env(CLOCK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
select -assert-none t:DFFHQx4_ASAP7_75t_* t:DFFLQx4_ASAP7_75t_*

write_verilog -noexpr -noattr -nohex -nodec $netlist
