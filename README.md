<!-- ========================================================================
     README.md   Rancagua-DCR resolver block
     ======================================================================== -->

# Rancagua-DCR

Rancagua-DCR is the delta-color-compression fast-clear and constant-block
resolver of one GPU cluster, built for ASAP7 at 1.0 GHz at the SS corner. It
holds eight identical resolver slices (`dcr_slice`, hardened once and placed
eight times in one column) and a top level (`dcr_top`) with the AXI4-Lite
register port, the 8:1 metadata fill arbiter toward L2, the broadcast of fills
and table writes to the slices, and the event counters. Each slice takes one
tap per clock, looks up the block's metadata code through a surface table and
a 4-way metadata cache, and returns one descriptor per tap in tap order,
answering cleared blocks from its clear table and fetching all others through
the texture L1.

![Routed slice of run S13 (left) and the routed block of run T24 (right)](runs/layout.png)

## Status

The current layout is runs S13 and T24 (`runs/s13_t24.rst`), made for
three mends that needed a new layout: the register-port reset window of
the AXI4-Lite engine, the pseudo-LRU and previous-fill update of a lookup
registered at an invalidate's edge, and the raw resets' bounds in the top's
constraints. The figures below come from the files of commit `32ab816`
(layout and sign-off) and of the commit that records them (documents).

| Level | `signoff` | Notes |
|---|---|---|
| `dcr_slice` | **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | run S13, with the bench of twelve runs of commit `582b93f` (`runs/signoff_s13_slice.txt`) |
| `dcr_top` | SIGNOFF FAIL on `record` alone (29 passed): the new reset bounds raised `exceptions` from 7 to 9 and `max_delays_ns` from 5.5 to 10, against run T23's record; then **SIGNOFF PASS** with `--record` (29 passed; record not applicable, as it writes the record in place of comparing it) | run T24 (`runs/signoff_t24_top.txt`) |
| project scripts | 10 passed, 1 failed: `clock-check-slice` (port register 41.7 ps early, against 30 ps), listed in `signoff/pending` | run on the final databases of runs S13 and T24 |

Run T24's top was placed, clocked and routed with the rst_n bound of
commit `446768c`, which counted the registers' mean clock arrival into the
bound and read the reset paths of slices 4 to 7 up to 120.7 ps short. Its
routed ECO, final stage and sign-off read the corrected constraints of
commit `32ab816`, under which every reset path meets its bound with room.
A `make signoff` of the current commit rebuilds the top from placement
with the corrected constraints throughout. That run was not made here, so
release 1.2 is not made: its release run, one `make signoff THREADS=8
SIGNOFF_CORES=8` from a clean checkout, followed by `signoff run --release`
on both levels and `make handoff`, is the next step.

Release 1.1 (commit `d500349`, tag `v1.1`) is the last release, made from
one `make signoff` from a clean checkout (runs S12 and T19,
`runs/release_1_1.rst`), with both levels in **SIGNOFF PASS** and the
eleven project scripts passing. Release 1.0 (commit `369a537`, tag `v1.0`)
keeps its section below. `signoff/pending` lists the slice's clock check. `.ci/run` passes
from clean checkouts of commits `ab17730`, `672f34b` and `47a4f44` with an
empty HOME (`make ci`: 7 passed, 0 failed), and from a clean checkout of
commit `f8940bf`, which has the bench of twelve runs, the mends and the
corrected constraints (7 passed, 0 failed, 16 min).

RTL freeze is declared at commit `f266eb6`. Later RTL changes need a reason
from a report, a review or a failing test, and are listed in
`runs/runs.rst`. Two have been made since, both in commit `446768c` and
both with a bench run that fails before them (the twelfth run,
`misses_edges`): the engine's response valids are cleared from the first
`axi_clk` edge after `axi_rst_n` falls, and miss control drops the
pseudo-LRU touch and failed flag of a lookup registered at an invalidate's
edge.

