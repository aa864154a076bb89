.. ============================================================================
.. t6_top.rst   Top with corrected slice views and spaced column clock nets
.. ============================================================================

==================================================================
Run T6: corrected slice views, spaced column clock nets, M7 at 5.4
==================================================================

1 Purpose
=========

Run T5 left the top's trees 31 to 43 ps apart once extracted, because the
tree stage balanced them on estimated parasitics that differed from the
extracted ones net by net. Run T6 reads the column nets' extraction of run
T5, removes the cause, and adds two fixes found on the way: the slice's
timing views had been written without parasitics, and the supply and pin
misses of run T5 had a found cause. The stages ran from placement to the GDS
at commits ``34d5318`` (views) to ``e862bda`` on 10 threads. The figures come
from the stage reports and logs, kept beside the build.

2 What the extraction of run T5 showed
======================================

The arrivals of every buffer of the column were read twice on run T5's
routed database: with the tree stage's estimate (clock wires at M7's
figures) and with the extracted parasitics. Along the feed, the returns and
the ``axi_clk`` copy, each hop of about 108 um of M7 moved by an amount of
its own, from -4.6 to +15.8 ps at SS. The extracted parasitics of the nets
give the reason:

==================================  ========  ==========  ===========
Net (run T5)                        Ground    Coupling    Resistance
==================================  ========  ==========  ===========
``clkbuf_register_return_1_out``    8.5 fF    12.7 fF     1,680 ohm
``clkbuf_slice_feed_1_out``         10.2 fF   11.8 fF     1,701 ohm
``clkbuf_axi_return_1_out``         12.6 fF   0.0 fF      1,542 ohm
``clkbuf_slice_repeat_6_out``       12.5 fF   0.1 fF      1,591 ohm
==================================  ========  ==========  ===========

A hop with another column net on the next track carried as much coupling
capacitance as capacitance to ground, and arrived up to 16 ps later than
estimated; a hop with free tracks beside it arrived 4 to 5 ps earlier. About
a dozen of these nets run side by side in a band 6 um wide, and which of
them had a neighbour decided how far each tree moved.

3 Changes
=========

=====================================  ======================================
Change                                 Reason
=====================================  ======================================
Slice views written with the           ``extract_parasitics`` alone leaves the
extracted parasitics read back         timer without wires: every driver of
(``flow/common/extracted.tcl``)        the slice (29,374) was unannotated in
                                       the views of runs S4 and S5. The clock
                                       tree paths rose from 158.0-185.3 to
                                       208.2-240.9 ps at SS (95.1-108.8 to
                                       128.1-154.1 ps at FF), and
                                       ``desc_valid``'s clock-to-output from
                                       292 to 441 ps. The block's hand-off
                                       views had the same fault.
Column nets held three tracks from     removes the coupling of section 2
other wires by a non-default rule      (30 nets: feed, group roots, branches,
(M4 and M5 0.12 um, M6 and M7 0.16 um) repeaters, returns and the copy)
Clock wires estimated at 14.3 ohm and  the figures of run T5's column hops
0.116 fF a micron                      with free tracks beside them
M7 straps at 5.4 um in place of        run T5's layout regridded so read
10.8 um                                1.94% of drop on VDD against 2.56%
Pins 0.4 um long in place of 0.5 um    the M5.S.2 markers were the north pins'
                                       lower ends, 13 nm above the M5 pads of
                                       the stacked vias on the last row's rail
=====================================  ======================================

The drop figures above come from sign-off's own analysis script of run T5,
run again by hand on copies of run T5's layout whose grid was rebuilt; they
are trials, not sign-off figures.

4 Global route
==============

The first global route overflowed (455 in all, 452 on M6): with the rule on
the two returns' last nets, which stay in the north strip on M4 and M5, the
router counted 99 tracks of use against 5 in one column of the strip. Trials
of the global route on the tree stage's database gave 465 with the rule as
built, 443 with the rule on M7 alone, none without the rule, and none with
the rule off those two nets. The stage now leaves those two nets out, and
the trim, which stays in a channel, as well.

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
Slice insertion (final view)     224.5 ps     141.1 ps
Balance after the tree stage     5.4 ps       7.0 ps
Balance after the global route   57.0 ps      47.2 ps
Setup WNS, global route          +4.5 ps      --
Hold WNS, global route           --           +4.8 ps
===============================  ===========  ===========

The global route used 9.60% of the resources with no overflow; the block
then held 17,710 cells, with 2,176 hold buffers and 289 clock buffers. The
global route's own estimate of the clock wires (M7's figures from the
platform) is not the one that the tree was balanced on.

5 Detailed route and extraction
===============================

Detailed routing took 1 h 06 min on 10 threads (9.4 h of processor time,
30.0 GB at its peak, against 18.2 GB in run T5) and ended with no
violation.

Extracted, the straight feed hops arrived within 0.3 to 1.7 ps a hop of the
new estimate, and the ``clk`` return within 3 to 4 ps. The other column
nets did not run straight. The straps of the new pitch stood at 61.4 to
62.6 um and 66.8 to 68.0 um, inside the band of the column's buffers (62.4
to 69.4 um), and the spaced nets took detours around them on M4 and M6:

==============================  ==============  ==============
Net                             Run T5          Run T6
==============================  ==============  ==============
``clkbuf_axi_feed_2_out``       113.3 um        142.6 um
``clkbuf_slice_branch_2_out``   225.1 um        265.4 um
``clkbuf_slice_repeat_0_out``   112.1 um        155.0 um
``clkbuf_slice_odd_out``        239.2 um        266.4 um
==============================  ==============  ==============

The ``axi_clk`` copy lost 8 to 15 ps a hop, the slice pins spread over 48 ps
(448.9 to 497.1 ps at SS), and the ``axi_clk`` registers stood 45.6 ps after
the slice registers at SS and 41.5 ps at FF, the ``clk`` registers 10.9 ps
before them.

6 ECO and final figures
=======================

The ECO stage took the trees from 56.3 to 27.3 ps apart in seven swaps. The
final figures after fill and extraction are listed below.

==============================  ==========
Figure                          Run T6
==============================  ==========
Setup WNS at SS                 -49.7 ps
Setup TNS at SS                 -56.4 ps
Hold WNS at FF                  +4.3 ps
Hold WNS at SS                  +30.6 ps
Slice pin skew at SS            48.1 ps
Balance at SS / FF              26.0 / 28.6 ps
==============================  ==========

The setup miss is chain 8's input ``scan_in[8]`` into the shift input of an
``axi_clk`` register of the register port, through ten hold buffers, which
the hold repair put in while ``axi_clk`` stood late. The run was not
signed off. ``signoff run signoff/dcr_top.toml --only drc,routing`` on its
GDS found no routing violation and no M5.S.2 marker (the shorter pins), and
the same 5,722 markers of M4.W.3 as run T5; both checks failed only on the
pending rows of run T5 that nothing failed under any more.

7 Next run
==========

The straps must stay out of the column's band. Run T5's layout regridded
with a single pair at 10.8 um read 1.56% of drop with the pair 0.6 um west
of the slice centres, 2.08% with it ending 0.1 um west of the leaf buffers,
and 2.76% with groups of two pairs 3.4 um from the centres: sign-off's
analysis lists each slice as one node at its centre, where the block's worst
drop lies. Run T7 takes the 10.8 um pitch with the pair just west of the
leaf buffers, and moves the ``axi_clk`` copy east of the register return,
so that the column keeps to the 9.6 um free of straps east of the pins.
