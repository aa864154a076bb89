.. ============================================================================
.. t22_t23_top.rst   Runs T22 and T23, the top on the corrected slice views
.. ============================================================================

=====================================================
Runs T22 and T23: the top on the corrected views
=====================================================

1 Purpose
=========

After run T21 the view generator was found to keep a net's reduced
parasitics when only the load on its port changed (``t20_t21_top.rst``,
section 4). The slice's views made with the fix differ from those that run
T21 read by up to 1.5 ps, so the top had to run again from placement.

Run T22 is that run. It was made as the intended release run of release
1.2: one ``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean checkout
of commit ``ab17730`` with an empty build folder, beside the lock's
folder. It rebuilt the slice from synthesis, and the slice repeated run
S12 exactly (every stage figure, the ECO's 11 swaps and sign-off's
record). The top is new. Both levels ended in SIGNOFF PASS, and one project
script failed, so release 1.2 was not made from it.

Run T23 is run T22 with the ECO stage changed (section 4), from run T22's
routed database, in a development build folder copied from the release
run's, at 8 threads.

2 Run T22
=========

The top's stages, from the flow's reports (ps, slack on the slice views):

::

    5_place  cells 15014, port buffers 2607, SLVT 1.9%, cell area 1949.1 um2
    6_2_cts  setup_wns_ss_ps  20.0   hold_wns_ff_ps   9.6   hold_buffers  351
    6_3_grt  setup_wns_ss_ps   4.7   hold_wns_ff_ps  10.0   hold_buffers  371   route_usage_pct 8.22, overflow 0
    6_4_route  0 violations after 13 iterations, 44 min 22 s on 8 threads (peak 20.8 GB)
    6_final  setup_wns_ss_ps  10.7   hold_wns_ff_ps   7.0   slice_pin_skew_ff_ps  20.8

The routed ECO chose three clock tree swaps in advance, and refused the
third on hold:

::

    eco: swap of clkbuf_slice_even to BUFx12_ASAP7_75t_SL refused, setup 15.7 ps, hold 6.7 ps
    eco: trees 25.0 ps from the slices and each other, 17.8 ps predicted for 3 swaps, 20.8 ps after the 2 kept
    eco: hold pass 0, 6 endpoints under 8 ps at FF and SS, 2 cells slowed

The run took 2 h 57 min (``runs/signoff_t22_release.txt`` holds its
verdict lines). Its top views were measured by separate ``make`` runs of
the same targets in the same checkout, started beside the top's
``signoff`` with fewer threads a session, and its Liberty check was held
until they were written; the run then took them as current.
``signoff`` on both levels ended in SIGNOFF PASS (``dcr_slice``: 29 passed;
``dcr_top``: 30 passed, record 23 of 23 against run T21's figures), and
``signoff run --release`` on the slice, in the same checkout, also ended
in SIGNOFF PASS (29 passed). Of the eleven project scripts,
``make clock-check-top`` failed at FF:

::

    slice clock pins, spread                          20.8     20  FAIL
    column and top registers, spread                  21.5     20  FAIL

At SS both spreads were 15.8 ps. Flat timing passed, with setup +10.7 ps
at SS, hold +6.5 ps at FF and +12.8 ps at TT.

3 Cause
=======

The slice clock pins stood 4.2 ps apart at FF after the tree stage and
13.4 ps (the worst balance figure) after the global route, and 24.0 ps once
routed and extracted. The ECO's tree swaps are its only means of trimming
that drift. It chose all of its swaps in advance, on the sum of each
swap's change of the arrivals, and then made them in order, refusing each
that took hold under its floor of 7 ps. A refused swap left the error where
the plan had counted on it falling, and no other swap was tried in its
place. Its error also took the slice pins' spread and each register tree's
offset from the slices' mean, but not the spread of the slice registers
and both trees' means together, which the clock check bounds: at FF the
``axi_clk`` registers' mean lay 0.5 ps under the earliest slice's
registers, so the check read 21.5 ps where the ECO read 20.8.

4 Fix
=====

The ECO (``flow/top/eco.tcl``) now makes one tree swap at a time, the one
that leaves the smallest error from the arrivals as they stand, keeps it
only while setup and hold stay at their floors, and after a refusal drops
that swap and chooses again. Its error counts the spread of the slice
registers with both register trees' means at each corner. The floors (5 ps
of setup, 7 ps of hold) and the hold passes are unchanged (design
specification, section 7.3).

5 Run T23
=========

Run T23 starts from run T22's routed database (``6_4_route.odb``), so
its stages up to the detailed route are run T22's. The ECO at 8 threads
gave the same swaps as a trial at 4 threads:

