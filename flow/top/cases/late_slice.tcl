# ============================================================================
# late_slice.tcl   Bad case: one slice clocked late behind extra buffers
# ============================================================================

source flow/top/clock_balance.tcl

read_db $::env(INPUT)
set pin [[[ord::get_db_block] findInst u_slice5] findITerm clk]
for {set index 0} {$index < 6} {incr index} {
  clock_balance::insert_ahead $pin BUFx2_ASAP7_75t_R late_slice_$index [expr {$index + 1}]
}
write_db $::env(OUTPUT)
