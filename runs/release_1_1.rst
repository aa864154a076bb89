.. ============================================================================
.. release_1_1.rst   Release run of the block: runs S12 and T19
.. ============================================================================

==================================================
Release 1.1: runs S12 and T19
==================================================

1 Purpose
=========

Release 1.1 is made from one ``make signoff`` from a clean checkout of
commit ``d500349`` with an empty build folder, with the thread count
pinned (``make signoff THREADS=8 SIGNOFF_CORES=8``). It built the slice and
the top from synthesis to GDS, signed off both levels and ran the project's
eleven scripts. The checkout lay beside the lock's folder, so the lock
check applies at both levels. Runs S12 and T19 were made at 8 threads in a
development build folder, and the release run repeats them exactly: every
stage report of both levels, from synthesis to the final database, equals
theirs, and the top's channel check differs only in the line that names
its thread count. The figures below therefore carry the names S12 and
T19.

The run took 2 h 26 min and ended with ``11 passed, 0 failed`` and exit
status 0.

2 Slice, run S12
================

The detailed route ended with no violation in 17 min 36 s on 8 threads
(2 h 6 min of processor time, 14.3 GB at its peak). The ECO stage made 11
threshold-flavour swaps, each listed in ``reports/5_3_eco_swaps.txt``. The
stage figures are listed below.

==========================  ===========  ===========
Figure                      Run S10      Run S12
==========================  ===========  ===========
Cells, final                28,617       26,673
Hold cells                  1,718        578
Clock buffers               1,086        423
Utilization, final          63.2%        61.4%
Setup WNS at SS, grt        +11.0 ps     +10.9 ps
Hold WNS at FF, grt         +9.1 ps      +9.0 ps
Setup WNS at SS, final      +16.8 ps     +21.3 ps
Hold WNS at FF, final       +6.7 ps      +8.1 ps
Clock skew at SS, FF        63.1, 43.2   89.1, 63.4
==========================  ===========  ===========

Run S10's hold cells are BUFx2, run S12's HB4xp67. Skew is the spread of
all register arrivals. Sign-off bounds the port registers against their
mean, and ``make clock-check-slice`` reads them within 25.7 ps at SS.

3 Top, run T19
==============

Run T19 reads the views of run S12, which the release run wrote again
with the same content. The global route used 8.23% of the resources with
no overflow. The detailed route ended with no violation after 18
iterations, in 48 min on 8 threads (5 h 30 min of processor time, 21.2 GB
at its peak). The ECO stage made four clock-buffer swaps and no hold swap
(``t19_top.rst``). The figures are listed below (ps).

==============================  ===========  ===========
Figure                          T19, SS      T19, FF
==============================  ===========  ===========
Balance after the tree stage    20.0         16.0
Balance after the global route  15.4         11.2
Setup WNS, global route         +29.6        +221.4
Hold WNS, global route          +30.1        +9.3
Balance before the ECO          16.1         14.5
Balance after the ECO           10.0         8.5
Setup WNS, final                +36.8        +227.9
Hold WNS, final                 +28.2        +7.2
Slice pin skew, final           12.3         15.4
==============================  ===========  ===========

The block holds 16,198 cells (3,829 buffers, 130 of them clock buffers,
and 960 hold cells) besides the eight slices, and 229,582 cells in all.

4 Sign-off
==========

Both sign-off runs of the ``make signoff`` ended in **SIGNOFF PASS**
(``runs/signoff_dcr_slice.txt``, ``runs/signoff_dcr_top.txt``):

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run also checked the lock and compared its figures with
``runs/signoff.csv`` (record, 23 of 23 items at each level, against the
figures of runs S12 and T19 written with ``--record`` in the development
build folder). The top's run took 31 min on 8 cores, its drc most of
it. The figures are listed below.

