.. ============================================================================
.. s13_t24.rst   Runs S13 and T24, layout of the mended RTL
.. ============================================================================

=====================================================
Runs S13 and T24: layout of the mended RTL
=====================================================

1 Cause
=======

Three faults needed a new layout of both levels: the register-port reset
window of the AXI4-Lite engine (top), the pseudo-LRU and previous-fill
update of a lookup registered at an invalidate's edge (slice), and the
raw ``rst_n`` bound of the top's constraints (commit ``446768c``). Runs S13
and T24 are one ``make signoff THREADS=8 SIGNOFF_CORES=8`` from a clean
clone of that commit with an empty build folder. The checkout was moved
forward to later commits between the stages, which changed only the
slice's routed ECO (before its second pass), the bench, the model and the
documents.

2 Slice, run S13
================

The mended miss control adds one register and an enable term, and the
slice's placement and tree came out differently from run S12's. The first
sign-off of run S13 failed three items:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.004604 ns (at least 0), l1req_ready to
                 u_fetch_port/u_stage.out_data[33]$_DFFE_PP_/D; 8 of 16398 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.055464 ns (at most 0.05),
                 u_rob/completion_tag[2]$_DFF_P_/CLK at 0.1843, mean 0.2398
                 slew/func/TT: 62.159 ps (at most 60), u_miss_control/lru_tree[164]$_SDFFE_PP0P_/CLK

The eight setup paths run from ``l1req_ready`` through one BUFx10 that
drives the 96 enables of the fetch port's output stage, whose far loads
see about 120 ps of wire. The flow's extraction read the same path 12.9 ps
better than sign-off's (+8.3 ps). Both clock pins hang directly on a
branch buffer of the register tree (``clkbuf_3_4__f`` and
``clkbuf_3_0__f``) instead of a leaf, so one is clocked 62 ps before the
mean arrival of 259 ps at SS and the other sees a long branch wire. They
are the only two registers more than 45 ps early.

The routed ECO stage, which swapped threshold flavours for hold only, now
takes three more passes on the routed database before the hold swaps
(``flow/slice/hold_eco.tcl``): cells on the worst path to each endpoint
under a setup floor of 20 ps at SS take a faster flavour, the branch
buffer of a clock pin over 66 ps of slew at SS a faster one, and that of a
register more than 50 ps before the mean arrival a slower one. The hold
swaps walk each path back to its launching register. A second round of
hold swaps was tried and dropped: each register swap moved its leaf's
arrival, and hold fell from +3.0 to +2.3 ps.

=====================================  ==============  ==============
Figure                                 First ECO       Final ECO
=====================================  ==============  ==============
Swaps (setup, clock, hold)             0, 0, 15        18, 2, 50
Setup at SS, flow / sign-off (ps)      +0.9 / -4.6     +9.4 / +5.2
Hold at FF, flow / sign-off (ps)       +7.7 / +7.7     +3.0 / +3.0
Clock pin slew at TT, sign-off (ps)    62.2            59.8
Port register skew at SS (ps)          55.5            41.7
Sign-off                               SIGNOFF FAIL    SIGNOFF PASS, 29 passed
=====================================  ==============  ==============

The setup swaps took the worst ``l1req_ready`` path from +8.3 to +27.5 ps
in the flow's extraction. The branch buffer ``clkbuf_3_4__f`` at RVT moves
its whole subtree 11.7 ps later, and the ``lane_out`` registers under it
lose that much hold, which the hold walk recovered to +6.5 ps or more but
not to the floor of 8 ps. Hold at FF ends at +3.0 ps on a scan hop, below
the slice's margin of 5 ps for flat timing at the top, and the clock pin
slew at TT at 59.8 ps, 0.2 ps under its limit. Both are listed as open.
The slice's sign-off, with the bench of commit ``582b93f``, passed again
with the same layout (29 passed, with coverage and mutants of the twelve
runs).

3 Top, run T24
==============

The top's stages up to routing read the rst_n bound of commit
``446768c``: 1500 ps from ``rst_n`` with the port's budget of 500 ps. The
budget counted from the registers' mean clock arrival, 792 ps at SS at the
top, and ``set_max_delay -ignore_clock_latency`` keeps that arrival in the
path, so the bound left the wire about 200 ps. The global route read it so:

.. code-block:: text

                            500.00 1292.46 ^ input external delay
       1    2.73   20.29    6.17 1298.64 ^ rst_n (in)
       ...
                     42.63   12.52 1613.36 ^ u_slice7/rst_n (dcr_slice)
                           1500.00 1500.00   max_delay
                            -120.68   slack (VIOLATED)

