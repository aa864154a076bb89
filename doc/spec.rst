.. ============================================================================
.. spec.rst   Rancagua-DCR design specification
.. ============================================================================

=================================
Rancagua-DCR design specification
=================================

1 Design
========

Rancagua-DCR contains eight identical resolver slices (``dcr_slice``,
instances ``u_slice0`` to ``u_slice7`` from north to south) and a top level
(``dcr_top``). The slice is hardened once and placed eight times in one
column under the top's logic strip. What is seen at the block's ports and
registers is specified in the Rancagua-DCR interface specification. This
document covers the inside: the partitions and their interfaces, the slice
pipeline, the memories, the top level, clocks, resets, scan and the
floorplan.

The sizing parameter ``ROB_DEPTH`` sets the reorder buffer of each slice.
The plan assumed 64, and 32 to 96 are accepted. The block is built with 32,
the depth that comes nearest the planned 24,000 placed cells of a slice
(section 10.8).

2 Partition interface
=====================

2.1 Slice ports
---------------

The slice's ports are listed below. The top ties ``slice_id`` of slice k to k.

=====================  ====  =====  ======  ==========================================
Port                   Dir   Width  Edge    Meaning
=====================  ====  =====  ======  ==========================================
``clk``                in    1      north   Core clock
``rst_n``              in    1      north   Raw core reset, synchronized inside
``slice_id``           in    3      north   Slice number strap
``scan_en``            in    1      north   Scan shift enable
``scan_in``            in    8      north   Scan chain inputs
``scan_out``           out   8      south   Scan chain outputs
``tap_*``              --    66     west    Tap port, as at the block
``desc_*``             --    162    east    Descriptor port, as at the block
``l1req_*``            --    50     east    Fetch request port, as at the block
``l1cmp_*``            in    8      east    Fetch completion, as at the block
``bcast_in_valid``     in    1      north   Broadcast beat from the north
``bcast_in_kind``      in    2      north   Beat kind
``bcast_in_slice``     in    3      north   Target slice of a fill
``bcast_in_addr``      in    28     north   Line address, slot or index
``bcast_in_data``      in    128    north   Line, table word or mask
``bcast_out_*``        out   162    south   The same beat, one register later
``lane_in``            in    231    south   Lanes 0 to 6 from the south neighbour
``lane_out``           out   264    north   Own lane in place 0, lanes 1 to 7
=====================  ====  =====  ======  ==========================================

2.2 Broadcast
-------------

The top sends one beat a cycle at most down the column. Each slice registers
``bcast_in_*`` at its north edge and drives that register out of its south
edge as ``bcast_out_*``. Slice k therefore sees a beat k + 1 edges after the
top registers it, and the beat has left slice 7 eight edges after it. The
beat kinds are listed below.

====  ==============  =====================  ==========================================
Kind  Name            ``addr``               ``data``
====  ==============  =====================  ==========================================
0     fill            Line address           Line; installed by slice ``bcast_in_slice``
1     surface write   Slot in bits 4:0       Base in 31:0, reserved in 45:32, valid in 46
2     clear write     Index in bits 5:0      Clear color
3     invalidate      Zero                   Error-injection way mask in bits 3:0
====  ==============  =====================  ==========================================

A surface, clear or invalidate beat acts at the edge after the one that
registers it: a surface read due at that edge waits a cycle and reads the new
entry, a clear-table read of that index gets the new color, and a lookup
registered at that edge was made on the old state.

2.3 Lanes
---------

Each slice takes seven 33-bit lanes from its south neighbour on ``lane_in``,
registers them, and drives them north on ``lane_out`` one place higher, with
its own lane in place 0. Place j occupies bits 33j+32 to 33j. Place 7 of
``lane_out`` is not used by the north neighbour. At slice 0's north edge,
place k holds the lane of slice k. Slice 7's ``lane_in`` is tied to zero. The
lane fields are listed below.

======  ===============================================================
Bits    Field
======  ===============================================================
0       Fill request, high for one cycle for each miss
28:1    Line address of the request
29      Hit event
30      Miss event
31      Completion error event
32      Tag-check error event
======  ===============================================================

3 Slice pipeline
================

3.1 Lookup
----------

A tap that hits goes through the steps below. Edge 0 is the edge that takes
the tap, and each row gives the edge at which a step is registered or
captured by a memory.

====  ======================================================================
Edge  Step
====  ======================================================================
0     Tap written into the replay queue at the west port
1     Surface table captures the slot. ROB entry allocated at the tail.
2     Code address registered. Tag macros capture its set.
3     Tag read, 22-bit compare, check and way select. Line array captures
      {set, way}.
4     Line array read. The 8-bit code is selected by the code offset and
      registered.
5     Code decoded. Clear table captures the index, or the fetch request
      is registered.
6     Clear color and descriptor written into the ROB entry
7     Head entry done. Descriptor registered at the east port.
====  ======================================================================

A fetched block's request is offered on ``l1req_`` after edge 5. Its ROB entry
is written at edge 6 and waits. The completion sampled at edge C marks the
entry done at edge C + 1, and the descriptor is offered after edge C + 2.

3.2 Replay queue and misses
---------------------------

Every accepted tap is held in a four-entry replay queue from its acceptance
until it passes the tag stage. The surface read takes the oldest tap that
has not been issued. A tap's ROB entry is allocated once, at its first
surface read, and kept in the queue, so a replayed tap keeps its entry. When
no entry is free, the surface read waits and the tap stays in the queue.

A miss is decided at edge 3 and registered there, which keeps the squash
and the stop off the fixed tag cycle. At edge 4 the taps behind the missing
tap are squashed, the issue of taps stops and ``tap_ready`` falls. In the
cycle after the miss, the tap behind it is masked in the tag stage, so it
makes no lookup and raises no event. The missing tap leaves the replay queue
for the miss register. The miss register keeps the
missing tap's line address, offset, ROB entry, victim way and a stale flag,
and a fill request is sent up the slice's lane. One miss is outstanding per
slice.

The victim way is chosen in this order: the lowest way whose check failed in
this lookup, else the lowest invalid way, else the pseudo-LRU way. If the
chosen way is the way that the previous fill of the set wrote, and that way
has failed its check since that fill or fails it in this lookup, the next way
(modulo 4) is taken instead.

The pseudo-LRU state of a set is a tree of three bits, b0 to b2. Its way is
{1, b2} when b0 is 1 and {0, b1} otherwise. A hit on way w, and an install
into way w, set b0 to the inverse of w[1], and set b2 (when w[1] is 1) or b1
(when w[1] is 0) to the inverse of w[0]. The tree, the previous-fill way and
its failed flag are zero after a core reset and after an invalidate. An
install records its way as the set's previous fill and clears the failed
flag. A lookup that finds the previous-fill way failing its check sets the
flag.

A fill beat of kind fill is taken by the slice when it names this slice, the
slice is stopped and the beat's line address equals the miss register's. The
beat is taken while it sits in the slice's broadcast register. At that edge
the waiting tap's code is registered from the beat (its edge 4 of the table
above) and, unless the miss is stale, the line and its tag word are written
into the victim way with its valid bit set. The squashed taps are issued
again in order from the surface read from the next edge, and ``tap_ready``
rises again. Every other fill beat is ignored.

An invalidate clears all 256 valid bits, the pseudo-LRU state and the
previous-fill state in one cycle, and loads the error-injection mask. If a miss is outstanding, it becomes stale: its fill
serves the waiting tap and is not installed. A lookup registered at the edge at which the
invalidate's beat is acted on was compared against the valid bits before
it, so miss control drops that lookup's pseudo-LRU touch and failed flag,
which would otherwise land one edge later on the cleared state.

The registered ``tap_ready`` for the next cycle is high only if the replay
queue holds at most three taps after the current edge, counting the tap
taken and the tap leaving the tag stage at that edge. It falls at edge 4 of
a missing tap and rises at the edge after the one that takes the fill. An
invalidate makes stale every miss registered up to and including the edge
at which its beat is acted on. The protocol models check the narrower rule
in which a miss registered at that edge is not stale, and both keep stale
codes out of the cache.

No stage after the tag compare ever stalls. Fetch requests pass through an
eight-entry queue whose head is the ``l1req_`` output register. A tap is
accepted only while the queue's free entries exceed the taps held between the
tap port and the decode stage, both counted after the current edge with the
tap taken and the request pushed at it. A low ``l1req_ready`` therefore holds
taps at the port and never loses a request.

