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

![Routed slice of run S14 (left) and the routed block of run T25 (right)](runs/layout.png)

## Status

Release 1.2 is the current release: runs S14 and T25
(`runs/release_1_2.rst`), one `make signoff THREADS=8 SIGNOFF_CORES=8`
from a clean checkout of commit `3eaa6a0` with an empty build folder. Both
levels end in **SIGNOFF PASS**, in the `make signoff` and under `signoff
run --release`, and the project's eleven scripts pass. The figures below
come from that run; the commit that records them changes only documents,
run records and `signoff/pending` from `3eaa6a0`.

| Level | `signoff` | Notes |
|---|---|---|
| `dcr_slice` | **SIGNOFF PASS**: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | run S14 (`runs/signoff_dcr_slice.txt`) |
| `dcr_top` | **SIGNOFF PASS**: 30 passed; not applicable: frozen, antenna, rebuilt, faults | run T25 (`runs/signoff_dcr_top.txt`) |
| project scripts | 11 passed, 0 failed | run on the final databases of runs S14 and T25 |

`.ci/run` passes from a clean checkout of commit `f3ae543`, which records
release 1.2, with an empty HOME (`make ci`: 7 passed, 0 failed, 14 min).

RTL freeze is declared at commit `f266eb6`. Later RTL changes need a reason
from a report, a review or a failing test, and are listed in
`runs/runs.rst`. Two have been made since, both in commit `446768c` and
both with a bench run that fails before them (the twelfth run,
`misses_edges`): the engine's response valids are cleared from the first
`axi_clk` edge after `axi_rst_n` falls, and miss control drops the
pseudo-LRU touch and failed flag of a lookup registered at an invalidate's
edge.

The targets and their figures are listed below. A figure from a run
other than runs S14 and T25 names its run.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +4.8 ps at SS, hold +8.1 ps at FF (`signoff`, passes); top on the slice views setup +26.5 ps at SS, hold +8.3 ps at FF (`signoff`, passes); flat setup +25.2 ps at SS, hold +8.1 ps at FF (passes) | runs S14, T25, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, L1 round trip R up to `ROB_DEPTH` - 1 (31 at 32 entries) | 8 taps per clock | 8.000 up to R = 23, 7.760 at R = 24, 6.400 at R = 31 (**missed** above R = 23) | bench `tap_rate_fetch` (R = 23), `tap_rate_fetch_beyond` (R = 24); R = 31 measured once, `runs/fetch_rate.rst` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,026 synthesized and 26,878 placed a slice; 16,314 placed at the top; 231,338 in all | `signoff` figures |
| SLVT | 25% of cells at most | slice 0.12% (196 of 168,530 cells), top 19.03% (84,270 of 442,864 cells, of which 83,716 are SLVT fill cells and 554 logic cells), both pass | `make slvt-check-final` |
| Die area | 12,150 um2 a slice, 120,000 um2 the block | 12,083.4 and 119,510.3 um2 (both pass) | `signoff` goals |
| Utilization | 53% at the partition floorplan | 52.9% at the floorplan, 62.1% routed | `make floorplan-check`, `signoff` figures |
| Channels | 12 um at most | 11.88 um | channel check |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T19 |
| IR drop | 0.5% slice, 2.5% top | slice 0.31%; top 2.17% on the worst rail (both pass) | `signoff` ir |
| Power | | 58.2 mW a slice and 471.0 mW for the block on the workload | `signoff` power |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice port registers within 23.8 ps of the mean at SS and 15.4 ps at FF; slice clock pins 11.6 ps apart at SS and 18.6 ps at FF; column and top registers within 15.9 ps at SS and 19.3 ps at FF; top port registers within 4.3 ps (all pass) | `make clock-check-slice`, `make clock-check-top` |
| Clock pin slew | 60 ps at TT | slice 46.7 ps, top 46.2 ps (both pass) | `signoff` clocks |
| Block views | early and late views of both levels within 2 ps optimistic and 10 ps pessimistic of flat timing, clock tree paths within 2 ps | 342 port and pin rows and 18 clock tree paths within bounds at SS, TT and FF in both modes (passes) | `make liberty-check` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | `signoff` routing |
| Scan | nine block chains, each flushed | 9 chains, 65,908 scan flip-flops, no mismatch; the slice's 8 chains, 7,927 flip-flops | `make scan-flush-top`, `make scan-flush-slice` |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice places 26,878 cells against about 24,000, and the
block holds 231,338 against 205,000 (design specification, section 10.1).
Release 1.1's trees took it down from release 1.0's 246,316. See
`runs/s1_s2_rob_depth.rst`.

The block also misses the fetched tap rate. The requirement holds eight
taps per clock while the fetch round trip stays under the reorder depth,
so up to R = 31 with the 32 entries built. An entry is held for R + 8
cycles (design specification, section 3.3), so one tap per clock a slice
holds only up to R = 23, the bound that the interface specification gives
in section 5.1. At R = 31 the block takes 6.400 taps per clock.

The open items are listed below. None of them fails a check of `signoff`
or a project script.

