.. ============================================================================
.. t8_top.rst   Top on the slice of run S6, column globally routed unruled
.. ============================================================================

===================================================================
Run T8: column nets globally routed without their rule, slice S6
===================================================================

1 Purpose
=========

Run T7 left two of the project's own checks failing. ``make
clock-check-top`` found the ``axi_clk`` registers 39.8 ps (SS) and 47.0 ps
(FF) after the slice registers, because the ``axi_clk`` return took M6
detours once routed. ``make flat-timing`` missed setup by 21.0 ps and hold
by 2.5 ps at the slices' tap ports. Run T8 places the slice of run S6, whose
block-facing port budgets carry the top's share (``s6_slice.rst``), and
globally routes the column's clock nets without their spacing rule. It ran
from synthesis to the GDS at commit ``9374e39`` on 10 threads to the
detailed route and 5 threads for the ECO, final and GDS stages, in an empty
build folder on a new machine of the project's kind. The figures come from
``build/dcr_top/reports``, the stage logs, the sign-off report and the
project's scripts.

2 Cause and fix of the detours
==============================

With the column's spacing rule on, the global router gave the ruled nets
M7 runs about 20 um from the band that the tree was balanced on (x = 89.5
and 46.7 um for the second ``axi_clk`` return net and the second slice
repeater's net, against about 70 um), whatever the spacing (0.096 or
0.16 um) or the M7 adjustment, and the detailed router followed those
guides. Global routing of run T7's tree database with the rule taken off ran
the ``axi_clk`` return straight at x = 70.7 um. The global-route stage
(``flow/top/global_route.tcl``) now takes the rule off the 30 column nets
before pin access and the global route (``clock_balance::lift_column_rule``,
which fails unless it finds all 30), and puts it back with
``clock_balance::space_column_nets`` before the database is written, so the
detailed route still keeps the nets three tracks from others. On run T7's
tree database, as a trial before this run, that took the worst offset after
the global route from 73.7 to 23.8 ps at SS and from 62.8 to 18.3 ps at FF.

3 To the detailed route
=======================

===============================  ===========  ===========  ===========  ===========
Figure                           T7, SS       T7, FF       T8, SS       T8, FF
===============================  ===========  ===========  ===========  ===========
Slice insertion (final view)     224.5 ps     141.1 ps     225.3 ps     142.7 ps
Balance after the tree stage     6.5 ps       8.0 ps       8.5 ps       6.8 ps
Balance after the global route   73.7 ps      62.8 ps      22.6 ps      16.3 ps
Setup WNS, tree stage            +33.2 ps     --           +33.8 ps     --
Setup WNS, global route          -0.8 ps      --           +15.9 ps     --
Hold WNS, global route           +31.8 ps     +10.0 ps     +32.0 ps     +10.0 ps
===============================  ===========  ===========  ===========  ===========

The global route used 8.44% of the resources with no overflow, with 17,378
cells in the block, 1,734 of them hold buffers and 289 clock buffers.
Detailed routing took 1 h 32 min on 10 threads (12.2 h of processor time,
23.1 GB at its peak) and ended with no violation after 27 iterations; five
M3 shorts and spacings stood from about the 12th to the 25th iteration
before they cleared.

4 ECO and final figures
=======================

The ECO balanced the trees to the final slice views from 22.6 to 9.5 ps at
SS (16.7 to 12.2 ps at FF) with two threshold-flavour swaps, both kept by
its timing guard.

==============================  ==========  ==========  ==========  ==========
Figure after fill and           T7, SS      T7, FF      T8, SS      T8, FF
extraction
==============================  ==========  ==========  ==========  ==========
Setup WNS                       +6.1 ps     +217.6 ps   +28.8 ps    +216.1 ps
Hold WNS                        +28.6 ps    +8.6 ps     +30.5 ps    +6.4 ps
Slice pin skew                  19.2 ps     11.9 ps     15.0 ps     17.0 ps
Slice registers, mean           677.7 ps    430.4 ps    678.4 ps    432.2 ps
``clk`` registers, mean         676.1 ps    429.5 ps    682.0 ps    440.1 ps
``axi_clk`` registers, mean     717.5 ps    477.4 ps    678.1 ps    434.8 ps
Worst offset (balance)          44.0 ps     49.2 ps     9.5 ps      12.2 ps
==============================  ==========  ==========  ==========  ==========