3.3 Reorder buffer
------------------

The ROB holds ``ROB_DEPTH`` entries of 160 bits in flip-flops, each entry
behind its own clock gate. Entries are allocated at the tail in tap order at
edge 1, the tap's first surface read. The surface read checks for a free
entry in the same cycle, from the entries in use and those returned by the
descriptor port, so no entry needs to be kept in reserve for the registered
``tap_ready``. A tap that finds no free entry waits in the replay queue, and
``tap_ready`` covers only the queue. An entry is in use for R + 8 cycles, so
one tap per clock holds while R <= ``ROB_DEPTH`` - 9. An
entry is written once, at edge 6, with the complete descriptor and a state
of done (clear and error) or waiting (constant and compressed). A completion
whose tag names a waiting entry marks it done. Any other completion is dropped
and reported as a completion error. The head entry is moved into the
two-entry descriptor output stage when it is done and the stage holds at most
one descriptor. The entry is freed when its descriptor is accepted on
``desc_``, not when it leaves the ROB, so that a fetch tag is never reused
while its descriptor is still in the output stage.

4 Memories
==========

Each slice holds nine macros. The line array, assumed at first as one
256 x 128 macro, is split in width into two ``fakeram_256x64`` that are
addressed alike by {set, way}. The top bit of the code offset picks the half
inside the 16-to-1 code select, so the split adds wire and no cycle. The
macros of a slice are listed below.

==========================  =====================  =====  ==============
Use                         Macro                  Count  Size (um)
==========================  =====================  =====  ==============
Surface table, 32 x 46      ``fakeram_32x46``      1      6.08 x 11.2
Tags, one macro a way       ``fakeram7_64x28``     4      14.63 x 6.0
Clear table, 64 x 128       ``fakeregfile_64x64``  2      8.36 x 28.0
Line array, 256 x 128       ``fakeram_256x64``     2      16.72 x 42.0
==========================  =====================  =====  ==============

Every macro is reached through a wrapper. The single-port surface table takes
a write from the broadcast in place of a read, and the surface read holds for
that cycle. A clear-table write and a read of the same entry at the same edge
give the new color through a bypass register. The tag macros and line arrays
are written only while the slice is stopped on its miss. The surface valid
flags (32), the cache valid bits (256), the pseudo-LRU state (64 sets of 3
bits) and the previous-fill state (64 sets of 3 bits) are flip-flops.

5 Top level
===========

5.1 Fill arbiter and broadcast
------------------------------

The arbiter holds at most one request per lane and grants round robin onto
``l2req_``, whose two-entry output stage is enabled by ``l2req_ready``. A fill
return registered at ``l2fill_`` takes the broadcast at the next edge. A
table write or an invalidate waits for a cycle with no fill. The top keeps
each lane's outstanding line address from the request until the matching
return, and counts a return that matches no outstanding request as a dropped
fill. The top issues no broadcast until eight cycles after its own core reset
has ended, by which time every slice is out of reset.

5.2 Register crossing
---------------------

The AXI4-Lite engine is the only logic on ``axi_clk``. Every register lives in
the ``clk`` domain. A request passes to the core by a toggle and its response
returns by a toggle. Because ``axi_clk`` is derived from ``clk`` and delivered
synchronous to it, static timing covers both directions and no synchronizer
is used.

Each domain also sends the other a registered flag that it is in reset. The
rules are:

- While either flag is set, each side's copy of the other side's toggle
  follows that toggle, so a reset of one side alone never creates or answers
  an access.
- The engine answers SLVERR to an open access, and to every new access, while
  it sees the core's flag.
- If the core sees the engine's flag while it is working on an access, it
  finishes that access without toggling its response, and takes a new request
  only afterwards. A response that an engine reset has orphaned is thus never
  returned as the answer to a later access.

5.3 Event counters
------------------

The top counts each lane's hit, miss, completion-error and tag-check-error
events and its own dropped fills in 32-bit counters. They are reset by
``rst_n`` and cleared by a CONTROL write.

6 Resets
========

Each raw reset is asserted asynchronously into a two-stage synchronizer in
its own domain, one in the top and one in each slice. The synchronizer's
output passes through two more flip-flops without reset, and the last of these
drives every synchronous reset of the domain and its in-reset flag. The extra
stages make every flip-flop see the assertion at the same edge. Without them
the asynchronous assertion would reach synchronous-reset logic at an
arbitrary time, and a toggle could be cleared one edge before its reset flag
is set. Every other flip-flop has a synchronous reset or none, so that each
one can take a scan flip-flop.

The engine's two response valids are the exception. They are cleared by the
synchronizer's output itself, from the first ``axi_clk`` edge after the fall
of ``axi_rst_n``, and held low until the engine leaves its reset. A response
that reaches the engine in the edges before its reset takes effect is
dropped, so a master released after a short pulse never takes it as the
answer to a later access. A valid may go metastable at the edge of the fall,
while the master is in reset and ignores it.

7 Clocks, modes and test
========================

The block has the two clocks and two modes listed below. The timing holds at
every corner.

============  =========  ===========  ============================
Mode          ``clk``    ``axi_clk``  Uncertainty, hold and setup
============  =========  ===========  ============================
func          1.0 ns     2.0 ns       8 ps and 30 ps
scan_shift    10 ns      10 ns        8 ps and 30 ps
============  =========  ===========  ============================

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in
``scan_shift``. Each slice has eight scan chains, each ending in a lockup
latch. A chain takes a band of the slice in location order, and once the
clock tree is built its flip-flops are grouped by clock net, so that only the
hops between clock nets see the skew between leaves. The groups follow the
clock tree, siblings together and the latest leaf of a driver first, so
that most of those hops join two leaves of one driver, whose clock paths
share all but the leaf. The top joins chain k of every slice down the column into block chain
k (k = 0 to 7), from ``scan_in[k]`` to ``scan_out[k]``. The top's own
flip-flops form chain 8, with a lockup latch between the two clock domains.
Clock gates take ``scan_en`` on their test enable.

The top's clock tree is balanced to the arrival at the slices' registers,
which is the arrival at each slice's clock pin plus the slice's mean register
insertion delay at that corner. The slice clock pins arrive within 20 ps of each other,
the top's ``clk`` and ``axi_clk`` registers are delayed to the slices'
register arrival, and the port registers of both levels lie within 30 ps of
the mean arrival.

7.1 Slice clock tree
--------------------

The slice tree has three kinds of sink: the 2,818 registers clocked
straight from ``clk``, the 5,120 registers behind the 32 ROB entry gates
(160 a gate), and the 11 clock pins of the macros. Every register clock pin
is an SDFHx1 or DFF input of 0.48 fF. The clock pin slew limit is 60 ps at
TT. The tree is built at the tree stage on estimated parasitics, and on the
release 1.0 slice (run S10) the extracted slew at the clock pins was 1.48
times that estimate (32.8 ps against 22.1 ps at the worst pin). The
estimate must therefore stay under 40 ps.

A leaf's load is its registers' pins and its wire. The release 1.0 leaves
used 2.9 um of wire a register, 0.5 fF at the estimate's 0.172 fF/um, so a
register costs about 1 fF. A BUFx8 (LVT) leaf gives 28.6 ps of transition at
23 fF and 51.3 ps at 46 fF at TT, and reaches the 40 ps bound at about
32 fF. The ungated registers therefore form leaves of at most 30 registers
within a diameter of 30 um, each on a BUFx8. A larger leaf saves buffers,
whose internal power was about 4 uW each in release 1.0, but its wire and
slew grow with its diameter.

The registers of one ROB entry lie spread over the whole ROB region (about
45 um by 55 um), because placement keeps each descriptor bit beside the
read multiplexer of its column. Each gate drives one BUFx24 beside it, and
that buffer drives the entry's leaves, BUFx12 at the centroids of groups of
at most 20 registers that recursive bisection of the entry's registers
gives. A leaf of 20 such registers spans about 45 um, which a BUFx12 drives
at 34 ps estimated. The gate buffer drives eight leaf inputs and about
150 um of wire. The tree builder's own trees for these nets stop at 15
sinks and buffer every branch, which took 21 buffers a gate in release 1.0.