| Level | Item | Figure | Cause and state |
|---|---|---|---|
| block | fetched tap rate below the reorder depth | 6.400 taps per clock at R = 31 against 8; 7.760 at R = 24; 8.000 up to R = 23 | An entry lives R + 8 cycles from its allocation to the acceptance of its descriptor, so 32 entries carry one tap per clock only up to R = 23. Meeting R = 31 needs 40 entries, which the planned cell count already misses at 32 |
| block | planned cell count | 231,338 cells against about 205,000 planned, at `ROB_DEPTH` 32 (runs S14 and T25) | Taps, port buffers, hold cells and clock buffers added after synthesis (design specification, section 10.1); the design is neither padded nor cut |
| `dcr_top` | clock power margin | 1.72 mW against the goal of 1.8 mW (run T25) | Leaves of 40 registers keep the clock pin slew at 45 to 49 ps; leaves of 50 gave 1.63 mW and broke the 60 ps limit (run T18). No tree between the two was tried |
| `dcr_slice` | thin setup margin at sign-off | +4.8 ps at SS | The worst path, from the `desc_ready` input into the descriptor port's output stage, runs through an HB4xp67 hold cell of 197 ps that drives eight loads, put there by the hold repair. The routed ECO read the slice's setup at +25.4 ps in its own extraction, sign-off at +4.8 ps. Not changed |
| `dcr_top` | thin clock balance margin | column and top registers 19.3 ps apart at FF, against 20 ps | The top's routed ECO kept two clock tree swaps and refused two on hold, and read the trees 18.6 ps apart in its own timing. No other swap was tried |
| block | two surviving mutants argued, not proved | top 91, slice 93 | Each changes the allocation of one ROB entry, not its reset (`doc/verification.rst`, section 3). The bench's core reset with done entries catches the reset mutant that a copy of the RTL was patched with |
| block | view generator's parasitic reading has no check of its own | -- | `make liberty-check` caught both faults of the reading against flat timing (runs T21 and T22); the Liberty cases' small block, whose nets crossing into a slice carry under 1 fF, shows neither by a figure |

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The sign-off runs of the
release 1.2 run are kept under `runs/` (`signoff_dcr_slice.txt`,
`signoff_dcr_top.txt`, and the `--release` runs in `signoff_release.txt`).
`runs/signoff.csv` holds the recorded figures of run S12 and, for the top,
of run T24, each written by a whole run of its level with `--record`, and
the release 1.2 run's record check compared with them (23 of 23 items at
each level). CI runs the function checks (lock, design, bench, coverage,
mutants) and the early check of the constraints and taps on each level.
`signoff/pending` holds no row.

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, the rebank check, the nested slice GDS, and the
block's Liberty against flat timing at its ports (`make liberty-check`).
Each script fails on a bad input in `make check-tests` (31 cases).

## Release 1.2

Release 1.2 is the commit that records runs S14 and T25, tagged `v1.2`.
One `make signoff THREADS=8 SIGNOFF_CORES=8` from a clean checkout of
commit `3eaa6a0` with an empty build folder gave the verdicts below in
3 h 40 min (`runs/release_1_2.rst`). The release commit changes only
documents, run records and `signoff/pending` (emptied once the slice's
clock check passed) from `3eaa6a0`, and `signoff run --release` on both
levels was run in the release checkout moved to commit `33a3c21`, which
holds that change.

| Level | `make signoff` | `signoff run --release` |
|---|---|---|
| `dcr_slice` | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults | SIGNOFF PASS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| `dcr_top` | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults | SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| project scripts | 11 passed, 0 failed | -- |

Against release 1.1, release 1.2 changes:

- the block's timing views at both levels: an early and a late Liberty
  view per corner, measured on the routed netlist and SPEF at index
  points that reach the constraints' limits, with the block's own derates
  in the checks (design specification, section 10.9, and integration
  notes, section 4.1). The top's hold repair and routed ECO read the
  slice's early and late views in place of release 1.1's early derate of
  0.92. A review of the view plan found five faults, all fixed (design
  review, section 7). Runs T20 to T23 (`runs/runs.rst`) found and fixed
  two faults of the view generator and one of the top's routed ECO;
- two RTL mends, each with a bench run that fails before it: the
  AXI4-Lite engine's response valids from the first `axi_clk` edge after
  `axi_rst_n` falls, and miss control's update of the pseudo-LRU and
  previous-fill state at an invalidate's edge (interface specification,
  section 9.2; design specification, sections 3.2 and 6);
- the raw resets' bounds, 1.0 ns for `rst_n` and 1.5 ns for `axi_rst_n`
  from the pin less recovery, in both modes (design specification,
  section 10.7);
- hand-off constraints that stand alone, with the port budgets as numbers
  (integration notes, section 2);
- the slice's tree stage, which moves registers off branch nets onto
  leaves, and its routed ECO, which takes setup, clock pin and hold swaps
  and judges each hold swap on every endpoint (`runs/release_1_2.rst`).

`make handoff HANDOFF_RUN="S14 and T25 (release 1.2)" THREADS=8` in that
checkout, at commit `33a3c21`, then collected the 26 files of both levels
under `build/handoff` with a manifest of their checksums, which names that
commit with a clean working tree (`doc/integration.rst`, section 2). Each
of the four hand-off SDC files read back within 0.01 ps of sign-off's
arrival and slack at every port, at SS and at FF.

To rebuild the release, about four hours on 15 cores:

    git clone <repository> rancagua-dcr && cd rancagua-dcr
    git checkout 33a3c21        # design files of release 1.2; tag v1.2 is the commit that records it
    make signoff THREADS=8 SIGNOFF_CORES=8
    make handoff HANDOFF_RUN=v1.2 THREADS=8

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
run repeats exactly at the same thread count: release 1.2 (runs S14 and T25) and release 1.1 (runs S12 and T19) were made with `make signoff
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