The wire from the pin to the farthest slice is about 330 ps, well inside
the interface's 1.0 ns. Commit ``32ab816`` sets both raw resets' input
delays against the clock edge at the pin, so each bound is a time from the
pin: 1.0 ns for ``rst_n`` and 1.5 ns for ``axi_rst_n``, less the recovery
time. It reached the checkout while the top was being routed, so the routed
ECO, the final stage and the sign-off of run T24 read it, while placement,
the tree, repair and routing had read the earlier bound and sized the
reset wire of slices 4 to 7 up (BUFx16f at SLVT). A ``make`` of a later
commit rebuilds the top from placement.

=====================================  ==============  ==============
Figure                                 Run T23         Run T24
=====================================  ==============  ==============
Setup at SS, global route (ps)         --              -120.7 (rst_n)
Setup at SS, after the ECO (ps)        +10.7           +20.1
Hold at FF, after the ECO (ps)         +7.1            +8.3
Balance in the ECO's report, SS / FF   --              10.1 / 11.1
Setup / hold at sign-off (ps)          +11.0 / +7.1    +20.5 / +8.3
Clock power (mW, goal 1.8)             1.73            1.735
Placed cells (goal 17,500)             16,590          16,498
Clock pin slew at TT (ps)              47.8            45.5
IR drop, worst rail                    2.17%           2.17%
=====================================  ==============  ==============

The first sign-off of run T24 passed every check but ``record``, whose
figures for the constraints moved with the new bounds:

.. code-block:: text

   FAIL  record       21 of 23 items passed, 0 s
           fail exceptions: 9, recorded as 7 (within 0.02)
           fail max_delays_ns: 10, recorded as 5.5 (within 0.11)
   SIGNOFF FAIL dcr_top (not signed off): 29 passed; failed: record

Each mode now bounds ``rst_n`` and ``axi_rst_n`` apart, so both figures
are meant to move. A second run with ``--record`` wrote run T24's figures
into ``runs/signoff.csv``.

A ``make pictures`` and the ``make signoff`` target of the top's timing
views, started on this checkout after the constraints had changed, took
the top's stages for out of date and began to place and route it again.
Both were stopped before they reached the routed stages. The placed and
tree databases of run T24 were overwritten, and its final, routed and ECO
databases, GDS and SPEF, which every check reads, were not. The views and
the project's scripts were then made with those files held as they were
(``make -o``).

4 Project scripts
=================

The eleven project scripts ran on the final databases of runs S13 and
T24, with the top's views measured first as six sessions side by side.
Ten passed and one failed:

=========================  ======  ===============================================
Script                     Result  Figure
=========================  ======  ===============================================
``scan-flush-slice``       pass    8 chains, 7,927 scan flip-flops
``scan-flush-top``         pass    9 chains, 65,908 scan flip-flops
``clock-check-slice``      FAIL    port register ``u_rob/completion_tag[2]`` 41.7 ps
                                   before the mean at SS, against 30 ps; 29.3 ps
                                   at FF
``clock-check-top``        pass    slice clock pins 9.7 ps apart at SS and 16.8 ps
                                   at FF, column and top registers 17.6 ps
``flat-timing``            pass    setup +20.1 ps at SS, hold +3.0 ps at FF (inside a
                                   slice), +5.9 ps at TT
``slvt-check-final``       pass    slice 0.07%, top 22.40% with fill (99,049 SLVT
                                   cells, 98,425 of them fill; 0.02% in run T19)
``floorplan-check``        pass
``rebank-check``           pass
``top-floorplan``          pass    7 channels, widest 11.88 um
``nested-gds-check``       pass
``liberty-check``          pass    342 rows and 18 clock tree paths within bounds
=========================  ======  ===============================================

The slice's early port register hangs on a branch buffer that the routed
ECO slowed as far as a flavour swap reaches. The clock check's bound of
30 ps is the design specification's, tighter than sign-off's 50 ps, and
the ECO's bound of 50 ps was taken from sign-off's. The item stands in
``signoff/pending``. The SLVT share of the top rose from run T19's 0.02%
to 22.40%. Of its 99,049 SLVT cells 98,425 are fill cells (FILLER and
FILLERxp5) that the final stage placed, and 624 are logic cells, most of
them BUFx6f. Why the fill took the SLVT flavour in this run and not in run
T19 was not traced.

5 Hand-off constraints
======================

``make handoff-sdc`` and ``make handoff-sdc-cases`` ran on the final
databases of runs S13 and T24 with the constraints of commit ``f58cedf``.
The four files (both levels, both modes) were read alone in OpenSTA and
matched sign-off's arrival and slack at every port within 0.01 ps, for
``-max`` at SS and ``-min`` at FF (worst 0.0003 ps), with no unconstrained
port. The check failed on each of its three bad files. The whole ``make
handoff`` was not run.