The tree builder then builds only the root net, from a BUFx12 root with
BUFx4, BUFx8 and BUFx12 above the leaves. It sees the 32 gates as sinks with
their trees below them and balances the register tree against them (at
the tree stage of run S12 the ungated registers arrive at 239.1 ps and the
gated ones at 242.1 ps on average at SS). Each
macro clock pin loads 25 fF, as much as a leaf, so it is taken off the root
before the tree is built and gets a BUFx12 of its own, driven from the
parent of the leaf buffer nearest to it. Clock wires are routed on M4 to
M6 and estimated as M5 (19.3 ohm/um, 0.172 fF/um).

The builder can leave a register on a branch net, beside the buffers of
the level below, where it is clocked a level early. Run S13 had two: the
port register ``u_rob/completion_tag[2]``, 41.7 ps before the flip-flop
mean at SS against the 30 ps of section 7, and one pseudo-LRU register,
whose long branch wire gave its clock pin 72 ps of slew at SS. The tree
stage therefore moves every register on a net that also drives buffers
onto the nearest leaf net, one that drives registers alone, before the
macro clock buffers are hung.

The plan, the tree that run S12 built from it and the routed slice of run
S12 are listed below. The tree-stage figures are estimates, and the clock
power there is the estimate at TT with the workload's activity (release 1.0
read 3.32 mW by the same estimate and 3.31 mW at sign-off). The routed
clock power is that of run S12's sign-off at TT.

==================================  ================  ===================  ===================
Item                                Plan              Run S12, tree stage  Run S12, routed
==================================  ================  ===================  ===================
Ungated leaves                      94 or more        99                   --
Buffers above the ungated leaves    about 10          26                   --
Gate buffers and gated leaves       32 and 256        32 and 256           --
Macro clock buffers                 11                11                   --
Clock buffers in all                about 400         423                  423
Insertion at SS                     --                207 to 281 ps        --
Skew at SS and FF                   under 80 ps       74 and 54 ps         89.1 and 63.4 ps
Clock power                         under 2.3 mW      1.95 mW              1.94 mW
==================================  ================  ===================  ===================

The skew is the flow's clock latency report, which takes the earliest
register in the early analysis and the latest in the late one, with the
constraints' 5% derates. About 24 ps of the routed 89.1 ps at SS is
therefore derate. Without it, the routed register arrivals of run S12
spread 53.4 ps at SS and 42.7 ps at FF (``make clock-check-slice``), from
a register of the descriptor port to registers of ROB entries behind their
gates. The rise from the tree stage comes from the gated leaves. Their
registers span the ROB region, and routed they arrive 13.8 ps later than
the ungated registers on average at SS (244.6 against 230.8 ps), where the
tree stage had them 3.0 ps apart. The clock check of run S12 reads the
port registers within 25.7 ps of the mean arrival at SS, inside the 30 ps
bound of section 7. Run S12 ended in SIGNOFF PASS,
as did the release 1.1 run that repeated it.

7.2 Top clock tree
------------------

The top's slice tree is a column of BUFx12 repeaters on M7, one a slice
pitch, from the clock pin down to the middle of the column, where two group
roots drive the even and the odd slices through branches and repeaters,
with a BUFx24 at each slice clock pin (13.5 fF). The column was kept as it
was in release 1.0, and its 28 buffers took 0.44 mW there. The top's
registers of ``clk`` hang on a return from the middle of the column, so
that they share the feed with the slices, and a delay chain brings them to the slices' mean
register arrival, which is the slice pins' mean arrival plus the slice's
mean register insertion that the views stage writes beside each view. The
midpoint of the view's earliest and latest register lay 4.8 ps above that
mean at FF in release 1.0, and that offset read straight into the flat hold
slack of the inputs. ``axi_clk`` has a copy of the feed and a chain of its
own.

The 2,269 ``clk`` registers and 233 ``axi_clk`` registers of the logic
strip lie denser than the slice's, 50 of them within about 30 um. There the
extracted clock pin slew of run T12 was only 1.06 times the tree stage's
estimate (16.8 ps against 15.9 ps), because its leaves were short, and run
T18 took leaves of at most 50 registers within 35 um on a BUFx8 from that
ratio (44.8 ps estimated on run T12's placement). Extracted, they reached
66.3 ps at TT, 1.48 times the estimate, the ratio that the slice's long
leaves show too (section 7.1). A leaf of 40 registers within 40 um reads
37.3 ps estimated on the same placement, about 55 ps at that ratio. The
ratio is that of run T18's dense leaves (40 registers span about 28 um of
half-perimeter in the strip), and a sparser leaf of 40 registers would load
a BUFx8 more. The flow does not check the leaves' estimated slew itself,
and it was read by hand for every leaf of run T19 (37.3 ps at worst). Its
clock power estimate was 1.90 mW against 1.79 mW for leaves of 50, which
sign-off read as 1.63 mW in run T18. At that ratio of 0.91 the new leaves
would take about 1.73 mW against the goal of 1.8 mW, a figure from one run
only. The strip's leaves therefore take at most 40 registers within 40 um.
The delay chains mix BUFx12 (LVT and SLVT) and BUFx2 (RVT), whose delays
scale apart between the corners, so that each chain follows the slice at
both.

The plan and the trees that runs T18, T19, T21 and T23 built from it are
listed below. The tree-stage figures are estimates, and the clock power of the
plan is sign-off's figure at TT with the workload's activity.

==================================  ================  ================  ================  ================  ================
Item                                Plan              Run T18           Run T19           Run T21           Run T23
==================================  ================  ================  ================  ================  ================
Register leaf size                  40 registers      50 registers      40 registers      40 registers      40 registers
Register leaves                     about 63          51                73, 63 on BUFx8   --                --
Clock buffers in all                about 130         110               130               130               130
Clock pin slew at TT, estimated     under 40.5 ps     44.8 ps           37.3 ps           --                --
Clock pin slew at TT, extracted     under 60 ps       66.3 ps           49.0 ps           44.3 ps           47.8 ps
Register mean less slice registers  0 ps              +5.7 ps at FF     -1.2 ps at FF     -2.7 ps at FF     -4.5 ps at FF
Slice clock pins, spread            under 20 ps       11.6, 21.1 ps     12.3, 15.4 ps     9.7, 17.8 ps      15.8, 18.1 ps
Clock power                         under 1.8 mW      1.63 mW           1.75 mW           1.74 mW           1.73 mW
==================================  ================  ================  ================  ================  ================

Run T18's leaves of 50 registers were too long for the 60 ps limit. Run
T19's leaves of 40 registers extract at 1.31 times their estimate, and its
clock power of 1.75 mW lies 0.05 mW under the goal. Run T21 balances the
top's registers to the slices' insertion read at each slice pin's
transition from the early and late views (section 10.9), about 6 ps at SS
and 3 ps at FF above the zero-transition figure that runs T18 and T19 took,
and its clock check takes the slice registers the same way. In run T23 the
slice clock pins stand 4.2 ps apart at FF after the tree stage and 24.0 ps
once routed, and the routed ECO's swaps bring them to 18.1 ps, 1.9 ps
inside the limit (section 7.3).

7.3 Hold margins
----------------

Sign-off asks for 5 ps of hold at FF at each level. Flat timing of the
block reads the hold inside a slice at most 1.03 ps worse than the slice
alone (release 1.0, every endpoint launched by a register, mean 0.29 ps),
so the routed slice must keep 6 ps. The last repair before routing works on
global-route parasitics. Against extraction, on the release 1.0 slice and
the 9,643 endpoints under 40 ps there, that estimate is optimistic by at
most the amounts below at the 99th percentile.

============  =========  ===============================  ==========================
Endpoints     Count      Global-route estimate (ps)       Placement estimate (ps)
============  =========  ===============================  ==========================
Scan inputs   7,889      2.97                             3.50
Data inputs   1,307      5.30                             8.21
Other         447        9.94                             8.58
============  =========  ===============================  ==========================

Scan hops are most of the endpoints near the margin, so the slice's hold
margin is 6 + 3 = 9 ps at the global route, and the same at the tree stage,
whose estimate is about as close for scan hops (3.50 ps). A data or other
endpoint that lands under 8 ps once routed is taken up by the routed hold
ECO, which moves its driver to a slower threshold flavour where one exists.
An HB4xp67 or an RVT driver has none, and such an endpoint stands as routed
for sign-off to judge.

The top's hold endpoints were measured the same way on the release 1.0
top. There the global-route estimate is optimistic by at most 3.30 ps at
the 99th percentile over the 3,774 endpoints under 40 ps (2.18 ps for the
2,479 scan inputs, 4.29 ps for data inputs), and the 445 endpoints launched
at input ports read 3.6 ps pessimistic on average. Flat timing reads a top
path against the slice registers' mean, which the top's registers meet
within the balance of its tree stage (about 2 ps at FF). The top's margin
is 5 + 2 + 3.3 = 10.3 ps, taken as 10 ps.

