.. ============================================================================
.. runs.rst   Table of flow runs
.. ============================================================================

======================
Rancagua-DCR run table
======================

Each run that decided something is listed below with the stage that it
reached. Slack is setup at SS and hold at FF, in ps, from the flow's own timing
with ideal clocks before the clock tree. Overflow is from global routing where
it was run. Run S3 has a clock tree and repaired hold, and its figures are
after the global route. Runs S4 to S14, T3 to T12, T16 to T19 and T21 to T25 are routed, and their slack
is from the extracted layout after fill. Their DRC count is that of the
router. The top's slack is timed on the slice views; from run T4 on, it is
taken after the ECO stage.

===  =========  ===  =========  ======  ===  =====  ========  ===  ======  =========  ===================
Run  Level      ROB  Stage      WNS     TNS  Hold   Overflow  DRC  Cells   Util. (%)  Record
===  =========  ===  =========  ======  ===  =====  ========  ===  ======  =========  ===================
S1   dcr_slice  64   placement  +94.5   0    -11.4  0         --   35,609  61.1       s1_s2_rob_depth.rst
S2   dcr_slice  32   placement  +62.3   0    -11.1  0         --   26,083  60.1       s1_s2_rob_depth.rst
T1   dcr_top    32   placement  +72.2   0    -39.0  --        --   15,035  --         t1_t2_top_place.rst
T2   dcr_top    32   placement  +121.0  0    -39.0  --        --   15,009  --         t1_t2_top_place.rst
S3   dcr_slice  32   global rt  +19.5   0    +14.5  0         --   34,434  66.8       s3_slice_backend.rst
S4   dcr_slice  32   final      +7.2    0    +1.3   0         3    28,464  63.1       s4_slice_route.rst
T3   dcr_top    32   final      +10.3   0    -55.4  0         0    17,578  --         t3_top_backend.rst
S5   dcr_slice  32   final      +0.03   0    +6.6   0         0    28,475  63.1       s5_slice.rst
T4   dcr_top    32   final      -32.8   -33  -56.3  0         0    17,476  --         t4_top.rst
T5   dcr_top    32   final      +22.6   0    -5.1   0         1    17,539  --         t5_top.rst
T6   dcr_top    32   final      -49.7   -56  +4.3   0         0    17,710  --         t6_top.rst
T7   dcr_top    32   final      +6.1    0    +8.6   0         0    17,368  --         t7_top.rst
S6   dcr_slice  32   final      +12.6   0    +6.0   0         0    28,601  63.2       s6_slice.rst
T8   dcr_top    32   final      +28.8   0    +6.4   0         0    17,378  --         t8_top.rst
S7   dcr_slice  32   final      +11.0   0    +5.5   0         0    28,601  63.2       s7_slice.rst
T9   dcr_top    32   final      +30.7   0    +7.5   0         0    17,387  --         t9_top.rst
S8   dcr_slice  32   final      +11.0   0    +5.5   0         0    28,601  63.2       s8_s9_slice.rst
T10  dcr_top    32   final      +30.7   0    +7.5   0         0    17,387  --         t10_t11_top.rst
S9   dcr_slice  32   final      +16.8   0    +4.7   0         0    28,617  63.2       s8_s9_slice.rst
T11  dcr_top    32   final      +29.0   0    +7.3   0         0    17,380  --         t10_t11_top.rst
S10  dcr_slice  32   final      +16.8   0    +6.7   0         0    28,617  63.2       release_1_0.rst
T12  dcr_top    32   final      +29.0   0    +7.3   0         0    17,380  --         release_1_0.rst
S11  dcr_slice  32   final      +33.5   0    +6.1   0         0    26,939  61.6       s11_s12_slice.rst
T13  dcr_top    32   global rt  -0.0    0    +0.5   0         --   16,150  --         t13_t18_top.rst
S12  dcr_slice  32   final      +21.3   0    +8.1   0         0    26,673  61.4       s11_s12_slice.rst
T14  dcr_top    32   global rt  -11.8   -19  +8.5   1         --   --      --         t13_t18_top.rst
T15  dcr_top    32   global rt  -22.4   -44  -2.6   0         --   --      --         t13_t18_top.rst
T16  dcr_top    32   final      +34.8   0    +5.4   0         0    16,333  --         t13_t18_top.rst
T17  dcr_top    32   final      +30.3   0    +6.2   0         0    16,333  --         t13_t18_top.rst
T18  dcr_top    32   final      +30.9   0    +6.5   0         0    16,276  --         t13_t18_top.rst
T19  dcr_top    32   final      +36.8   0    +7.2   0         0    16,198  --         t19_top.rst
T20  dcr_top    32   global rt  +5.0    0    +10.1  0         --   --      --         t20_t21_top.rst
T21  dcr_top    32   final      +14.6   0    +6.9   0         0    16,310  --         t20_t21_top.rst
T22  dcr_top    32   final      +10.7   0    +7.0   0         0    16,306  --         t22_t23_top.rst
T23  dcr_top    32   final      +10.7   0    +7.1   0         0    16,306  --         t22_t23_top.rst
S13  dcr_slice  32   final      +9.4    0    +3.0   0         0    26,876  62.1       s13_t24.rst
T24  dcr_top    32   final      +20.1   0    +8.3   0         0    16,498  --         s13_t24.rst
S14  dcr_slice  32   final      +14.4   0    +8.1   0         0    26,878  62.1       release_1_2.rst
T25  dcr_top    32   final      +26.2   0    +8.3   0         0    16,314  --         release_1_2.rst
===  =========  ===  =========  ======  ===  =====  ========  ===  ======  =========  ===================

