.. ============================================================================
.. t1_t2_top_place.rst   First placements of the top level
.. ============================================================================

==========================================
Runs T1 and T2: placement of the top level
==========================================

1 Purpose
=========

The top level (eight slice instances in one column, the north logic strip
and 10 um channels) was taken through placement at 1.0 GHz, with the slice
timed by views written from its placed database and the slice's port
budgets in force.

2 Failed attempts
=================

The first global placements let the top's logic spread over the whole
column. The placer then diverged, pushing cells across the slice instances,
and the log stopped at the iteration limit without convergence. The top's
logic was therefore held in the north strip by a region during global
placement.

With the region kept through legalization, the legalizer moved the repair
buffers out of the strip into the channels and left 120 to 380 slew
violations. The region is now removed before legalization.

``scan_en`` is held at 0 by case analysis in ``func``, so repair left its net
to every slice unbuffered. It is released from case analysis for port
buffering and electrical repair only.

3 Run T1
========

Run T1 was made on a copy of the top netlist with the slice's parameter
removed by hand and a slice database from before the last slice run. Its
place stage reported the figures below (``reports/5_place_summary.txt``,
ideal clocks, placement parasitics).

=======  ==========  ==========  ============  ============
Corner   Setup WNS   Setup TNS   Hold WNS      Hold TNS
=======  ==========  ==========  ============  ============
SS       +72.2 ps    0           -18.0 ps      -1,016 ps
FF       +275.3 ps   0           -39.0 ps      -4,091 ps
=======  ==========  ==========  ============  ============

The top holds 15,035 placed cells (1,943 um2), of which 2,607 are port
buffers. SLVT cells are 0.0%. The die is 158.976 x 917.46 um (1:5.77), and
the seven channels are 10.26 um wide. The slice abstract of this run still came
from a slice placed with 64 entries (156.816 x 102.06 um). The worst setup path runs from
``desc_ready[k]`` into slice k (the slice's own setup at that pin is
448.5 ps). The hold misses are the AXI inputs, whose minimum input delay of 0
meets the 20 ps offset of ``axi_clk``. They are left to hold repair after the
clock tree.

4 Run T2
========

The synthesis script now removes the parameter itself, and run T2 is
``make top-place`` on the committed sources with the slice of run S2. The
bump feed points had to be generated again, because the top's strip, and so
its outline, follows the top's synthesized area. The figures are listed
below.

=======  ==========  ==========  ============  ============
Corner   Setup WNS   Setup TNS   Hold WNS      Hold TNS
=======  ==========  ==========  ============  ============
SS       +121.0 ps   0           -18.0 ps      -1,052 ps
FF       +302.1 ps   0           -39.0 ps      -4,096 ps
=======  ==========  ==========  ============  ============

The top holds 15,009 placed cells (1,937 um2), 2,607 of them port buffers,
and no SLVT cell. The worst setup paths now run from the core reset's last
stage to the event counters (+121.0 ps). With the 32-entry slice
(125.712 x 96.12 um) the die is 127.872 x 876.15 um, an aspect of 1:6.85
against the plan's about 1:6, because the narrower slice keeps its 53%
utilization with a core height set by its macro rows. The channels are
10.26 um wide.

5 Not checked
=============

No clock tree,
hold repair, routing or IR analysis exists for the top yet. ``scan_out[8]``
is tied low in the RTL and breaks the slew limit until chain 8 is built.
