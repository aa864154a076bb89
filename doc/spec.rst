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

The sizing parameter ``ROB_DEPTH`` sets the reorder buffer of each slice. It
is 64 as planned, and 32 to 96 are accepted.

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
has failed its check since, the next way (modulo 4) is taken instead.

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
serves the waiting tap and is not installed.

No stage after the tag compare ever stalls. Fetch requests pass through an
eight-entry queue whose head is the ``l1req_`` output register. A tap is
accepted only while the queue's free entries exceed the taps held between the
tap port and the decode stage, so a low ``l1req_ready`` holds taps at the
port and never loses a request.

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
latch. The top joins chain k of every slice down the column into block chain
k (k = 0 to 7), from ``scan_in[k]`` to ``scan_out[k]``. The top's own
flip-flops form chain 8, with a lockup latch between the two clock domains.
Clock gates take ``scan_en`` on their test enable.

The top's clock tree is balanced to the arrival at the slices' registers,
which is the arrival at each slice's clock pin plus the slice's own insertion
delay at that corner. The slice clock pins arrive within 20 ps of each other,
the top's ``clk`` and ``axi_clk`` registers are delayed to the slices'
register arrival, and the port registers of both levels lie within 30 ps of
the mean arrival.