The targets and their figures are listed below. A figure from a run
other than runs S13 and T24 names its run.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +5.2 ps at SS, hold +3.0 ps at FF (`signoff`, passes; hold under the slice's margin of 5 ps, listed as open); top on the slice views setup +20.5 ps at SS, hold +8.3 ps at FF (`signoff`, passes); flat setup +20.1 ps at SS, hold +3.0 ps at FF, inside a slice (passes) | runs S13, T24, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, L1 round trip R up to `ROB_DEPTH` - 1 (31 at 32 entries) | 8 taps per clock | 8.000 up to R = 23, 7.760 at R = 24, 6.400 at R = 31 (**missed** above R = 23) | bench `tap_rate_fetch` (R = 23), `tap_rate_fetch_beyond` (R = 24); R = 31 measured once, `runs/fetch_rate.rst` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,026 synthesized and 26,876 routed a slice; 16,498 routed at the top; 231,506 in all | `signoff` figures |
| SLVT | 25% of cells at most | slice 0.07% (120 of 168,554 cells), top 22.40% (99,049 of 442,262 cells, of which 98,425 are SLVT fill cells and 624 logic cells; 0.02% in run T19), both pass | `make slvt-check-final` |
| Die area | 12,150 um2 a slice, 120,000 um2 the block | 12,083.4 and 119,510.3 um2 (both pass) | `signoff` goals |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 62.1% routed | `make floorplan-check`, `signoff` figures |
| Channels | 12 um at most | 11.88 um | channel check |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T19 |
| IR drop | 0.5% slice, 2.5% top | slice 0.32%; top 2.17% on the worst rail (both pass) | `signoff` ir |
| Power | | 58.2 mW a slice and 471.0 mW for the block on the workload | `signoff` power |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 9.7 ps apart at SS and 16.8 ps at FF; column and top registers within 17.6 ps; top port registers within 4.3 ps (pass); slice port registers: `u_rob/completion_tag[2]` 41.7 ps before the mean at SS, against 30 ps (**fails**, in `signoff/pending`), 29.3 ps at FF | `make clock-check-top`, `make clock-check-slice` |
| Clock pin slew | 60 ps at TT | slice 59.8 ps, top 45.5 ps (both pass; the slice's margin of 0.2 ps is listed as open) | `signoff` clocks |
| Block views | early and late views of both levels within 2 ps optimistic and 10 ps pessimistic of flat timing, clock tree paths within 2 ps | 342 port and pin rows and 18 clock tree paths within bounds at SS, TT and FF in both modes (passes); run T23: 342 rows within +0.9 and -1.2 ps | `make liberty-check` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | `signoff` routing |
| Scan | nine block chains, each flushed | 9 chains, 65,908 scan flip-flops, no mismatch; the slice's 8 chains, 7,927 flip-flops | `make scan-flush-top`, `make scan-flush-slice` |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 26,876 cells against about 24,000, and the
block holds 231,506 against 205,000 (design specification, section 10.1).
Release 1.1's trees took it down from release 1.0's 246,316. See
`runs/s1_s2_rob_depth.rst`.

The block also misses the fetched tap rate. The requirement holds eight
taps per clock while the fetch round trip stays under the reorder depth,
so up to R = 31 with the 32 entries built. An entry is held for R + 8
cycles (design specification, section 3.3), so one tap per clock a slice
holds only up to R = 23, the bound that the interface specification gives
in section 5.1. At R = 31 the block takes 6.400 taps per clock.

The open items are listed below. The slice's early port register fails the project's clock check. None of them fails a check of `signoff`.

| Level | Item | Figure | Cause and state |
|---|---|---|---|
| block | fetched tap rate below the reorder depth | 6.400 taps per clock at R = 31 against 8; 7.760 at R = 24; 8.000 up to R = 23 | An entry lives R + 8 cycles from its allocation to the acceptance of its descriptor, so 32 entries carry one tap per clock only up to R = 23. Meeting R = 31 needs 40 entries, which the planned cell count already misses at 32 |
| block | planned cell count | 231,506 cells against about 205,000 planned, at `ROB_DEPTH` 32 (runs S13 and T24) | Taps, port buffers, hold cells and clock buffers added after synthesis (design specification, section 10.1); the design is neither padded nor cut |
| `dcr_top` | clock power margin | 1.735 mW against the goal of 1.8 mW (run T24) | Leaves of 40 registers keep the clock pin slew at 45.5 to 49.0 ps; leaves of 50 gave 1.63 mW and broke the 60 ps limit (run T18). No tree between the two was tried |
| block | release 1.2 not made | -- | Runs S13 and T24 are signed off, but not from one `make signoff` of one commit: the top's stages up to routing read the rst_n bound of commit `446768c`, and a `make signoff` of the current commit rebuilds the top from placement. That run, `signoff run --release` on both levels and `make handoff` were not made |
| `dcr_top` | run T24's record written again | `exceptions` 7 to 9, `max_delays_ns` 5.5 to 10 | The reset bounds are set for each raw reset and mode apart. `runs/signoff.csv` now holds run T24's figures, written by a sign-off run with `--record` |
| `dcr_slice` | thin hold and clock pin slew margins | hold +3.0 ps at FF at sign-off, under the slice's margin of 5 ps for flat timing at the top; clock pin slew 59.8 ps at TT against 60 ps | The routed ECO of run S13 slowed one branch buffer of the tree by 11.7 ps to bring a port register within 50 ps of the mean, and sped another for slew (`runs/s13_t24.rst`). Both pins hang on branch buffers, not leaves, a choice of the tree builder that the tree stage does not correct |
| `dcr_top` | intermediate databases of run T24 overwritten | -- | A `make pictures` and the views' make rebuilt the top's placed and tree stages after the constraints changed, and were stopped. The final, routed and ECO databases, GDS and SPEF stand, and every check reads those |
| block | two surviving mutants argued, not proved | top 91, slice 93 | Each changes the allocation of one ROB entry, not its reset (`doc/verification.rst`, section 3). The bench's core reset with done entries catches the reset mutant that a copy of the RTL was patched with |
| block | view generator's parasitic reading has no check of its own | -- | `make liberty-check` caught both faults of the reading against flat timing (runs T21 and T22); the Liberty cases' small block, whose nets crossing into a slice carry under 1 fF, shows neither by a figure |
| `dcr_slice` | port register clocked early | `u_rob/completion_tag[2]` 41.7 ps before the flip-flop mean at SS, against the clock check's 30 ps (sign-off's limit of 50 ps passes at 41.7) | The register hangs on a branch buffer of the tree, which the routed ECO slowed by 11.7 ps, as far as a flavour swap reaches. Moving it onto a leaf needs a routed clock change or another tree, neither made. Listed in `signoff/pending` |

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The sign-off runs of the
release 1.1 run are kept under `runs/` (`signoff_dcr_slice.txt`,
`signoff_dcr_top.txt`). `runs/signoff.csv` holds the recorded figures of
run S12 and, for the top, of run T24, each written by a whole run of its
level with `--record`, and a release run's record check compares with
them. CI runs the function checks (lock, design, bench, coverage, mutants)
and the early check of the constraints and taps on each level.
`signoff/pending` lists one item of the project's own, the slice's clock
check (port register 41.7 ps before the mean at SS, against 30 ps).

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, the rebank check, the nested slice GDS, and the
block's Liberty against flat timing at its ports (`make liberty-check`).
Each script fails on a bad input in `make check-tests` (31 cases).

## Toward release 1.2

Release 1.2 replaces the block's timing views at both levels with an early
and a late Liberty view per corner, measured on the routed netlist and
SPEF at index points that reach the constraints' limits, with the block's
own derates in the checks (design specification, section 10.9, and
integration notes, section 4.1). The top's hold repair and routed ECO read
the slice's early and late views in place of release 1.1's early derate of
0.92. A review of the view plan found five faults, all fixed (design
review, section 7). Function, RTL, testbench, outline and the slice's
layout are those of release 1.1.

The release run from commit `ab17730` (runs S12 and T22,
`runs/t22_t23_top.rst`) rebuilt the slice, which repeated run S12
exactly, and the top from synthesis. Both levels ended in SIGNOFF PASS,
and `signoff run --release` on the slice passed, but two project scripts
failed:

- `make clock-check-top`: at FF the slice clock pins stood 20.8 ps apart
  and the slice and top registers 21.5 ps, against 20 ps. The routed ECO
  chose its clock tree swaps in advance and tried no other after one was
  refused on hold. It now chooses each swap again from the arrivals as they
  stand, and counts the joint spread that the check bounds (commit
  `4711142`).
- `make liberty-check`: 70 rows of the block's views, at the ports whose
  paths cross a slice's edge, lay up to +44.8 ps and -26.3 ps off. The
  generator's first fix, reading the level's SPEF again for each load,
  left each net that crosses into a slice without the slice's part of its
  wire. It now reads the slices' SPEF again with the top's (commit
  `bd949e0`). The slice's views, and the top's own ports, were within
  +0.9 and -1.2 ps already.

Run T23 is run T22 from its routed database with the new ECO, in a
development build folder, with views from the fixed generator. Its
figures, from the files of commit `bd949e0`:

| Figure | Run T19 (release 1.1) | Run T22 | Run T23 |
|---|---|---|---|
| Setup at SS on the views / flat (ps) | +36.8 / +12.9 | +11.0 / +10.7 | +11.0 / +10.7 |
| Hold at FF on the views / flat (ps) | +7.2 / +7.2 | +7.0 / +6.5 | +7.1 / +6.6 |
| Hold at TT flat (ps) | -- | +12.8 | +12.8 |
| Slice clock pins apart at FF (ps, limit 20) | 15.4 | 20.8 | 18.1 |
| Clock power (mW, goal 1.8) | 1.75 | 1.73 | 1.73 |
| Placed cells (goal 17,500) | 16,482 | 16,590 | 16,590 |
| `signoff` on `dcr_top` | SIGNOFF PASS | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 29 passed, with `--record`, which writes the record in place of comparing it; then `--release` in the same build folder: SIGNOFF PASS, 30 passed (`runs/signoff_t23_top.txt`) |
| `make liberty-check` | passes (release 1.1 tolerances) | fails on 70 block rows | passes: 342 rows within +0.9 and -1.2 ps, clock tree paths within 1.5 ps |
| Project scripts | 11 passed | 9 passed, 2 failed | 11 passed, each run alone |

The liberty-check's worst rows, before (release 1.1's views and check,
run T19) and after (run T23), are in the design specification, section
10.9. The next step is the release run from a clean checkout of the
commit that holds these fixes, then `signoff run --release` on both
levels and `make handoff`. Since commit `ec6a7c9` the release run
measures the top's views as six sessions side by side; in the run of
commit `ab17730` they were measured side by side by hand
(`runs/t22_t23_top.rst`).

