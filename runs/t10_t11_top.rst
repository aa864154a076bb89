.. ============================================================================
.. t10_t11_top.rst   Top on the slices of runs S8 and S9
.. ============================================================================

==============================================
Runs T10 and T11: the top on runs S8 and S9
==============================================

1 Purpose
=========

Run T9's sign-off stood open only on two items inside the slices, which
runs S8 and S9 fixed in the slice (``s8_s9_slice.rst``). The top's own flow
inputs are those of run T9. Run T10 placed the slice of run S8 at commit
``28baf18`` on 10 threads. Its stages from placement to the final database
were run again and gave run T9's figures, because run S8's views equal run
S7's, and its GDS was streamed with run S8's slice. It was not signed off,
since run S8 failed its own drc.

Run T11 is the top of the ``make signoff THREADS=10 SIGNOFF_CORES=10`` from
a clean checkout of commit ``4c1af12`` with an empty build folder, on the
slice of run S9. The figures come from ``build/dcr_top/reports``, the stage
logs, the sign-off report and the project's scripts.

2 The resumed run
=================

The ``make signoff`` stopped after the top's detailed route:

::

    stamp.py: build/slice_views/dcr_slice_SS.lib is missing
    make: *** [mk/flow_top.mk:290: build/dcr_top/6_5_eco.stamp] Error 1

The top's ECO and final stages read the final slice views, but neither
named them as prerequisites, so only a build that had made
``slice-views`` by hand (every run up to T9) had them. Both stages now
depend on them (commit ``06af3eb`` on the run's branch ``run-s9-t11``,
the same change on ``main``). The run was resumed in the same build
folder at that commit: ``make top-gds top-views THREADS=10``, then the
slice's sign-off again with ``-j 5`` beside it, the top's sign-off with
``-j 10`` and ``make signoff-scripts``. No stage made before the stop was
made again.

3 Stages
========

The stage figures of runs T9 and T11 are listed below (ps).

==============================  ===========  ===========  ===========  ===========
Figure                          T9, SS       T9, FF       T11, SS      T11, FF
==============================  ===========  ===========  ===========  ===========
Balance after the tree stage    6.1          6.8          8.4          6.2
Balance after the global route  23.2         17.0         22.6         15.7
Setup WNS, tree stage           +33.7        --           +33.8        --
Setup WNS, global route         +16.0        --           +15.9        --
Hold WNS, global route          +31.9        +10.0        +32.0        +10.0
Balance before the ECO          24.6         18.6         23.0         16.3
Balance after the ECO           8.7          11.5         9.9          11.8
Setup WNS, final                +30.7        +217.2       +29.0        +216.1
Hold WNS, final                 +30.5        +7.5         +30.3        +7.3
Slice pin skew, final           14.2         16.2         15.0         17.0
==============================  ===========  ===========  ===========  ===========

The global route used 8.44% of the resources with no overflow, with 1,662
hold buffers after the tree stage and 1,734 after the global route. The
detailed route ended with no violation after 20 iterations, in 40 min on
10 threads (5 h 24 min of processor time, 22.6 GB at its peak). The ECO
stage made two threshold-flavour swaps (``clkbuf_slice_odd`` to BUFx12
RVT and ``clkbuf_register_return_3`` to BUFx12 SLVT). The block holds
17,380 cells (2,500 flip-flops, 5,664 buffers, 289 of them clock buffers
and 1,734 hold buffers) besides the eight slices.

4 Project scripts
=================

``make signoff-scripts`` (3 threads) passed all ten scripts on the final
databases of runs S9 and T11 (``build/scripts/reports``), and ``make
liberty-check``, run after them from ``main`` on the same build folder,
passed as well (design specification, section 10.9).

==========================  ================================================
Script                      Result
==========================  ================================================
``make clock-check-top``    Pass: slice clock pins 15.0 ps apart at SS and
                            17.0 ps at FF; ``axi_clk`` registers 0.0 ps
                            (SS) and 2.3 ps (FF) from the slice registers;
                            column and top registers spread 15.0 and
                            17.0 ps, against 20 ps; port registers within
                            5.2 ps (``clk``, SS) and 2.0 ps (``axi_clk``,
                            SS) of the mean, against 30 ps
