.. ============================================================================
.. t7_top.rst   Top with the clock column clear of the M7 straps
.. ============================================================================

==============================================================
Run T7: clock column clear of the straps, timing-guarded ECO
==============================================================

1 Purpose
=========

Run T6 showed that the spaced column nets arrive as estimated when they run
straight, and that the M7 straps of its 5.4 um pitch, which stood inside the
column's band, sent them round detours. Run T7 keeps the spacing rule and
the estimate, puts the M7 straps back at 10.8 um with a pair just west of
the slice clock pins (offset 8.9 um), and moves the ``axi_clk`` copy east of
the register return, so that the column's buffers keep to the 9.6 um free
of straps east of the pins. The stages ran from the power grid to the GDS at
commit ``4e9c881`` on 10 threads, and the ECO, final and GDS stages again at
the commit that added the ECO's timing guard (section 5). The figures come
from the stage reports and logs, kept beside the build.

2 To the detailed route
=======================

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
Slice insertion (final view)     224.5 ps     141.1 ps
Balance after the tree stage     6.5 ps       8.0 ps
Balance after the global route   73.7 ps      62.8 ps
Setup WNS, tree stage            +33.2 ps     --
Setup WNS, global route          -0.8 ps      --
Hold WNS, global route           +31.8 ps     +10.0 ps
===============================  ===========  ===========

The global route used 8.83% of the resources with no overflow, with 17,368
cells in the block, 1,831 of them hold buffers and 289 clock buffers. Its
balance comes from the platform's layer figures, not from the estimate that
the tree was balanced on. Detailed routing took 55 min on 10 threads (7.7 h
of processor time, 22.4 GB at its peak) and ended with no violation.

3 Extraction
============

Extracted, the trees moved from the tree stage's estimate by the amounts
below (SS, same database, estimate against the extracted parasitics).

==============================  ===================================
Part of the column              Shift, estimate to extracted, at SS
==============================  ===================================
Slice feed, to its last buffer  -0.8 to +0.2 ps in all
Slice tree, to the leaves       +7.0 to +15.8 ps
``axi_clk`` copy of the feed    -0.5 to +1.8 ps in all
``clk`` register return         +2.7 to +6.7 ps in all
``axi_clk`` return, each hop    +9.4 to +16.3 ps
Slice clock pins                +8.5 to +22.4 ps
``clk`` registers, mean         +17.3 ps
``axi_clk`` registers, mean     +74.0 ps
==============================  ===================================

