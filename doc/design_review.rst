.. ============================================================================
.. design_review.rst   Faults found in the plan and their fixes
.. ============================================================================

==========================
Rancagua-DCR design review
==========================

1 Method
========

The plan was reviewed three times by reviewers who had no part in it and were
given only the requirements and the plan. Each reviewer worked concrete cases
through it (traffic sequences cycle by cycle, resets, budgets, floorplan and
pin counts) and reported only faults that could be shown with a failing case.
The first review covered the original plan. The second listed further cases
against the same plan. The third covered the plan after the fixes of the first
two, as written in the design and interface specifications. A fourth review
covered the clock tree plan and hold margins of release 1.1 (design
specification, sections 7.1 to 7.3) against the requirements alone. A
fifth review covered the change of the top's register leaves and of the
hold reading of slice outputs (sections 7.2 and 7.3) before run T19. A
sixth review covered the plan of the early and late timing views (section
10.9) and the top's hold repair on them (section 7.3) before run T21.

Bench runs are named by their plusargs (for example ``test=misses``). The
runs and flow stages named below are those that cover each case. A case whose
cover is not built yet says so.

2 First review
==============

The faults of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A ready input seen only through a flip-flop loses or repeats a
       transfer when the receiver drops ready one cycle after taking the
       previous one (``l1req_``, ``desc_``, ``l2req_``).
     - serious
     - Inputs registered, outputs from flip-flops, and each incoming ready
       drives only the enable of a two-entry output stage.
     - ``test=stalls``; port timing in sign-off
   * - R2
     - A fill in flight across an invalidate is installed as valid, and later
       taps hit codes that software has replaced.
     - serious
     - An invalidate marks the outstanding miss stale. A stale fill serves
       its waiting tap and is not installed. The write response waits until
       the beat has left the last slice.
     - ``test=misses``; messages model
   * - R3
     - A tap held behind a miss has its surface word only on the macro
       output, and a surface write during the hold gives it a wrong code
       address. A low ``l1req_ready`` had no stall.
     - serious
     - Four-entry replay queue with squash and reissue from the surface
       read. Eight-entry fetch queue with credit-based tap acceptance, so no
       stage after the tag compare stalls.
     - ``test=tables``, ``test=stalls``; pipeline model
   * - R4
     - A fill or completion requested before ``rst_n`` lands on new traffic
       after it.
     - serious
     - A fill is installed only while its slice waits for that line. The
       texture L1 and the L2 port logic must be reset with ``rst_n``.
     - ``test=core_reset``; interface specification, section 4 and 9
   * - R5
     - The request toggle of the register crossing has one end in each reset
       domain, so a reset of one side alone creates or answers an access.
     - serious
     - In-reset flags in both directions. While either is set, each side's
       copy of the other's toggle follows it, and the engine answers SLVERR.
     - ``test=axi_reset``, ``test=core_reset``, ``test=registers``
   * - R6
     - A stuck bit in one tag macro hangs the slice: the check fails, the
       fill replaces the same way, and the replay fails again.
     - serious
     - The missing tap takes its code from the fill beat. A way that failed
       after the previous fill of its set is not chosen again.
     - ``test=errors`` (error-injection mask); pipeline model
   * - R7
     - The rate claim fails near the ROB depth, since an entry lives for the
       L1 round trip plus the pipeline.
     - serious
     - Exact bound on the L1 round trip stated at the ports and measured on
       both sides of it.
     - ``test=fetch_inside``, ``test=fetch_beyond``
   * - R8
     - The nine macros do not fit in two rows with their pins facing usable
       channels.
     - serious
     - Macros back to back in R0/MY pairs around pin channels of at least
       14 um, ROB in the east 60%.
     - slice floorplan stage and the floorplan check
   * - R9
     - The top's port and clock buffers have no legal place.
     - serious
     - Slice pins in the band beside the channel north of the slice, port and
       clock buffers in 10 um channels with rows and taps.
     - top floorplan and placement stages, channel check
   * - R10
     - An IR split of 1% slice and 2% top fails at the top.
     - serious
     - 0.5% slice and 2.5% top, bumps given as feed points across each pad.
     - sign-off ``ir`` at both levels (not run yet)
   * - R11
     - The locked cell counts are twice the estimates.
     - minor
     - Kept as a ceiling. ``ROB_DEPTH`` is set from the first synthesis and
       placement and reported with figures.
     - run table
   * - R12
     - Hits and misses counted twice on a replay.
     - minor
     - Counted at the tap's single lookup.
     - ``test=misses`` counter check
   * - R13
     - A tap on an invalid surface slot looks up a garbage address.
     - minor
     - It skips the lookup and gives an error descriptor.
     - ``test=errors``
   * - R14
     - ROB allocation used the unregistered ``tap_valid``.
     - minor
     - Allocation at edge 1 from the registered tap.
     - ``test=fetch_beyond`` (ROB full)
   * - R15
     - A clear-table write and read of one entry in one cycle is undefined.
     - minor
     - Bypass gives the new color.
     - ``test=tables``
   * - R16
     - The phase of ``axi_clk`` against ``clk`` is never stated.
     - minor
     - Within 20 ps at the pins, modelled in the SDC.
     - sign-off timing (not run yet)
   * - R17
     - ``scan_out`` in ``func`` falls under the catch-all budget.
     - minor
     - Scan outputs on the south edge with a commented false path in
       ``func``.
     - sign-off exceptions check (not run yet)
   * - R18
     - Placed cells exceed synthesis by hold and clock buffers.
     - minor
     - Synthesis and placed counts reported separately.
     - run table