5 Project scripts
=================

The project's scripts gave the figures below on the final databases of runs
S6 and T8 (``build/scripts/reports``).

==========================  ================================================
Script                      Result
==========================  ================================================
``make clock-check-top``    Pass: slice clock pins 15.1 ps apart at SS and
                            17.0 ps at FF; ``axi_clk`` registers -0.3 ps
                            (SS) and +2.6 ps (FF) from the slice registers;
                            column and top registers spread 15.1 and
                            17.0 ps, against 20 ps; port registers within
                            5.5 ps (``clk``) and 2.0 ps (``axi_clk``)
``make flat-timing``        Pass: setup +27.2 ps at SS (views +30.2 ps),
                            hold +1.4 ps at FF (views +6.4 ps); hold at SS
                            +25.4 ps and setup at FF +226.4 ps
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make scan-flush-slice``   Pass: 8 chains, 7,926 scan flip-flops
``make clock-check-slice``  Pass: port registers within 16.7 ps (SS) and
                            15.2 ps (FF) of the mean, against 30 ps
``make slvt-check-final``   Pass: 5 SLVT cells in the slice, 17 at the top
                            (0.00%)
``make floorplan-check``,   Pass
``make rebank-check``,
``make top-floorplan``
``make top-views``          Block LEF and Liberty at SS, TT and FF, each
                            with the top's extracted parasitics read
==========================  ================================================

Flat timing now loses 3.0 ps of setup at SS and 5.0 ps of hold at FF
against the views (run T7: 28.5 and 11.0 ps), within the 130 ps and 20 ps
that the slice's budgets now carry on its block-facing ports. Hold at FF
keeps 1.4 ps flat; the worst hold path was not read in this run.

6 Sign-off
==========

A first whole run, ``signoff run signoff/dcr_top.toml -j 5`` without
``--record``, ended in SIGNOFF FAIL with 26 checks passed: levels read the
slice's report while it still held the slice's first run, which had failed
(section 6 of ``s6_slice.rst``), and record compared the figures with those
recorded for run T7 (setup slack +29.6 ps against +6.7 ps, beyond its 20 ps
tolerance). Once the slice's second run had ended in SIGNOFF OPEN, the
whole run was made again on the same GDS with ``-j 14 --record``. It ended
in **SIGNOFF OPEN** with 26 checks passed, four not applicable and three
open (``runs/signoff_dcr_top.txt``, ``runs/signoff.csv``); levels stands open
on the slice's drop, listed at the slice's level.

Besides levels, the two checks that stay open stand only on their 'tool:' rows of
``signoff/pending``, tried again here at signoff 1.6d:

=========  ==============================================================
Check      Open item
=========  ==============================================================
lvs        3,720 n-wells reach no tap, all listed ones inside the slices,
           which the check traces only to their pins (as in runs T5 and
           T7); the slice's own run passes wells on the same slice GDS
drc        5,722 markers of M4.W.3 on the 96 nm M4 supply rails of
           the kit's macros inside the slices (250 of 1,246 windows), as
           in run T7
=========  ==============================================================

Among the checks that passed are slack, ir (2.09% on VDD, 2.22% on VSS),
routing, grid, placement, clocks, electrical, equiv, rtl, gatesim, bench,
coverage, mutants, crossings, power (482.6 mW); hold slack +6.4 ps and setup slack +29.6 ps.

7 Open and next
===============

The top's own checks and the project's scripts all pass on this run. The
block is not signed off: the slice's drop (``s6_slice.rst``) and the two
'tool:' rows stand open. The slice's fix, keeping the largest clock buffers
out of the row ends before the route, needs the slice routed again and the
top rebuilt on its new views, and has not been run.
