.. ============================================================================
.. t4_top.rst   Top on early slice views, ECO by Vt swaps
.. ============================================================================

=====================================================
Run T4: the top on early slice views, then the ECO
=====================================================

1 Purpose
=========

Run T3 missed hold by 55.4 ps at FF once extracted, because the top's clock
trees had been balanced on estimated parasitics. Run T4 adds the ECO stage
(``flow/top/eco.tcl``), which extracts the routed top, reads the final slice
views and trims the trees back by threshold-flavour swaps, which need no new
routing, and then slows the cells of each path that misses hold at FF. To let
the top start while the slice routes, its stages up to the detailed route
read early slice views written from the globally routed slice of run S5.
The figures come from ``build/dcr_top/reports`` (kept beside the build
folder after the run), at commit ``27a3fff`` with 7 threads.

A first attempt of the run was cut off by a machine restart in its detailed
route, at the router's thirteenth iteration with 58 violations. The run
below is its repeat from synthesis in an empty build folder.

2 To the detailed route
=======================

===============================  ===========  ===========
Figure                           SS           FF
===============================  ===========  ===========
Slice insertion (early view)     229.8 ps     145.0 ps
Balance after the tree stage     7.7 ps       4.2 ps
Balance after the global route   17.1 ps      13.2 ps
Setup WNS, global route          +6.8 ps      --
Hold WNS, global route           --           +10.0 ps
===============================  ===========  ===========

The global route used 8.53% of the resources with no overflow. The block
then held 17,476 cells, with 1,828 hold buffers and 303 clock buffers.

Detailed routing ended with no violation and no antenna violation after 37
iterations, in 1 h 11 min on 7 threads (6.8 h of processor time, 17.0 GB at
its peak). The violations fell from 7,426 to 255 in four iterations and then
lingered between 60 and 11 for twenty more before they cleared.

3 ECO
=====

Extracted and timed on the final slice views, the trees stood far apart.
The arrivals are listed below at SS, as the global route estimated them and
as extracted at the start of the ECO (``reports/6_3_grt.rpt``,
``reports/6_5_eco.rpt``).

==============================  ==============  ==============
Mean arrival at SS              Global route    Extracted
==============================  ==============  ==============
Slice clock pins                525.4-528.3 ps  472.5-495.7 ps
Slice insertion                 229.8 ps        171.7 ps
Slice registers                 756.4 ps        657.9 ps
``clk`` registers               769.6 ps        773.4 ps
``axi_clk`` registers           746.4 ps        676.3 ps
Worst offset                    17.1 ps         121.9 ps
==============================  ==============  ==============

Three shifts add up here. The final slice views give 58 ps less insertion
than the early ones, whose clock wires were estimated on placement (found in
run T6 to be a fault of the final views, which were written without the
slice's parasitics; with them they agree with the early views within 7 ps). The
extracted feed to the slice pins is 30 to 53 ps faster than its estimate.
The ``axi_clk`` tree is 70 ps faster, while the ``clk`` tree, whose return
runs beside the feed, is 4 ps slower: the same asymmetry as in run T3.

The tree swaps took the error from 115.7 to 60.8 ps in 14 swaps, mostly by
slowing the slice feed (the slice pins moved to 580.6 to 604.9 ps), which
left ``axi_clk`` 88 ps early. The hold swaps slowed 439 cells and stalled
with 342 endpoints below zero.

==============================  ==========  ==========
Figure                          Start       After ECO
==============================  ==========  ==========
Setup WNS at SS                 -22.5 ps    -35.1 ps
Hold WNS at FF                  -82.4 ps    -56.3 ps
Hold TNS at FF                  -35.8 ns    -9.8 ns
Worst offset at SS              121.9 ps    91.1 ps
Worst offset at FF              90.6 ps     57.5 ps
==============================  ==========  ==========

The final stage (fill, extraction, timing) read setup -32.8 ps at SS, from
``scan_in[8]`` to an ``axi_clk`` register whose clock comes early, and hold
-56.3 ps at FF on the register port's paths from ``axi_clk`` to ``clk``.
The GDS was written, but the run was not signed off.

4 Decision
==========

Vt swaps move a buffer by a few picoseconds, so they cannot take back an
offset of the size of the early views' error. The top's stages now read the
views of the routed slice by default (``SLICE_EARLY_DB`` in
``mk/flow_top.mk``), and the early views of the globally routed slice stay an
option for a top that must start before the slice is routed. The ECO stage
then has only the extraction shifts of the top's own wires to take back, as
in run T3 (run T5).