The hold figures of the top are at FF (SS: -18.0 ps in run T3, +5.1 ps in
run T4, -10.9 ps in run T5, +30.6 ps in run T6, +28.6 ps in run T7, +30.5 ps in runs T8 to T10 and +30.3 ps in runs T11 and T12). Runs T3 to T5 were timed
on slice views written without the slice's parasitics (found in run T6). Run S5 was made twice from the same files,
with the same figures (``s5_slice.rst``); its slice is signed off. The top's
utilization is not reported, because its core is mostly the slice
instances.

The layout picture ``layout.png`` (the slice of run S14 beside the block of
run T25) is made by ``make pictures``.

Run S6 passes every check of the slice's sign-off but ir (0.543% on VSS
against 0.5%, ``s6_slice.rst``). Run S7 moves the large clock buffers out of
the rows' supply pockets in the tree stage; its drop is 0.27% on VSS and
0.29% on VDD, and its first whole sign-off run failed only on the pending
row that this left empty (``s7_slice.rst``); its second run ends in
SIGNOFF PASS. Run T9 is the top on the slice of run S7 (``t9_top.rst``):
final setup +30.7 ps at SS, hold +7.5 ps at FF, balance 8.7 and 11.5 ps
after three ECO swaps, and all ten of the project's scripts pass
(the tenth, the nested slice GDS check, added with this run). Runs S7
and T9 were then made again from synthesis in an empty build folder on a
new machine of the project's kind, at commit ``1bb3197``, with the same
stage figures; the slice's whole sign-off run again ends in SIGNOFF PASS,
and the top's ends in SIGNOFF OPEN with only its lvs and drc on their
'tool:' rows. Runs S6 and T8 were made
in an empty build folder on a new machine of the project's kind.

Runs S8 and S9 fix the two items that the top's sign-off of run T9 left
open, inside the slice: the slice places the top's tap master, and the V4
arrays on the macros' supply pins take a legal M4 enclosure. Run S8's
120 nm enclosures failed the slice's own drc (M4.AUX.3), and run S9's
24 nm ones pass at both levels (``s8_s9_slice.rst``). Run T10 is the top
on run S8's slice, with run T9's figures, and was not signed off. Runs S9
and T11 come from one ``make signoff`` from an empty build folder at commit
``4c1af12``, resumed at commit ``06af3eb`` after a missing make
prerequisite stopped it (``t10_t11_top.rst``). Both levels end in SIGNOFF PASS, and the ten project scripts and the Liberty
check pass.

Runs S10 and T12 are the release run of release 1.0: one ``make signoff
THREADS=10 SIGNOFF_CORES=10`` from a clean checkout of commit ``369a537``
with an empty build folder, which ran through without a stop in 2 h 50 min
(``release_1_0.rst``). Run S10 is run S9 with the slice's hold ECO stage
(six threshold-flavour swaps, hold at FF from +4.7 to +6.7 ps), and run
T12 repeats run T11's stage figures. Both levels end in SIGNOFF PASS, in the
``make signoff`` and under ``signoff run --release``, and the eleven
project scripts pass.