## Release 1.1

Release 1.1 is commit `d500349`, tagged `v1.1`. One `make signoff THREADS=8
SIGNOFF_CORES=8` from a clean checkout of it with an empty build folder gave
the verdicts below in 2 h 26 min. It repeats runs S12 and T19 exactly
(`runs/release_1_1.rst`).

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `dcr_slice` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| `dcr_top` | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| project scripts | 11 passed, 0 failed | -- |

`make handoff HANDOFF_RUN="S12 and T19 (release 1.1)" THREADS=8` in that
checkout then collected the 20 views of both levels under `build/handoff`,
with a manifest of their checksums (`doc/integration.rst`, section 2).

Against release 1.0, the four goals of release 1.1 moved as listed in the
status above, and the block's routed cells fell from 246,316 to 229,582.
Flat hold at FF rose from +0.9 to +7.2 ps, and flat setup at SS fell from
+28.0 to +12.9 ps, on a scan path between slices.

To rebuild the release, about two and a half hours on 15 cores:

    git clone <repository> rancagua-dcr && cd rancagua-dcr
    git checkout d500349        # tag v1.1
    make signoff THREADS=8 SIGNOFF_CORES=8
    make handoff HANDOFF_RUN=v1.1 THREADS=8

## Release 1.0

Release 1.0 is commit `369a537`, tagged `v1.0`. One `make signoff
THREADS=10 SIGNOFF_CORES=10` from a clean checkout of it with an empty
build folder gave the verdicts below (runs S10 and T12,
`runs/release_1_0.rst`).

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `dcr_slice` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| `dcr_top` | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| project scripts | 11 passed, 0 failed | -- |

