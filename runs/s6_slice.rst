.. ============================================================================
.. s6_slice.rst   Slice closed with the top's share on its block-facing ports
.. ============================================================================

======================================================================
Run S6: the slice's block-facing port budgets carry the top's share
======================================================================

1 Purpose
=========

Flat timing of run T7 (``make flat-timing``) missed setup by 21.0 ps at SS
and hold by 2.5 ps at FF, on paths that enter the slices' tap ports, while
the slice alone and the top on the slice views both passed. Run S6 closes
the slice again with the top's share of those paths charged to its port
budgets, and gives the top new views. It ran from synthesis to the views at
commit ``9374e39`` on 10 threads, in an empty build folder, on a new machine
of the project's kind. A first try of the same run was cut off during the
detailed route when its machine was shut down; to that point (the global
route) it gave the same figures. The figures come from
``build/dcr_slice/reports``, the stage logs and the sign-off report.

2 Cause and fix
===============

The worst flat setup path of run T7 ran from ``tap_valid[4]`` into
``u_slice4``'s tap queue, with 87.7 ps of slack in the slice alone (run S5,
SS) and -21.0 ps flat: 108 ps lost. About 42 ps of it is the block's port
buffer and the wire to the slice pin, which the slice's budget did not
count. The other 66 ps come from the clocks: the block's input delay is
counted from the mean late arrival of every ``clk`` register (723.9 ps at
SS, the slices' own registers included), while the capturing register in
the slice arrives early at 628.5 ps, after the derated tree of the top and
the slice; a timing view sees the slice as one point and does not show this
spread. The hold loss on ``tap_data`` was about 11 ps.

The slice's constraints (``constraints/dcr_slice_func.sdc``) now widen the
budgets of the ports that face the block's own pins, the tap, descriptor
and fetch ports, by 130 ps late (tap 480 ps, descriptor 530 ps, fetch
580 ps) and 20 ps early (-20 ps), in both directions. The neighbour ports
and ``rst_n`` keep theirs, because both ends of those paths lie in slices
whose trees are balanced alike.

3 Stages
========

==========================  ===========  ===========
Figure                      Run S5       Run S6
==========================  ===========  ===========
Synthesized cells           24,053       24,053
Hold buffers, tree stage    1,526        1,623
Hold buffers, global route  1,631        1,714
Clock buffers               1,082        1,086
Cells, final                28,475       28,601
Utilization, final          63.1%        63.2%
Global-route usage (M2-M6)  39.52%       39.92%
Overflow                    0            0
Setup WNS at SS, tree       --           +7.2 ps
Setup WNS at SS, grt        +9.0 ps      +11.0 ps
Hold WNS at FF, grt         +9.4 ps      +8.7 ps
Setup WNS at SS, final      +0.03 ps     +12.6 ps
Hold WNS at FF, final       +6.6 ps      +6.0 ps
Hold WNS at SS, final       +25.2 ps     +22.8 ps
Clock latency at SS         229.8 to     228.0 to
                            289.6 ps     293.1 ps
Clock skew at SS, FF        59.8, 42.1   65.0, 42.6
SLVT cells                  0.0%         0.0%
==========================  ===========  ===========

The wider budgets cost 88 hold buffers more at the global route and 126
cells in all. The skew figures include the macro clock pins, which are
clocked last on purpose.

Detailed routing took 1 h 34 min on 10 threads (11.6 h of processor time,
15.2 GB at its peak) and ended with no violation.

=========  ==========  =======
Iteration  Violations  Minutes
=========  ==========  =======
0          13,081      14.6
1          1,993       19.2
2          1,681       18.8
3          62          10.5
4          6           16.8
5          6           1.9
6          0           12.3
=========  ==========  =======

4 Port slack
============

Worst slack at the slice's ports on the final slice with its extracted
parasitics, under the slice's constraints (scratch timing session, not a
committed script). For the widened ports, the slack against the block's
own budget is 130 ps more for setup and 20 ps more for hold.

