.. ============================================================================
.. t5_top.rst   Top on the routed slice's views, ECO on the data paths
.. ============================================================================

==========================================================
Run T5: the top on the routed slice's views, to the GDS
==========================================================

1 Purpose
=========

Run T5 repeats the top's stages from placement with the views of the routed
slice of run S5 from the start (run T4's decision), so that the ECO stage
has only the extraction shifts of the top's own wires to take back. The
stages to the detailed route ran at commit ``528ee1b`` on 12 threads. The
ECO, final and GDS stages ran three times on the same routed database: as
committed at ``528ee1b``, at ``9462840`` with the hold pass corrected, and
at ``a0fde42`` with the swaps made on the routed database (section 5). The
figures come from ``build/dcr_top/reports`` and the stage logs.

2 To the detailed route
=======================

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
Slice insertion (final view)     171.7 ps     102.0 ps
Balance after the tree stage     6.3 ps       6.4 ps
Balance after the global route   18.3 ps      15.2 ps
Setup WNS, global route          +17.3 ps     --
Hold WNS, global route           --           +10.0 ps
===============================  ===========  ===========

The global route used 8.49% of the resources with no overflow. The block
then held 17,539 cells, with 1,868 hold buffers and 296 clock buffers.

The slice insertion of the final view was found in run T6 to be 53 ps short
at SS and 39 ps at FF: the views were written without the slice's
parasitics. Every figure of this run that involves the slice's registers
(balance, the timing read through the views, sign-off's slack) carries that
fault.

Detailed routing took 50 min on 12 threads (7.2 h of processor time, 18.2 GB
at its peak) and left one violation after 56 iterations, the last 20 of
them at one:

.. code-block:: text

   Metal_Spacing    M3       2.160   881.567     2.178   881.581

It lies between a VSS rail and the scan-enable net
``scan_enable_buffer_0_0_out`` in the north strip, among the register port's
flip-flops (``u_axi_engine.ar_address_in[*]``), 5 um below the die's north
edge. The ECO stage changes no metal, so it stays.

3 Extraction shifts
===================

Extracted, the trees move from the global route's estimate as listed below.
Run T4's shifts are given beside them. Whichever slice views the top was
balanced to, the register trees moved alike within 4 ps and the slice pins
within 15 ps.

==============================  =====================  =====================
Shift at SS, estimate to        Run T4                 Run T5
extracted
==============================  =====================  =====================
Slice clock pins                -53 to -33 ps          -40 to -18 ps
``clk`` registers, mean         +3.8 ps                +5.9 ps
``axi_clk`` registers, mean     -70.1 ps               -66.7 ps
==============================  =====================  =====================

At FF the ``axi_clk`` registers move -46.5 ps and the ``clk`` registers
+11.0 ps. The feed to the slices and the copy of the return that feeds
``axi_clk`` are faster than estimated, while the return to the ``clk``
registers, which runs beside the feed on M7, is slowed by the coupling to
it (run T3's finding). The shifts are systematic, so the tree stage can aim
each register tree off the slice registers by them; that has not been run.

4 ECO
=====

The tree swaps took the trees from 97.8 to 33.4 ps apart in 12 swaps (31.1
predicted). Hold at the start of the ECO was -50.1 ps at FF, on the register
port's paths from ``axi_clk`` to ``clk``, whose data path cells are the
slowest flavour already (hold buffers ``BUFx2_ASAP7_75t_R``).

The hold pass as committed at ``528ee1b`` read a path's pins from the
clock's source and stopped at the launching register, so it slowed the
launching clock trees instead of the data paths. The corrected pass swaps
the cells from the launching to the capturing register, at FF and SS, and
leaves the trees alone. The two versions gave the final figures below.

==============================  ====================  ====================
Figure after fill and           Hold pass at          Hold pass at
extraction                      ``528ee1b``           ``9462840``
==============================  ====================  ====================
Cells slowed                    400                   70
Setup WNS at SS                 +24.8 ps              +22.6 ps
Hold WNS at FF                  -19.9 ps              -5.1 ps
Hold TNS at FF                  -1,049 ps             -55.6 ps
Hold WNS at SS                  -13.1 ps              -10.9 ps
Hold TNS at SS                  -89.9 ps              -61.7 ps
Trees apart at SS               65.3 ps               31.4 ps
Trees apart at FF               44.8 ps               28.8 ps
Slice pin skew at SS            27.4 ps               27.4 ps
==============================  ====================  ====================

The first version's GDS was not signed off. The second version's swaps are
the ones on record (section 6). Its hold pass stopped after four passes with
39 endpoints below zero at FF and SS, whose cells were all of the slowest
flavour or would have taken setup below the margin of 20 ps.

5 Routing damaged by the ECO, and its fix
=========================================

The first whole sign-off run on the GDS of the corrected ECO failed routing
over the whole block (14,359 minimum-area markers on M2 alone, and corner
spacings, shorts and end-of-line rules on M2 to M6) and found five wires of
the database missing from the GDS. A drc check of a box of 40 x 17 um in the
north strip gave the markers below.

======================================  ========
Database                                Markers
======================================  ========
Routed (``6_4_route.odb``)              10
After 1,174 Vt swaps alone              10
After extraction alone                  44,748
ECO as committed at ``9462840``         44,748
ECO with the swaps made apart           10
======================================  ========

Extraction drops the router's patches from the wires in memory, which the
final stage already allows for by writing its database before it extracts.
The ECO stage wrote its database after extracting. It now writes the swaps
that it chose to a file, and ``flow/top/eco_apply.tcl`` makes them on the
routed database as the router left it (commit ``a0fde42``). The timing
figures of section 4 did not change. That run was stopped once the cause
was found, and the run below is the one on record.

6 Sign-off
==========

``signoff run signoff/dcr_top.toml -j 12 --record`` on the GDS of commit
``a0fde42`` ended in SIGNOFF FAIL with 23 checks passed. Levels and record
failed only on the stale pending rows of run T3 (the slice's run now
passes), which were removed, and each miss got its row in
``signoff/pending``. The same run with that list ended in **SIGNOFF OPEN**
with 24 checks passed and the same figures (``runs/signoff_dcr_top.txt``,
``runs/signoff.csv``). Among the checks that passed are levels, placement,
grid, equiv, rtl, gatesim, bench, coverage, mutants, crossings, electrical,
clocks, power and sdc. The open items are listed below.

=========  ==============================================================
Check      Miss
=========  ==============================================================
slack      hold -5.1 ps at FF (28 endpoints, register port to register
           file) and -13.1 ps at SS (14 endpoints, ``tap_data`` inputs to
           the slice pins), in both modes; setup +24.9 ps
routing    the router's one M3 spacing of section 2
ir         2.56% on VDD against 2.5%, inside ``u_slice6``
drc        5,722 markers of M4.W.3 on the kit macros' rails inside the
           slices (a 'tool:' row) and 36 of M5.S.2 at the north pins (250
           of 1,246 windows)
lvs        3,720 n-wells reach no tap, all listed ones inside the slices
           (a 'tool:' row)
=========  ==============================================================

The SS hold misses come from the ECO's tree swaps, which slowed the slice
feed by about 97 ps at SS to meet the ``clk`` registers, while the input
delays follow the top's registers. The drop on VDD counts the slices' own
power, which run T3's analysis left out, on the grid and bumps of run T3.

The M4.W.3 markers are the M4 supply rails of the kit's fakeram and
fakeregfile macros inside the slices, 96 nm tall in their LEFs: the marker
at y = 30.816 to 30.912 um in a slice is a VDD rail of
``fakeregfile_64x64`` (25.392 to 25.488 um in its LEF, placed at 5.424 um).
The check takes these macros as black boxes in the slice's own run, whose
drc passed on two draws of 36 windows (the second with ``--seed 2``), but
judges their rails once the slice is nested in the top. Run T3's drc did not
see them, because the slice's macro entry then had no GDS. The row's reason
starts with 'tool:'.

The M5.S.2 markers lie at the lower ends of the north pins, which stand
flush with the die edge since run T4 (in run T3 they reached 0.25 um past
it, and drc passed). What the pins' ends meet has not been traced.

The n-wells are 8 x 465 (8 x 464 in run T3) and every one listed lies
inside a slice outline. The check notes that it traces ``dcr_slice`` to its
pins and does not check inside it, and the slice's own run passes wells on
the same slice GDS, so the row's reason starts with 'tool:'.

The project's scripts gave the figures below on the final databases.

==========================  ================================================
Script                      Result
==========================  ================================================
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make clock-check-top``    Fail: slice clock pins 27.4 ps apart at SS and
                            26.6 ps at FF, column and top registers 40.4 and
                            42.7 ps, ``axi_clk`` 26.4 ps before the slice
                            registers at FF; port registers within 6.3 ps
``make flat-timing``        Fail: setup -63.9 ps at SS (views +25.6 ps), hold
                            -23.3 ps at FF (views -5.1 ps), hold +12.6 ps at
                            SS (views -13.5 ps)
``make slvt-check-final``   Pass: 0.00% in the slice, 0.04% at the top
``make top-views``          Block LEF and Liberty at SS, TT and FF written
==========================  ================================================

The worst flat setup path runs from ``l2req_ready`` into the fill arbiter,
whose input delay follows a clock arrival of 858.9 ps in the flat run
against 679.3 ps at the capturing register. The worst flat hold path runs
from ``tap_data[386]`` to a register of ``u_slice6``'s tap port.

7 Next run
==========

The trees must land balanced once extracted, without a large ECO: the tree
stage can aim each register tree off the slice registers by the shifts of
section 3, or the estimate of the long clock wires can be brought to the
extracted values. The top's grid needs more supply near the slices, and the
north pins need their old overhang or a check of what their ends meet. None
of these has been run.
