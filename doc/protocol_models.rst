.. ============================================================================
.. protocol_models.rst   Murphi models of the Rancagua-DCR protocol
.. ============================================================================

============================
Rancagua-DCR protocol models
============================

1 Design
========

The ordering and replay rules of Rancagua-DCR are checked in three small
Murphi models before the RTL that implements them. The messages model
holds two slices, the top's fill path and broadcast, the register writes and
the core reset, with every step taken as one atomic message. The pipeline
model steps one slice's lookup pipeline clock edge by clock edge, with all of
its queues and tables. The register crossing model steps the toggle hand-off
between ``clk`` and ``axi_clk`` with both reset synchronizers. Each model is
run at the smallest size at which its requests collide. A model that would
run past five minutes is cut into smaller runs, and section 5 says what each
run leaves out.

The models are run by ``make model`` outside CI. The target needs the Debian
package ``rumur``, installs nothing, and uses ``build/model`` only. For every
run it sets the model's constants, generates the verifier with
``rumur --threads 4 --pack-state off``, compiles it with ``cc -O2 -mcx16``
and runs it under a limit of 300 s. A run fails on any error, deadlock,
liveness failure, time-out, missing tool or missing constant. The data is
abstract. Each metadata line, surface entry and clear-table entry carries a
version number, and a code's kind follows from its version (version 0 is a
clear code and version 1 a fetched one).

Every model also holds seeded faults, selected by the constant ``FAULT``.
Each seeded run must raise its own error, which shows that the check behind
it can fail. A seeded run that raises no error, or another error, fails
``make model``.

2 Messages model
================

2.1 Contents
------------

The model ``model/dcr_messages.m`` holds the parts listed below.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - Held as
   * - Slices
     - Two. Each has a ROB of two entries, one cache set of one way, one
       surface entry, one clear-table entry and a miss register with its
       stale flag.
   * - Lines
     - Two, both in the one set, declared as a scalarset. Each can be
       rewritten once in memory.
   * - Top and L2
     - One outstanding fill request per slice. L2 reads memory at any time
       after the request and returns the line it read.
   * - Broadcast
     - A chain of one-beat queues, so slice 1 takes each beat after slice 0
       and in the same order. Fills and table writes enter in any order.
   * - Register writes
     - Invalidate, SURFACE and CLEAR, one open at a time. A write is
       answered once its beat has left slice 1.
   * - L1
     - Completes every waiting entry once, in any order.
   * - Core reset
     - Atomic. It empties every queue and register, clears the valid bits
       and surface flags, and answers an open write SLVERR. L2 and the L1
       lose their requests, as the interface requires.

A message that a state does not expect is an error. A fill for a slice that
waits for no line, or for another line, is dropped by the specification and
counted. Since L2 in the model keeps its obligations, such a fill means that
a slice lost or duplicated a request, and the model reports it as an error.

2.2 Checks
----------

The model checks the properties listed below. Because a lookup is atomic, a
tap accepted after an answer reads only slice state that the invariants
cover. So the data checks are state invariants, not checks on each
descriptor.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Rule
   * - No stale line cached
     - A valid line is never older than the version whose invalidate was
       answered, or than memory at the last core reset.
   * - Answered table writes reached every slice
     - After an answer, every slice holds that surface and color.
   * - A fill older than an answered invalidate is marked stale
     - An unmarked miss never waits for such a fill.
   * - One fill request per slice
     - At most one fill for a slice is in flight, and only while its miss
       register is valid.
   * - Fill that no miss waits for
     - Error on a fill beat that the slice cannot take.
   * - Every tap and write completes once stimulus stops
     - Liveness. From any state in which taps, writes, rewrites and resets
       stop, every accepted tap leaves the ROB and every write is answered.

2.3 Limits
----------

Descriptor order follows from the two-entry ROB in this model and is not
checked on its own here. The pipeline model checks that every entry is
written once, by its own tap, and released in order. The model leaves
out the fetch queue and its credit rule, the replay queue, the descriptor
output stage, pipeline timing, error injection and the victim rule, the
arbiter's round robin and the top's table of outstanding lines, the event
counters, and the register crossing. A tap is accepted while the ROB has a
free entry and the slice is not stopped.

3 Pipeline model
================

3.1 Contents
------------