=========================  ==================  ==================  ============
Figure                     Run S12             Run T19             Limit
=========================  ==================  ==================  ============
Setup slack, SS            +16.3 ps            +36.8 ps            0
Hold slack, FF             +8.1 ps             +7.2 ps             0
Clock power, TT            1.94 mW             1.75 mW             2.3, 1.8 mW
Placed cells               26,676              16,482              27,600,
                                                                   17,500
Static drop, worst rail    0.31% (2.18 mV)     2.17% (15.2 mV)     0.5%, 2.5%
Die area                   12,083.4 um2        119,510.3 um2       12,150 um2,
                                                                   120,000 um2
Power on the workload      58.2 mW             470.9 mW            --
lvs                        7 of 7 items        7 of 7 items        --
drc                        no violation on     no violation on     --
                           36 of 130 windows   250 of 1,246
                                               windows
=========================  ==================  ==================  ============

5 Release bars
==============

``signoff/pending`` holds no row, so ``signoff run --release`` was run on
each level in the release checkout and on its build folder, each with its
own ``--out``: the slice's (``-j 4``) once its level had been signed off,
while the top was being built, and the top's (``-j 6``) beside the
``make signoff``'s own sign-off of the top. Their verdict lines are:

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both logs are kept in ``runs/signoff_release.txt``. Their figures equal
those of the ``make signoff``'s runs. The top's release run took 38 min,
its drc ending last.

The command refuses ``--release`` together with ``--record``, so the
figures of runs S12 and T19 were written to ``runs/signoff.csv`` before the
release run, by a whole run of each level with ``--record`` in the
development build folder (commits ``3bdce18`` and ``d500349``). The
slice's ended in SIGNOFF PASS. The top's ended in SIGNOFF FAIL with 28
passed, only because the pending row of the clock slew had nothing left
under it, and the row was removed in commit ``d500349``.

6 Project scripts
=================

The eleven scripts of ``make signoff`` passed (``11 passed, 0 failed``),
with the figures of runs S12 and T19 in the development build folder.

==========================  ================================================
Script                      Result
==========================  ================================================
``make scan-flush-slice``   Pass: 8 chains, 7,926 scan flip-flops
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make clock-check-slice``  Pass: port registers within 25.7 ps (SS) of the
                            mean, against 30 ps
``make clock-check-top``    Pass: slice clock pins 12.3 ps apart at SS and
                            15.4 ps at FF; column and top registers spread
                            16.0 and 17.4 ps; ``axi_clk`` registers 9.7 and
                            9.3 ps from the slice registers; port registers
                            within 3.9 ps
``make flat-timing``        Pass: setup +12.9 ps at SS, hold +7.2 ps at FF
``make slvt-check-final``   Pass: 1 SLVT cell in the slice, 70 at the top
``make nested-gds-check``   Pass: eight placements, 154 subcells, XOR empty
                            on all 48 layers
``make floorplan-check``,   Pass
``make rebank-check``,
``make top-floorplan``
``make liberty-check``      Pass: largest rest 22.8 ps (``tap`` output hold
                            at SS, limit 48.4 ps)
==========================  ================================================

Flat setup at SS, +12.9 ps, is the smallest timing margin of the block. It
lies on the scan path from ``u_slice3``'s last lockup latch into
``u_slice4``, through an HB4xp67 that the slice's hold repair put at its
``scan_in`` port. Flat hold at FF, +7.2 ps, lies inside the top
(``u_fill_arbiter`` to ``u_event_counters``).

7 Hand-off
==========

``make handoff HANDOFF_RUN="S12 and T19 (release 1.1)" THREADS=8`` in the
release checkout collected the 20 views of both levels under
``build/handoff`` (``doc/integration.rst``, section 2) and wrote their
checksums to its ``MANIFEST``, which names commit ``d5003494833b`` with a
clean working tree.

8 Not checked
=============

The release run was made once. Release 1.0 was not rebuilt from its
commit in this work. ``.ci/run`` was run from clean checkouts of commits
``d500349`` and ``5d007d3`` with an empty HOME and passed (``7 passed,
0 failed``).
