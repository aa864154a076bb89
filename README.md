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

![Routed slice of run S10 (left) and the routed block of run T12 (right)](runs/layout.png)

## Status

Release 1.0 (commit `369a537`, tag `v1.0`) is made and signed off at both
levels; its section below is unchanged. Release 1.1, new clock trees and
hold repair for lower clock power and fewer cells with the function, RTL,
bench, outline and data flow unchanged, is in progress and not signed off.
Its figures come from development runs in one build folder at commit
`935d923` and later (runs S12 and T18), not yet from a release run from a
clean checkout.

- `dcr_slice`, run S12: **SIGNOFF PASS** (28 passed, record written by
  `--record`). Clock power 1.94 mW against the goal of 2.3 (release 1.0:
  3.31), 26,676 placed cells against 27,600 (28,620), setup +16.3 ps at SS
  and hold +8.1 ps at FF, clock pin slew 52.9 ps at TT
  (`runs/s11_s12_slice.rst`).
- `dcr_top`, run T18: **SIGNOFF FAIL**, 28 passed, failed: clocks. The
  clock pin slew at TT is 66.3 ps against 60 ps on 34 of 2,502 register
  pins, because its leaves of 50 registers are too long. Its goals pass:
  clock power 1.63 mW against 1.8 (release 1.0: 2.49) and 16,560 placed
  cells against 17,500 (17,664). Setup +29.4 ps at SS and hold +6.5 ps at
  FF on the slice views (`runs/t13_t18_top.rst`).
- Project scripts on runs S12 and T18: 10 passed, 1 failed
  (`make clock-check-top`: slice clock pins 21.1 ps apart at FF against
  20 ps). Flat timing reads +10.8 ps of setup at SS and +2.0 ps of hold at
  FF, against the block's margins of +10 and +5 ps.

`signoff/pending` lists the three open items with their causes. The clock
trees follow the plan of the design specification (sections 7.1 to 7.3),
which derives the leaf sizes and hold margins.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`; none has been made.

The targets and the figures of release 1.0 (runs S10 and T12) are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +16.8 ps at SS, hold +6.7 ps at FF (flow; +16.9 and +6.7 ps in `signoff`, passes); top on the slice views setup +29.0 ps at SS, hold +7.3 ps at FF (flow; +29.7 and +7.3 ps in `signoff`, passes); flat setup +28.0 ps at SS, hold +0.9 ps at FF (passes) | runs S10, T12, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate`, run S10 |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch`, run S10 |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency`, run S10 |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench, runs S10, T12 |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,044 synthesized and 28,617 routed a slice; 17,380 routed at the top; 246,316 in all | runs S10, T12 |
| SLVT | 25% of cells at most | 0.00% slice, 0.00% top (6 and 17 cells) | `make slvt-check-final`, runs S10, T12 |
| Die area | 12,150 um2 a slice, 120,000 um2 the block | 12,083.4 and 119,510.3 um2 (both pass) | `signoff` goals, runs S10, T12 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.2% routed | `make floorplan-check`, run S10 |
| Channels | 12 um at most | 11.88 um | channel check, run T12 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T12 |
| IR drop | 0.5% slice, 2.5% top | slice 0.31%; top 2.22% on the worst rail (both pass) | runs S10, T12, `signoff` |
| Power | | 59.6 mW a slice and 482.6 mW for the block on the workload | runs S10, T12, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 15.0 ps apart at SS and 17.0 ps at FF; `axi_clk` registers 0.0 ps at SS and 2.3 ps at FF from the slice registers; port registers within 5.2 ps at the top and 16.3 ps in the slice (all pass) | runs S10, T12, `make clock-check-top`, `make clock-check-slice` |
| Block views | Liberty within the derived tolerance of flat timing at every port group | largest rest 20.7 ps (`tap_ready` hold at SS, limit 48.4 ps), passes | `make liberty-check`, run T12 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S10, T12 |
| Scan | nine block chains, each flushed | 9 chains, 65,900 scan flip-flops, no mismatch | `make scan-flush-top`, run T12 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,617 cells against about 24,000, and the
block holds 246,316 against 205,000 (design specification, section 10.1).
With 32 entries the rate of eight taps per clock holds while the L1 round
trip is at most 23 cycles. See `runs/s1_s2_rob_depth.rst`.

The open items are listed below. None of them fails a check.

| Level | Item | Figure | Cause and state |
|---|---|---|---|
| block | planned cell count | 246,316 cells against about 205,000 planned, at `ROB_DEPTH` 32 | Taps, hold buffers and clock buffers added after synthesis (design specification, section 10.1); the design is neither padded nor cut |
| block | flat hold at FF | +0.9 ps in runs T11 and T12 (run T9: +3.3 ps), above zero | A top input path (`l2fill_data[88]` to a broadcast-source register). The input budgets count from the register nearest the mean clock arrival; flat, the mean covers every register, slices included (429.0 ps at FF), and on the slice views, which the top's flow and `signoff` read, only the top's registers (439.4 ps), so the top's hold repair sees this path 10.4 ps better than flat timing does (`runs/t10_t11_top.rst`, section 4). Not changed in release 1.0 |

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The sign-off runs of the
release run are kept under `runs/` (`signoff_dcr_slice.txt`,
`signoff_dcr_top.txt`). `runs/signoff.csv` holds the recorded figures of
runs S10 and T12, written by one more whole run of each level with
`--record` after the release run (both SIGNOFF PASS). CI runs the function checks (lock, design, bench,
coverage, mutants) and the early check of the constraints and taps on each
level. `signoff/pending` lists no item.

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, the rebank check, the nested slice GDS, and the
block's Liberty against flat timing at its ports (`make liberty-check`).
Each script fails on a bad input in `make check-tests` (29 cases).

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
| `make slice-views` | the slice's abstract and timing views for the top, one session a corner |
| `make top-views` | the block's abstract and timing views for the chip, one session a corner |
| `make signoff-scripts` | the project's own sign-off scripts on the final databases |
| `make liberty-check` | the block's Liberty at SS and FF against flat timing at its ports |
| `make handoff HANDOFF_RUN=NAME` | the hand-off views of both levels with a manifest, under `build/handoff` |
| `make pictures` | the layout picture `runs/layout.png` |
| `make signoff` | both levels to GDS, `signoff` on the slice and then the top, and the project's scripts |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes. A run repeats exactly at the same thread
count: runs S10 and T12 were made with `make signoff THREADS=10
SIGNOFF_CORES=10` from an empty build folder.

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
