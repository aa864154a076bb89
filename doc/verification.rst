.. ============================================================================
.. verification.rst   Bench, coverage and mutant figures
.. ============================================================================

======================
Rancagua-DCR bench
======================

1 Bench
=======

One testbench (``tb/dcr_tb.sv``) serves both levels. It replays vectors
that the reference model writes (``model/make_vectors.py``, ``make
vectors``) and compares every descriptor, fetch request, fill request,
register read and event count with the model's. The twelve runs are listed
in the designs' bench entries. Each run is a scenario of the model:
workload, fetches inside and beyond the round-trip window, misses, errors,
registers, tables, stalls, core reset, AXI reset and cache. The twelfth run
(``misses_edges``) replays the misses scenario under a second bench seed and
then three edge cases, because the sign-off command takes twelve runs at
most. The edge cases are an invalidate acted on at the edge that registers
a hit's lookup, in four slices, ``axi_rst_n`` pulses of one and two cycles at
every offset behind an open read or invalidating write, and a core reset with
done ROB entries followed by fewer taps than ``ROB_DEPTH``. The run fails on
the RTL before the mends of the register-port reset and the invalidate edge,
and with the ROB entry state's reset removed.
The same bench runs on the synthesized and the final netlists from random
power-up states (sign-off's gatesim).

2 Coverage and mutants
======================

The figures below were measured by the sign-off command's coverage and
mutants checks on commit ``582b93f``, the first with the twelfth run as it
stands: coverage in the slice's sign-off run S13 and the top's run T24, and
mutants in runs of the design, bench and mutants checks alone.

=========================  ============  ============
Figure                     Slice         Top
=========================  ============  ============
Line coverage              100%          100%
Branch coverage            100%          99.6%
Mutants caught, all        30 of 30      26 of 30
Mutants caught, control    19 of 20      19 of 20
=========================  ============  ============

The sign-off runs of the release 1.2 run (runs S14 and T25, commit
``3eaa6a0``) read 100% line and branch coverage at both levels, and drew
the same mutants with the same verdicts and the same survivors.

3 Surviving mutants
===================

The mutants below survive. Each was traced through the RTL, and no legal
input sequence after reset was found under which it changes a port. These
are arguments, not proofs: the check's own proof did not decide them, so
they stay survivors. Monitors on the RTL over the earlier twelve runs saw
none of the conditions that the top's four counter and stage mutants would
need.

The core reset with done ROB entries in the twelfth run catches the mutant
that leaves every entry's state out of the reset (slice 0 offers a
descriptor with no tap waiting). It was run as a patch on a copy of the RTL,
since the check's draws 91 and 93 change the allocation of one entry only.

==========  ==========================================  =====================================================
Draw        Mutant                                      Reason it cannot reach a port
==========  ==========================================  =====================================================
top 2       ROB ``rob_count[6]`` stuck at 0             The ROB allocates only while the held count is below
                                                        32, so the count never reaches 64.
top 3       ``settle_count[1]`` inverted                The counter still reaches 8 after exactly eight
                                                        edges, and only bit 3 is read.
top 10      ``bcast_out_kind[0]`` stuck at 0 in the     A surface write then looks like a fill, but table
            fill-beat match of slice 3                  beats always carry slice 0.
top 15      Fetch output stage ``count[0]`` stuck at 0  ``tap_ready`` could only differ with a credit demand
                                                        of 8 while the stage holds one request, which the
                                                        replay queue's free-space rule excludes.
top 91      Allocation write of ROB entry 26 of         The entry is free whenever it is allocated. Free and
            slice 3 lost                                allocated states give the same waiting and done
                                                        flags, and the write at edge 6 overwrites the state.
slice 93    Allocation of ROB entry 23 not blocked by   The tap port shares the ROB's reset, so an allocation
            the reset                                   can meet only the first edge of a reset, which lasts
                                                        at least eight edges. The next one frees the entry.
==========  ==========================================  =====================================================

The core-reset run that catches the top's spare-word mutant checks that
``desc_data`` holds from the third edge of a core reset, as the resets
section of the Rancagua-DCR design specification gives. A deeper reset synchronizer
would make that check fail on correct RTL.

4 Known weaknesses
==================

The weaknesses of the bench that are known are listed below.

- The registers run offers a write and a read of one DATA register together
  and expects the read to return the written value. The interface serves
  such a pair in either order, so the check holds only while the read's
  ready pulse comes after the write's in this run's timing. The case files
  are locked, so the check stands as written.
- The invalidate-edge case checks the event counts, the fill requests and
  their lines, not which tap of the stream misses first. The model places
  the invalidate after the fourth tap of each stream, and the RTL acts on
  it some taps later. The counts do not depend on that place.
- The register-port pulse cases sweep fixed offsets. The window in which a
  response meets the reset lies inside the sweep with margin at the bench's
  timing, but a change of the engine's or the broadcast's latency would move
  it.
