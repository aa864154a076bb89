.. ============================================================================
.. integration.rst   Rancagua-DCR notes for chip integration
.. ============================================================================

==============================
Rancagua-DCR integration notes
==============================

1 Design
========

Rancagua-DCR is the delta-color-compression resolver of one graphics cluster.
It contains eight identical resolver slices in one column under a logic strip,
and is placed once in each cluster. Its ports, formats and registers are
specified in the Rancagua-DCR interface specification, and its inside in the
Rancagua-DCR design specification. These notes list what the chip must
provide and what it receives.

2 Hand-off
==========

``make handoff HANDOFF_RUN=NAME`` builds the final databases and views where
they are missing and collects the views listed below under
``build/handoff/``, one folder a level. Its ``MANIFEST`` names the commit,
the run and the size and SHA-256 checksum of every file. Nothing in the
folder is kept in the repository. The released views are those of
release 1.1 (commit ``d500349``), whose release run repeated runs S12 and
T19 and collected 20 files. Release 1.2 replaces its timing views by the
early and late views listed below (development runs S12 and T23), and is
made once its release run passes.

=================  ===================================  ==========================================
View               Files of each level                  Form
=================  ===================================  ==========================================
Layout             ``LEVEL.gds``                        GDS, the block's with the slice's merged in
Abstract           ``LEVEL.lef``                        LEF of the routed level
Timing             ``LEVEL_SS_early.lib``,              Liberty, an early and a late view for SS,
                   ``LEVEL_SS_late.lib``, ``_TT_``,     TT and FF, measured on the routed level
                   ``_FF_``                             (section 4.1)
Netlist            ``LEVEL.v``                          Verilog with scan chains and clock trees,
                                                        fill and taps left out
Power netlist      ``LEVEL_power.v``                    The same with the supply pins connected
Parasitics         ``LEVEL.spef``                       SPEF from the kit's one set of extraction
                                                        rules, which serves every corner
Constraints        ``LEVEL_func.sdc``,                  Plain SDC of both modes, port budgets
                   ``LEVEL_scan_shift.sdc``             against the clock ports
=================  ===================================  ==========================================

The constraints are plain SDC that a timer reads with the level's netlist
and Liberty alone, and they hold the clocks, modes, derates, bounds and
exceptions that sign-off checked. Sign-off counts each port budget from the
clock arrival at a reference register inside the level, so every ``-max``
value in the hand-off holds that register's late clock network delay at SS,
and every ``-min`` value its early delay at FF, added on inputs and taken
off outputs. Each file's header lists these delays. ``make handoff`` reads
each file alone in OpenSTA and requires the arrival and slack of sign-off's
session at every port within 0.01 ps, for ``-max`` at SS and ``-min`` at FF.

The memory map is section 9 below. The macros inside the slices have a
typical Liberty view only, which the slice's constraints use at every corner
with a 10% derate. Timing figures of paths through the macros are therefore
estimates (section 10).

3 Outline and pins
==================

The block is a tall rectangle with an outline of about 1:6, whose size is
derived in the Rancagua-DCR design specification, section 10.3. The slices
stand from ``u_slice0`` at the north to ``u_slice7`` at the south, so the
per-slice ports of slice k lie at the k-th place from the north. The pin
sides are listed below.

=====  ===============================================  ==========================================
Edge   Ports                                            Placement
=====  ===============================================  ==========================================
North  ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``,  In groups above the slice 0 pins that
       ``scan_en``, ``scan_in``, ``l2req_*``,           they feed, register port at the west
       ``l2fill_*``, ``s_axi_*``                        corner
West   ``tap_*``                                        Slice k's in the band north of slice k
East   ``desc_*``, ``l1req_*``, ``l1cmp_*``             Slice k's in the band north of slice k
South  ``scan_out``                                     Below slice 7's scan outputs
=====  ===============================================  ==========================================

The signal pins of each edge lie on the layers listed below, from the
block's abstract.

=====  ============================================  =====
Edge   Layers                                        Pins
=====  ============================================  =====
North  M5                                            314
West   M4 (300 pins) and M6 (228 pins)               528
East   M4 (1,120 pins) and M6 (640 pins)             1,760
South  M5                                            9
=====  ============================================  =====

