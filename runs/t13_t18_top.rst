.. ============================================================================
.. t13_t18_top.rst   Runs T13 to T18, top clock tree, hold and balance
.. ============================================================================

======================================================
Runs T13 to T18: top clock tree, hold cells and balance
======================================================

1 Cause
=======

Release 1.0 (run T12) clocked the top's 2,502 registers through 210 BUFx8
leaves of 12 registers, with 289 clock buffers in all, 2.49 mW of clock
power on the workload and 1,734 hold buffers. The power check's instance
table put 1.48 mW in the ``clk`` leaves (0.73 mW of it the buffers' own
internal power), 0.44 mW in the slice column and 0.23 mW in the levels
above the leaves. Flat hold at FF was +0.9 ps at an ``l2fill`` input,
because the top's registers were balanced to the midpoint of the slice
view's clock tree paths, 4.8 ps above the slice registers' mean at FF, and
landed 7.1 ps later still after the routed rebalance.

2 Trials at the tree stage
==========================

The leaf size was judged on run T12's scan stage with the views of run S10,
by the flow's estimate and a clock power estimate at TT with the workload's
activity (2.59 mW on run T12's own tree stage against 2.49 mW at sign-off).
The worst clock pin slew is estimated at TT. On run T12 the extracted slew
was 1.06 times the estimate.

===================================================  ======  ======  ======  ======
Trial                                                Clock   Cells   Clock   Slew
                                                     buffers         (mW)    (ps)
===================================================  ======  ======  ======  ======
Run T12, release 1.0                                 289     17,130  2.59    15.9
Leaves of 30 within 30 um, BUFx8                     154     15,886  1.98    29.5
Leaves of 40 within 40 um, BUFx12                    133     15,864  2.01    29.7
Leaves of 40 within 40 um, BUFx8                     133     15,858  1.90    37.3
Leaves of 50 within 35 um, BUFx8, BUFx12 at slices   113     15,859  1.71    44.8
Leaves of 60 within 40 um, BUFx8, BUFx12 at slices   104     15,840  1.67    53.2
===================================================  ======  ======  ======  ======

All trials freed the HB4xp67 cell for hold. The BUFx12 drivers at the slice
clock pins saved 0.06 mW but raise the transition at the slice pins, which
the block views' tolerances were measured with, so the column kept its
BUFx24. Leaves of 50 registers within 35 um were taken.

3 Hold cells at the top
=======================

Run T13 ran the top on the slice of run S11 with HB4xp67 for every hold
fix. It read 0.0 ps of setup and +0.5 ps of hold after the global route's
repair and was stopped in routing once run S12 replaced the slice. Run T14,
on the slice of run S12, stopped at the global route:

::

   M2              619452         49150            7.93%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

A site of padding on each side of the HB cells cleared the overflow, but
setup then read -11.8 ps at SS. The failing paths are ``l2fill`` inputs
into the broadcast source, each through two HB4xp67:

::

   550.00 1335.21 v input external delay
   126.90 1464.73 v hold3800/Y (HB4xp67_ASAP7_75t_R)
   140.69 1605.41 v hold3523/Y (HB4xp67_ASAP7_75t_R)
   -22.36   slack (VIOLATED)

An input's budget counts from a reference register with no common clock
path to the capturing register, so the derate takes about 48 ps of hold at
FF and 75 ps of setup at SS on the whole insertion, and these paths need
hold delay and setup room at once. The weak HB cell, in series and slowed
by its own transition, costs more setup for the same hold than BUFx2. Run
T15 let the hold repair insert HB cells only while 40 ps of setup remained
and BUFx2 after them. That still left -22.4 ps of setup and -2.6 ps of hold
at the global route, because the repair's setup estimate at the tree stage
was not the global route's. Run T16 keeps 100 ps of setup for HB cells,
which every scan hop has (about 950 ps), so the port paths get BUFx2.

The runs' figures at the tree stage and the global route are listed below.

=============================================  =======  =======  =======  =======  =======
Figure                                         T12      T14      T15      T16      T18
=============================================  =======  =======  =======  =======  =======
Cells, tree stage                              17,130   15,923   15,923   16,057   16,001
Setup at SS, tree stage (ps)                   +33.8    +7.2     +12.6    +44.4    +44.4
Overflow after the global route's repair       0        1        0        0        0
Setup at SS, global route (ps)                 +15.9    -11.8    -22.4    +20.0    +21.9
Hold at FF, global route (ps)                  +10.0    +8.5     -2.6     +7.9     +8.1
Cells, global route                            17,380   --       --       16,333   16,276
=============================================  =======  =======  =======  =======  =======

Run T14's global-route figures are those after the padding.

4 Results
=========

Run T16 routed without a violation, and its ECO made 6 tree swaps. Flat
timing then read +11.0 ps of setup at SS and +4.9 ps of hold at FF, and the
slice clock pins spread 22.4 ps at FF, over the 20 ps that the clock check
allows. Two more attempts followed, each on run T16's routed layout or tree:

- Run T17 counted the slice pins in the routed ECO by their spread (20 ps
  bound) and took hold endpoints under 6 ps in place of 0 ps. Its first ECO
  slowed clock buffers that followed a latch's startpoint and took hold to
  -25.7 ps. With clock cells barred from the hold swaps it kept +6.2 ps
  on the views, but flat timing read +6.1 ps of setup and +3.5 ps of hold,
  and the column and top registers spread over 20 ps at SS.
- Run T18 aims the tree stage early by the drift that routing adds (17 ps
  at SS and 15 ps at FF, from runs T12 and T16). At the global route the
  ``clk`` registers then stood +8.9 and +6.0 ps from the slice registers
  (run T16: +20.5 and +19.1). Its routed ECO also took hold endpoints
  launched at a slice output under 27.6 ps, the views' early and late
  spread added, but found no data cell it could slow with 20 ps of setup
  kept, so run T18's layout stands as its first ECO left it.

The figures are listed below. Slack is the flow's extracted timing on the
slice views after the ECO. Flat timing is ``make flat-timing``, the spread
``make clock-check-top``, and the rest comes from ``signoff``.

==============================================  ==========  ==========  ==========
Figure                                          T12         T16         T18
==============================================  ==========  ==========  ==========
Setup at SS (ps)                                +29.0       +34.8       +30.9
Hold at FF (ps)                                 +7.3        +5.4        +6.5
Flat setup at SS (ps)                           +28.0       +11.0       +10.8
Flat hold at FF (ps)                            +0.9        +4.9        +2.0
Slice clock pins, spread at SS and FF (ps)      15.0, 17.0  8.8, 22.4   11.6, 21.1
``clk`` registers less slice registers at FF    +7.1        +6.4        +5.7
Clock buffers                                   289         113         110
Hold cells                                      1,734       1,112       1,058
Cells, flow count                               17,380      16,333      16,276
Placed cells (``signoff``)                      17,664      --          16,560
Clock power (mW, ``signoff``)                   2.49        --          1.63
==============================================  ==========  ==========  ==========

Run T18's sign-off run (with ``--record``) ends in SIGNOFF FAIL, 28 passed,
with both goals met and only its clocks check failed: the clock pin slew at TT reads 66.3 ps against 60 ps on 34 of the
2,502 register pins (``u_event_counters/count[1044]``), on leaves of 50
registers that the tree stage estimated at 45 ps. The ratio of 1.06 taken
from run T12's short leaves did not hold, as the review of the plan warned
(design review, C4). Leaves of 40 registers (37.3 ps estimated) are next.

The goals are at most 1.8 mW of clock power and 17,500 placed cells. The
flat hold of run T18 lies on the paths from ``lane_out`` registers of
``u_slice0`` to the fill arbiter's ``held_address`` registers, 4.6 ps worse
flat than on the views. The flat setup of runs T16 to T18 lies on the scan
path from one slice's last lockup latch into the next slice, through an
HB4xp67 that the slice's hold repair put at its ``scan_in`` port (105 ps at
SS).

5 Not checked
=============

Run T16 was not signed off, and neither was run T17. Run T18's flat hold
(+2.0 ps against +5 ps) and its slice pin spread (21.1 ps against 20 ps)
stay open in ``signoff/pending``. The slice's own hold repair may still put
HB cells on port paths, which costs flat setup between slices; it was not
changed, because the slice of run S12 is signed off. Runs T14 and T15 were
stopped at the global route and not routed.