The model ``model/dcr_pipeline.m`` steps one slice. One rule is one edge of
``clk``, and the inputs of that edge (tap, ready, completion and broadcast
beat) are chosen freely. A core reset empties the slice at any point, as in
the messages model. The edges of the Rancagua-DCR design specification,
section 3.1, map onto the model's registers as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Step
     - Model
   * - 0
     - Tap into the replay queue
     - Queue entry, waiting
   * - 1
     - Surface read, ROB entry allocated
     - Entry at the surface stage. The entry is allocated at the first read
       only and waits for a free entry.
   * - 2
     - Code address, tag macros capture the set
     - Entry at the address stage, holding the surface valid flag
   * - 3
     - Tag compare, miss registered
     - Tag stage register, or the miss register and fill request
   * - 4
     - Code register
     - From the line array, or from the fill beat
   * - 5
     - Decode, clear read or fetch request
     - Decode register, clear macro output and bypass, fetch queue
   * - 6
     - ROB write
     - Entry done or waiting
   * - 7
     - Head to the descriptor output stage
     - Two-entry output stage, entry freed on acceptance

The sizes of the model are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - ROB entries
     - 3
     - 32 to 96
   * - Replay queue
     - 4
     - 4
   * - Fetch queue
     - 5, or 2 in ``pipeline_credit``
     - 8
   * - Descriptor output stage
     - 2
     - 2
   * - Ways of the one set
     - 2
     - 4 ways, 64 sets
   * - Lines
     - 2, or 1 in ``pipeline``
     - 2^28
   * - Surface and clear entries
     - 1 each
     - 32 and 64

Three ROB entries are the fewest at which a miss squashes two taps behind
it. A fetch queue of five entries never limits three taps, and the
``pipeline_credit`` run takes it down to two so that the credit rule binds.

3.2 Checks
----------

The model checks the properties listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Replay queue and fetch queue overflow
     - No tap or request is written into a full queue.
   * - ROB entry written twice or never allocated, written by another tap
     - Every entry is written once, at edge 6, by the tap that it was
       allocated to (the line is kept as a ghost).
   * - Descriptor stage out of step with the ROB
     - The output stage releases entries in ROB order.
   * - Second miss outstanding, second fill request
     - One miss per slice.
   * - Completion that no entry waits for, fetch tag reused while outstanding
     - Completions meet waiting entries only.
   * - Code read from another line
     - The code register gets the line that the tag compare matched.
   * - Surface read lost to a table write
     - No surface read shares an edge with a surface write.
   * - Tag or line macro read during a fill write
     - No tag or line read shares an edge with an install.
   * - Old clear color after a same-cycle write
     - A clear read and write at one edge give the new color.
   * - No stale line cached, fill older than an invalidate marked stale
     - As in the messages model, with the floor taken when the invalidate
       takes effect in this slice.
   * - Every tap leaves once stimulus stops
     - Liveness, with the environment answering at once after stimulus
       stops. A state that cannot move is reported as a deadlock.

3.3 Limits
----------

The model leaves out the following:

- Other slices and the top. L2 reads memory at any time after the request,
  and the fill may take the broadcast at the next edge.
- The event counters. The check code is reduced to a flag per way that the
  error-injection mask sets, and injection reaches way 0 only.
- Separate ready inputs. One input drives both ``desc_ready`` and
  ``l1req_ready``, to keep the number of rule instances down.
- Surface writes that clear an entry. A surface write only sets the entry
  valid. The clear entry is written once, and only line 0 is rewritten.
- Table writes spaced apart. Beats come as often as one a cycle, which the
  top never sends.

The full model (two lines, injection and the drain check) runs past five
minutes, so it is split. The run ``pipeline`` keeps one line with injection
and the drain check. The run ``pipeline_lines`` keeps two lines without
injection or the drain check.

4 Register crossing model
=========================

4.1 Contents
------------

The model ``model/dcr_crossing.m`` steps ``clk``, with the engine working on
every second edge. Each domain has its synchronizer as two stages that
assert asynchronously and two plain flip-flops, the last of which is the
domain's synchronous reset. Each raw reset may be asserted in any cycle of
its own clock. The raw ``rst_n`` then stays low for at least 8 ``clk`` cycles
(``CORE_LOW_MIN``), as the interface requires. ``axi_rst_n`` may pulse for
less than a cycle. The
engine sends one access at a time by its request toggle, and the core
answers by its response toggle after any number of cycles. The rules of the
Rancagua-DCR design specification, section 5.2, are modelled as written, and
the in-reset flag is registered from the domain's reset (D14).

4.2 Checks
----------

The model checks the properties listed below. Accesses carry ghost numbers.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Rule
   * - Access that the engine never sent
     - The core takes only an access that the engine toggled and that no
       earlier take has used.
   * - Response returned to another access
     - An OKAY goes only to the access that the core worked on.
   * - No response waits without an access
     - When both sides are idle and out of reset, each toggle equals its
       copy, so no phantom access or response is pending.
   * - Every access is answered
     - Liveness, once resets and the master stop.

4.3 Limits
----------

The AXI channels are reduced to one access at a time, whose response the
master takes at once. Addresses, data and strobes are not modelled.

