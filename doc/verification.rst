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
in the designs' bench entries; each run is a scenario of the model
(workload, fetches inside and beyond the round-trip window, misses with two
seeds, errors, registers, tables, stalls, core reset, AXI reset, cache).
The same bench runs on the synthesized and the final netlists from random
power-up states (sign-off's gatesim).

2 Coverage and mutants
======================

The figures below were measured by the sign-off command's coverage and
mutants checks on commit ``5fd3aa8``, in runs of those checks alone.

=========================  ============  ============
Figure                     Slice         Top
=========================  ============  ============
Line coverage              100%          100%
Branch coverage            100%          99.6%
Mutants caught, all        30 of 30      26 of 30
Mutants caught, control    18 of 20      19 of 20
=========================  ============  ============

3 Surviving mutants
===================

The mutants below survive. Each was traced through the RTL, and no legal
input sequence after reset was found under which it changes a port. These
are arguments, not proofs: the check's own proof did not decide them, so
they stay survivors. Monitors on the unchanged RTL over the twelve runs saw
none of the conditions that each would need.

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
top 91,     ROB entry state after release or on reset   Free and allocated states give the same waiting and
slice 93    (allocation write lost, or not blocked by   done flags, and every later write overwrites the
            reset)                                      state, so the difference never leaves the ROB.
slice 103   Pseudo-LRU update ignores ``stage3_valid``  A stage-3 hit without valid occurs only at the first
                                                        edge of an internal reset, which is cleared at the
                                                        next edge.
==========  ==========================================  =====================================================

The core-reset run that catches the top's spare-word mutant checks that
``desc_data`` holds from the third edge of a core reset, as the resets
section of the Rancagua-DCR design specification gives. A deeper reset synchronizer
would make that check fail on correct RTL.