The top's hold repair at the tree stage and the global route, and its
routed ECO, read each slice's early view in the early analysis and its late
view in the late one (section 10.9). A path from a slice output is then
timed on the early clock-to-output arc, as flat timing times it. Release 1.1
had one view a corner, with the late arc alone, and read the slices' cells
at an early derate of 0.92 in place of the constraints' 0.95 to make up for
it (run T19). That derate and the ECO's extra 21.6 ps on paths from a slice
output are gone from run T20 on. The ECO keeps each clock tree swap only
while hold stays at 7 ps (the block's flat margin of 5 ps and the 2 ps by
which the views may be optimistic), or at its value before the ECO where
that is lower. From run T23 on, a refused swap is dropped and the next one
is chosen again from the arrivals as they then stand, and the ECO's error
counts the spread of the slice registers and both register trees' means
together, as the clock check does. In run T22 the third of three swaps
chosen in advance was refused (hold 6.7 ps), and the slice clock pins
stayed 20.8 ps apart at FF, over the 20 ps of section 7.1.

8 Floorplan
===========

8.1 Slice
---------

The slice's data flow runs from west to east. Taps enter at the north end of
the west edge, the lookup runs along a spine at mid-height, and descriptors
and the L1 ports leave at the north end of the east edge. The broadcast
enters on the north edge and leaves on the south edge directly below, and the
lanes run the other way. The clock pin sits in the middle of the north edge.

Every macro has its signal pins on its west edge (M4) in R0, so an MY macro
has them on its east edge. The macros stand in two rows in the west 51% of
the core, in R0/MY pairs that face each other across a pin channel of 16 um.
The channel holds the macros' pin logic and the hold buffers of their inputs,
and must be at least 14 um wide. The rows are placed as follows:

- North row: line-array half 0 (MY) and half 1 (R0) around one channel.
- South row: the four tag macros in one column (MY, way 0 at the top),
  facing clear-table half 0 (R0) across a channel. Half 1 (MY) stands back
  to back with half 0, with its pins toward the ROB.
- Spine: the surface table (R0) at the west end, with its pins toward the
  tap pins. It is placed as near mid-height as the gap between the rows
  allows, which at the present core height is just below the north row.

A band of 14.04 um between the west core edge and the macros keeps room for
the tap port beside its pins. Bands of 4.32 um (16 rows) along the north and
south core edges keep the macros off those edges, so that the broadcast and
lane registers sit beside their pins. The ROB, the descriptor port and the
fetch port fill the east 49% of the core over its full height. Rows are cut
1 um around every macro, which is the macro keep-out, and tap cells are
placed every 25 um.

Both levels place one tap master, ``TAPCELL_ASAP7_75t_R``, the platform's
tap. A tap contains no transistor, so its threshold flavour has no
electrical role. With one master at both levels, a check of the nested block
finds the slice's taps among the masters that the top places. Up to run S7
the slice placed ``TAPCELL_ASAP7_75t_L``, and the top's well check of run T9
then counted every n-well of the eight slices as untied (3,720, which is
8 x 465, the merged n-wells of one slice).

The macro columns are 63.5 um wide at any depth, while the core width follows
from the cell area. The ROB's share of the width therefore falls with
``ROB_DEPTH``, and at 32 entries it is 49% rather than the 60% first planned
(section 10.2).

The macro positions of run S2 are listed below, as the lower-left corner in
die coordinates. The north row moves with the core height, since it is placed
4.32 um below the north core edge.

==============================================  ======  =======  =======  =====
Macro instance                                  Orient  x (um)   y (um)   Pins
==============================================  ======  =======  =======  =====
``u_line_array.g_half[0].u_line/u_macro``       MY       15.120   48.720  east
``u_line_array.g_half[1].u_line/u_macro``       R0       47.844   48.720  west
``u_surface_lookup.u_surface/u_macro``          R0       15.120   36.528  west
``u_tag_stage/g_way[0].u_tag/u_macro``          MY       15.120   23.424  east
``u_tag_stage/g_way[1].u_tag/u_macro``          MY       15.120   17.424  east
``u_tag_stage/g_way[2].u_tag/u_macro``          MY       15.120   11.424  east
``u_tag_stage/g_way[3].u_tag/u_macro``          MY       15.120    5.424  east
``u_clear_table.g_half[0].u_clear/u_macro``     R0       45.792    5.424  west
``u_clear_table.g_half[1].u_clear/u_macro``     MY       54.162    5.424  east
==============================================  ======  =======  =======  =====

The channel between the line-array halves is 16.004 um, and the channel
between the tag column and clear-table half 0 is 16.042 um, after the macros
are snapped to the site and the M4 track.

8.2 Top
-------

The eight slices stand in one column in R0, ``u_slice0`` under the top's
logic strip on the north edge and ``u_slice7`` at the south edge. Each slice
stands on the common grid of sites and M5 tracks across, and of rows and M4
tracks upward, because the router finds no access to slice pins that lie
off the top's tracks. Every net to a pin on a slice's west or east edge climbs
to the channel in the gap beside the slice, on the vertical layers up to M7,
so each gap is as wide as its slice's edge pins take at half of those
tracks, and never under 20 sites. The slice pitch is the slice height plus
10 um, rounded up to the common grid. The channels hold rows and tap cells
for the top's port buffers and clock buffers, and the same tap master as the
slice (section 8.1) every 25 um. A strip of at least 13 rows
along the south edge holds the scan output buffers. The logic strip is sized for
the top's cells at 40% and is never lower than a channel. Rows remain only
in the strips and channels, because the row cut keeps two rows clear above
and below each slice and removes the short rows beside it. The placement
halo of each slice is one row smaller than the row cut, so that the power
grid can still drop vias on the outer rails of each channel.

The block's pins for slice k lie in the band beside the channel north of
slice k, taps on the west edge and descriptors and L1 ports on the east edge.
For ``u_slice0`` this band lies in the logic strip. Each pin takes the slot
that keeps the order of the slice pins that it reaches, so the wires through
the port buffers in the channel do not cross. On the north edge the register
port starts at the west corner. The L2 fill return, the clock, reset and scan
group, and the L2 request are each centred above the ``u_slice0`` pins that
they feed (the broadcast inputs, the clock pin and the lane outputs), and are
pushed apart where they would overlap. The scan outputs leave on the south
edge below the scan outputs of ``u_slice7``.

9 Power and routing
===================

9.1 Layers
----------

The routing layers of each level are listed below.

=========  ==================  ======================  ===========
Level      Signals             Power                   Supply pins
=========  ==================  ======================  ===========
Slice      M1 to M6            M1, M2, M5 and M6       M6
Top        M1 to M7            M1, M2, M7, M8 and M9   M9
=========  ==================  ======================  ===========

The slice's flow routes signals on M2 to M6 and its clock on M4 to M6, and
leaves M1 to the rails and the cells' own pins. The top's clock trunk runs on
M7 over the slices, with its buffers in the channels, in one band that
starts at the slices' clock pins and runs about 7 um east of them. The M7
straps leave that band free, and the trunk's nets are held three tracks
from other wires by a non-default rule, so that each extracts as its
estimate does. The rule is taken off for the global route, because the
global router gave ruled nets M7 runs about 20 um from the band, and is put
back for the detailed route. The slice's grid ends
on its M6 straps, which are its supply pins. The top joins them from
M7, which also drops straight to the rails of the strips and channels, so M3
to M6 stay free there for the block pins. M8 and M9 carry the current from
the feed points over the whole block.

9.2 Power grid
--------------

The straps of both grids are listed below (um). The rails follow the rows.

=========  =======  =================  =======  =======  =======  ======
Level      Layer    Use                Width    Spacing  Pitch    Offset
=========  =======  =================  =======  =======  =======  ======
Slice      M1, M2   Rails              0.018    --       rows     --
Slice      M5       Straps             0.120    0.072    5.40     0.300
Slice      M5       Line arrays        0.120    0.072    2.70     0.600
Slice      M5       Other macros       0.216    0.072    0.90     0.300
Slice      M5       Tags               0.216    0.072    0.60     0.300
Slice      M6       Straps             0.288    0.096    5.40     0.513
Top        M1, M2   Rails              0.018    --       rows     --
Top        M7       Straps             0.544    0.096    10.80    8.900
Top        M8       Straps             1.600    1.100    5.40     1.000
Top        M9       Straps             1.600    1.100    5.40     1.000
=========  =======  =================  =======  =======  =======  ======

