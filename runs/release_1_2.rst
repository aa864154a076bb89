.. ============================================================================
.. release_1_2.rst   Release run of the block: runs S14 and T25
.. ============================================================================

==================================================
Release 1.2: runs S14 and T25
==================================================

1 Purpose
=========

Runs S14 and T25 are one ``make signoff THREADS=8 SIGNOFF_CORES=8`` from
a clean checkout of commit ``3eaa6a0`` with an empty build folder. It
built the slice and the top from synthesis to GDS, signed off both levels,
measured the top's timing views and ran the project's eleven scripts. The
checkout lay beside the lock's folder, so the lock check applies at both
levels.

Commit ``3eaa6a0`` holds the mends of runs S13 and T24 (the register-port
reset window, the pseudo-LRU update at an invalidate's edge, the raw-reset
bounds and the hand-off constraints) and two changes to the slice's flow,
made for the two thin margins and the clock check that run S13 left open:

- The tree stage moves a register that the tree builder left on a branch
  net, beside the buffers of the level below, onto the nearest leaf net
  (``flow/slice/cts.tcl``). Run S13's early port register
  ``u_rob/completion_tag[2]`` and its slow clock pin
  ``u_miss_control/lru_tree[164]`` hung on such nets. Run S14 moved the
  same two registers, 6.0 and 3.6 um from their new leaf buffers.
- The routed ECO's hold pass refuses a swap that puts any other endpoint
  under the hold floor, or costs one already under it more than 0.05 ps
  (``flow/slice/hold_eco.tcl``). Run S13's pass judged a swap by its own
  endpoint alone: it slowed two leaf buffers of ROB entry trees, and scan
  hops captured on those leaves fell to +3.0 to +4.8 ps at FF. On run
  S13's routed database the changed pass ends at +6.7 ps. The ECO's setup
  floor rises from 20 to 25 ps, as its extraction reads the worst path
  about 12 ps better than sign-off.

The run took 3 h 40 min and ended with ``11 passed, 0 failed`` and exit
status 0.

2 Slice, run S14
================

The detailed route ended with no violation in 19 min 53 s on 8 threads
(2 h 22 min of processor time, 12.4 GB at its peak). The ECO stage made
50 threshold-flavour swaps (24 for setup, none on the clock, 26 for hold),
listed in ``reports/5_3_eco_swaps.txt``. The flow's figures (ps):

==========================  ===========  ===========
Figure                      Run S13      Run S14
==========================  ===========  ===========
Cells, final                26,873       26,875
Clock buffers               422          422
Utilization, final          61.5%        61.5%
Setup WNS at SS, grt        +2.6         +2.1
Hold WNS at FF, grt         +8.8         +8.5
Clock latency min at SS,    179.8        205.2
tree stage
ECO swaps (setup, clock,    18, 2, 50    24, 0, 26
hold)
Setup WNS at SS, final      +9.4         +14.4
Hold WNS at FF, final       +3.0         +8.1
==========================  ===========  ===========

At the ECO stage no clock pin stood over 66 ps of slew at SS and no
register more than 50 ps before the mean arrival, so its clock passes had
nothing to do.

3 Top, run T25
==============

Run T25 reads the views of run S14. The global route used 8.16% of the
resources with no overflow (setup +18.9 ps at SS, hold +9.8 ps at FF). The
detailed route ended with no violation in 51 min 45 s on 8 threads (5 h
58 min of processor time, 22.0 GB at its peak). The ECO stage kept two
clock-tree swaps (``clkbuf_slice_repeat_4`` and ``clkbuf_slice_leaf_4`` to
SLVT), refused two on hold, and slowed four registers for hold. The
figures (ps):

==============================  ===========  ===========
Figure                          T25, SS      T25, FF
==============================  ===========  ===========
Balance after the tree stage    28.8         26.4
Balance after the global route  16.5         13.7
Setup WNS, final                +26.2        +193.6
Hold WNS, final                 +25.2        +8.3
Slice pin skew, final           11.5         18.6
==============================  ===========  ===========

The block holds 16,030 cells in the top's final report (130 clock buffers
and 291 hold cells), and sign-off counts 16,314 placed cells with taps.

4 Sign-off
==========

Both sign-off runs of the ``make signoff`` ended in **SIGNOFF PASS**
(``runs/signoff_dcr_slice.txt``, ``runs/signoff_dcr_top.txt``):

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each compared its figures with ``runs/signoff.csv`` (record, 23 of 23
items at each level), the slice against run S12's figures and the top
against run T24's. The figures:

