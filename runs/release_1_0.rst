.. ============================================================================
.. release_1_0.rst   Release run of the block: runs S10 and T12
.. ============================================================================

==================================================
Release 1.0: runs S10 and T12
==================================================

1 Purpose
=========

Release 1.0 is made from one ``make signoff`` from a clean checkout of
commit ``369a537`` with an empty build folder, with the thread count
pinned (``make signoff THREADS=10 SIGNOFF_CORES=10``). It built the slice
(run S10) and the top on it (run T12) from synthesis to GDS, signed off
both levels and ran the project's eleven scripts, without a stop. It is
the first such run to hold the slice's hold ECO stage (``5_3_eco``) and the
Liberty check. The checkout lay beside the lock's folder, so the lock
check applies at both levels. The figures come from each level's
``reports`` folder, the stage logs, the sign-off reports and
``build/scripts/reports``.

The run took 2 h 50 min and ended with ``11 passed, 0 failed`` and exit
status 0.

2 Slice, run S10
================

Synthesis to the detailed route repeat run S9 exactly: the stage reports
of the tree stage and the global route are identical, and the detailed
route ended with no violation after seven iterations with S9's counts
(13,319, 2,002, 1,701, 34, 4, 4 and 0), in 48 min on 10 threads (6 h 39 min
of processor time, 14.3 GB at its peak). The new ECO stage then found nine
endpoints under 8 ps of hold at FF and made six threshold-flavour swaps on
the routed database, the same six as on run S9's (``s8_s9_slice.rst``,
section 5). Each line of ``reports/5_3_eco_swaps.txt`` names a cell and its
new master:

::

    u_miss_control/previous_way\[57\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
    u_rob/g_entry\[28\].descriptor\[111\]$_DFF_P_ SDFHx1_ASAP7_75t_R
    place2917 BUFx5_ASAP7_75t_R
    place2660 BUFx3_ASAP7_75t_R
    u_miss_control/previous_failed\[30\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
    place3080 BUFx2_ASAP7_75t_R

The stage figures are listed below.

==========================  ===========  ===========
Figure                      Run S9       Run S10
==========================  ===========  ===========
Cells, final                28,617       28,617
Hold buffers                1,718        1,718
Clock buffers               1,086        1,086
Utilization, final          63.2%        63.2%
Setup WNS at SS, grt        +11.0 ps     +11.0 ps
Hold WNS at FF, grt         +9.1 ps      +9.1 ps
Setup WNS at SS, final      +16.8 ps     +16.8 ps
Setup WNS at FF, final      +177.4 ps    +177.4 ps
Hold WNS at FF, final       +4.7 ps      +6.7 ps
Hold WNS at SS, final       +22.6 ps     +22.6 ps
Clock skew at SS, FF        63.1, 43.2   63.1, 43.2
==========================  ===========  ===========

Hold at FF is now +6.7 ps, above run S7's +5.5 ps. The worst endpoint is a
scan hop through one hold buffer (``u_desc_port.u_stage.spare_data[125]``
to the scan input of ``u_rob/g_entry[7].descriptor[146]``), where the
capture clock arrives 26 ps after the launch clock.

The slice's port slacks (``make slice-port-slack``, design specification,
section 10.7) were written on run S10 after the run: the smallest are
+16.8 ps of setup at ``desc_ready`` and +9.0 ps of hold at FF at the lane
inputs.

3 Top, run T12
==============

The top's flow inputs are those of run T11, and the slice views of run S10
differ from run S9's only where the ECO stage's six swaps reach a port arc.
Every stage report of run T12, from the tree stage to the final database,
is identical to run T11's (``t10_t11_top.rst``, section 3). The global
route used 8.44% of the resources with no overflow. The detailed route
ended with no violation after 20 iterations, in 42 min on 10 threads
(5 h 42 min of processor time, 22.6 GB at its peak). The ECO stage made
the same two clock-buffer swaps (``clkbuf_slice_odd`` to BUFx12 RVT and
``clkbuf_register_return_3`` to BUFx12 SLVT). The figures are listed
below (ps).

==============================  ===========  ===========
Figure                          T12, SS      T12, FF
==============================  ===========  ===========
Balance after the tree stage    8.4          6.2
Balance after the global route  22.6         15.7
Setup WNS, global route         +15.9        +209.0
Hold WNS, global route          +32.0        +10.0
Balance before the ECO          23.0         16.3
Balance after the ECO           9.9          11.8
Setup WNS, final                +29.0        +216.1
Hold WNS, final                 +30.3        +7.3
Slice pin skew, final           15.0         17.0
==============================  ===========  ===========

The block holds 17,380 cells (5,664 buffers, 289 of them clock buffers and
1,734 hold buffers) besides the eight slices, and 246,316 cells in all.

4 Sign-off
==========

Both sign-off runs of the ``make signoff`` ended in **SIGNOFF PASS**
(``runs/signoff_dcr_slice.txt``, ``runs/signoff_dcr_top.txt``):

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run also checked the lock and compared its figures with
``runs/signoff.csv`` (record, 23 of 23 items at each level, against the
figures of runs S7 and T9). The top's run took 28 min on 10 cores;
its drc ended last, 28 min after the start. The figures are listed below.

=========================  ==================  ==================  ============
Figure                     Run S10             Run T12             Limit
=========================  ==================  ==================  ============
Setup slack, SS            +16.9 ps            +29.7 ps            0
Hold slack, FF             +6.7 ps             +7.3 ps             0
Static drop, worst rail    0.31% (2.18 mV)     2.22% (15.6 mV)     0.5%, 2.5%
Die area                   12,083.4 um2        119,510.3 um2       12,150 um2,
                                                                   120,000 um2
Power on the workload      59.57 mW            482.6 mW            --
lvs                        7 of 7 items        7 of 7 items        --
drc                        no violation on     no violation on     --
                           36 of 130 windows   250 of 1,246
                                               windows
=========================  ==================  ==================  ============

5 Release bars
==============

``signoff/pending`` holds no row, so ``signoff run --release`` was run on
each level after the ``make signoff``, on the same build folder, in a
second clean checkout of commit ``369a537`` (``-j 4``, each with its own
``--out``). Their verdict lines are:

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both logs are kept in ``runs/signoff_release.txt``. Their figures equal
those of the ``make signoff``'s runs. The top's release run took 65 min on
4 cores; its drc ended last, 64 min after the start.

The command refuses ``--release`` together with ``--record``
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), so the figures of runs S10 and T12 were
written to ``runs/signoff.csv`` by one more whole run of each level with
``--record`` on the same build folder, from the second checkout (``-j 4``
for the slice, ``-j 5`` for the top). Both ended in SIGNOFF PASS, with the
record check not applicable as the run that writes it (28 and 29 passed).
The recorded slacks are those above: setup +16.9 and +29.7 ps, hold +6.7
and +7.3 ps.

