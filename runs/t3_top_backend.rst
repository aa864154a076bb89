.. ============================================================================
.. t3_top_backend.rst   Top scan chain, clock trees and routing
.. ============================================================================

======================================================
Run T3: top scan chain, clock trees, routing and GDS
======================================================

1 Purpose
=========

Run T3 takes the top level from placement through its own scan chain, the
balanced clock trees, routing, fill and GDS, with the slice views written
from the routed slice of run S4 (one session a corner, from an SDC without
a driving cell). Its figures come from ``build/dcr_top/reports``.

2 Failed attempts
=================

The first clock tree was built with the slice views of the placed slice,
whose clock is ideal. The slice pins then arrived at about 970 ps, the top's
registers near 1 ns, and the 5% derates cost about 100 ps of hold. Hold
repair stopped at its buffer limit (RSZ-0060, 6,978 buffers), with the
balance 38.7 ps off at SS and 33.3 ps at FF.

With the slices 1.08 um in from the die edge, nearly every slice pin lay off
the top's tracks, and the detailed router stopped on one pin of each edge
(DRT-0073). The slices now stand on the common grid of sites, rows and M4 and
M5 tracks. The 220 east pins of each slice then had about 80 vertical tracks
beside the slice, and global routing overflowed. The gaps beside the slices
are now sized from their edge pins at half the vertical tracks of M2 to M7
(2.160 um west, 6.912 um east), which made the die 134.784 x 886.680 um and
the channels 11.880 um.

3 Scan chain 8
==============

The top's own flip-flops were swapped to scan flip-flops and stitched into
chain 8 from ``scan_in[8]`` to ``scan_out[8]``, with a lockup latch where the
chain leaves ``axi_clk`` for ``clk`` and one at its end. The four flip-flops
of the reset synchronizers stay plain.

.. code-block:: text

   scan_chain: 2492 flops swapped (228 axi_clk, 2264 clk), 4 synchronizer flops left plain
   scan_chain: chain 8 holds 2492 flops, latches scan_lockup_8_axi_clk (axi_clk), scan_lockup_8 (clk), chain wire 3544 um
   scan_chain: 81 scan enable buffers in 2 levels, 2 tie cells removed

4 Clock trees
=============

The tree builder balances the slice clock pins of the column against each
other. The slices' registers are clocked later than their pins by the
slice's insertion delay, which the stage reads from the clock-tree paths of
the slice's timing view at each corner. The top's own register trees of
``clk`` and ``axi_clk`` are therefore fed through delay chains sized to reach
the slices' register arrival. The figures after global routing are listed
below (``reports/6_3_grt.rpt``).

==============================  ==========  ==========
Figure                          SS          FF
==============================  ==========  ==========
Slice insertion (view)          171.9 ps    102.1 ps
Slice clock pins                516.0 to    330.8 to
                                527.0 ps    346.8 ps
Slice registers                 692.2 ps    439.6 ps
``clk`` registers, mean         705.3 ps    449.4 ps
``axi_clk`` registers, mean     675.4 ps    424.6 ps
Worst offset from the slices    19.6 ps     16.8 ps
==============================  ==========  ==========

The slice insertion of the view (157.7 to 186.1 ps at SS) leaves out the
driving cell and the derates of the slice's own constraints, under which the
slice's clock check measures a mean of 257.1 ps at its registers. The flat
timing of both netlists is the check of this balance.

5 Global route
==============

The global route reaches M8 with no capacity, so that the router can take
the column's nets over the slices on M7. With M7 as its top layer it sent
every net of the column through the gaps beside the slices. No signal guide
lands on M8, and detailed routing stops at M7.

========================  ===========
Figure                    Run T3
========================  ===========
Usage                     8.52%
Overflow                  0
Setup WNS at SS           +18.4 ps
Hold WNS at FF            +9.0 ps
Cells                     17,578
Hold buffers              1,887
Clock buffers             298
Strip utilization         82.9%
========================  ===========

6 Detailed route
================