3 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A one-cycle ``axi_rst_n`` pulse while an invalidate is in flight. The
       core's late response toggle answers the next read with the wrong data,
       and every later access gets its predecessor's response.
     - serious
     - A core that sees the engine's reset flag while busy finishes the
       access without a response toggle, and takes the next request only
       afterwards.
     - ``test=axi_reset``
   * - N2
     - A fill held by L2 across a core reset meets a new miss on the same
       line and installs codes that software has since rewritten.
     - serious
     - The L2 port logic must be reset with ``rst_n``, which cancels every
       outstanding fill, and ``rst_n`` is at least 8 cycles long.
     - interface rule; ``test=core_reset`` checks that a fill with no
       waiting miss is dropped and counted
   * - N3
     - A fetch tag is reused while its earlier descriptor waits in the
       output stage.
     - serious
     - An entry is freed only when its descriptor is accepted. The filter
       accepts a fetched descriptor only once it holds that tag's data.
     - ``test=stalls``, ``test=fetch_beyond``
   * - N4
     - The asynchronous assertion of a reset reaches synchronous-reset logic
       at an arbitrary time, so a toggle can clear an edge before its reset
       flag is set.
     - serious
     - Two plain flip-flops after each synchronizer drive every synchronous
       reset and the flag.
     - crossing check in sign-off (not run yet); ``test=axi_reset``
   * - N5
     - The valid bits of the surface table are undefined after reset.
     - serious
     - Surface valid flags in flip-flops, cleared by ``rst_n``.
     - ``test=core_reset``, ``test=errors``
   * - N6
     - The top's clock tree balanced to the slice clock pins clocks the
       slices' registers one internal insertion delay after the top's.
     - serious
     - The top's registers are balanced to the slices' register arrival at
       each corner.
     - clock tree stage of the top (not built yet)

4 Review of the changed plan
============================

The faults of the third review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - With 64 entries and R = 55 every tap fetched, the registered
       ``tap_ready`` cannot see the entries freed at the next two edges, so a
       filter stall lets a tap in with no entry. A safe rule gives 0.97 taps
       per clock at R = 55.
     - serious
     - The entry is allocated at the tap's first surface read, which checks
       for a free entry in the same cycle and otherwise waits, with the tap
       kept in the replay queue. The registered ``tap_ready`` then covers only
       the queue, and R <= ``ROB_DEPTH`` - 9 holds (23 at the 32 entries
       built).
     - ``test=fetch_inside`` (R = 23), ``test=fetch_beyond`` (R = 24)
   * - F2
     - No port tells L2 to cancel its fills, and dropping ``l2fill_valid``
       without a transfer breaks the handshake rule.
     - serious
     - The L2 port logic is reset with ``rst_n``, a falling
       ``l2fill_valid`` during reset is the stated exception, and ``rst_n``
       has a minimum width of 8 cycles.
     - interface rule
   * - F3
     - The register port's handshake outputs stay live for up to three
       ``axi_clk`` edges after ``axi_rst_n`` falls.
     - minor
     - The entry into reset is bounded at four edges in the interface
       specification. A transfer taken in those edges completes or is lost.
     - ``test=axi_reset``
   * - F4
     - The SLVERR window after ``rst_n`` rises is not bounded.
     - minor
     - An access that starts within 8 ``axi_clk`` cycles after ``rst_n``
       rises may answer SLVERR.
     - ``test=core_reset``
   * - F5
     - A CLEAR write cut by a core reset reaches only some slices.
     - minor
     - Software repeats a table write that answered SLVERR because of a
       core reset.
     - interface rule
   * - F6
     - Replayed taps could be allocated new ROB entries, leaving holes.
     - minor
     - An entry is allocated once, at the tap's first surface read, and kept
       in the replay queue.
     - ``test=misses``
   * - F7
     - The replay queue overflows if the missing tap stays in it.
     - minor
     - The missing tap leaves the queue for the miss register.
     - ``test=misses``; pipeline model
   * - F8
     - A stuck check bit in one way makes two lines take turns in the other
       ways, so two lookups in three miss.
     - minor
     - None. The rule prevents a hang, which is its purpose. A stuck bit is
       a fault that TAG_ERROR reports, and the loss of rate under it is
       accepted.
     - ``test=errors``
   * - F9
     - The reset and invalidate behaviour of the injection mask, the
       pseudo-LRU state and the previous-fill state is unstated.
     - minor
     - ``rst_n`` clears all three. An invalidate clears the pseudo-LRU and
       previous-fill state and loads the mask.
     - ``test=errors``
   * - F10
     - The delay from an event to its counter is not bounded.
     - minor
     - At most 16 ``clk`` cycles.
     - ``test=registers``

