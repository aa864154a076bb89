.. ============================================================================
.. t9_top.rst   Top on the slice of run S7
.. ============================================================================

==========================================
Run T9: the top on the slice of run S7
==========================================

1 Purpose
=========

Run S7 closed the slice's drop and signed the slice off (``s7_slice.rst``).
Run T9 places that slice in the top, so that the top's whole sign-off run
reads a slice that passes, and records the top's figures on it. The top's
flow inputs are those of run T8; only the slice under it changed.

Run T9 was first made at commit ``6b8e08f`` on the slice of run S7, on 10
threads. Both runs were then made again from synthesis in an empty build
folder on a new machine of the project's kind, at commit ``1bb3197`` (flow
inputs of commit ``6b8e08f``): ``make slice-gds slice-views THREADS=10`` and
then ``make top-gds THREADS=10``. Every stage figure below came out the
same in both makings; the times are those of the second. The figures come
from ``build/dcr_top/reports``, the stage logs, the sign-off report and the
project's scripts.

2 To the detailed route
=======================

==============================  ===========  ===========  ===========  ===========
Figure                          T8, SS       T8, FF       T9, SS       T9, FF
==============================  ===========  ===========  ===========  ===========
Slice insertion (final view)    225.3 ps     142.7 ps     224.6 ps     142.0 ps
Balance after the tree stage    8.5 ps       6.8 ps       6.1 ps       6.8 ps
Balance after the global route  22.6 ps      16.3 ps      23.2 ps      17.0 ps
Setup WNS, tree stage           +33.8 ps     --           +33.7 ps     --
Setup WNS, global route         +15.9 ps     --           +16.0 ps     --
Hold WNS, global route          +32.0 ps     +10.0 ps     +31.9 ps     +10.0 ps
==============================  ===========  ===========  ===========  ===========

The global route used 8.44% of the resources with no overflow, with 17,387
cells in the block, 1,743 of them hold buffers (1,661 after the tree stage)
and 289 clock buffers. The detailed route ended with no violation after 25
iterations; from the 12th on, six violations and then fewer stood until
the last iteration cleared them. In the second making it took 43 min on 10
threads (5 h 52 min of processor time, 27.3 GB at its peak); the first
took 1 h 33 min on a slower machine of the same kind.

3 ECO and final figures
=======================

Read on the routed database with the final slice views, the trees stood
24.6 ps apart at SS and 18.6 ps at FF. The ECO balanced them to 8.7 and
11.5 ps with three threshold-flavour swaps (``clkbuf_slice_odd`` to
BUFx12 RVT, ``clkbuf_register_return_2`` and ``_3`` to BUFx12 SLVT), all
kept by its timing guard, and made no hold swap.

==============================  ==========  ==========  ==========  ==========
Figure after fill and           T8, SS      T8, FF      T9, SS      T9, FF
extraction
==============================  ==========  ==========  ==========  ==========
Setup WNS                       +28.8 ps    +216.1 ps   +30.7 ps    +217.2 ps
Hold WNS                        +30.5 ps    +6.4 ps     +30.5 ps    +7.5 ps
Slice pin skew                  15.0 ps     17.0 ps     14.2 ps     16.2 ps
Slice registers, mean           678.4 ps    432.2 ps    677.3 ps    431.0 ps
``clk`` registers, mean         682.0 ps    440.1 ps    676.1 ps    438.2 ps
``axi_clk`` registers, mean     678.1 ps    434.8 ps    673.7 ps    432.9 ps
Worst offset (balance)          9.5 ps      12.2 ps     8.7 ps      11.5 ps
==============================  ==========  ==========  ==========  ==========

The block holds 17,387 cells (2,500 flip-flops, 5,671 buffers, 0.1% SLVT)
besides the eight slices.

4 Project scripts
=================

``make signoff-scripts`` (3 threads) passed all nine scripts on the final
databases of runs S7 and T9, in the second making
(``build/scripts/reports``). Once ``make nested-gds-check`` had been added
(section 5), a second run of it passed all ten, with the same figures.

==========================  ================================================
Script                      Result
==========================  ================================================
``make clock-check-top``    Pass: slice clock pins 14.2 ps apart at SS and
                            16.2 ps at FF; ``axi_clk`` registers -3.7 ps
                            (SS) and +1.9 ps (FF) from the slice registers;
                            column and top registers spread 14.2 and
                            16.2 ps, against 20 ps; port registers within
                            5.6 ps (``clk``, SS) and 2.6 ps (``axi_clk``,
                            SS) of the mean, against 30 ps