::

    eco: swap of clkbuf_axi_feed_0 to BUFx12_ASAP7_75t_R kept, trees 24.0 ps apart, setup 6.3 ps, hold 7.7 ps
    eco: swap of clkbuf_slice_even to BUFx12_ASAP7_75t_SL refused, setup 15.7 ps, hold 6.7 ps
    eco: swap of clkbuf_slice_branch_2 to BUFx12_ASAP7_75t_SL kept, trees 20.8 ps apart, setup 10.7 ps, hold 7.0 ps
    eco: swap of clkbuf_slice_repeat_4 to BUFx12_ASAP7_75t_SL kept, trees 18.1 ps apart, setup 10.7 ps, hold 7.1 ps
    eco: trees 27.0 ps from the slices and each other, 18.1 ps after 3 swaps kept and 1 refused
    eco: hold pass 0, 6 endpoints under 8 ps at FF and SS, 2 cells slowed

The start error reads 27.0 ps where run T22's read 25.0, since it now
counts the joint spread of the slice registers and both trees' means. The
figures are listed below. Slack is the flow's extracted timing on the
slice views, flat timing is ``make flat-timing``, the spreads are ``make
clock-check-top``, and the rest comes from ``signoff``.

==============================================  ==========  ==========  ==========
Figure                                          T21         T22         T23
==============================================  ==========  ==========  ==========
Setup at SS, tree stage (ps)                    +20.3       +20.0       +20.0
Setup at SS, global route (ps)                  +5.0        +4.7        +4.7
Hold at FF, global route (ps)                   +9.9        +10.0       +10.0
Setup at SS (ps)                                +14.6       +10.7       +10.7
Hold at FF (ps)                                 +6.9        +7.0        +7.1
Flat setup at SS (ps)                           +14.3       +10.7       +10.7
Flat hold at FF (ps)                            +6.8        +6.5        +6.6
Flat hold at TT (ps)                            +13.2       +12.8       +12.8
Slice clock pins, spread at SS, FF (ps)         9.7, 17.8   15.8, 20.8  15.8, 18.1
Column and top registers, spread at FF (ps)     18.0        21.5        18.6
``axi_clk`` against the slice registers, FF     --          -9.2        -8.8
Hold buffers (flow count, global route)         371         371         371
Cells, flow count                               16,310      16,306      16,306
Placed cells (``signoff``)                      16,594      16,590      16,590
Clock power (mW, ``signoff``)                   1.74        1.73        1.73
==============================================  ==========  ==========  ==========

Setup at SS falls from +14.6 ps in run T21 to +10.7 ps: the global route
repairs to its margin of 5 ps in both runs, and the routed result lands
within a few picoseconds of it either way. Both flat margins stay above
the block's 10 and 5 ps.

``signoff`` on run T23, with ``--record``, ended in SIGNOFF PASS
(``runs/signoff_t23_top.txt``) and wrote its figures to
``runs/signoff.csv``: setup +11.0 ps at SS, hold +7.1 ps at FF, clock power
1.73 mW, 16,590 placed cells, clock pin slew 47.8 ps at TT and 2.17% of
static drop on the worst rail.

::

    SIGNOFF PASS dcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``signoff run --release`` on run T23, in the same development build
folder and after the record was written, also ended in SIGNOFF PASS, its
record check comparing with run T23's own figures:

::

    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make liberty-check`` on run T22's views failed on 70 rows, all of the
block's views and all at ports whose paths cross a slice's edge (``desc``,
``l1req``, ``l1cmp``, ``tap``, and the resets), up to +44.8 ps
(``l1req`` output setup at SS) and -26.3 ps (``desc`` output hold at SS).
The slice's views and the top's own ports (``l2fill``, ``l2req``,
``s_axi``, ``scan``) lay within +0.9 and -1.2 ps. The generator read the
top's SPEF again for each load, and that reading leaves each net that
crosses into a slice without the slice's part of its wire: on the small
block of the Liberty cases, ``ready_out[0]`` lost its wire capacitance
(0.1332 fF) after the top's SPEF was read again alone. The generator now
reads the slices' SPEF again with the top's (commit ``bd949e0``). The
slice's views, which read no instance SPEF, came out the same to the byte.

On run T23's views, measured with the fixed generator, the check passed:

::

    PASS liberty_check: 342 port and pin rows and 18 clock tree paths within bounds at SS, TT, FF in func, scan_shift

Every row lies within +0.9 and -1.2 ps, and the clock tree paths within
+0.5 and +1.5 ps (design specification, section 10.9, results). The
other ten project scripts passed on run T23, each run alone with
``make``.

6 Not done
==========

Run T23 was not made as a release run: its stages before the ECO, and
the slice, come from the release run of commit ``ab17730``, copied into a
development build folder, and the slice's ``signoff`` was run again there
so that the top's ``levels`` check finds a run of the slice of its own. A
first ``signoff`` of run T23 beside six view measurements lost its
``routing`` check to the machine's memory (``openroad exited with -9``),
and found no slice run of its own (``levels``). The figures that it wrote
with ``--record`` were discarded, and the top's ``signoff`` was run again,
beside the Liberty check alone. The small
Liberty cases do not show the fault of the generator's SPEF reading by a
figure, since their boundary nets carry well under a femtofarad; no check
of the generator's own reading was added. Release 1.2's release run, from
a clean checkout of a commit with both fixes, was not started in this
work.