The third review also worked the following cases and found them sound: the
fixed tag cycle (an estimated 285 ps of slack in a 1.0 ns cycle; the placed
slice of run S2 gives 145.4 ps with derates and placement wires), the check
code
(SECDED, 13 inputs at most per parity tree), the field widths, the code map,
the latency table, the pin counts of a slice edge, the short ``axi_rst_n``
pulse during an invalidate, a core reset with an access open, the broadcast
ordering of fills and invalidates, a surface write during a miss, the
counters under replay, the FILL_DROP count at the top and the fetch-queue
credit rule. It noted one risk that it could not show: the top's port
registers, clocked at the slices' register arrival, leave about 420 ps on
``l2req_``, against an estimated arrival of about 350 ps.

5 Review of the clock tree plan
===============================

The faults of the fourth review are listed below. The reviewer's report
ended inside its fifth fault, so any further fault it held is not recorded.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The slice's hold margin of 9 ps is 6 ps plus the 99th percentile of
       the scan hops' estimate error (2.97 ps), so about one hop in a
       hundred can route under 6 ps. The routed hold ECO cannot slow an
       HB4xp67, whose RVT flavour is the slowest.
     - major
     - None in the flow. The margin was checked on the routed slice: after
       the ECO every endpoint of run S12 keeps at least +8.1 ps at FF, and
       flat timing of the block reads the slices inside it.
     - run S12, ``make flat-timing``
   * - C2
     - An endpoint whose driver is already RVT has no slower flavour, and
       one swap may give only a few picoseconds, so the routed ECO cannot
       lift every data endpoint to 8 ps.
     - major
     - The specification now says that the ECO swaps only where a slower
       flavour exists and that the rest stands for sign-off to judge. In
       run S12 the ECO found 11 endpoints under 8 ps and lifted all 11.
     - run S12, ``signoff`` slack
   * - C3
     - Moving the top's registers from the view's midpoint to the slice
       registers' mean launches top-to-slice paths 4.8 ps earlier at FF,
       and a slice whose clock pin lies late in the column loses the pin
       offset as well, so flat hold inside a slice can fall below the
       1.03 ps that was measured.
     - major
     - Flat timing of the routed block reads every slice path under the
       same budgets, and its hold at FF is the figure that counts.
     - ``make flat-timing``
   * - C4
     - The top's leaves of 50 registers are estimated at 45 ps of clock
       pin slew. At the slice's ratio of 1.48 that reads 66.6 ps, over the
       60 ps limit, and the top's ratio of 1.06 was measured on leaves of
       12 registers only.
     - major
     - Confirmed: run T18 reads 66.3 ps at TT on 34 pins and fails
       sign-off's clocks check. It stands in ``signoff/pending``, and
       leaves of 40 registers are next.
     - ``signoff`` clocks, run T18
   * - C5
     - A gate's tree has three stages below it and an ungated leaf one, so
       an imbalance of 40 ps between the gated and the ungated registers
       would move an ungated port register 31 ps from the mean, over the
       30 ps limit, and cost the ROB's release path up to 74 ps.
     - major
     - The tree builder balances the root against the gates with their
       trees below them. At run S12's tree stage the ungated registers
       arrive at 239.1 ps and the gated ones at 242.1 ps on average at SS, and
       sign-off checks the port registers against the mean.
     - run S12, ``signoff`` clocks

6 Review of the top's leaves and slice output hold
==================================================

