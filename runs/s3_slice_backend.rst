.. ============================================================================
.. s3_slice_backend.rst   First pass of the slice's back-end stages
.. ============================================================================

========================================================
Run S3: scan stitch, clock tree and routing of the slice
========================================================

1 Purpose
=========

Run S3 takes the placed slice of run S2 through the new back-end stages:
scan stitch, clock tree with hold repair, global routing with repair and
antenna check, and detailed routing. It is the first pass of the flow beyond
placement. Its figures come from the stage reports under
``build/dcr_slice/reports``.

2 Scan stitch
=============

The stitch stage ordered the scan flip-flops by location into the slice's
eight chains, each ending in a lockup latch at its ``scan_out`` pin. The two
flip-flops of the reset synchronizer stay out of the chains.

.. code-block:: text

   scan_stitch: 7929 flops in 8 chains of 991 to 992, 497 ties removed,
   chain wire 11107 um between flops

3 Clock tree
============

The tree was built on ``clk`` with the macro clock pins disconnected during
the build and joined to the register tree after it. Timing was then repaired
for setup and hold with both corners loaded. The figures are listed below.

========================  ===========  ===========
Figure                    Before       After
                          repair       repair
========================  ===========  ===========
Setup WNS at SS           +24.5 ps     +24.5 ps
Hold WNS at FF            -21.8 ps     +10.0 ps
Hold TNS at FF            -5,617 ps    0
Hold WNS at SS            -20.3 ps     +27.9 ps
========================  ===========  ===========

The clock latency at SS runs from 241.9 ps (flip-flops) to 310.0 ps (the
clear-table read clock), a skew of 68.1 ps. At FF it runs from 138.0 to
181.5 ps. The macros are clocked last, which helps their 50 ps hold
requirement and costs the paths that they launch.

4 Global route
==============

The global route used 36.65% of the resources on M2 to M6 with no overflow
and no antenna violation. The figures before and after the repair on the
routed parasitics are listed below.

========================  ===========  ===========
Figure                    Before       After
                          repair       repair
========================  ===========  ===========
Setup WNS at SS           +1.3 ps      +19.5 ps
Hold WNS at FF            +5.6 ps      +14.5 ps
Hold WNS at SS            +26.3 ps     +34.3 ps
========================  ===========  ===========

The slice then holds 34,434 cells at 66.8% utilization, of which 7,645 are
hold buffers and 1,081 clock buffers. Of the hold buffers, 5,525 drive scan
inputs directly and only 2 drive macro inputs. The chains hop between the
gated ROB branches and the ungated register tree, which arrive 68 ps apart
at SS, and the repair adds a 10 ps margin. Ordering the chains by clock leaf
after the tree is built, or balancing the gated branches, should remove most
of them. Thirteen scan-enable pins are at 369 to 377 ps of slew against the
320 ps limit, because repair skips the constant net. The clock-tree and
global-route stages now release ``scan_en`` around that repair, as the
placement stage does, but that change has not been run yet.

5 Detailed route
================

The first iteration of detailed routing took 47.6 minutes on 4 threads and
ended with the violations listed below (``logs/5_2_route.log``).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11732.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0    207      0    159      0
   EOL                  0    451      0    157      0    133      0     17
   Metal Spacing      260    255      0    926      0    238      0    167
   Recheck              6   1506      0   1042      0    288      0     57
   Short                0   1193     68    479     14    177     28     98
   eolKeepOut           0   2640      0    541      0    522      0     66

The violations fell over the iterations as listed below. The run was in the
router's last repair passes on a few tiles with 7 violations left when it was
stopped at the end of the session, so no routed database was written.

=========  ==========
Iteration  Violations
=========  ==========
0          11,732
1          1,639
2          1,230
3          32
4          7
5          7
=========  ==========

The fill, GDS, views and whole sign-off run of the slice were not run on a
routed database.

6 Not checked
=============

No figure here is sign-off timing: the parasitics are estimated from
placement and the global route. Scan shift has not been simulated through
the chains. IR drop, DRC and LVS have not been run.
