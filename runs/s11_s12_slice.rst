.. ============================================================================
.. s11_s12_slice.rst   Runs S11 and S12, slice clock tree from a plan
.. ============================================================================

=======================================================
Runs S11 and S12: slice clock tree and hold from a plan
=======================================================

1 Cause
=======

Release 1.0 (run S10) left the slice with 1,086 clock buffers, 1,718 hold
buffers and 3.31 mW of clock power on the workload. Its tree stage, read
from the release database and the power check's instance table, showed
three causes:

- The 2,818 ungated registers hung on 338 BUFx8 leaves of 8 or 9 registers
  each. The builder's automatic clustering is bounded by the leaf buffer's
  capacitance (``Sinks will be clustered based on buffer max cap``). These
  leaves took 2.25 mW, about 4 uW of internal power each on top of the
  registers' own pin load.
- The builder gave each ROB entry's gated clock an H-tree that stops at 15
  sinks, 21 BUFx12 a gate (672 in all), because the 160 registers of an
  entry lie spread over the whole ROB region.
- 776 hold buffers sat directly on scan inputs, every one on a hop between
  two clock leaves (a script that traces each scan input back to its
  launching flip-flop found none on a hop inside one leaf). Such a hop sees
  the leaves' skew and the derate on the clock paths that they do not
  share.

2 Trials at the tree stage
==========================

Each idea was judged on run S10's stitched placement at the tree stage, at
4 threads, with the flow's own estimate and a clock power estimate at TT
with the workload's activity (the same estimate read 3.32 mW on run S10's
tree stage against 3.31 mW at sign-off). The worst clock pin slew is
estimated at TT. Run S10's extracted slew was 1.48 times its estimate, so
40 ps is the bound here.

==========================================================  ======  =====  ======  ======  ======
Trial                                                       Clock   Cells  Clock   Slew    Setup
                                                            buffers        (mW)    (ps)    (ps)
==========================================================  ======  =====  ======  ======  ======
Run S10, release 1.0                                        1,086   28,471 3.32    22.1    7.2
Leaves of 30 registers within 40 um, BUFx8                  804     27,955 1.96    45.5    9.0
Leaves of 40 within 50 um, BUFx8                            780     27,932 1.84    50.6    9.0
Leaves of 30 within 30 um, BUFx12                           807     27,938 2.21    37.0    12.5
Own gated trees, gates attached by arrival                  441     28,572 2.28    34.5    10.5
Own gated trees, builder on the root net, leaves BUFx12     453     27,449 2.37    34.3    7.4
Own gated trees, leaves of 30 within 30 um, BUFx8           423     27,405 1.95    36.6    13.2
As above, HB4xp67 for hold, margin 10 ps                    423     26,870 1.95    36.6    2.5
As above, margin 9 ps, scan groups in clock-tree order      423     26,576 1.95    36.6    34.9
==========================================================  ======  =====  ======  ======  ======

Attaching each gate to the register tree by arrival failed. The gated trees
take about 140 ps at SS from the gate's clock pin, and the register tree
reaches its leaves 180 ps after the root, so the gates needed the root net
itself. With four gates a net at most, the gated registers landed 130 ps
late and skew rose to 200 ps. Leaving the gates on the root as sinks and
limiting the builder to the root net (``-clk_nets clk``) let it balance the
register tree against the prebuilt gated trees: 230 ps and 240 ps mean
arrival at SS for the ungated and gated registers.

The HB4xp67 delay cell took 1,007 hold buffers at the same margin down to
about 540 HB cells, one for each hop where the repair had chained BUFx2.
Ordering the scan groups by clock tree took the cross-leaf hops that need a
hold cell from 479 to 162, for 11% more scan wire (60.5 to 67.4 mm of
half-perimeter). Windows of eight groups taken latest clock first gave only
341, because a hop between cousins still pays the derate on their unshared
clock paths.

3 Fix
=====

The design specification's clocking section (slice clock tree and hold
margins) gives the plan that the trials led to. The tree stage builds the
gated trees itself (``flow/slice/gated_trees.tcl``), limits the tree
builder to the root net with leaves of 30 registers within 30 um on BUFx8,
lifts the platform's bar on the HB cells for hold repair, and repairs hold
with the derived margin of 9 ps at the tree stage and the global route.
Run S11 had all of it but the scan order, run S12 has all of it.

4 Results
=========

Both runs routed without a violation, run S11 in 17 min and run S12 in
18 min at 8 threads beside other jobs (run S10: 48 min at 10 threads). The
hold ECO swapped 11 cells in each. The figures are listed below. Slack is
the flow's extracted timing after the ECO, and the clock power, placed cells
and slew come from ``signoff``.

=========================================  ==========  ==========  ==========
Figure                                     S10         S11         S12
=========================================  ==========  ==========  ==========
Setup at SS, global route (ps)             +11.0       +14.2       +10.9
Hold at FF, global route (ps)              +9.1        +7.8        +9.0
Setup at SS, routed (ps)                   +16.8       +33.5       +21.3
Hold at FF, routed (ps)                    +6.7        +6.1        +8.1
Clock buffers                              1,086       423         423
Hold cells                                 1,718       844         578
Hold cells on scan hops                    776         --          222
Cells, flow count                          28,617      26,939      26,673
Placed cells (``signoff``)                 28,620      26,942      26,676
Clock power (mW, ``signoff``)              3.31        1.94        1.94
Clock pin slew at TT (ps, ``signoff``)     32.8        --          52.9
Skew at SS, routed (ps)                    --          85.9        89.1
Route usage after repair (%)               39.95       38.73       39.38
=========================================  ==========  ==========  ==========

The goals are at most 2.3 mW of clock power and 27,600 placed cells. The
views of run S12 put the slice's mean register insertion at 215.3 ps at SS
and 133.4 ps at FF (release 1.0, measured the same way: 225.1 and 138.5 ps).
Against the old tree, the lower insertion alone saves about 0.2 ps of hold
at the worst register-launched endpoint through the derates, and 31 of the
endpoints under 9 ps. The shorter unshared clock paths of the new tree
matter more: 19.9 ps on average against 35.4 ps for the register-launched
endpoints under 20 ps at the tree stage (derate share 1.00 ps against
1.77 ps). Input ports get no common-path credit against their reference
register and pay the derate on the whole insertion, 14.5 ps against
15.4 ps.

5 Not checked
=============

Run S11 was signed off only for placement, power and goals
(``signoff run --only``), since run S12 replaced it. The derate figures come
from the tree-stage databases with placement parasitics, at FF only, and
scale the old tree's clock part by the ratio of mean latencies, a model in
which repair was not run again. The top's hold margin was not derived the
same way.