=========================  ==================  ==================  ============
Figure                     Run S14             Run T25             Limit
=========================  ==================  ==================  ============
Setup slack, SS            +4.8 ps             +26.5 ps            0
Hold slack, FF             +8.1 ps             +8.3 ps             0
Clock pin slew, TT         46.7 ps             46.2 ps             60 ps
Port register skew, SS     23.8 ps             4.6 ps (axi_clk),   50 ps
                                               3.9 ps (clk)        (axi_clk
                                                                   100 ps)
Clock power, TT            1.94 mW             1.72 mW             2.3, 1.8 mW
Placed cells               26,878              16,314              27,600,
                                                                   17,500
Static drop, worst rail    0.31% (2.20 mV)     2.17% (15.2 mV)     0.5%, 2.5%
Die area                   12,083.4 um2        119,510.3 um2       12,150 um2,
                                                                   120,000 um2
Power on the workload      58.2 mW             471.0 mW            --
=========================  ==================  ==================  ============

The slice's setup slack of +4.8 ps lies on the ``desc_ready`` input into
the descriptor port's output stage, through an HB4xp67 hold cell of
197 ps that drives eight loads; OpenROAD's timing of the final database
reads the same path about 4 ps better. Run S13 had +5.2 ps on the same
path. The top's drc took 34 min of its run.

5 Release bars
==============

``signoff run --release`` was run on each level in the release checkout
and on its build folder, each with its own ``--out``. The slice's ran
first at commit ``3eaa6a0`` (``-j 4``), with the project's clock-check row
still in ``signoff/pending``, and passed. Once ``make clock-check-slice``
had passed on run S14, the row was removed (commit ``33a3c21``, which
changes only ``signoff/pending`` and the design specification), the
checkout was moved to that commit, and both levels were run again with
``--release`` (the slice with ``-j 3``, the top with ``-j 6``). Their
verdict lines are:

::

    SIGNOFF PASS dcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both logs are kept in ``runs/signoff_release.txt``.

6 Project scripts
=================

The eleven scripts of ``make signoff`` were run on the final databases
(``build/scripts/reports``).

==========================  ================================================
Script                      Result
==========================  ================================================
``make scan-flush-slice``   Pass: 8 chains, 7,927 scan flip-flops
``make scan-flush-top``     Pass: 9 chains, 65,908 scan flip-flops
``make clock-check-slice``  Pass: port registers within 23.8 ps (SS) and
                            15.4 ps (FF) of the mean, against 30 ps (run
                            S13: 41.7 ps at SS)
``make clock-check-top``    Pass: slice clock pins 11.6 ps apart at SS and
                            18.6 ps at FF; column and top registers spread
                            15.9 and 19.3 ps, against 20 ps; ``axi_clk``
                            registers 9.3 and 8.1 ps from the slice
                            registers; port registers within 4.3 ps
``make flat-timing``        Pass: setup +25.2 ps at SS, hold +8.1 ps at FF
``make slvt-check-final``   Pass: slice 0.12% (196 of 168,530 cells), top
                            19.03% (84,270 of 442,864, of which 83,716 SLVT
                            fill cells)
``make nested-gds-check``   Pass: the slice in the top's GDS equals the
                            slice's GDS
``make liberty-check``      Pass: 342 port and pin rows and 18 clock tree
                            paths within bounds at SS, TT and FF in both
                            modes
``make floorplan-check``,   Pass: 52.9% of the core at the floorplan,
``make rebank-check``,      widest channel 11.880 um of 12.0 um
``make top-floorplan``
==========================  ================================================

The column and top registers' spread at FF, 19.3 ps against 20 ps, is the
thinnest of the clock check's margins.

7 Hand-off
==========

``make handoff HANDOFF_RUN="S14 and T25 (release 1.2)" THREADS=8`` in the
release checkout, at commit ``33a3c21``, collected 26 files of both levels
under ``build/handoff`` (``doc/integration.rst``, section 2) and wrote
their checksums to its ``MANIFEST``, which names commit ``33a3c213533a``
with a clean working tree. The four hand-off SDC files read back within
0.01 ps of sign-off's arrival and slack at every port (1,126 slice ports,
2,609 top ports), at SS for the late and FF for the early budgets.

8 Not checked
=============

The release run was made once.