5 Runs
======

The runs of ``make model`` are listed below, with the figures of the run
made for this document with rumur v2025.02.02 on 4 threads, while other
jobs shared the machine. The whole target, seeded runs included, took
12 min 42 s.

.. list-table::
   :header-rows: 1
   :widths: 24 36 22 9 9

   * - Run
     - Settings and what it leaves out
     - Checks
     - States
     - Seconds
   * - ``messages``
     - Full size. No drain check.
     - safety
     - 18,580,180
     - 174
   * - ``messages_slices``
     - One line, so no eviction and no fill for another line
     - safety and drain
     - 1,464,876
     - 32
   * - ``messages_lines``
     - One slice, so no broadcast chain
     - safety and drain
     - 69,334
     - 1
   * - ``pipeline``
     - One line, with injection
     - safety and drain
     - 1,134,492
     - 113
   * - ``pipeline_lines``
     - Two lines. No injection, no drain check.
     - safety
     - 4,345,646
     - 164
   * - ``pipeline_credit``
     - Fetch queue of 2. No injection, no drain check.
     - safety
     - 398,349
     - 15
   * - ``crossing``
     - ``rst_n`` low for at least 8 cycles
     - safety and drain
     - 104,608
     - 4
   * - ``crossing_glitch``
     - ``rst_n`` pulse shorter than a cycle
     - safety and drain
     - 163,536
     - 4
   * - ``crossing_unregistered``
     - Flag taken from the reset flip-flop itself
     - safety and drain
     - 76,744
     - 2

Every run above ended with no error found. The seeded runs are listed in
section 8. Each stops at its first error, after at most 747,492 states and
17 s in this run.

6 Decisions
===========

Where the specification is silent, the models take the decisions listed
below. Each one should be stated in the specification and built into the
RTL as written here.

.. list-table::
   :header-rows: 1
   :widths: 5 45 50

   * - Id
     - Decision
     - Reason
   * - D1
     - ``tap_ready`` for the next cycle is high only if the replay queue
       holds at most three taps after this edge, counting the tap taken and
       the tap leaving at this edge.
     - Counting before the edge overflows the queue (finding P1). With the
       count after the edge, three taps fill the queue in steady state, so
       one tap per clock still holds. The models check no rate.
   * - D2
     - The fetch credit compares the free entries and the held taps after
       this edge, counting the tap taken and the request pushed at it.
     - Counting before the edge lets one tap too many in (finding P2).
   * - D3
     - The tap taken at edge 4, while ``tap_ready`` falls, still enters the
       queue. The queue then holds the two squashed taps and the taps taken
       at edges 3 and 4.
     - Four entries hold them exactly. Checked with no overflow.
   * - D4
     - ``tap_ready`` is computed from the miss register before the edge. It
       falls at edge 4 and rises at the edge after the one that takes the
       fill, when the replay starts.
     - Keeps the stop off the tag cycle, as the specification does for the
       squash.
   * - D5
     - The install writes the victim way at the edge that takes the fill
       beat. The first replayed tap reads the surface one edge later and the
       tag macros two edges later.
     - An install two edges late meets that tag read on the single-port
       macro (seeded fault ``pipeline_fault_install``).
   * - D6
     - An invalidate acts at the edge after its beat is registered. It makes
       stale only a miss registered before that edge.
     - A miss registered at that same edge sends its request after the
       invalidate. Software rewrites the line before it issues the
       invalidate, so L2 reads the new line.
   * - D7
     - A surface write takes the single-port macro for its edge, and the
       read waits. No read result is used across a write.
     - As specified, and checked.
   * - D8
     - The ROB entry freed by the descriptor port at an edge counts as free
       for a surface read at the same edge.
     - As specified ("entries returned by the descriptor port").
   * - D9
     - The head entry moves to the output stage when it was done and the
       stage held at most one descriptor before the edge.
     - Two entries then always suffice.
   * - D10
     - The L1 takes a request no earlier than the edge after it is queued. A
       completion sampled at edge C marks its entry done at edge C + 1.
     - As specified. The entry is written at edge 6, before any completion.
   * - D11
     - The previous-fill rule takes the next way modulo the number of ways.
       An invalidate also clears the pseudo-LRU and previous-fill state.
     - As specified for four ways, and modelled with two.
   * - D12
     - A register write is answered once its beat has left the last slice.
       Fills and table beats may take the broadcast in either order.
     - Fill priority at the top is not needed for any check, so the model
       allows both orders.
   * - D13
     - A CLEAR write cut by a core reset may reach slice 0 only. It is
       answered SLVERR and repeated by software.
     - As the interface states. No check fails, because the write is never
       answered OKAY.
   * - D14
     - The in-reset flag is registered from the domain's reset, one edge
       later.
     - It also covers a core reset shorter than two cycles (finding X1).