`make handoff HANDOFF_RUN="S10 and T12 (release 1.0)"` in that checkout
then collected the 20 views of both levels (GDS, LEF, Liberty at SS, TT
and FF, netlists with and without supply pins, SPEF and the SDC of both
modes) under `build/handoff`, with a manifest of their checksums
(`doc/integration.rst`, section 2). No view is kept in the repository.

What is open at the release is the table above: the cell count over the
first plan, and a flat hold margin of +0.9 ps at FF on the `l2fill`
inputs, whose cause is traced and which no check fails.

To rebuild the release, about three hours on 15 cores (a plain clone
carries no tag, so the commit is named by its hash):

    git clone <repository> rancagua-dcr && cd rancagua-dcr
    git checkout 369a537        # tag v1.0
    make signoff THREADS=10 SIGNOFF_CORES=10
    make handoff HANDOFF_RUN=v1.0 THREADS=10

`make signoff` stops at the first level or script that fails. A run repeats
the release's figures exactly at the same thread count.

## Building

The tools below must be installed. All of them are on the project's machine
image.

| Tool | Use |
|---|---|
| `signoff` 1.6d | sign-off |
| OpenROAD with `openroad -python` | floorplan, placement and the rest of the flow |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | testbench, scan flush of the gate netlists |
| Icarus Verilog | four-state check after reset (`make sim-ivl`) |
| rumur | protocol models (`make model`, outside CI) |
| Python 3 | reference model, vectors and checks |
| KLayout | GDS streaming |
| OpenSTA (`sta`) | flat timing across the hierarchy and the Liberty check |
| ImageMagick (`convert`) | layout picture |

