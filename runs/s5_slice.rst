.. ============================================================================
.. s5_slice.rst   Slice with register names kept, dense macro grids, to GDS
.. ============================================================================

==========================================================
Run S5: the slice's four open items fixed, to the GDS
==========================================================

1 Purpose
=========

Run S4 left four items of the slice's sign-off open. Run S5 takes the slice
from synthesis to GDS again with a fix for each, and runs the whole slice
sign-off on the result. Its figures come from ``build/dcr_slice/reports``,
the stage logs and ``build/signoff/dcr_slice/report.json``.

The run was made twice from the same committed files: first at commit
``188bfd4`` and again, in an empty build folder, at commit ``27a3fff``, which
changes no input of the slice. Both used 8 threads from synthesis to the
detailed route, and the second repeated the first's figures (cells, hold
buffers, slack at each stage and violations at each router iteration).

2 Causes and fixes
==================

======================  ===============================  =================================================
Item of run S4          Cause                            Fix
======================  ===============================  =================================================
routing: 3 M4 spacings  The tag macros were abutted in   The floorplan stacks them 96 nm apart
                        their stack, and the lowest pin  (``flow/slice/floorplan.py``).
                        of one lay 48 nm from the
                        obstruction of the next.
ir: 1.46% at the tags   One M5 strap every few microns   Macro grids of 0.216 um M5 straps every
                        over the tag macros, whose       0.6 um over the tags and every 0.9 um over
                        supply pins draw their current   the clear and surface tables; the line
                        from a few vias.                 arrays keep sparse 0.12 um straps every
                                                         2.7 um (``flow/slice/pdn.tcl``).
electrical: 8 pins at   The global-route repair met the  Slew margin 20% in the global-route repair
328 ps against 320 ps   slew limit on estimated          (``flow/slice/global_route.tcl``).
                        parasitics with 10% margin; the
                        extracted slew was 14% above.
rtl: 429 next states    Synthesis turned the ROB's       Synthesis maps register arrays to flip-flops
not proved              entry arrays into one wide,      word by word before the memory passes
                        transposed memory, whose         (``proc; memory_collect; memory_map;
                        flip-flops kept no RTL name.     opt_clean`` in ``flow/common/synth.tcl``), so
                                                         each flip-flop keeps its name (``state[31][0]``).
======================  ===============================  =================================================

A scratch drop analysis of the macros alone, made before the run, gave
10.9 mV at the worst tag with the old grid and 2.4 mV with the new one,
against 3.5 mV.

3 Clock tree and global route
=============================

==========================  ===========  ===========
Figure                      Run S4       Run S5
==========================  ===========  ===========
Synthesized cells           23,865       24,053
Hold buffers, tree stage    --           1,526
Hold buffers, global route  1,657        1,631
Clock buffers               --           1,082
Cells                       28,464       28,475
Utilization                 63.1%        63.1%
Global-route usage (M2-M6)  39.41%       39.52%
Overflow                    0            0
Setup WNS at SS, grt        +15.0 ps     +9.0 ps
Hold WNS at FF, grt         +9.4 ps      +9.4 ps
==========================  ===========  ===========

The synthesized count is the flow's; the sign-off's synthesis of the same RTL
counts 24,044.

4 Detailed route
================

Detailed routing ended with no violation in both runs. The first run took
2 h 26 min on 8 threads (16 h of processor time, 14.2 GB at its peak). The
repeat took 1 h 11 min (8.5 h of processor time, 13.9 GB at its peak), with
the top's route on 7 threads beside it. The violations were the same in
both, and the repeat needed about half the processor time for the same
work; the load beside the first run was not recorded, so the cause of the
difference is not known. The minutes below are the repeat's.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          12,910      13.8
1          1,856       22.4
2          1,432       17.9
3          37          10.9
4          1           1.5
5          1           0.0
6          0           4.4
=========  ==========  =======

The first three iterations take three quarters of the time. Their cause has
not been traced: the global route shows no overflow, and its usage of 39.5%
is spread over the slice.

5 Final
=======

========================  ===================  ===================
Figure                    Run S4               Run S5
========================  ===================  ===================
Setup WNS at SS           +7.2 ps              +0.03 ps
Hold WNS at FF            +1.3 ps              +6.6 ps
Hold WNS at SS            +19.0 ps             +25.2 ps
Clock latency at SS       226.6 to 298.6 ps    229.8 to 289.6 ps
Clock skew at SS          72.0 ps              59.8 ps
Clock skew at FF          48.7 ps              42.1 ps
SLVT cells                0.0%                 0.0%
========================  ===================  ===================

The skew figures include the macro clock pins, which are clocked last on
purpose.

6 Slice views
=============

The views for the top (``make slice-views``) are written from the final
slice, one session a corner, from an SDC without a driving cell. The top's
stages up to the detailed route read early views written in the same way from
the globally routed slice, with the clock wires estimated on M5
(``make slice-views-early``). The clock-tree paths of the two sets are listed
below.

==============================  ===================  ===================
Slice insertion (clock pin to   SS                   FF
register)
==============================  ===================  ===================
Early views (global route)      212.0 to 247.6 ps    129.7 to 160.3 ps
Final views (extracted)         158.0 to 185.3 ps    95.1 to 108.8 ps
==============================  ===================  ===================

The early views stand about 58 ps above the final ones at SS and 43 ps at FF.
The top's ECO stage balances its trees to the final views on the routed
layout (run T4).

Correction, found in run T6: the final views above were written without
parasitics. ``extract_parasitics`` alone leaves the timer without wires, and
every driver of the slice (29,374) was unannotated. Written with the
extracted parasitics read back, the final views give 208.2 to 240.9 ps at SS
and 128.1 to 154.1 ps at FF, within 7 ps of the early views, and
``desc_valid``'s clock-to-output at SS rises from 292 to 441 ps. The 58 ps
between the two sets came from that fault, not from the routing.

7 Sign-off
==========

The first whole run on the routed slice of the first run
(``signoff run signoff/dcr_slice.toml --record``) passed every check and
ended in SIGNOFF FAIL only because the pending list still named the four
items of run S4, which now passed. Those rows were removed. The second whole
run, on the repeat at commit ``27a3fff``, ended in **SIGNOFF PASS** with 27
checks passed and seven not applicable (``runs/signoff_dcr_slice.txt``). Its
figures equal the first run's and those already in ``runs/signoff.csv``.

========================  =====================================
Figure                    Run S5
========================  =====================================
Setup slack               +0.027 ps at SS (func)
Hold slack                +6.9 ps at FF
Synthesized cells         24,044
Placed cells              28,478
Cell area                 5,031.3 um2 in a core of 11,609 um2
Wire length               291,604 um
Power                     59.5 mW on the workload
Static drop               0.33% (2.28 mV)
Clock latency and skew    256.1 ps at SS, 45.4 ps of skew
Port skew                 35.3 ps
Coverage                  100% of lines and branches
Mutants                   100%, 90% of the control mutants
========================  =====================================

The setup slack at SS is the flow's target met with nothing to spare; the
slice has no margin for a change that lengthens a path.

The top's sign-off run of run T5 reported 5,722 markers of M4.W.3 inside
the slices. They lie on the 96 nm M4 supply rails of the kit's memory
macros, which the slice's own run takes as black boxes, and a second draw of
the slice's drc (``signoff run signoff/dcr_slice.toml --only drc --seed 2``,
36 other windows) passed as well (run T5).