The supply pins are the M9 straps, which cover the whole block. The block
uses every metal layer up to M9, so the chip cannot route over it.

The chip's paths to and from the pins must fit the budgets outside the block
that the Rancagua-DCR design specification lists in section 10.7.

4 Clocks
========

``clk`` runs at 1.0 GHz. ``axi_clk`` is ``clk`` divided by two outside the
block and must be delivered synchronous to it, with every rising edge of
``axi_clk`` at its pin within 20 ps of a rising edge of ``clk`` at its pin, at
every corner. The block's constraints model this offset, and no synchronizer
sits between the two domains, so a larger offset can break the timing of the
register port's crossing in silicon. In scan shift both clocks run at 100 MHz
with the same relation.

The top's clock tree is balanced to the arrival at the slices' registers, and
not to the slices' clock pins, so the block's insertion delay includes the
slices' own trees. The trees are balanced on estimated parasitics and
trimmed again on the routed layout by threshold-flavour swaps (the ECO
stage), each kept only while the block's timing holds. In release 1.1
(run T19) the slice clock pins arrive at 442 to 454 ps at SS and 279 to
294 ps at FF, the slices' registers at about 663 and 420 ps on average,
the block's ``clk`` registers at 659 and 419 ps, and its ``axi_clk``
registers at 657 and 414 ps, within the 20 ps that the design specification
asks. In run T23 the slice clock pins arrive at 433 to 449 ps at SS and
276 to 294 ps at FF, the slices' registers at 653 to 669 ps and 412 to
430 ps, and the block's ``clk`` and ``axi_clk`` registers at 659.3 and
658.4 ps at SS and 415.5 and 411.2 ps at FF on average. The chip's tree must be balanced to the views
of the release that it takes.
The block's timing views (``make top-views``) state the insertion delay of
each clock as the clock-tree paths of its pin (section 4.1).

4.1 Timing views
----------------

Each corner has an early and a late view of one library name. The chip
must read the early view with ``read_liberty -min`` and the late view with
``read_liberty -max``, derate the block's cell like any other cell by the
5% of the block's constraints, with no check derate (``-cell_check``), and
balance its registers to each clock pin's arrival plus the midpoint of the
pin's min and max clock tree paths at the pin's transition. The checks
carry the block's own derates. The raw resets' setup arcs hold no clock
latency and they carry no hold arc, for the constraints' maximum delay and
hold exception. The midpoints at zero transition, from the views of run
T23, are listed below.

=============  ============  ============
Clock pin      SS (ps)       FF (ps)
=============  ============  ============
``clk``        642.8         412.4
``axi_clk``    640.8         404.0
=============  ============  ============

The design specification derives the views, their index points and their
bounds in section 10.9. ``make liberty-check`` compares them with flat
timing of the routed block at SS, TT and FF in both modes.

5 Resets
========

The block has two resets, and each may be asserted alone:

- ``rst_n`` resets the core domain (the slices, the fill arbiter, the
  broadcast, the counters and the registers).
- ``axi_rst_n`` resets the AXI4-Lite engine alone.

Each reset is asserted asynchronously and released through a synchronizer
inside the block, so the chip can drive both edges without regard to the
clock. The reset inputs are timed only to their synchronizers. Each clock must
run while its reset is low, because the domain enters reset within four edges
of its own clock. ``rst_n`` must stay low for at least 8 ``clk`` cycles.

The texture L1 must be reset with ``rst_n``. The L2's port logic for this
block must be reset with ``rst_n`` as well, and its reset must cancel every
outstanding fill of the block, including one held at ``l2fill_``. What each
reset does at the ports is specified in the Rancagua-DCR interface
specification, section 9.

6 Power
=======

The block has one supply (VDD) and one ground (VSS), with no power gating or
retention. It is fed from bumps placed over it, on the M9 straps that the
Rancagua-DCR design specification lists in section 9.2, and each bump is
given as feed points across its pad. The bump pitch is not fixed yet.

