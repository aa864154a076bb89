.. ============================================================================
.. s8_s9_slice.rst   Slice with one tap master and legal M4 enclosures
.. ============================================================================

==================================================================
Runs S8 and S9: the slice's taps and macro via enclosures
==================================================================

1 Purpose
=========

The top's sign-off run on run T9 stood open on two items that lie inside
the slices. The lvs check counted 3,720 n-wells without a tap, which is
8 x 465, every merged n-well of the slice GDS. The drc check found 5,722
M4.W.3 markers, all on the 216 x 96 nm M4 enclosures of the V4 arrays that
join the slice grid's M5 straps to the macros' M4 supply pins. Both causes
lie in the slice's own choices, so runs S8 and S9 change the slice and leave
the top's flow as it was.

Run S8 ran from the floorplan stage to the views at commit ``28baf18`` on
10 threads (``make slice-gds slice-views THREADS=10``), on the synthesis of
run S7. Run S9 is the slice of one ``make signoff THREADS=10
SIGNOFF_CORES=10`` from a clean checkout of commit ``4c1af12`` with an empty
build folder (flow inputs of commit ``ee17e23``), which also built the top
of run T11 (``t10_t11_top.rst``). The figures come from the level's
``reports`` folder, the stage logs and the sign-off reports.

2 Taps
======

The slice placed ``TAPCELL_ASAP7_75t_L`` and the top places
``TAPCELL_ASAP7_75t_R``. The top's well check counts a well as tied where
it meets a tap of a master that the top's own database places, and the top
never places the ``_L`` tap, so none of the slice's taps counted. From run
S8 on, the slice places ``TAPCELL_ASAP7_75t_R`` too
(``flow/slice/floorplan.py``). A tap contains no transistor, so the change
has no electrical effect.

3 Via enclosures
================

pdngen sizes the M4 enclosure of a generated V4 array to the crossing of
the M5 strap with the macro pin, 96 nm tall, with two rows of the
216 x 24 nm bar cut. The technology LEF's M4 width table allows 24, 120,
216, 312 and 408 nm. The slice's own drc sets these markers aside, since
they coincide with the macros' pin abstracts, and the top's drc judges
them, because the macros have no layout and the nested slice carries no
pin shapes.

Run S8 widened each such enclosure to 120 nm about its centre (the via
``via4_5_216_96_2_1_250_58`` took a bottom enclosure of 19 nm in place of
7 nm). Tried first on run S7's routed database in a scratch session (taps
swapped by master, the via widened, the slice GDS and run T9's block GDS
streamed again), the top's ``signoff run --only lvs,drc -j 4`` passed both
items: lvs 7 of 7, drc 3 of 3 on 250 of 1,246 windows, with no M4.W.3
marker. The slice's own whole run on run S8 then failed drc alone:

::

    FAIL  drc          3 of 4 items passed, 982 s
            fail rule/M4.AUX.3: 21 of 'M4 may not bend' at (53.18, 33.22) in dcr_slice, ...

In the slice's run the macros are taken as their LEF pins, and a 120 nm
enclosure standing 12 nm out of a 96 nm pin makes a cross-shaped M4
polygon. Every marker lies at an inner corner of such a cross. An enclosure
that is legal in both runs must lie inside the pin at a legal width, which
leaves 24 nm, the height of one bar cut, whose cut class needs no M4
enclosure. Run S9 therefore connects the macros' pins with one row of the
bar cut (``add_pdn_connect -max_rows 1`` on the grids with 216 nm straps),
and the grid stage cuts each generated via's M4 enclosure to the largest
legal width that covers its cuts, here 24 nm
(``via4_5_216_96_1_1_250_58``, M4 216 x 24 nm). The stage stops if any via
keeps an M4 box outside the width table. On run S8's routed database with
its vias so changed, ``signoff run --only drc,ir,grid -j 5`` passed all
three, with a drop of 0.31% against 0.29% with two cuts.

4 Stages
========