The macro supply pins are M4 rails across the whole macro, which the M5
straps over each macro pick up and join to M6. A macro's current climbs its
M5 straps to the nearest M6 strap, so the straps over the macros that draw
most for their area are wider and denser. The other macros are the surface
table and the clear tables.

The supply pins are 96 nm tall. The M4 width table of the technology LEF
allows 24, 120, 216, 312 and 408 nm only, and an enclosure wider than the
pin bends the merged pin shape, which M4.AUX.3 forbids. The V4 arrays over
the 216 nm straps therefore take one row of the 216 x 24 nm bar cut, and the
grid script cuts each such via's M4 enclosure to 24 nm, which the bar cut
allows. The V4 vias over the 120 nm straps of the line arrays are the
technology's own, with an M4 enclosure of 24 nm. With one bar cut in place of
two, the slice's static drop rises from 0.29% to 0.31% (runs S9 and S10). Up to run
S7 the enclosures were 96 nm tall, and the top's DRC of run T9 gave 5,722
M4.W.3 markers on them. Run S8 widened them to 120 nm, which the slice's own
DRC read as 21 M4.AUX.3 markers on 36 windows.

The slice's north and south pins step over the tracks of the M5 straps. The default via arrays through
V6 and V8 break the cut spacing rules, so every connection through V6 takes a
cut pitch of 0.078 um and the connection from M8 to M9 a cut pitch of
0.114 um.

9.3 IR drop
-----------

The static drop is at most 3% per rail. Because the drops of the two levels
add, the limit is shared out as 0.5% inside a slice, from its M6 supply pins,
and 2.5% in the top, from the feed points to the slice pins. A slice's grid
drops little from its pins, while the top carries the current of the whole
block on its M8 and M9 straps.

For IR analysis each macro draws the power listed below, on top of the
standard cells' power at the workload's activity.

======================  ===========  =====  ===========
Macro                   Power (mW)   Count  Slice (mW)
======================  ===========  =====  ===========
``fakeram_256x64``      4.0          2      8.0
``fakeregfile_64x64``   2.5          2      5.0
``fakeram7_64x28``      1.5          4      6.0
``fakeram_32x46``       1.0          1      1.0
Total                                9      20.0
======================  ===========  =====  ===========

The macros of the block thus draw 160 mW. The top is fed at the bumps on its
M9 straps, each bump given as feed points spread across its pad: a square
array of 25 um with 16 um pads, VDD and VSS alternating like a chessboard,
each bump feeding its rail at three points on every strap of that rail under
its pad (``make top-bumps`` writes them for the sign-off configuration). The
sign-off's analysis lists each slice as one node at its centre, where the
block's worst drop lies; a pair of M7 straps ends just west of the slice
clock pins, 1.5 um from the centres, which gives 2.08% on VDD and 2.22% on
VSS in run T7, 2.09% and 2.22% in runs T8 and T9, and 2.22% on the worse
rail in runs T11 and T12.

10 Sizes and margins
====================

Every figure names its source. Run figures come from the slice synthesis,
floorplan and placement of run S2 at ``ROB_DEPTH`` = 32, and from the top
floorplan, pins and placement of run T2, which places the slice of run S2.
The timing figures of sections 10.5 to 10.7 come from an analysis of the S2
placement database with the functional constraints, an ideal clock and
placement parasitics. Every timing figure that rests on a macro is an
estimate, because the macros have a typical view only.

10.1 Slice area
---------------

The area of one slice is listed below.

==========================================  ==============  ========================
Item                                        Value           Source
==========================================  ==============  ========================
Cells, nine macros included                 23,874          S2, synthesis
Flip-flops                                  7,933           S2, synthesis
Clock gates                                 32              S2, synthesis
ROB cells                                   9,336           S2, synthesis
Standard-cell area                          3,924.7 um2     S2, synthesis
Buffers removed before placement            81.9 um2        1,021 synthesis buffers
Cell area at the floorplan                  3,842.8 um2     S2, floorplan
Macro area, nine macros                     2,291.9 um2     Macro LEF sizes
Cells and macros                            6,134.7 um2     Sum
Placed cells                                26,083          S2, placement
Cell area after placement                   4,687.1 um2     S2, placement
==========================================  ==============  ========================

The ROB takes 39% of the cells and 2,058.3 um2 (52%) of the standard-cell
area, mostly in its 5,232 flip-flops. That is about 292 cells an entry, and
the rest of the slice is about 14,500 cells at both depths that were run. The placed slice
has 8.7% more cells than the estimate of about 24,000, and 54% of the ceiling
of 48,000. Eight slices and the top (12,240 cells at synthesis) hold 203,232
cells before placement. After placement (15,009 top cells in run T2) they
hold 223,673, which is 9.1% over the 205,000 placed cells planned for the
block.

At ``ROB_DEPTH`` = 32, the bottom of its accepted range, synthesis meets the
estimates: 24,044 standard cells a slice and 12,240 at the top. With the
clock trees and hold cells of release 1.1 (runs S12 and T19) the routed
block holds 229,582 cells, 26,673 in each slice and 16,198 at the top,
against the 205,000 first planned (release 1.0, runs S10 and T12: 246,316).
The cells added after synthesis are listed below. Taps are placed on top of
these counts, 2,303 in each slice and 1,854 at the top.

=========================================  ===========  ===========  ===========  ===========
Cells                                      Slice (S10)  Slice (S12)  Top (T12)    Top (T19)
=========================================  ===========  ===========  ===========  ===========
Synthesis, standard cells                  24,044       24,044       12,240       12,240
Kept after buffer removal and scan swap    23,322       23,322       --           --
Port buffers                               1,110        1,110        2,607        2,607
Repair buffers, placement and routing      1,384        1,243        --           --
Clock buffers                              1,086        423          289          130
Hold cells                                 1,718        578          1,734        960
Routed, counted by the flow                28,617       26,673       17,380       16,198
=========================================  ===========  ===========  ===========  ===========

The slice's rows add up to three more than the flow's count, the tie cells
that it leaves out. The hold cells of runs S12 and T19 are HB4xp67 delay
cells (578 in the slice, 653 at the top) and BUFx2 (307 at the top), those
of release 1.0 BUFx2 alone. At the top of run T19 the port, clock and hold
cells account for 3,697 of the 3,958 cells added, and the other 261 were
not split further. The clock trees and hold margins behind these counts
are derived in sections 7.1 to 7.3.

10.2 Slice outline
------------------

The floorplan script sets the core from the cell and macro area at a
utilization of 53% and a width-to-height ratio of 1.546. The core width is
rounded up to 0.432 um (eight sites) and the height to whole rows (0.27 um).
If that height is less than the macro rows need, the height is set by the
macro rows and the width follows from the area, so that the utilization
holds. A margin of 1.08 um on every side gives the die. The outline of run S2
is derived below.

=====================================  ======================================  ===================
Quantity                               Derivation                              Value
=====================================  ======================================  ===================
Core area                              6,134.7 / 0.53                          11,574.8 um2
Core width from the ratio              sqrt(11,574.8 x 1.546), 310 x 0.432     133.920 um
Core height from the ratio             11,574.8 / 133.920, 321 rows            86.670 um
Least core height for the macro rows   2 x 4.32 + 42.0 + 28.0 + 11.2 + 4 x 1   93.84 um
Core height                            93.84 up to whole rows, 348 rows        93.960 um
Core width                             11,574.8 / 93.960, 286 x 0.432          123.552 um
Utilization                            6,134.7 / (123.552 x 93.960)            52.8%
Die                                    Core plus 2 x 1.08                      125.712 x 96.120 um
Height margin over the macro rows      93.960 - 93.84                          0.12 um
Macro columns                          14.04 + 16.72 + 16.004 + 16.72          63.5 um (51%)
ROB region                             123.552 - 63.5                          60.1 um (49%)
=====================================  ======================================  ===================