6 Project scripts
=================

The eleven scripts of ``make signoff`` passed (``11 passed, 0 failed``).
Each gave the figures of run T11 (``t10_t11_top.rst``, section 4), with
one difference: the nested slice GDS holds 157 subcells, three more than
run S9's, since the ECO stage's swaps bring masters that the slice did not
place before.

==========================  ================================================
Script                      Result
==========================  ================================================
``make scan-flush-slice``   Pass: 8 chains, 7,926 scan flip-flops
``make scan-flush-top``     Pass: 9 chains, 65,900 scan flip-flops
``make clock-check-slice``  Pass: port registers within 16.3 ps (FF) of the
                            mean, against 30 ps
``make clock-check-top``    Pass: slice clock pins 15.0 ps apart at SS and
                            17.0 ps at FF; column and top registers spread
                            15.0 ps; ``axi_clk`` registers 0.0 ps from the
                            slice registers; port registers within 5.2 ps
``make flat-timing``        Pass: setup +28.0 ps at SS, hold +0.9 ps at FF
``make slvt-check-final``   Pass: 6 SLVT cells in the slice, 17 at the top
``make nested-gds-check``   Pass: eight placements, 157 subcells, XOR empty
                            on all 48 layers
``make floorplan-check``,   Pass
``make rebank-check``,
``make top-floorplan``
``make liberty-check``      Pass: largest rest 20.7 ps (``tap_ready`` hold
                            at SS, limit 48.4 ps)
==========================  ================================================

Flat hold at FF, +0.9 ps, is the smallest margin of the block. Its path,
from ``l2fill_data[88]`` to a register of the top's broadcast source, and
the cause of its 10.4 ps difference from the analysis on the slice views
(the register whose mean arrival the input budgets count from) are given
in ``t10_t11_top.rst``, section 4. The slice's hold ECO stage does not
reach it.

7 Hand-off
==========

``make handoff`` in the release checkout, after the ``make signoff``,
wrote the timing views at TT and the top's abstract, which the sign-off
does not need, and collected the 20 views of both levels under
``build/handoff`` (302 MB), with the manifest's first lines and the two
layouts' checksums as below:

::

    handoff: 20 files of run S10 and T12 (release 1.0) at commit 369a537b0068 (clean) in build/handoff

    # Generated by flow/handoff/collect.py (make handoff); do not edit
    commit  369a537b006863b7d7a0e37723f5b6a4c3c3df73  clean
    run     S10 and T12 (release 1.0)
    file    dcr_slice/dcr_slice.gds  59656756   46a62bff91b345d4f27605972920c86bccd2c1d4daade1d1887e7dc0283e3e37
    file    dcr_top/dcr_top.gds      119014810  7dd0327bb42172c49b82838c7bf5af8745aa3b3f5d4ec85b8db191beb57c4e1a

The views themselves are not kept in the repository.

8 Time
======

The ``make signoff`` took 2 h 50 min on this machine: the slice from
synthesis to its GDS 58 min, its sign-off 8 min, the top from synthesis to
its GDS with the slice's final views 56 min, the top's sign-off 28 min and
the scripts, with the top's views, 19 min.