The stage figures of runs S7 to S9 are listed below.

==========================  ===========  ===========  ===========
Figure                      Run S7       Run S8       Run S9
==========================  ===========  ===========  ===========
Hold buffers, tree stage    1,623        1,623        1,623
Hold buffers, global route  1,719        1,719        1,718
Clock buffers               1,086        1,086        1,086
Cells, final                28,601       28,601       28,617
Utilization, final          63.2%        63.2%        63.2%
Global-route usage (M2-M6)  39.97%       39.97%       39.95%
Overflow                    0            0            0
Setup WNS at SS, tree       +7.2 ps      +7.2 ps      +7.2 ps
Setup WNS at SS, grt        +11.3 ps     +11.3 ps     +11.0 ps
Hold WNS at FF, grt         +9.4 ps      +9.4 ps      +9.1 ps
Setup WNS at SS, final      +11.0 ps     +11.0 ps     +16.8 ps
Hold WNS at FF, final       +5.5 ps      +5.5 ps      +4.7 ps
Hold WNS at SS, final       +22.9 ps     +22.9 ps     +22.6 ps
Clock latency at SS         227.7 to     227.7 to     228.2 to
                            291.3 ps     291.3 ps     291.3 ps
Clock skew at SS, FF        63.6, 41.6   63.6, 41.6   63.1, 43.2
==========================  ===========  ===========  ===========

Run S8's detailed route took 49 min on 10 threads (7 h 4 min of processor
time, 14.3 GB at its peak) and ended with no violation after seven
iterations, with 13,222, 1,986, 1,480, 51, 3, 3 and 0 violations (run S7:
1,479 in the third, the rest the same). Run S9's took 44 min (6 h 5 min
of processor time, 14.6 GB at its peak), with 13,319, 2,002, 1,701, 34, 4,
4 and 0 violations.

5 Sign-off
==========

Run S8's whole sign-off run (``signoff run signoff/dcr_slice.toml -j 4
--record``) ended in **SIGNOFF FAIL** on drc alone, as section 3 gives.
Its other 27 checks passed, among them the new outline goal (12,083 um2
against 12,150 um2), with setup +10.6 ps and hold +5.5 ps.

The sign-off run of run S9, the first step of the ``make signoff`` from the
empty build folder, ended in **SIGNOFF PASS** with 28 checks passed (lock
is not applicable in a checkout without the lock's folder beside it). The
figures are listed below.

=========================  ===================  ============
Figure                     Run S9               Limit
=========================  ===================  ============
Setup slack, SS            +16.9 ps             0
Hold slack, FF             +4.7 ps              0
Static drop                0.31% (2.18 mV)      0.5%
Die area                   12,083.4 um2         12,150 um2
Power on the workload      59.57 mW             --
DRC                        no violation on      --
                           36 of 130 windows
=========================  ===================  ============

Hold at FF ended 0.8 ps below run S7's +5.5 ps. The worst endpoint is a
scan hop with no cell between the flops (``previous_way[57]`` to the scan
input of ``bypass_color[124]``), where the capture clock arrives 31 ps after
the launch clock. The global route's hold repair had left +9.1 ps against
its margin of 10 ps. A new stage after the detailed route
(``flow/slice/hold_eco.tcl``, ``make slice-eco``, commit ``cd37f81``)
swaps the driver of each endpoint under 8 ps at FF to a slower threshold
flavour, kept only where the endpoint gains and the setup WNS at SS holds,
and makes the swaps on the routed database. On run S9's routed slice it
made 6 swaps and lifted hold at FF from +4.7 to +6.7 ps, with setup at SS
unchanged at +16.8 ps. Three endpoints under 8 ps are driven by hold buffers
that are already RVT, the slowest flavour. The stage is not part of run S9.
Run S10, the release run, is the first whole run that holds it
(``release_1_0.rst``).

The slice's port slacks (design specification, section 10.7) were not
written again for run S9; they were written for run S10.