The line-array pair is 49.4 um wide and the south row 47.4 um, so the
line-array pair sets the width of the macro columns. That width does not
depend on ``ROB_DEPTH``. In run S1 at 64 entries the area gave a core of
154.656 x 99.900 um, taller than the macro rows, and the ROB region took 59%
of its width. At 32 entries the area alone would give a core only 86.7 um
high, which the macro rows cannot fit in. The core is therefore as high as
the macro rows and 31.1 um narrower than in run S1, and the fixed macro
columns leave the ROB 49% of the width instead of the planned 60%. The placement of run S2 puts 95%
of the ROB's 9,596 placed cells east of x = 67.0 um, just east of the macros.

10.3 Block outline
------------------

The top floorplan script derives the outline from the slice abstract and the
top's cell area, as listed below for run T3. Run T5 gave the same
figures.

====================  =============================================  ===========
Quantity              Rule and values                                T3 (um)
====================  =============================================  ===========
West gap              66 pins at half the vertical tracks, at least  2.160
                      20 sites, on the grid
East gap              220 pins at half the vertical tracks, on the   6.912
                      grid
Width                 Slice width + west gap + east gap              134.784
Slice pitch           Slice height + 10, up to the grid              108.000
Channel               Slice pitch - slice height                     11.880
Logic strip           1,623.0 um2 of top cells / 0.40 / width,       30.240
                      on the grid
South strip           13 rows, up to the grid                        4.320
Height                South strip + 8 slices + 7 channels            886.680
                      + logic strip
Aspect                Height / width                                 1 : 6.58
====================  =============================================  ===========

The plan puts the outline at about 1:6. The block is taller than that for its
width, because the 32-entry slice keeps its 53% utilization by growing
narrower, not lower. Its height is set by the macro rows, so the slice is
125.712 x 96.120 um (1.31 : 1), and eight of them with their channels and
strips stand 6.58 times as high as they are wide. Run T1, on the 64-entry
slice of 156.816 x 102.060 um, gave a die of 158.976 x 917.460 um (1 : 5.77).

The channel check of runs T3 and T5 found seven channels of 11.880 um
against the limit of 12 um. Run T2, before the slices were put on the track
grid, had channels of 10.260 um in a die of 127.872 x 876.150 um.

10.4 Pins
---------

The pin counts of each slice edge, from run S2, are listed below.

=====  =====  =====  =====================  ============================  ===========
Edge   Pins   Layer  Pitch                  Extent                        Edge length
=====  =====  =====  =====================  ============================  ===========
North  440    M5     0.144 um (3 tracks)    71.8 um (x = 35.2 to 107.0)   125.7 um
South  401    M5     0.144 um (3 tracks)    Below the north pins          125.7 um
West   66     M4     0.192 um (4 tracks)    13.5 um from the north end    96.1 um
East   220    M4     0.144 um (3 tracks)    32.6 um from the north end    96.1 um
=====  =====  =====  =====================  ============================  ===========

The pin script takes the widest pitch, up to five tracks, at which the clock
group and the lane outputs fit east of the middle of the north edge. The
125.7 um edge allows three tracks. The north pins use 57% of the edge,
including a gap of up to 0.53 um at each M5 supply strap (every 5.4 um) and
gaps of at least 2 um around the clock group, which leaves 53.9 um. The west
and east pins must lie within 40 um of the north end of their edge, which the
east pins meet with 7.4 um to spare. The broadcast crosses each channel
straight, because every ``bcast_out_*`` pin sits directly below its
``bcast_in_*`` pin. Place j of ``lane_in`` sits below place j + 1 of
``lane_out``, so a lane runs straight through the slice and moves one place
(33 pins, about 4.8 um) east as it crosses the channel.

The block's pins, from run T2, are listed below.

=====  =====  ======  ===================================================
Edge   Pins   Layer   Placement
=====  =====  ======  ===================================================
North  314    M5      0.192 um (4 tracks), x = 2.0 to 91.0 um
West   528    M4, M6  66 a slice, every fourth track of the band
East   1,760  M4, M6  220 a slice, on about 60% of the tracks of the band
South  9      M5      Below the scan outputs of ``u_slice7``
=====  =====  ======  ===================================================

The east band of a slice is one channel high (11.88 um in runs T3 and T5)
and has about 420 tracks on M4 and M6, so its 220 pins leave little room.
The channels are 0.12 um under their limit of 12 um.

10.5 Fixed tag cycle
--------------------

The tag read, the 22-bit compare, the check and the way select fill one cycle,
from the edge at which the tag macros capture the set to the edge at which
the line arrays capture {set, way}. Before placement the cycle was budgeted
from the views alone. Of the 1000 ps period, 30 ps of setup uncertainty,
240 ps of macro clock to output (218 ps typical plus the 10% derate) and
55 ps of address setup (50 ps typical, taken 10% higher) leave 675 ps for the
compare, the check, the way select and the wire.

The placement of run S2 gives the path below at SS, with an ideal clock and
placement parasitics. Its longest leg is the check, because check bit 5 is a
parity of up to 22 tag bits.

==================================================================  =======
Segment of the worst path from a tag macro                          ps
==================================================================  =======
Tag macro clock to output, 218 typical plus 10% derate              239.8
Check parity, six XOR levels                                        240.2
Check match, hit and way encode, three levels                       193.6
Address multiplexer, buffer and wire to the line array              101.0
Arrival                                                             774.6
Required, 1000 less 30 uncertainty and 50 setup                     920.0
Slack                                                               145.4
==================================================================  =======

The constraints derate the macros' delays by 10% and the other cell and wire
delays by 5%, but not the setup time, so the setup is checked at 50 ps. This
path is also the worst into the line-array address. The path from the
code-address register, whose tag bits reach the compares of all four ways
through two inverters with fan-outs of 10 and 22, has 179.6 ps of slack.
Because the macros have a typical view only, these figures are estimates.

10.6 Other long paths
---------------------

The worst path of the slice and the paths into ``tap_ready`` and through the
line-array read, the clear-table read and the ROB release are listed below,
from the same analysis of run S2.

=====================================================  =======  ========  =======
Path (ps)                                              Arrival  Required  Slack
=====================================================  =======  ========  =======
Descriptor output stage to a ROB entry state, worst    879.3    941.6     62.3
Tag macro to the ``tap_ready`` register                806.6    950.3     143.7
ROB head register to the descriptor output stage       749.9    951.6     201.7
Clear-table read to a ROB entry                        521.5    924.1     402.6
Line-array read to the code register                   536.7    950.3     413.6
=====================================================  =======  ========  =======

The worst path runs from the valid bit of the descriptor output stage,
through the free-entry check and the allocation, to the state of an entry.
The line-array read goes through the half select by the top bit of the code
offset and the 8-to-1 code select, which is one 2-to-1 level more than an
unsplit array would need. The ROB release is a flat AND-OR select of 32
entries of 160 bits from the one-hot head register. Of its 749.9 ps arrival,
326 ps are the buffer tree that carries each head bit to the 160 gates of its
entry.

10.7 Port budgets
-----------------

Every data and valid input is registered at the port and every output comes
from a flip-flop. The share inside the block covers the port buffer and the
wire between the pin and the flip-flop. For a ready input it also covers the
enable tree of the two-entry output stage (about 320 flip-flops for
``desc_ready`` and 100 for ``l1req_ready``). The inside share is the period
less the outside budget and the setup uncertainty of 30 ps. The budgets
below hold at the block's pins.

The slice's own constraints give the ports that face the block's pins (tap,
descriptor and fetch) 130 ps more outside budget late and 20 ps early
(-20 ps), in both directions. That share belongs to the top: the block's
port buffer and the wire to the slice pin (about 45 ps at SS), and the
derated top tree ahead of the slice's clock pin, which the block's budget,
counted from the mean arrival of every ``clk`` register, does not share with
the slice's registers (about 65 ps at SS). Flat timing of run T7, with the
slice closed to the block's budgets, lost 108 ps of setup and 11 ps of hold
on these paths against the slice alone. The neighbour ports and ``rst_n``
keep the block's budgets, because both ends of their paths are slice
registers on trees balanced alike. The slack columns are those of the routed
slice of run S12 with its extracted parasitics, under
the slice's own budgets (setup at SS, hold at FF), as ``make
slice-port-slack`` writes them.

================================  =========  =========  =========  ==========  =========
Port                              Outside    Inside     Slice      Setup       Hold
                                                        outside    slack, S12  slack, S12