``make flat-timing``        Pass: setup +25.7 ps at SS (views +32.0 ps),
                            hold +3.3 ps at FF (views +7.5 ps); hold at SS
                            +25.6 ps and setup at FF +225.5 ps
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make scan-flush-slice``   Pass: 8 chains, 7,926 scan flip-flops
``make clock-check-slice``  Pass: port registers within 15.0 ps (SS) and
                            14.0 ps (FF) of the mean, against 30 ps; skew
                            over flip-flops and macros 30.1 ps (SS) and
                            21.5 ps (FF)
``make slvt-check-final``   Pass: 5 SLVT cells in the slice, 19 at the top
                            (0.00%)
``make nested-gds-check``   Pass: the top's GDS places ``dcr_slice`` eight
                            times and holds the slice's GDS unchanged
``make floorplan-check``,   Pass
``make rebank-check``,
``make top-floorplan``
==========================  ================================================

Flat timing loses 6.3 ps of setup at SS and 4.2 ps of hold at FF against
the views (run T8: 3.0 and 5.0 ps), within the 130 ps and 20 ps that the
slice's budgets carry on its block-facing ports.

5 Sign-off
==========

The whole sign-off run of the first making did not finish and is not
recorded. The whole run of the second making,
``signoff run signoff/dcr_top.toml -j 10 --record``, read the slice's
report of the same making, which ends in SIGNOFF PASS
(``runs/signoff_dcr_slice.txt``), and ended in **SIGNOFF OPEN** with 27
checks passed, five not applicable and two open
(``runs/signoff.csv``). It took 25 min on 10 cores, most of it in drc.
Levels, which stood open in run T8 on run S6's drop, now passes. Once the
drc row's text had been corrected (below), the whole run was made again
with ``-j 12 --record`` on the same GDS, with the same result and the same
recorded figures; that run is kept in ``runs/signoff_dcr_top.txt``.

The two checks that stay open stand only on their 'tool:' rows of
``signoff/pending``, tried again here at signoff 1.6d on the GDS of run T9,
with the same figures as in run T8:

=========  ==============================================================
Check      Open item
=========  ==============================================================
lvs        3,720 n-wells reach no tap, all listed ones inside the slices,
           which the check traces only to their pins; the slice's own
           run passes wells on the same slice GDS
drc        5,722 markers of M4.W.3 on the 96 nm M4 enclosures of the
           slice grid's V4 vias inside the kit's macros in the slices
           (250 of 1,246 windows)
=========  ==============================================================

The drc row's cause was read again on run T9's GDS. Every one of the
5,722 markers lies on a vertical edge of an M4 shape of the via cell
``VIA_via4_5_216_96_2_1_250_58``, the 216 x 96 nm M4 enclosure of a V4 via
array of the slice's grid, and every one lies inside the outline of a kit
macro in a slice (3,698 in ``fakeram7_64x28``, 1,324 in
``fakeregfile_64x64``, 700 in ``fakeram_32x46``). The grid generator sizes
those enclosures to the macros' M4 supply pins, which are 96 nm tall in the
kit's LEF; the macros themselves have no layout in the GDS. The row of
``signoff/pending``, which named the macros' rails as the shapes, now
names the via enclosures. The tally came from a scratch script over
``drc/violations.txt`` of the run and the slice's placement, which is not
kept.

The lvs row was read as well: the slice's GDS holds 465 merged n-wells
(NWELL, merged by a scratch KLayout script), the number that the top's
check reports for each slice (8 x 465 = 3,720), so it finds none of the
slice's taps, which are ``TAPCELL_ASAP7_75t_L`` cells inside ``dcr_slice``.

The project's stand-in for both rows is the slice's own sign-off on the
same slice GDS. ``make nested-gds-check`` (``checks/nested_gds_check.py``)
now shows that the top's GDS holds that slice GDS unchanged: on run T9 it
found eight placements of ``dcr_slice``, 152 subcells and an empty XOR on
every one of 48 layers, in 3 minutes. ``make check-tests`` sees it fail on
a moved shape, a missing placement, a renamed subcell or text and a missing
file (generated cases, ``tests/cases/nested_gds/make_cases.py``).

Among the checks that passed are levels, slack (setup +31.0 ps, hold
+7.5 ps), ir (2.09% on VDD, 2.22% on VSS against 2.5%), power (482.6 mW on
the workload, each slice counted at its own run's 59.57 mW), routing, grid,
placement, clocks, electrical, equiv, rtl, gatesim, bench, coverage,
mutants and crossings.

6 Views
=======

``make top-views`` wrote the block's abstract and its Liberty views at SS,
TT and FF, one session a corner, each with the top's extracted parasitics
read, from the final database of the second making.