The faults of the fifth review are listed below. It worked the leaf's load,
the clock power estimate, the derate on the slice cells at both corners
and the routed ECO's hold floor through the changed plan. It found the
plan sound for dense leaves, for the ``lane_out`` paths and for the scan
hops between slices.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A leaf of 40 registers spread at the slice's density (2.9 um a
       register) loads a BUFx8 with about 39 fF, which estimates 44.6 ps
       and extracts about 66 ps at the ratio of 1.48. The count and
       diameter bound the leaf's slew only where its registers lie as
       densely as in the top's logic strip.
     - major
     - The specification says so. The flow has no check of the leaves'
       estimated slew, and it was read by hand for run T19, whose worst
       leaf estimates 37.3 ps and extracts 49.0 ps at TT.
     - ``signoff`` clocks, run T19
   * - D2
     - The plan's table still asked for about 50 leaves and 115 clock
       buffers, where 40 registers a leaf need at least 63 leaves.
     - minor
     - Table corrected.
     - design specification, section 7.2
   * - D3
     - The clock power estimate of 1.90 mW is over the goal of 1.8 mW, and
       the factor of 0.91 between estimate and sign-off comes from one run,
       so the new leaves could read up to 1.89 mW.
     - major
     - The goal is sign-off's figure, which run T19 must meet. It reads
       1.75 mW.
     - ``signoff`` goals, run T19
   * - D4
     - A derate of 0.92 takes 5.4 ps from a 178 ps arc. An output whose
       early and late arcs differ by 21.6 ps (``tap_ready``) would keep
       16 ps of that error, and an endpoint there could read 10 ps in the
       repair and -6 ps flat.
     - major
     - The routed ECO still takes every endpoint launched at a slice
       output under 6 + 21.6 ps, and flat timing of the routed block is
       the figure that counts. No such endpoint lies near the margin in
       run T19.
     - ``make flat-timing``, run T19
   * - D5
     - The gap between views and flat timing was measured at FF only, and
       the derate applies at SS as well.
     - moderate
     - Hold at SS stood above 20 ps in runs T18 and T19, and flat timing
       reads both corners.
     - ``make flat-timing``, run T19
   * - D6
     - A clock swap that leaves a slice output path under 5 ps on the
       derated reading is refused, even where flat timing would still
       read 5 ps, so a needed balance swap could be blocked.
     - moderate
     - The floor is the lower of 5 ps and the hold before the ECO. Run
       T19's ECO kept all four of its tree swaps.
     - run T19, ``make clock-check-top``
   * - D7
     - The top's hold margin of 5 + 2 + 3.3 ps is 10.3 ps and was said to
       be rounded up to 10 ps.
     - minor
     - Wording corrected. The margin stays at 10 ps.
     - design specification, section 7.3
   * - D8
     - The slice clock pins spread 21.1 ps at FF in run T18, over the
       20 ps that the plan asks, and the change does not address it.
     - minor
     - Run T19 reads 12.3 ps at SS and 15.4 ps at FF.
     - ``make clock-check-top``, run T19


7 Review of the timing views
============================

The faults of the sixth review are listed below. It worked the plan of the
early and late views (design specification, section 10.9) and the top's
hold repair on them through input and output checks with the chip's and
the block's derates, the raw resets' bound, a path between neighbouring
slices, a falling-edge scan output, shift mode, and transitions beyond
the tables, partly on the routed slice of run S12 in OpenSTA. It found the
derates, the common path credit, the mode conditions, the pairing of
early and late views under one library name and the clock tree paths'
definition sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The tables ended at 160 ps of data and 80 ps of clock transition,
       while the constraints allow 320 ps, and the timer extends a table
       along its last segment. Hold at ``bcast_in_slice[0]`` at SS with
       320 ps on the pin read 0.0 ps extended against 18.0 ps measured.
     - major
     - Both transition axes reach 320 ps, and the load axis 80 fF.
     - ``make slice-views``, ``make top-views``
   * - V2
     - The top balanced its registers to the slice's insertion at zero
       clock transition, while the slice pins see about 20 ps at SS and
       13 ps at FF, where the insertion is 6.1 and 3.0 ps larger. The top's
       registers then stood early by that much.
     - moderate
     - The views stage writes the insertion against the clock transition,
       and the top's stages and the clock check read it at each slice
       pin's transition.
     - ``make clock-check-top``, run T21
   * - V3
     - Reading one view a corner, sign-off's hold at SS and TT on a path
       from a slice output is optimistic by the spread of the slice's
       arcs, 28.8 ps at SS and 19.7 ps at TT (``bcast_out_data[6]``), not
       the 21 ps that the plan gave, and neither flat timing nor the
       view comparison ran at TT.
     - moderate
     - Figures corrected, and both scripts run at SS, TT and FF.
     - ``make flat-timing``, ``make liberty-check``
   * - V4
     - The raw resets' views carried a hold arc of the whole clock latency
       (228.7 to 248.9 ps at SS), which a chip without the constraints'
       hold exception would pad.
     - minor
     - The views stage sets the hold exception, and the resets carry no
       hold arc.
     - ``make liberty-check`` (reset hold rows untimed)
   * - V5
     - The routed ECO judged hold at the block's flat margin of 5 ps on the
       views, which may be 2 ps optimistic.
     - minor
     - Its tree swaps keep 7 ps and its hold swaps take every endpoint
       under 8 ps.
     - ``make flat-timing``, run T21