The straps no longer cross the column, and the feed, the copy and the
``clk`` return run straight on M7 and arrive as estimated. The three
``axi_clk`` return nets and the copy's last net still took about 36 um of
M6 each (146 um against 110 um straight), and the slice repeaters' nets 31
to 36 um: their M7 runs lie 19 to 20 um from the band (x = 89.6 um for the
second net of the ``axi_clk`` return, 47.2 um for the second repeater's),
reached by M6 jogs out and back in the channels. The band is not crowded:
at y = 700 um only eight M7 wires cross x = 40 to 95 um, six of them column
nets. Why the router left the band, which is free of straps, has not been
found; the global route's guides already place those M7 runs there. At the start of the
ECO the slice clock pins stood within 14.0 ps of each other and the ``clk``
registers on the slice registers (676.1 against 673.7 ps at SS, 429.5
against 429.1 ps at FF), but the ``axi_clk`` registers 62.6 ps after them at
SS and 55.3 ps at FF. Timing was met: setup +15.2 ps at SS, hold +8.6 ps at
FF and +30.0 ps at SS.

4 ECO without a guard
=====================

As committed at ``4e9c881``, the ECO chose 16 swaps that took the trees to
26.0 ps apart, most of them making the ``axi_clk`` tree faster. Those
swaps took setup from +15.2 to -55.9 ps at SS: the ``axi_clk`` registers
capture chain 8's input and the paths from ``clk``, whose setup the late
``axi_clk`` tree had been paying for. That result was not kept.

5 ECO with a timing guard, and final figures
============================================

The ECO now makes its chosen swaps in order and keeps each only while setup
at SS stays at 5 ps or more and hold at FF and SS at 2 ps or more (or at
their start, if lower). Four of the 16 swaps were kept; the other twelve,
every one a speed-up of the ``axi_clk`` tree, would have taken setup to
between -2.0 and +3.4 ps. No hold swap was needed.

==============================  ==========  ==========
Figure after fill and           SS          FF
extraction
==============================  ==========  ==========
Setup WNS                       +6.1 ps     +217.6 ps
Hold WNS                        +28.6 ps    +8.6 ps
Slice pin skew                  19.2 ps     11.9 ps
Slice registers, mean           677.7 ps    430.4 ps
``clk`` registers, mean         676.1 ps    429.5 ps
``axi_clk`` registers, mean     717.5 ps    477.4 ps
Worst offset (balance)          44.0 ps     49.2 ps
==============================  ==========  ==========

The ``axi_clk`` tree stands 40 to 47 ps after the slice registers, against
the 20 ps of the design specification, which stays open: the timing is met
with it, and the guard refused every swap that would close it.

6 Sign-off
==========

``signoff run signoff/dcr_top.toml --only slack,ir,routing`` on the GDS of
this run passed all three checks once the rows of run T5 were taken off
``signoff/pending``: setup +6.7 ps, hold +9.0 ps (both modes, every corner),
the drop 2.08% on VDD and 2.22% on VSS against 2.5%, and no routing
violation.

7 Whole sign-off run
====================

``signoff run signoff/dcr_top.toml -j 14 --record`` on the GDS of commit
``a181c29`` ended in **SIGNOFF OPEN** with 27 checks passed and four not
applicable (``runs/signoff_dcr_top.txt``, ``runs/signoff.csv``). The two
open checks stand only on their 'tool:' rows of ``signoff/pending``:

=========  ==============================================================
Check      Open item
=========  ==============================================================
lvs        3,720 n-wells reach no tap, all listed ones inside the slices,
           which the check traces only to their pins (the same count as in
           run T5)
drc        5,722 markers of M4.W.3 on the 96 nm M4 supply rails of the
           kit's macros inside the slices (250 of 1,246 windows); M5.S.2
           no longer appears
=========  ==============================================================

Both rows were tried again at signoff 1.6d on run T5's GDS before this run,
with the same result. Among the checks that passed are slack, ir, routing,
grid, placement, clocks, electrical, equiv, rtl, gatesim, bench, coverage,
mutants, crossings, power (482.4 mW) and levels.

8 Project scripts
=================

The project's scripts gave the figures below on the final databases of this
run.

==========================  ================================================
Script                      Result
==========================  ================================================
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make clock-check-top``    Fail: slice clock pins 19.1 ps apart at SS and
                            11.9 ps at FF (pass), ``axi_clk`` registers
                            39.8 and 47.0 ps after the slice registers,
                            column and top registers spread 53.5 and
                            52.1 ps, against 20 ps; port registers within
                            5.9 ps (pass)
``make flat-timing``        Fail: setup -21.0 ps at SS (views +7.5 ps), hold
                            -2.5 ps at FF (views +8.5 ps); hold at SS
                            +23.5 ps and setup at FF +208.0 ps pass
``make slvt-check-final``   Pass: 0.00% in the slice, 0.02% at the top
``make top-views``          Block LEF and Liberty at SS, TT and FF, each
                            with the top's extracted parasitics read
==========================  ================================================

Flat timing improved from run T5 (setup -63.9 ps, hold -23.3 ps), whose
trees were balanced to the views without parasitics. Its worst setup paths
now run from ``tap_valid[4]`` into ``u_slice4``'s tap queue, 488 ps inside
the slice. Flat, the input delay follows the mean arrival of every ``clk``
register, the slices' registers included (723.9 ps, late, at SS), while the
capturing register's early arrival is 628.5 ps; the view's arc sees the
slice as one point. The worst hold paths run from ``tap_data`` into
``u_slice2``'s tap queue. Closing either needs margin on the slice's
tap-port paths, or a port budget that allows for the slice's internal
clock spread; neither has been run.

9 Next run
==========

The ``axi_clk`` return still detours on M6 (section 3): the use of M7 in
the band, where the spaced nets need about 0.35 um a net, should be read
from the global route before the next detailed route. The flat misses at the slices' tap ports need the slice
re-closed with margin on those paths.