Runs S11 to S12 and T13 to T16 build the clock trees and hold repair of
release 1.1 from the plan in the design specification (sections 7.1 to
7.3). Run S11 has the slice's tree and hold margin, run S12 adds the scan
order by clock tree (``s11_s12_slice.rst``). Run T13 is the top on run
S11's slice and was stopped in routing. Runs T14 and T15 stopped at the
global route, on an M2 overflow and on setup lost to HB4xp67 cells on the
input paths, and run T16 keeps HB cells to paths with 100 ps of setup
(``t13_t18_top.rst``). Run T17 is run T16's routed layout with another
routed ECO, and run T18 sets the tree stage early by the routed drift.
Run T14's overflow is that of its first global route, and its slack that of
a second one with the HB cells padded. Runs S12 and T18 were made at
8 threads, run T18's ECO and final stages at 10. Run S12 ends in SIGNOFF
PASS, and run T18 in SIGNOFF FAIL on the clock pin slew at TT (66.3 ps
against 60 ps). Run T19 takes leaves of 40 registers and reads the slice
outputs at an early derate in its hold repair (``t19_top.rst``), at
8 threads in every stage. Its slew is 49.0 ps, and flat hold at FF rises
from +2.0 to +7.2 ps. The release 1.1 run, from a clean checkout of commit
``d500349``, repeats runs S12 and T19 exactly, and both levels end in
SIGNOFF PASS (``release_1_1.rst``).

Runs T20 and T21 read the slice's early and late timing views of release
1.2 (design specification, section 10.9) in every top stage, in place of
the early derate (``t20_t21_top.rst``). Run T20 was stopped in detailed
routing when a review of the view plan found its tables too short and its
insertion read at zero transition. Run T21 starts again from placement on
the fixed views, at 8 threads in every stage, and its slack is timed on
the early and late views, which read 22 ps less setup than release 1.1's
views and agree with flat timing within 0.3 ps.

Run T22 is the top of the intended release run of release 1.2, from a
clean checkout of commit ``ab17730`` with an empty build folder, on the
slice views made after the generator's first fix; its slice repeats run
S12 exactly. Both levels end in SIGNOFF PASS, but the clock check fails at
FF (slice clock pins 20.8 ps apart, against 20 ps) and the Liberty check
fails on the block's views, whose slice-facing ports a second fault of the
generator put up to 44.8 ps off. Run T23 is run T22 from its routed
database with the ECO that chooses its tree swaps again after a refusal
(``t22_t23_top.rst``).

Runs S13 and T24 are the layout of the RTL after the two changes below and
of the corrected reset bounds (``s13_t24.rst``), from a clean clone of
commit ``446768c`` moved forward between stages, at 8 threads. Run S13
failed its first sign-off on setup (-4.6 ps), one port register's skew and
one clock pin's slew, and passes with the routed ECO's new setup and clock
passes (setup +5.2 ps, hold +3.0 ps at sign-off). Run T24's stages up to
routing read the rst_n bound of commit ``446768c``, its ECO and final stage
the corrected one, and it passes sign-off once its record is written again.

Runs S14 and T25 are the release 1.2 run: one ``make signoff THREADS=8
SIGNOFF_CORES=8`` from a clean checkout of commit ``3eaa6a0`` with an empty
build folder, which ran through without a stop in 3 h 40 min
(``release_1_2.rst``). The slice's tree stage moves registers that the tree
builder left on branch nets onto leaves, and its routed ECO judges each
hold swap on every endpoint. Both levels end in SIGNOFF PASS, in the
``make signoff`` and under ``signoff run --release``, and the eleven
project scripts pass, the slice's clock check among them (port registers
within 23.8 ps of the mean at SS, against 30 ps).

Utilization is that of the placed design (cells, taps and macros over the
core). The floorplan of both runs is sized at 53% (52.8% in S2). The overflow
of S1 and S2 comes from a trial global route that was not kept (42.7% and
34.9% of the routing resources used).

RTL freeze
==========

The RTL is frozen at commit ``f266eb6``, the last commit that changed
``rtl/``. Runs S4 to S10 and T3 to T12 were made on it. A later change to ``rtl/`` needs a
reason from a report, a review or a failing test, and is listed here with it.

=========  ===================================================  ==============================
Commit     Change                                               Reason
=========  ===================================================  ==============================
446768c    The AXI4-Lite engine clears BVALID and RVALID from   A response that reached the
           the first ``axi_clk`` edge after ``axi_rst_n``       engine in the edges before its
           falls, by the synchronizer's output                  reset was given after a short
                                                                pulse, to no open access
446768c    Miss control drops the pseudo-LRU touch and failed   They landed on the state that
           flag of a lookup registered at an invalidate's edge  the invalidate had just cleared
=========  ===================================================  ==============================

The bench's twelfth run (``misses_edges``) fails on the RTL before both
changes and passes after them.