================================  =========  =========  =========  ==========  =========
``tap_valid``, ``tap_data``       350 ps     620 ps     480 ps     +25.6       +12.0
``tap_ready``                     350 ps     620 ps     480 ps     +297.4      +58.9
``desc_valid``, ``desc_data``     400 ps     570 ps     530 ps     +214.9      +26.3
``desc_ready``                    400 ps     570 ps     530 ps     +21.3       +26.2
``l1req_valid``, ``l1req_data``   450 ps     520 ps     580 ps     +146.1      +42.5
``l1req_ready``                   450 ps     520 ps     580 ps     +43.4       +18.7
``l1cmp_*``                       450 ps     520 ps     580 ps     +81.4       +14.2
Broadcast and lanes in            500 ps     470 ps     500 ps     +210.1      +13.6
Broadcast and lanes out           500 ps     470 ps     500 ps     +62.7       +36.6
``l2req_*``, ``l2fill_*``         550 ps     420 ps     Top only   --          --
``s_axi_*``                       1000 ps    970 ps     Top only   --          --
``scan_*`` in ``scan_shift``      2000 ps    7970 ps    --         Not run     Not run
================================  =========  =========  =========  ==========  =========

The broadcast and lane ports take half the cycle on each side, because both
ends are registers in neighbouring slices. The AXI4-Lite budget is taken
from the 2.0 ns period of ``axi_clk``, and the scan budget from the 10 ns
shift period. The raw resets are bounded only by a maximum delay from the
pin to their synchronizers, less the recovery time: 1.0 ns for ``rst_n``,
which keeps the reset and release edge counts of the interface, and 1.5 ns
for ``axi_rst_n`` within its 2.0 ns cycle. The L2 ports leave the least room, because
the top's port registers are clocked at the slices' register arrival. Their
arrival at the north pins, which includes that clock latency, was estimated
at about 350 ps against the 420 ps inside. In flat timing of the release
run T12 the block's worst setup was +28.0 ps at SS, and its worst hold,
+0.9 ps at FF, lay at an ``l2fill`` input, because the top's registers were
balanced to the midpoint of the view's clock tree paths. With the top
balanced to the slice registers' mean (runs S12 and T18), flat timing read
+2.0 ps of hold at FF, from ``lane_out`` registers of ``u_slice0`` to the
fill arbiter, where the views read 6.6 ps. Run T19 reads the slices'
outputs at an early derate of 0.92 in its hold repair (section 7.3), and
flat timing then reads +12.9 ps of setup at SS, on the scan path from one
slice's last lockup latch into the next slice, and +7.2 ps of hold at FF,
both above the block's margins of 10 and 5 ps. Run T21 reads the slices'
early and late views in its repair (section 7.3), and flat timing reads
+14.3 ps of setup at SS and +6.8 ps of hold at FF, within 0.3 ps of the
views at every corner. Run T23, on the views that the generator makes
since, reads +10.7 ps of setup at SS and +6.6 ps of hold at FF, within
0.8 ps of the views at every corner.

10.8 ROB depth
--------------

``ROB_DEPTH`` was chosen from the synthesis and placement of the slice at 64
and 32 entries (runs S1 and S2), as the accepted depth whose placed cell
count comes nearest the planned 24,000 a slice. The rate bound R that each
depth gives against the texture L1's round trip is that of the Rancagua-DCR
interface specification, section 5.1. The figures found at each depth are
listed below.

==========  ==========  =================  ===============  =================  =====
Depth       Rate bound  Slice cells,       ROB cells,       Slice cells,       Run
            R           synthesis          synthesis        placement
==========  ==========  =================  ===============  =================  =====
32          23          23,874             9,336            26,083             S2
48          39          Not run            Not run          Not run            --
64          55          33,378             18,870           35,609             S1
96          87          Not run            Not run          Not run            --
==========  ==========  =================  ===============  =================  =====

At 32 entries the placement holds 7,933 flip-flops and 2,743 buffers, and its
cells and macros fill 60.1% of the core. It meets setup at SS with 62.3 ps to
spare and misses hold at FF by up to 11.1 ps (138.2 ps in all), before hold
repair and with an ideal clock. At 64 entries run S1 met setup with 94.5 ps
to spare and missed hold by up to 11.4 ps. Both counts leave out the clock
tree and the hold buffers, which are added after placement.

10.9 Block timing views
-----------------------

The chip times the block with the Liberty views of ``dcr_top``, and the top
times its slices with the views of ``dcr_slice``. Both levels' views are made
the same way, by ``make top-views`` and ``make slice-views``, and each must
give the chip the timing that flat analysis of the routed block gives under
the chip's own constraints.

Form
~~~~

Each corner (SS, TT and FF) has an early and a late view, which share one
library name (``dcr_top_SS`` for example). The chip reads the early view
with ``read_liberty -min`` and the late view with ``read_liberty -max``. A
single view per corner cannot serve both analyses, because a Liberty arc has
one delay per transition and the timer takes only the first of two arcs
between the same pins. The views are listed below.

==========================================  ==========================================
File                                        Read for
==========================================  ==========================================
``LEVEL_SS_early.lib``, ``_TT_``, ``_FF_``  Early (hold) analysis, with ``-min``
``LEVEL_SS_late.lib``, ``_TT_``, ``_FF_``   Late (setup) analysis, with ``-max``
==========================================  ==========================================

The arcs of each pin are listed below.

=============  ========================================  ===============================================
Pin            Arcs                                      Content
=============  ========================================  ===============================================
Data input     Setup and hold to its clock, tables of    Setup from the late data path and the early
               clock pin and data pin transition         capture clock, hold from the early data path
                                                         and the late clock, with the block's own 5%
                                                         derates
Raw reset      Setup to its clock, same tables, and no   Data path and register check alone, without
               hold                                      the clock latency inside the level
Output         Clock-to-output and output transition,    Early view from the early analysis, late view
               tables of clock pin transition and load   from the late one, without derate
Clock          Min and max clock tree paths, tables of   Mean latency of the level's registers at their
               clock pin transition                      active edge, early and late, without derate
Scan enable    None                                      Held by case analysis in both modes
=============  ========================================  ===============================================

The chip's constraints derate the views' delay arcs like any cell's, by 5%
early and late, and leave the check arcs alone (``set_timing_derate``
without ``-cell_check``), as the constraints of both levels do. The checks
therefore carry the block's own derates, and with them the constraints'
5% on every cell and net inside the level and the 10% on the macros, which
have a typical view only. The raw resets are bounded by a maximum delay
that ignores clock latency, with no hold check, so their setup arcs hold
no latency and they carry no hold arc. A hold arc would hold the whole
clock latency (about 230 ps at SS in the slice), which a chip without the
hold exception would pad.

The clock tree paths give the mean latency at the registers' active edge,
which is where the port budgets of both levels count from (section 10.7).
The early view's min path and the late view's max path hold the early and
late means. The chip must balance its registers to the clock pin's arrival
plus the midpoint of the two, read at the pin's transition. The top does
so for its slices (section 7.2), from a table of the midpoint against the
clock transition that is written beside the views. At the slice pins'
20 ps at SS the midpoint lies 6.1 ps above its value at zero transition
(221.3 against 215.2 ps), which the top's balance took until run T20.

Both modes are measured. An arc that is equal within 1 fs in functional and
shift mode is written once, and any other carries the condition
``!scan_en`` or ``scan_en``, which case analysis selects. The routed slice
of run S12 gives equal arcs in both modes. The timer passes no clock
through a clock gate whose test enable is held high, so in shift mode the
5,120 ROB registers behind the entry gates are unclocked, both in flat
timing and in the measurement. No port path of the slice starts or ends at
them, and the clock tree paths are taken from functional mode.

Index points
~~~~~~~~~~~~

The tables reach the 320 ps transition limit of the constraints on both
transition axes, because the timer extends a table along its last segment,
and a hold check extended from 80 and 160 ps to 320 ps read up to 18.0 ps
optimistic on the routed slice. The loads go to 80 fF, beyond which the
extension stayed within 0.5 ps. The index points, and the ranges found on
the routed top of run T19 on these views, are listed below.

=====================  ================================  ==========================================
Axis                   Index points                      Range found
=====================  ================================  ==========================================
Clock pin transition   0, 10, 20, 40, 80, 160, 320 ps    9.9 to 19.7 ps at the slice pins, 26.9 ps
                                                         at the block's pins (BUFx4 drive, SS)
Data pin transition    5, 10, 20, 40, 80, 160, 320 ps    Up to 78.1 ps at the slice pins, 24.6 ps
                                                         at the block's pins