Detailed routing ran on 10 threads. The violations fell as listed below.

=========  ==========
Iteration  Violations
=========  ==========
0          7,790
1          1,856
2          1,784
3          220
4          93
5 to 21    43 to 9
22         0
=========  ==========

The route took 1 h 34 min (12.6 h of processor time, 20.8 GB at its peak) and
ended with no violation and no antenna violation.

7 Final
=======

Fill, extraction with the platform's rules and timing on the extracted
parasitics broke the balance that the estimates had given. The figures are
listed below with those of the global route (``reports/6_final.rpt``).

==============================  ==========  ==========  ==========  ==========
Figure                          SS, grt     SS, final   FF, grt     FF, final
==============================  ==========  ==========  ==========  ==========
Slice clock pins, latest        527.0 ps    496.3 ps    346.8 ps    329.7 ps
Slice registers                 692.2 ps    661.0 ps    439.6 ps    422.4 ps
``clk`` registers, mean         705.3 ps    711.5 ps    449.4 ps    461.8 ps
``axi_clk`` registers, mean     675.4 ps    603.4 ps    424.6 ps    374.4 ps
Worst offset from the slices    19.6 ps     60.4 ps     16.8 ps     49.8 ps
Setup WNS                       +18.4 ps    +10.3 ps    --          --
Hold WNS                        --          +8.8 ps     +9.0 ps     -55.4 ps
==============================  ==========  ==========  ==========  ==========

The extracted column feed is faster than its estimate, so the slice pins
move earlier, and the ``axi_clk`` trees lose 72 ps at SS against 6 ps more on
``clk``. The paths from the register port's ``axi_clk`` registers to the
register file's ``clk`` registers then miss hold by up to 55.4 ps at FF
(6,920 ps in all), through the hold buffers that the global-route repair had
sized. The delay chains must be trimmed again on the extracted parasitics,
followed by a hold repair, as an ECO stage on the routed database. That stage
has not been written.

8 Sign-off
==========

``signoff run signoff/dcr_top.toml`` on the routed top ended in SIGNOFF FAIL
with 25 checks passed (``runs/signoff_dcr_top.txt``). Slack, crossings, lvs
and record failed. Among the checks that passed are drc (250 windows in
70 minutes), rtl, equiv, gatesim, bench, mutants, coverage, routing,
electrical, clocks, power and ir. Levels was not applicable, because the
slice's macro entry had no GDS, so the configuration now gives it one.

- slack: hold misses at TT and FF in both modes (-55.4 ps at FF, 341
  endpoints), from the ``axi_clk``-to-``clk`` offset of section 7.
- crossings: the raw ``rst_n`` reaches the slices' ``rst_n`` pins, which the
  reset scheme takes for no flip-flop. Each slice synchronizes the reset in
  its own layout, which the slice's own run checks, so the configuration now
  names those pins in a crossing of their own. A run of the crossings check
  alone then passed 4 of 4 items. The whole run was not repeated.
- lvs: 3,712 n-wells reach no tap. The cause has not been traced.
- record: ``runs/signoff.csv`` has no row for the top, because the run was
  not made with ``--record``.

The project's scripts gave the figures below on the final databases.

==========================  ==============================================
Script                      Result
==========================  ==============================================
``make scan-flush-top``     Pass: 9 chains, 65,924 flip-flops
``make clock-check-top``    Fail: registers spread 87.4 ps at FF, axi_clk
                            48.0 ps before the slice registers
``make flat-timing``        Fail: setup -84.3 ps at SS (views +8.7 ps),
                            hold -55.4 ps at FF
``make slvt-check-final``   Pass: 0.00% at the top, 0.01% in the slice
==========================  ==============================================

The worst flat setup path enters at ``desc_ready[4]``, whose input delay is
taken from the top's mean register arrival, and ends at a slice register
clocked about 95 ps earlier. Both the hold misses and the flat setup miss
come from the trees that were balanced on estimated parasitics. The next pass
trims them again on the extracted layout.