The static drop is at most 3% per rail from the feed points to every cell
inside the block, shared between the top and the slices as section 9.3 of
the design specification states, together with the macro powers used for IR
analysis. The chip's own drop to the bumps is outside this limit. The
sign-off run of each level analyses the static drop on the workload's power.
A slice takes 58.2 mW and drops 0.31% against its share of 0.5% (run S12).
The block takes 470.9 mW on the workload and drops 2.17% on the worse rail
against the top's share of 2.5% (run T19). The sign-off feeds the block at
897 VDD and 834 VSS points, three on every strap of a rail under each 16 um
bump pad of an assumed 25 um square array.

7 Scan
======

The block has nine scan chains, shifted with ``scan_en`` high and both clocks
at 100 MHz. ``scan_en`` must be held low in functional mode. Clock gates take
``scan_en`` on their test enable, so every flip-flop shifts. The chains are
listed below with their lengths in the stitched netlists.

=======  ===================================================  ===============
Chain    Path                                                 Flip-flops
=======  ===================================================  ===============
0        ``scan_in[0]`` through chain 0 of ``u_slice0`` to    7,936
         ``u_slice7`` to ``scan_out[0]``
1 to 7   ``scan_in[k]`` through chain k of ``u_slice0`` to    7,928
         ``u_slice7`` to ``scan_out[k]``
8        ``scan_in[8]`` through the top's own flip-flops to   2,492
         ``scan_out[8]``
=======  ===================================================  ===============

Each slice holds 992 flip-flops of chain 0 and 991 of each other chain, and
each slice chain ends in a lockup latch that opens on the falling edge.
Chain 8 has a lockup latch between its ``axi_clk`` and ``clk`` parts and one
at its end. The flip-flops of the reset synchronizers and the macros are not
on the chains, and the block has no memory self-test. A full load of chains
0 to 7 takes about 79 us at 100 MHz.

Every SDFH scan flip-flop of ASAP7 drives its chain from QN, so a chain
inverts at each flip-flop. A slice chain of 991 flip-flops inverts the data,
and one of 992 passes it true. The test pattern generator must count the
inversions of each chain, which the scan flush simulation of the project
(``make scan-flush-slice`` and ``make scan-flush-top``) reports per chain.

8 Duties of the neighbouring units
==================================

The units around the block must keep the rules listed below, which the
Rancagua-DCR interface specification states in the sections named.

===============  =============================================================  =======
Unit             Duty                                                           Section
===============  =============================================================  =======
Texture L1       Answers every accepted fetch request with exactly one          3.3
                 completion, in any order and at any rate
Texture L1       Is reset with ``rst_n``                                        9.1
Texture L1       Keeps the round trip within ``ROB_DEPTH`` - 9 cycles where     5.1
                 the full tap rate is needed
L2               Answers every fill request with exactly one fill return with   4
                 the same id and address
L2               Resets its port logic with ``rst_n``, which cancels every      4
                 outstanding fill of the block
Filter           Accepts a constant or compressed descriptor only once it has   3.3
                 taken the data of that fetch tag, or can no longer lose it
Software         Writes the surface entries again after a core reset, and       9.1
                 repeats a table write that answered SLVERR because of one
===============  =============================================================  =======

9 Memory map
============

9.1 Macros
----------

Each slice holds nine macros, and every slice has the same map. The line
array, first planned as one 256 x 128 macro, is split in width into two
``fakeram_256x64`` macros, which are addressed alike and hold the low and
high halves of each line. The withdrawn 256 x 128 shape is used nowhere, and
a check of the flow fails if any netlist, LEF, DEF or floorplan script names
it. The macros are listed below by their instance in the slice.

=============================================  ======================  ===========  ===============================
Instance                                       Macro                   Address      Word
=============================================  ======================  ===========  ===============================
``u_line_array.g_half[0].u_line/u_macro``      ``fakeram_256x64``      {set, way}   Line bits 63:0, codes 0 to 7
``u_line_array.g_half[1].u_line/u_macro``      ``fakeram_256x64``      {set, way}   Line bits 127:64, codes 8 to 15
``u_tag_stage/g_way[w].u_tag/u_macro``         ``fakeram7_64x28``      Set          Tag word of way w
``u_surface_lookup.u_surface/u_macro``         ``fakeram_32x46``       Slot         Surface word
``u_clear_table.g_half[0].u_clear/u_macro``    ``fakeregfile_64x64``   Index        Clear color bits 63:0
``u_clear_table.g_half[1].u_clear/u_macro``    ``fakeregfile_64x64``   Index        Clear color bits 127:64
=============================================  ======================  ===========  ===============================

