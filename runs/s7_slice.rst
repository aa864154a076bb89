.. ============================================================================
.. s7_slice.rst   Slice with its large clock buffers out of the supply pockets
.. ============================================================================

=====================================================================
Run S7: the tree stage moves large clock buffers onto the straps
=====================================================================

1 Purpose
=========

Run S6 passed every check of the slice's sign-off but ir: the static drop
on VSS was 0.543% (3.80 mV) against 0.5%, at two BUFx12 that clock the
clear-table macros, placed together between the macros' east edge and the
first M5 strap, where the row's rail is fed from one side only
(``s6_slice.rst``, section 5). A supply ECO on the routed slice did not
route clean. Run S7 moves such buffers in the tree stage, before any wire
is drawn. It ran from the tree stage to the views at commit ``6b8e08f`` on
10 threads, on the placed database of run S6 (synthesis to placement are
unchanged, so their stages were not run again). The figures come from
``build/dcr_slice/reports``, the stage logs and the sign-off report.

2 Fix
=====

``flow/slice/supply_pockets.tcl`` holds the selection that the ECO used: a
clock buffer of BUFx12 or more with no core M5 strap between it and its
row's end, more than 1.0 um from the nearest strap, is a pocket buffer.
The tree stage (``flow/slice/cts.tcl``) now runs it after its last
legalization: each pocket buffer is set centred on the nearest VSS strap
and its VDD partner, every other cell is locked, and the legalizer places
it. A buffer that the legalizer cannot bring within 1.0 um of a strap goes
back to its place. The global-route stage reports the pocket buffers that
are left after its repair (``pocket_clock_buffers``).

In this run the tree stage found 11 pocket buffers and moved 10 of them:
the macro clock buffers ``clkbuf_macro_0`` to ``_3``, ``_7`` and ``_8`` and
four leaf buffers of the register tree, one of them
(``clkbuf_5_3__f_clk_regs``) 10.4 um. ``clkbuf_macro_5`` stayed, since its
nearest free place was 1.128 um from a strap. One pocket buffer was left
after the global route.

A scratch drop analysis on the globally routed database, with the
sign-off's own script of run S6 and its power figures by instance, gave
0.27% on VSS and 0.32% on VDD (scratch, not a committed script).

3 Stages
========

==========================  ===========  ===========
Figure                      Run S6       Run S7
==========================  ===========  ===========
Hold buffers, tree stage    1,623        1,623
Hold buffers, global route  1,714        1,719
Clock buffers               1,086        1,086
Cells, final                28,601       28,601
Utilization, final          63.2%        63.2%
Global-route usage (M2-M6)  39.92%       39.97%
Overflow                    0            0
Setup WNS at SS, tree       +7.2 ps      +7.2 ps
Setup WNS at SS, grt        +11.0 ps     +11.3 ps
Hold WNS at FF, grt         +8.7 ps      +9.4 ps
Setup WNS at SS, final      +12.6 ps     +11.0 ps
Hold WNS at FF, final       +6.0 ps      +5.5 ps
Hold WNS at SS, final       +22.8 ps     +22.9 ps
Clock latency at SS         228.0 to     227.7 to
                            293.1 ps     291.3 ps
Clock skew at SS, FF        65.0, 42.6   63.6, 41.6
SLVT cells                  0.0%         0.0%
==========================  ===========  ===========

Detailed routing took 1 h 35 min on 10 threads (13.6 h of processor time,
14.9 GB at its peak) and ended with no violation.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          13,222      17.3
1          1,981       25.9
2          1,479       18.6
3          51          13.5
4          3           4.1
5          3           0.8
6          0           14.8
=========  ==========  =======

4 Port slack
============

Worst slack at the slice's port groups on the final slice with its
extracted parasitics, under the slice's constraints, now written by ``make
slice-port-slack`` (``flow/slice/port_slack.tcl``,
``build/dcr_slice/reports/port_slack.rpt``). On run S6's final database the
script gave the same figures as the scratch session of ``s6_slice.rst``.

================================  ==========  ==========  ==========
Port                              Setup, SS   Hold, FF    Hold, SS
================================  ==========  ==========  ==========
``tap_valid``, ``tap_data``       +18.9 ps    +11.6 ps    +64.3 ps
``tap_ready``                     +276.9 ps   +67.6 ps    +146.5 ps
``desc_valid``, ``desc_data``     +202.7 ps   +27.1 ps    +76.5 ps
``desc_ready``                    +11.0 ps    +14.7 ps    +68.0 ps
``l1req_valid``, ``l1req_data``   +140.4 ps   +40.3 ps    +104.5 ps
``l1req_ready``                   +13.4 ps    +21.4 ps    +78.5 ps
``l1cmp_*``                       +147.7 ps   +13.4 ps    +77.3 ps
Broadcast and lanes in            +210.0 ps   +13.5 ps    +45.5 ps
Broadcast and lanes out           +125.7 ps   +41.4 ps    +83.7 ps
================================  ==========  ==========  ==========

5 Sign-off
==========

The first whole run, ``signoff run signoff/dcr_slice.toml -j 4 --record``,
on the GDS of this run ended in **SIGNOFF FAIL** with 26 checks passed and
ir failed only because the pending row of run S6's drop no longer had
anything under it ("nothing fails under the pending row
dcr_slice:ir:drop/VSS: remove the row"). The static drop is now 0.27%
(1.89 mV) on VSS and 0.29% (2.03 mV) on VDD, against 0.5%. Setup slack
+10.6 ps at SS, hold slack +5.5 ps at FF, power 59.6 mW. The row was
removed from ``signoff/pending``, and the second whole run on the same
layout, ``-j 4 --record``, ended in **SIGNOFF PASS** with 27 checks passed
and seven not applicable (``runs/signoff_dcr_slice.txt``,
``runs/signoff.csv``).
