.. ============================================================================
.. t19_top.rst   Run T19, top leaves and slice output hold
.. ============================================================================

=================================================
Run T19: top leaves of 40 and slice output hold
=================================================

1 Cause
=======

Run T18 failed sign-off's clocks check on a clock pin slew of 66.3 ps at TT
(limit 60 ps) on leaves of 50 registers, and missed two of the block's own
bounds: flat hold at FF was +2.0 ps against the margin of 5 ps, and the
slice clock pins spread 21.1 ps at FF against 20 ps (``runs/t13_t18_top.rst``).

The flat hold lay on ``lane_out`` of ``u_slice0`` into the fill arbiter's
``held_address`` registers. The slice view keeps the late clock-to-output
arc alone, and the 58 top endpoints under 60 ps of hold at FF that a slice
output launches read 4.0 to 4.9 ps better on the views than flat. The same
paths held back the pin spread, because the routed ECO refused the swap
that speeds up the even slices' branch:

::

    eco: swap of clkbuf_slice_even to BUFx12_ASAP7_75t_SL refused, setup 30.9 ps, hold 0.8 ps

2 Fix
=====

- Leaves of at most 40 registers within 40 um (design specification,
  section 7.2). The tree stage estimates 37.3 ps at worst, 1.86 mW of clock
  power at TT on the workload's activity.
- The hold repair at the tree stage and the global route, and the routed
  ECO, read the slices' cells at an early derate of 0.92 in place of 0.95
  (section 7.3). On run T18's worst endpoint the views then read +1.3 ps
  against +2.0 ps flat.
- The ECO keeps a clock tree swap only while hold on that reading stays at
  5 ps (2 ps before), or at its start where that is lower.

Run T19 starts from run T18's placement and scan chain (``6_1_scan.odb``)
on the slice of run S12, with every top stage at 8 threads.

3 Results
=========

The routed ECO kept all four of its tree swaps, and found no cell to slow
for hold:

::

    eco: trees 24.0 ps from the slices and each other, 15.4 ps predicted for 4 swaps, 15.4 ps after the 4 kept
    eco: hold pass 0, 44 endpoints under 6 ps at FF and SS, 0 cells slowed

The endpoints of the second line are counted on the derated reading, and
those launched at a slice output are counted under 6 + 21.6 ps. The
figures are listed below. Slack is the flow's extracted timing on the
slice views, flat timing is ``make flat-timing``, the spread is
``make clock-check-top``, and the rest comes from ``signoff`` (run with
``--record``).

==============================================  ==========  ==========
Figure                                          T18         T19
==============================================  ==========  ==========
Setup at SS, global route (ps)                  +21.9       +29.6
Hold at FF, global route (ps)                   +8.1        +9.3
Setup at SS (ps)                                +30.9       +36.8
Hold at FF (ps)                                 +6.5        +7.2
Flat setup at SS (ps)                           +10.8       +12.9
Flat hold at FF (ps)                            +2.0        +7.2
Slice clock pins, spread at SS and FF (ps)      11.6, 21.1  12.3, 15.4
Column and top registers, spread at FF (ps)     23.1        17.4
Clock pin slew at TT (ps, ``signoff``)          66.3        49.0
Clock buffers                                   110         130
Hold cells                                      1,058       960
Cells, flow count                               16,276      16,198
Placed cells (``signoff``)                      16,560      16,482
Clock power (mW, ``signoff``)                   1.63        1.75
==============================================  ==========  ==========

The hold cells are 653 HB4xp67 and 307 BUFx2. The worst clock pin is
``u_event_counters/count[860]``, at 1.31 times the tree stage's estimate.
Flat hold at FF now lies inside the top (``u_fill_arbiter`` to
``u_event_counters``, +7.2 ps, as on the views), and flat setup on the
scan path from ``u_slice3``'s last lockup latch into ``u_slice4``.

Run T19's sign-off run ended in SIGNOFF FAIL with 28 checks passed, only
because the pending row of the slew had nothing left under it. The row was
removed with the other two, since ``make flat-timing`` and
``make clock-check-top`` pass on run T19. The goals pass: 1.75 mW of
clock power against 1.8 mW, and 16,482 placed cells against 17,500.

4 Not checked
=============

Run T19 itself was not signed off again after the pending list was
emptied. Its flow was repeated by the release 1.1 run from a clean
checkout (``runs/release_1_1.rst``). The clock power margin is 0.05 mW, and
no tree with fewer leaf buffers that keeps the slew limit was tried.