The main targets are listed below.

| Command | Result |
|---|---|
| `make ci` | the CI steps, ending in a line of passed and failed steps (`.ci/run` calls it) |
| `make sim` | every testbench run under `build/sim` |
| `make vectors` | the expected vectors in `tests/cases` from the reference model |
| `make model` | the Murphi protocol models |
| `make slice-place`, `make top-place` | each level through placement under `build/` |
| `make slice-gds`, `make top-gds` | each level through routing, fill and GDS |
| `make slice-views` | the slice's abstract and its early and late timing views, one session a corner and mode |
| `make top-views` | the block's abstract and its early and late timing views for the chip, measured flat |
| `make signoff-scripts` | the project's own sign-off scripts on the final databases |
| `make liberty-check` | the early and late views of both levels at SS, TT and FF in both modes against flat timing |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels with a manifest, under `build/handoff` |
| `make handoff-sdc HANDOFF_RUN=NAME` | the hand-off constraints alone, each read back against sign-off's timing, under `build/handoff_sdc` (`HANDOFF_SLICE_DIR`, `HANDOFF_TOP_DIR` and `HANDOFF_VIEWS_DIR` name another build's final databases and slice views) |
| `make handoff-sdc-cases HANDOFF_RUN=NAME` | the constraints' check on three bad files, each of which must fail |
| `make pictures` | the layout picture `runs/layout.png` |
| `make signoff` | both levels to GDS, `signoff` on the slice and then the top, the top's timing views (six sessions of two threads side by side), and the project's scripts |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes. The timing views do not depend on the
thread count: the slice's views measured at one thread a session equalled,
byte for byte, those of the release run of commit `ab17730` at eight. A
run repeats exactly at the same thread count: release 1.1 (runs S12 and T19) was made with `make signoff
THREADS=8 SIGNOFF_CORES=8` from an empty build folder, and release 1.0
(runs S10 and T12) with `THREADS=10 SIGNOFF_CORES=10`.

## Documents

- `doc/spec.rst`, the design specification: partitions, pipeline, memories,
  clocks, resets, floorplan, power and the derived sizes.
- `doc/interface.rst`, the interface specification: ports, formats,
  registers, latency and where requests meet.
- `doc/integration.rst`, the integration notes and the rebanked memory map.
- `doc/design_review.rst`, the faults found in the plan and their fixes.
- `doc/protocol_models.rst`, the protocol models and their findings.
- `doc/verification.rst`, the testbench, its coverage and mutants, and the
  survivors with the reason each is left.
- `runs/`, the run table and the records of the runs that decided something.