The models also rely on the interface's obligations. L2 drops every
outstanding fill and the L1 every outstanding completion at a core reset,
and each answers every request exactly once. The seeded run
``messages_fault_cancel`` shows the damage when L2 keeps a fill across the
reset.

7 Findings
==========

The counterexamples found against the specification as written are listed
below, with the rule that fixed each and the bench case that should cover
it. The traces are in ``build/model/<run>.log`` after ``make model``. The
verifier searches on 4 threads, so a trace can take another path to the
same error from one run to the next.

.. list-table::
   :header-rows: 1
   :widths: 5 40 25 30

   * - Id
     - Counterexample
     - Fix
     - Bench case
   * - P1
     - Run ``pipeline_fault_replay``. Taps arrive every cycle. Two surface
       writes hold the surface read for two edges, so after five edges the
       queue holds four taps, and ``tap_ready``, computed from the count
       before the edge, takes a fifth. The top never sends two writes in a
       row, but one hold, replay or wait for a ROB entry leaves a backlog of
       one tap while taps arrive every cycle, and a later second one then
       overflows the queue in the same way.
     - D1
     - ``test=fetch_beyond`` with taps every cycle and the ROB full, and
       ``test=tables`` with two SURFACE writes during a tap burst. Both must
       keep every tap and its order.
   * - P2
     - Run ``pipeline_fault_credit``. With the fetch queue empty, taps are
       taken at three edges in a row, because the tap taken at each edge is
       missing from the count. All three fetch while ``l1req_ready`` is low,
       and the third request finds the queue full. At full size the same
       happens whenever the free entries exceed the held taps by exactly
       one while ``l1req_ready`` stays low.
     - D2
     - ``test=stalls`` with ``l1req_ready`` low for 20 cycles during a burst
       of compressed taps. No request may be lost or repeated.
   * - X1
     - Run ``crossing_fault_flag``. The core's response toggle is high, and
       ``rst_n`` pulses for less than a cycle. The engine samples the core's
       flag at one edge, before the reset has cleared the toggle, and copies
       the old value. The reset clears the toggle at the next ``clk`` edge,
       and the flag has dropped before the engine's next edge. Toggle and
       copy now differ with no access open, so the next access would be
       answered at once with a phantom OKAY. The interface's 8-cycle minimum
       for ``rst_n`` prevents this (run ``crossing_unregistered``), and so
       does D14 (run ``crossing_glitch``).
     - D14, or the 8-cycle minimum alone
     - ``test=core_reset`` with ``rst_n`` low for exactly 8 cycles during an
       open access, at both ``axi_clk`` phases, and an access at the first
       cycle allowed afterwards. It must get its own response.

The messages model found no counterexample in its compliant form.

8 Seeded faults
===============

The seeded runs are listed below. Each breaks one rule of the
specification, or a decision above, and must raise the error shown. Each
rule below should also be covered by a bench case.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Run
     - Rule broken
     - Error raised
   * - ``messages_fault_stale``
     - An invalidate marks the outstanding miss stale
     - a fill older than an answered invalidate is marked stale
   * - ``messages_fault_cancel``
     - L2 drops its fills at a core reset
     - one fill request per slice
   * - ``messages_fault_answer``
     - A write is answered after its beat has left the last slice
     - answered table writes reached every slice
   * - ``messages_fault_stop``
     - A slice stops its lookups while a miss is outstanding
     - second fill request from one slice
   * - ``pipeline_fault_stale``
     - A stale fill is not installed
     - no stale line cached
   * - ``pipeline_fault_install``
     - D5, installed two edges late
     - tag or line macro read during a fill write
   * - ``pipeline_fault_replay``
     - D1, counted before the edge
     - replay queue overflow
   * - ``pipeline_fault_hold``
     - The surface read holds for a surface write
     - surface read lost to a table write
   * - ``pipeline_fault_bypass``
     - The clear bypass
     - old clear color after a same-cycle write
   * - ``pipeline_fault_credit``
     - D2, counted before the edge
     - fetch queue overflow
   * - ``pipeline_fault_realloc``
     - A replayed tap keeps its ROB entry
     - deadlock
   * - ``crossing_fault_flag``
     - D14 and the 8-cycle minimum both dropped
     - no response waits without an access
   * - ``crossing_fault_follow``
     - Each copy follows the other toggle while a flag is set
     - no response waits without an access
   * - ``crossing_fault_orphan``
     - A core that sees the engine's flag finishes without a response
     - no response waits without an access
   * - ``crossing_fault_slverr``
     - The engine answers SLVERR while it sees the core's flag
     - liveness property violated