The set is bits 9:4 of the code address. The slot is bits 36:32 of the tap
for a lookup, and the SURFACE register's slot for a write. The index is bits
5:0 of the code for a lookup, and the CLEAR register's index for a write.
The four tag macros (w = 0 to 3) hold one way each.

9.2 Line array
--------------

The line-array address is eight bits, with the set in bits 7:2 and the way in
bits 1:0. Code n of a line (n = 0 to 15) lies in half n[3], at bits
8m+7 to 8m of that half, where m is n[2:0]. A lookup reads only the half that
holds its code, so bit 3 of the code offset selects both the macro to enable
and the half to use. A fill writes both halves of the victim way at once,
while the slice is stopped on its miss.

9.3 Tag, surface and clear words
--------------------------------

The words of the other macros are listed below.

=====================  ========  ===============================================
Macro                  Bits      Field
=====================  ========  ===============================================
Tag word               21:0      Tag, bits 31:10 of the code address
Tag word               27:22     Check bits, check bit 0 in bit 22
Surface word           31:0      Metadata base, from DATA0
Surface word           45:32     Reserved, from bits 13:0 of DATA1
Clear color            127:0     Color, DATA3 to DATA0 (DATA0 in bits 31:0)
=====================  ========  ===============================================

The check bits are defined in the Rancagua-DCR interface specification,
section 7. The valid flag of each surface entry (32), the cache valid bits
(256), the pseudo-LRU state and the previous-fill state are held in
flip-flops, not in the macros. The macros are not cleared by either reset and
hold no defined contents after power-up. This is safe for the tags, the lines
and the surface words, because every line is invalid and every surface entry
is not valid after a core reset. The clear table's colors are undefined until
software writes them.

10 Known limits
===============

The views and the sign-off figures carry the limits listed below.

- The kit's memory macros have a typical Liberty view only. Every path that
  starts or ends at a macro is timed on that view at every corner, with a
  10% derate, so its slack is an estimate.
- The timing views' checks carry the block's own 5% derates, so a chip
  that derates the block otherwise must add the difference to the checks.
  The views hold the block as its routed layout times it, and
  ``make liberty-check`` reads every row of run T23's views within +0.9
  and -1.2 ps of flat timing, and their clock tree paths within 1.5 ps of
  the flat mean latency (design specification, section 10.9). The check
  times each port at the drive and load of the block's constraints; at
  other drives and loads the chip reads the tables between their measured
  index points, which the check does not compare.
- The views' clock tree paths are measured in functional mode. In scan
  shift the timer passes no clock through a clock gate whose test enable is
  held high, so the 5,120 ROB registers of each slice behind their entry
  gates are unclocked in shift-mode timing, both in the views'
  measurement and in flat timing. No port path starts or ends at them.
- The kit has no LVS deck. The sign-off traces the GDS's metal and vias to
  the cells' pins and extracts no device.
- The sign-off's DRC runs the kit's deck on a sample of windows (250 of the
  block's 1,246 and 36 of a slice's 130).
- The block's input budgets count from the ``clk`` register nearest the
  mean clock arrival of all the block's registers. Flat timing of release
  1.0 (run T12) kept +0.9 ps of hold at FF at the ``l2fill`` inputs
  (``l2fill_data[88]`` to a register of the broadcast source), because the
  top's registers stood 10.4 ps from the slices' registers there. In
  release 1.1 the top's registers are balanced to the slices' mean register
  arrival, and flat timing of run T19 reads +7.2 ps of hold at FF, inside
  the top, and +12.9 ps of setup at SS. Run T23 reads +6.6 and +10.7 ps. The L2 side must therefore
  hold ``l2fill_`` data for at least the minimum input delay of 0 ps after
  that mean arrival, as the constraints state.
