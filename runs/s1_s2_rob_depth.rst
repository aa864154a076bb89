.. ============================================================================
.. s1_s2_rob_depth.rst   Slice placements at two ROB depths
.. ============================================================================

======================================
Runs S1 and S2: ROB depth of the slice
======================================

1 Purpose
=========

The plan sets ``ROB_DEPTH`` from the first synthesis and placement of the
slice, to come nearest 24,000 placed cells a slice (205,000 for the block)
within the accepted 32 to 96 entries.

2 Run S1, 64 entries
====================

The slice was synthesized and placed with the planned 64 entries. The place
stage reported the figures below (``build/dcr_slice/reports/3_place.rpt``).

.. code-block:: text

   setup_wns_ss_ps              94.5
   hold_wns_ff_ps               -11.4
   placed_cells                 35609
   flops                        13149
   utilization_pct              61.1

Synthesis gave 33,378 cells, 18,870 of them in the ROB, which is 295 cells an
entry (163 flip-flops, the clock gate and its share of the 64-to-1 release
select). The rest of the slice is about 14,500 cells. Placement added 6.5%.

3 Diagnosis
===========

At 64 entries the slice is 48% over its planned 24,000 placed cells, and the
block would hold about 297,000. At 295 cells an entry, 32 entries give about
23,900 cells at synthesis and about 25,500 placed, the nearest to the plan of
any accepted depth. The rate bound then becomes R <= 23 cycles of L1 round
trip at the ports, against 55 at 64 entries.

4 Run S2, 32 entries
====================

The slice was rebuilt with ``ROB_DEPTH`` = 32 in the package. The figures are
listed below.

.. code-block:: text

   setup_wns_ss_ps              62.3
   hold_wns_ff_ps               -11.1
   placed_cells                 26083
   flops                        7933
   buffers                      2743
   utilization_pct              60.1

The table below compares the two runs.

===================  ========  ========
Figure               S1 (64)   S2 (32)
===================  ========  ========
Synthesis cells      33,378    23,874
Placed cells         35,609    26,083
Setup WNS at SS      +94.5 ps  +62.3 ps
Hold WNS at FF       -11.4 ps  -11.1 ps
Core (um2)           15,450    11,609
===================  ========  ========

The slice still misses its planned size by 2,083 placed cells (8.7%) at the
smallest accepted depth, so the block comes to about 221,000 placed cells
(eight slices and the top's 12,240 synthesized cells) against the planned
205,000. The design is not padded or cut to meet the figure. The worst setup
path of S2 runs from the descriptor output stage's valid bit to the ROB
entry state (17 logic levels), and the hold misses are the macro inputs,
which hold repair after the clock tree will fix.

5 Not checked
=============

Both runs use ideal clocks, no scan chains and no hold repair. The bench
figures at 32 entries (tap_rate 8.000, tap_rate_fetch 8.000 at R = 23,
7.760 at R = 24) come from the RTL runs of ``make sim``.