Output load            1, 2.5, 5, 10, 20, 40, 80 fF      Up to 17.2 fF on the slice outputs, 5 fF on
                                                         the block's (``set_load``)
=====================  ================================  ==========================================

A tied slice input has no transition and falls below the first data index
point. It carries no timing, so the extrapolation does not matter there.

Generation
~~~~~~~~~~

Each view is measured in OpenSTA on the level's final netlist and SPEF,
with the top read flat with every slice's netlist and SPEF, one corner and
one mode a session (a session with several corners gives the fast view the
slow corner's clock-to-output). Every clock gets a period of 100 ns, each
with its rising edge a quarter period after the one before, so that the
window in which a check or an arrival falls names its clock and edge. At
each index point the transitions and loads are set on every port. An
input's checks are the period less its setup slack and the negated hold
slack, with an input delay of zero. An output's arcs are its early and late
arrivals, divided back by the derates, from the launching edge. The
measurements go to ``flow/views/liberty.py``, which writes both views.

Expected error
~~~~~~~~~~~~~~

The views are compared with flat timing by ``make liberty-check``, for both
levels, both modes and both corners, as described below. The error expected from
each source that remains is listed below.

=========================================  =========================================================
Source                                     Expected error
=========================================  =========================================================
Interpolation between index points         Under 0.5 ps, because delay and check are nearly linear
                                           in transition and load between neighbouring points
Pin capacitance                            The view holds each input's net as a lumped load, so
                                           the driver outside sees no wire resistance. Under 1 ps
                                           on the short nets at the slice pins
Clock pin net                              The same for the clock pin, whose net inside the slice
                                           loads the top's BUFx24 with 8.2 fF. Under 1 ps
Common clock path inside a slice           A path that leaves a slice and returns to it keeps its
                                           clock tree inside the slice without credit. No such
                                           path exists, since every slice port faces a top
                                           register or a neighbouring slice
Derate other than 5%                       The checks carry 5%. A chip that derates the block
                                           otherwise must add the difference to the checks
=========================================  =========================================================

The views must therefore be at most 2 ps optimistic and at most 10 ps
pessimistic on every row of the comparison, and each clock tree path must
lie within 2 ps of the flat mean latency. The top's routed ECO judges its
hold on the views, so it keeps 2 ps more than the block's flat margin: its
tree swaps keep 7 ps and its hold swaps take every endpoint under 8 ps.

Sign-off
~~~~~~~~

The sign-off command reads one Liberty a corner for the slice. It reads the
late view at SS and TT, where setup binds, and the early view at FF, where
hold binds. On these, hold at SS and TT on a path from a slice output reads the
late clock-to-output, and setup at FF the early one, so both are
optimistic there by the slice's early and late spread. On the routed
slice of run S12 that spread reaches 28.8 ps at SS, 19.7 ps at TT and
14.1 ps at FF (``bcast_out_data[6]``, at a 20 ps clock transition and
5 fF). Flat timing of the block (``make flat-timing``) reads those paths in
full at SS, TT and FF.

Comparison
~~~~~~~~~~

``make liberty-check`` times the routed block three ways at SS, TT and FF
in both modes, each under the top's constraints of the mode with their
drive, load and 5% derates: flat, with both netlists and both SPEF files;
as one instance of the block's views; and as the top's netlist on the
slice's views. The budgets count from the clock pins in all three, because
a view holds no register whose mean arrival the constraints could take,
so the slacks are no sign-off figures. The rows are listed below.

=====================  ====================================================  =========================
Level                  Rows                                                  Against
=====================  ====================================================  =========================
Block                  Every port group, inputs (setup, hold), outputs       Block views
                       (late, early), the raw resets' bound
Slice                  Every pin group of the eight slices, paths that end   Top on the slice views
                       at or pass through an input pin, and paths through
                       an output pin, setup and hold
Clock tree paths       Each view's min and max path at the flat transition   Flat mean latency
                       of its pin, in functional mode
=====================  ====================================================  =========================

A row fails if its view slack lies more than 2 ps above the flat slack or
more than 10 ps below it, or if either analysis finds no path where the
constraints time one. The scan outputs are untimed in functional mode, the
raw resets' hold in both, and the tied ``slice_id`` pins in both. The
clock tree paths are judged in functional mode alone, whose registers
they give.

Results
~~~~~~~

The worst rows of each group and direction are listed below, before and
after, as view slack less flat slack in ps, so that a positive figure is
optimistic. Before is release 1.1's check on run T19, at SS in functional
mode, before the derate share that it took off the inputs. After is run
T23, over SS, TT and FF in both modes, with the corner, check and mode of
each worst row.

==========================  ==================  ======================  =======================
Level, group and direction  Before, setup/hold  After, most optimistic  After, most pessimistic
==========================  ==================  ======================  =======================
block desc in               +51.8/+43.9         +0.5 (setup TT shift)   -0.8 (hold SS func)
block desc out              +12.2/+13.1         +0.7 (hold SS shift)    -0.8 (setup SS func)
block l1cmp in              +50.1/+37.5         +0.5 (setup TT shift)   -0.8 (hold SS func)
block l1req in              +50.6/+38.4         +0.5 (setup SS shift)   -0.8 (hold SS func)
block l1req out             +13.1/+11.9         +0.7 (hold SS shift)    -0.8 (setup SS func)
block l2fill in             +43.9/+42.5         +0.4 (setup TT shift)   -0.7 (hold SS func)
block l2fill out            +9.1/+15.3          +0.7 (hold SS shift)    -0.8 (setup SS func)
block l2req in              +43.0/+43.2         +0.6 (setup SS shift)   -0.8 (hold SS func)
block l2req out             +8.0/+16.8          +0.7 (hold SS shift)    -0.8 (setup SS func)
block reset in              +660.9/--           -0.1 (setup TT shift)   -0.1 (setup FF func)
block s_axi in              +48.7/+50.3         +0.8 (setup TT shift)   -1.1 (hold SS func)
block s_axi out             +9.8/+13.7          +0.9 (hold SS shift)    -1.1 (setup SS func)
block scan in               +40.5/+39.4         +0.7 (setup TT shift)   -1.1 (hold SS func)
block scan out              --                  +0.8 (hold SS shift)    -0.9 (setup SS shift)
block tap in                +53.5/+42.6         +0.6 (setup SS shift)   -0.8 (hold SS func)
block tap out               +12.1/+22.8         +0.7 (hold SS shift)    -0.8 (setup SS func)
slice bcast in              --                  +0.1 (setup SS func)    -1.0 (hold SS func)
slice bcast out             --                  +0.1 (setup SS func)    -0.5 (hold SS func)
slice lane in               --                  -0.0 (setup FF shift)   -0.2 (hold SS func)
slice lane out              --                  +0.8 (hold SS shift)    -0.1 (setup SS func)
slice slice_desc in         --                  +0.8 (setup SS shift)   -1.0 (hold SS func)
slice slice_desc out        --                  +0.6 (hold SS shift)    -0.9 (setup SS func)
slice slice_l1cmp in        --                  +0.7 (setup SS shift)   -1.0 (hold SS func)
slice slice_l1req in        --                  +0.8 (setup SS shift)   -1.0 (hold SS func)
slice slice_l1req out       --                  +0.6 (hold SS shift)    -1.2 (setup SS func)
slice slice_reset in        --                  +0.0 (setup TT shift)   -0.0 (setup FF func)
slice slice_scan in         --                  -0.1 (setup TT shift)   -1.0 (hold SS func)
slice slice_scan out        --                  +0.0 (hold FF shift)    -1.1 (setup SS shift)
slice slice_tap in          --                  +0.8 (setup SS shift)   -1.0 (hold SS func)
slice slice_tap out         --                  +0.6 (hold SS shift)    -0.7 (setup SS func)
==========================  ==================  ======================  =======================

Every row of run T23 lies within +0.9 and -1.2 ps, and its clock tree
paths within +0.5 and +1.5 ps of the flat mean latency. Two faults of the
generator were found on the way. In run T21's views every output's arcs
at each load were those of 1 fF, since the timer kept a net's reduced
parasitics when only the load on its port changed (``l2fill_ready``,
+7.6 ps at SS); the generator then read the level's SPEF again for each
load. In run T22's views that left each net crossing into a slice without
the slice's part of its wire, and 70 rows of the block's slice-facing
ports and resets lay up to +44.8 ps and -26.3 ps off; the generator now
reads the slices' SPEF again with the top's. The slice's views, which have
no instance SPEF, passed in both runs.