``make flat-timing``        Pass: setup +28.0 ps at SS (views +30.6 ps),
                            hold +0.9 ps at FF (views +7.3 ps); hold at SS
                            +25.1 ps and setup at FF +226.7 ps
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make scan-flush-slice``   Pass: 8 chains, 7,926 scan flip-flops
``make clock-check-slice``  Pass: port registers within 14.5 ps (SS) and
                            16.3 ps (FF) of the mean, against 30 ps; skew
                            over flip-flops and macros 29.5 ps (SS) and
                            22.9 ps (FF)
``make slvt-check-final``   Pass: 6 SLVT cells in the slice, 17 at the top
                            (0.00%)
``make nested-gds-check``   Pass: eight placements of ``dcr_slice``, 154
                            subcells, XOR empty on all 48 layers
``make floorplan-check``,   Pass
``make rebank-check``,
``make top-floorplan``
``make liberty-check``      Pass: every port group within its tolerance at
                            SS and FF; largest rest 20.7 ps (``tap_ready``
                            hold at SS, limit 48.4 ps)
==========================  ================================================

Flat hold at FF is +0.9 ps against run T9's +3.3 ps, still above zero. Its
worst path runs from ``l2fill_data[88]`` through six buffers to a register
of the top's broadcast source, not inside a slice, where the input delay
counts from a clock arrival of 402.3 ps and the register is clocked at
468.5 ps. The analysis on the slice views reads the top's worst hold 6.3 ps
higher. The slice's hold ECO stage (``s8_s9_slice.rst``) does not touch it.

The difference was traced after the run on the same build folder, with the
flat-timing sessions at FF run again with this path reported
(``checks/flat_timing.tcl`` with two added reports). Both analyses time the
same cells with the same delays, and the capture clock arrives at 468.5 ps
in both. Only the launch reference differs: the input budgets count from
the ``clk`` register nearest the mean clock arrival (``at_mean_arrival``).
Flat, the mean is taken over every register of the block, the slices'
included, and is 429.0 ps at FF (reference register
``u_slice0/u_rob/state[19][0]``). On the slice views the slices' registers
lie inside the views, so the mean covers the top's registers alone and is
439.4 ps (reference ``u_event_counters/count[608]``). The external delay
therefore starts at 402.3 ps flat and at 412.7 ps on the views, with the
early derate, and the path's hold slack is +0.9 ps flat against +11.3 ps on
the views. The same 10.4 ps is the difference of flat and view setup at FF
(+226.7 against +216.3 ps), and 2.6 ps the one at SS (reference 725.5 ps
flat, 722.9 ps on the views). The views' worst hold, +7.3 ps, lies on
another path. Flat timing, which counts from the mean of every register,
is the one that holds at the block's pins.

5 Sign-off
==========

The slice's sign-off in the first pass of the ``make signoff`` ended in
SIGNOFF PASS with 28 checks passed. Its second run after the resume, with
``-j 5`` on the same layout, gave the same verdict and figures and is kept
in ``runs/signoff_dcr_slice.txt``. The top's run,
``signoff run signoff/dcr_top.toml -j 10``, read that report and ended in
**SIGNOFF PASS** with 29 checks passed and five not applicable, in 25 min,
most of it in drc (``runs/signoff_dcr_top.txt``). Lock is not applicable
in a checkout without the lock's folder beside it; ``--only lock`` on both
levels in the project's own checkout passed. Both levels' record checks
passed against ``runs/signoff.csv``, which holds the figures of runs S7 and
T9. The figures are listed below.

=========================  ======================  ==============
Figure                     Run T11                 Limit
=========================  ======================  ==============
Setup slack, SS            +29.7 ps                0
Hold slack, FF             +7.3 ps                 0
Static drop, worst rail    2.22% (15.6 mV)         2.5%
Die area                   119,510.3 um2           120,000 um2
Power on the workload      482.6 mW                --
lvs                        7 of 7 items            --
drc                        no violation on 250     --
                           of 1,246 windows
=========================  ======================  ==============

Both items that run T9 left open pass, on the fixes of run S9: lvs finds
every n-well of the slices tied, and drc finds no M4.W.3 marker. The
pending list holds no row. Runs S9 and T11 are the first in which both
levels end in SIGNOFF PASS and the project's scripts pass, so the block is
signed off at commit ``06af3eb``. Release 1.0 was made afterwards, from
runs S10 and T12 (``release_1_0.rst``).
