.. ============================================================================
.. s4_slice_route.rst   Slice scan regrouping, routing and GDS
.. ============================================================================

=============================================
Run S4: slice chains by clock net, to the GDS
=============================================

1 Purpose
=========

Run S4 repeats the back-end stages of run S3 from the stitched slice with two
changes, and takes the slice through detailed routing, fill and GDS. Its
figures come from ``build/dcr_slice/reports`` and the stage logs.

2 Cause
=======

In run S3 the hold repair added 7,645 buffers, and 5,525 of them drove scan
inputs. The stitch stage orders each chain by location only, so consecutive
flip-flops hung on different clock nets: of the 7,921 hops between flip-flops,
6,260 crossed from one clock net to another once the tree was built (the
ungated tree has 2,813 flip-flops and each of the 32 ROB entries 160 behind its
own gate). A hop within one leaf keeps about 14 ps of hold at FF after the
8 ps uncertainty, and a hop between leaves loses the skew between them.

3 Fix
=====

Once the tree is built, the clock-tree stage now regroups each chain by clock
net (``flow/slice/scan_reorder.tcl``). A chain keeps its flip-flops, scan input
and lockup latch. The clock nets follow each other in the order in which the
location order first meets them, and the flip-flops within a net keep their
location order. The hold margin of the global-route repair was lowered from
15 to 10 ps, the margin of the clock-tree stage, and ``scan_en`` is released
around the repairs of both stages (first run here).

.. code-block:: text

   scan_reorder: 7929 flops, clock-net hops 6260 before and 1522 after, 0 chain buffers removed

4 Clock tree and global route
=============================

The figures of the clock-tree and global-route stages are listed below with
those of run S3. Setup is at SS and hold at FF after each stage's repair.

==========================  ===========  ===========
Figure                      Run S3       Run S4
==========================  ===========  ===========
Hold buffers                7,645        1,657
Cells                       34,434       28,464
Utilization                 66.8%        63.1%
Global-route usage (M2-M6)  36.65%       39.41%
Overflow                    0            0
Setup WNS at SS, grt        +19.5 ps     +15.0 ps
Hold WNS at FF, grt         +14.5 ps     +9.4 ps
==========================  ===========  ===========

5 Detailed route
================

Detailed routing took 2 h 32 min on 8 threads (17 h of processor time, 13.5 GB
at its peak). The violations fell as listed below and stayed at three from
the fourth iteration to the router's last, the 64th.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          13,595      29
1          1,974       38
2          1,420       --
3          40          --
4 to 64    3           --
=========  ==========  =======

The stage's log was overwritten when the stage was started again by mistake
after the run, so the counts above were read from it while it ran and the
missing times were not kept. The three violations are listed below
(``reports/5_2_route_drc.rpt``).

.. code-block:: text

   Metal_Spacing    M4      29.714    17.424    29.750    17.472
   Metal_Spacing    M4      29.714    11.424    29.750    11.472
   Metal_Spacing    M4      29.714    23.424    29.750    23.472

Each lies at a seam of the stack of four tag macros, between the lowest pin
(``rd_out[0]``) of one macro and the M4 obstruction of the macro abutted
below it. The pin stands 48 nm from the obstruction, and the technology asks
72 nm from wide M4. The router cannot move either shape. The floorplan now
stacks the tags 96 nm apart, but that fix has not been run.

6 Final
=======

Fill, extraction with the platform's rules and timing on the extracted
parasitics gave the figures below (``reports/6_final.rpt``).

========================  ===========
Figure                    Run S4
========================  ===========
Setup WNS at SS           +7.2 ps
Hold WNS at FF            +1.3 ps
Hold WNS at SS            +19.0 ps
Clock latency at SS       226.6 to 298.6 ps
Clock skew at SS          72.0 ps
Clock skew at FF          48.7 ps
SLVT cells                0.0%
========================  ===========

The skew figures include the macro clock pins, which are clocked last on
purpose.

7 Sign-off
==========

``signoff run signoff/dcr_slice.toml`` on the routed slice ended in SIGNOFF
OPEN with 23 checks passed and four open, each listed in ``signoff/pending``
(``runs/signoff_dcr_slice.txt``). Its main figures are listed below.

========================  =====================================
Figure                    Run S4
========================  =====================================
Setup slack               +7.2 ps
Hold slack                +1.3 ps
Synthesized cells         23,865
Cell area                 5,035.1 um2 in a core of 11,609 um2
Wire length               291,830 um
Power                     59.5 mW on the workload
Static drop               1.46% (VSS), 1.44% (VDD)
========================  =====================================

The open items are the three M4 spacings above, the static drop at the tag
macros, eight scan-enable pins of ROB entry 28 at 328 ps of slew against 320
ps, and the comparison with the RTL, in which the ROB's entry states and
``head_select`` find no partner between the RTL and the netlist, so 429 next
states rest on random runs from unpaired start states. The first run of the
check also failed ``gatesim``, because the testbench took descriptors that
the ports offered from their random power-up state while ``rst_n`` was low.
The testbench now checks descriptors only while ``rst_n`` is high, and
``gatesim`` passes 24 of 24.

The project's own scripts passed on the final slice: the scan flush
(``make scan-flush-slice``, 8 chains and 7,929 flip-flops) and the clock
check (``make clock-check-slice``, flip-flop skew 37.3 ps at SS and 28.1 ps at
FF, port registers within 17.4 and 19.5 ps of the mean against 30 ps).

8 Next run
==========

The fixes below are written or planned for the next pass of the slice, which
starts again at the floorplan.

- The tag macros are stacked 96 nm apart (written).
- The macro grid over the tags gets denser M5 straps, for the static drop.
- The scan-enable repair takes a larger slew margin.
- Synthesis keeps the register names, so that the RTL comparison can pair
  the ROB's registers.
