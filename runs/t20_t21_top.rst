.. ============================================================================
.. t20_t21_top.rst   Runs T20 and T21, top on early and late slice views
.. ============================================================================

=====================================================
Runs T20 and T21: the top on early and late views
=====================================================

1 Cause
=======

Release 1.1's views held scalar checks made at zero transition without any
derate, and one clock-to-output arc per output, the late one. Under the
chip's 5% derates every input read 40.7 to 52.8 ps optimistic at SS, and a
hold path from an output up to 22.8 ps (run T19). Inside the block the same
views made the top's hold repair read the slice cells at an early derate of
0.92 to reach flat timing on ``lane_out``.

2 Fix
=====

The views of both levels are replaced by an early and a late view per
corner, measured on the final netlist and SPEF at the index points of the
design specification, section 10.9, and the top's stages read the slice's
early view with ``-min`` and its late view with ``-max``. The 0.92 derate
and the ECO's extra 21.6 ps on paths from a slice output are gone.

Run T20 started from the placement with the first views (tables to 160 ps
of data and 80 ps of clock transition, the slice insertion read at zero
transition, a hold arc on the raw resets, ECO floors of 5 and 6 ps). The
review of the changed plan (design review, section 7) then found those
four points wrong, and run T20 was stopped in detailed routing. Its tree
stage and global route read as follows.

::

    6_2_cts  setup_wns_ss_ps  20.3   hold_wns_ff_ps  10.0   hold_buffers  333
    6_3_grt  setup_wns_ss_ps   5.0   hold_wns_ff_ps  10.1   hold_buffers  357

Run T21 takes the fixed views (tables to 320 ps and 80 fF, the insertion
read at each slice pin's transition, no hold arc on the resets) and ECO
floors of 7 and 8 ps, and runs from placement on the slice of run S12,
with every top stage at 8 threads. The slice's layout is that of run S12.

3 Results
=========

The routed ECO kept five of its six tree swaps and found one endpoint
under 8 ps, with no cell to slow:

::

    eco: swap of clkbuf_slice_branch_2 to BUFx12_ASAP7_75t_SL refused, setup 10.2 ps, hold 4.0 ps
    eco: trees 24.0 ps from the slices and each other, 14.6 ps predicted for 6 swaps, 17.8 ps after the 5 kept
    eco: hold pass 0, 1 endpoints under 8 ps at FF and SS, 0 cells slowed

The figures are listed below. Slack is the flow's extracted timing on the
slice views, which are release 1.1's views in run T19 and the early and
late views in run T21. Flat timing is ``make flat-timing``, the spreads are
``make clock-check-top``, and the rest comes from ``signoff``.

==============================================  ==========  ==========
Figure                                          T19         T21
==============================================  ==========  ==========
Setup at SS, tree stage (ps)                    --          +20.3
Setup at SS, global route (ps)                  +29.6       +5.0
Hold at FF, global route (ps)                   +9.3        +9.9
Setup at SS (ps)                                +36.8       +14.6
Hold at FF (ps)                                 +7.2        +6.9
Hold at SS (ps)                                 --          +26.0
Flat setup at SS (ps)                           +12.9       +14.3
Flat hold at FF (ps)                            +7.2        +6.8
Slice clock pins, spread at FF (ps)             15.4        17.8
Column and top registers, spread at FF (ps)     17.4        18.0
Hold cells (HB4xp67 and BUFx2)                  653, 307    558, 371
Cells, flow count                               16,198      16,310
Placed cells (``signoff``)                      16,482      16,594
Clock power (mW, ``signoff``)                   1.75        1.74
==============================================  ==========  ==========

Setup on the views falls from +36.8 to +14.6 ps, because the new views
carry the slice's own derates and the clock pin's transition, which
release 1.1's views left out. Flat setup, which counts, read +12.9 ps in
run T19 on the path that release 1.1's views read 24 ps better. The
global route's repair stops at its margin of 5 ps, and detailed routing
gives back about 10 ps as in earlier runs.

Flat timing and the views now agree at every corner:

::

    corner check   flat WNS    flat TNS  view WNS    view TNS difference  result
    SS     setup       14.3         0.0      14.6         0.0       -0.3  pass
    TT     hold        13.2         0.0      13.4         0.0       -0.2  pass
    FF     hold         6.8         0.0       6.9         0.0       -0.2  pass

``signoff`` on run T21 passed every check but the record, whose figures
were still run T19's:

::

    fail setup_slack_ns: 0.014872, recorded as 0.036788 (within 0.02)
    SIGNOFF FAIL dcr_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

A whole run with ``--record`` was started to write run T21's figures to
``runs/signoff.csv``.

4 View check
============

``make liberty-check`` on run T21, with views made before the generator
read the SPEF again for each load, failed on the ``l2fill_ready`` output
rows alone, at +7.6 ps at SS, +4.5 ps at TT and +3.3 ps at FF, both modes.
Every other row lay within +1.9 and -1.6 ps. The view's arcs of that
output were the same at 1, 2.5 and 5 fF. Timing the same path with the
load set before the first update, or after the SPEF was read again, gave
the arrival that flat timing reads:

::

    load 1 prop 838.796448 slew 44.626938
    load 5 prop 838.796448 slew 44.626938
    after reread load 5 prop 847.411377 slew 61.807526

The timer keeps a net's reduced parasitics when only the load on its port
changes. The generator now reads the level's SPEF again for each load. The
slice's views measured so moved by up to 1.5 ps at 10 fF at FF against
the earlier ones, which run T21 used.

5 Not done
==========

The slice was not rebuilt. The only change to its scripts is in the
comments of ``flow/slice/gated_trees.tcl``, whose tree stage would
otherwise have been run again with the same result. The release run
rebuilds it from a clean checkout.