================================  ==========  ==========  ==========
Port                              Setup, SS   Hold, FF    Hold, SS
================================  ==========  ==========  ==========
``tap_valid``, ``tap_data``       +21.6 ps    +11.1 ps    +62.6 ps
``tap_ready``                     +280.7 ps   +65.9 ps    +143.4 ps
``desc_valid``, ``desc_data``     +193.3 ps   +26.3 ps    +75.7 ps
``desc_ready``                    +12.6 ps    +14.6 ps    +67.6 ps
``l1req_valid``, ``l1req_data``   +146.1 ps   +38.8 ps    +101.6 ps
``l1req_ready``                   +16.0 ps    +20.5 ps    +75.7 ps
``l1cmp_*``                       +146.2 ps   +10.1 ps    +70.8 ps
Broadcast and lanes in            +209.7 ps   +10.3 ps    +45.0 ps
Broadcast and lanes out           +128.6 ps   +40.7 ps    +82.6 ps
================================  ==========  ==========  ==========

Against the block's budget the tap inputs now have +151.6 ps of setup
(run S5: +87.7 ps) and +31.1 ps of hold at FF (run S5: +8.4 ps).

5 Supply ECO
============

The whole sign-off run on the routed slice (section 6) passed
every check but ir: the static drop on VSS was 0.543% (3.80 mV, against
0.5%) at ``clkbuf_macro_7`` and ``clkbuf_macro_8``, two BUFx12 that clock
the clear-table macros. Both sat at x = 64.04 um, in rows that share the VSS
rail at y = 30.78 um, between the macros' east edge, where the rows begin
(x = 63.56 um), and the first M5 strap of the core grid (x = 66.12 um). The
rail there is fed from one side only, and each of the two buffers draws
about 26 uA. Run S5 had no such pair, and its drop was 0.33%.

In a scratch copy of the sign-off's layout, with the drop analysis that the
sign-off had written, moving only those two buffers onto the strap pair
took the worst drop on VSS to 0.29% (2.01 mV, then at the tag macros' clock
buffers).

A supply ECO on the routed database was then tried
(``flow/slice/supply_eco.tcl``, not part of the flow). It finds every clock
buffer of BUFx12 or more that stands in such a row-end pocket, more than
1.0 um from the nearest core strap, moves it onto the nearest strap pair
with every other cell locked, and routes its nets again. On run S6 it found
11 such buffers, moved 9, kept 2 that the legaliser could not bring within
1.0 um of a strap, and destroyed the wires of 14 nets. The detailed route
that followed did not converge:

=========  ==========  ======================================================
Pass       Violations  Kinds
=========  ==========  ======================================================
0          324         113 M1 and 174 M2 metal spacings, 19 shorts (M4, M5),
                       11 cut spacings, 7 others
1          290         the same 113 M1 and 174 M2 metal spacings
=========  ==========  ======================================================

The M1 and M2 spacings did not change from one pass to the next, and each
pass walks the whole slice (16 min on 10 threads). The run was stopped in
its third pass. A first trial on 4 threads had reached the same 324 in its
first pass before its own one-hour limit stopped it. The cause of the
spacings has not been traced; they are about twenty times the nets that were
touched. The slice therefore stays as routed, and its drop stands open in
``signoff/pending`` with its figure. The buffers are better kept out of the
pockets before the route (after the clock tree), where no wire has to be
torn up; that has not been run.

6 Sign-off
==========

``signoff run signoff/dcr_slice.toml --record`` on the GDS of this run ended
in **SIGNOFF FAIL** the first time, with only ir failing, because no row
named it. With the row added to ``signoff/pending``, the second whole run on
the same layout ended in **SIGNOFF OPEN** with 26 checks passed, ir open and
seven not applicable (``runs/signoff_dcr_slice.txt``, ``runs/signoff.csv``).

========================  =====================================
Figure                    Run S6
========================  =====================================
Setup slack               +13.4 ps at SS
Hold slack                +6.0 ps at FF
Synthesized cells         24,044
Cell area                 5,041.7 um2 in a core of 11,609 um2
Wire length               293,667 um
Power                     59.6 mW on the workload
Static drop               0.543% (3.80 mV) on VSS, open
Coverage                  100% of lines and branches
Mutants                   100% (30 of 30), 90% of the control
                          mutants (18 of 20); survivors 93 and
                          103, as listed in the verification plan
========================  =====================================

lvs and drc pass on the slice's own GDS, which stands in for the top's two
'tool:' rows (``t8_top.rst``).
