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

![Routed slice of run S9 (left) and the routed block of run T11 (right)](runs/layout.png)

## Status

The full-size RTL, its testbench and protocol models, and the flow to GDS at
both levels exist. Both levels are signed
off: the slice (run S9) and the top (run T11) each end in **SIGNOFF PASS**
(`runs/signoff_dcr_slice.txt`, `runs/signoff_dcr_top.txt`), `signoff/pending`
is empty, and the project's ten sign-off scripts and the Liberty check
pass. Release 1.0 is not made yet (below).

The figures below come from one `make signoff` (`THREADS=10`,
`SIGNOFF_CORES=10`) from a clean checkout of commit `4c1af12` with an empty
build folder, which made slice run S9 and top run T11
(`runs/s8_s9_slice.rst`, `runs/t10_t11_top.rst`). That run stopped once, at
the top's ECO stage, on a missing make prerequisite (the final slice views);
it was resumed in the same build folder at commit `06af3eb` on the branch `run-s9-t11` (`4c1af12` and
that one fix), and the slice's sign-off was run again there. Later commits
add the slice's hold ECO stage (commit `cd37f81`), which no sign-off run
has read yet, the hand-off target and the Liberty check.

Run S9 places the one tap master `TAPCELL_ASAP7_75t_R` at both levels and
joins the macros' M4 supply pins with one row of the V4 bar cut and a
24 nm M4 enclosure, which fixed the two items that the top's sign-off of
run T9 left open (n-wells inside the slices and M4.W.3 on the grid's via
enclosures). Run S8, with 120 nm enclosures, failed the slice's own DRC on
M4.AUX.3.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`; none has been made.

The targets and the figures measured are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +16.8 ps at SS, hold +4.7 ps at FF (flow; +16.9 and +4.7 ps in `signoff`, passes); top on the slice views setup +29.0 ps at SS, hold +7.3 ps at FF (flow; +29.7 and +7.3 ps in `signoff`, passes); flat setup +28.0 ps at SS, hold +0.9 ps at FF (passes) | runs S9, T11, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate`, run S9 |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch`, run S9 |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency`, run S9 |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench, runs S9, T11 |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,044 synthesized and 28,617 routed a slice; 17,380 routed at the top; 246,316 in all | runs S9, T11 |
| SLVT | 25% of cells at most | 0.00% slice, 0.00% top (6 and 17 cells) | `make slvt-check-final`, runs S9, T11 |
| Die area | 12,150 um2 a slice, 120,000 um2 the block | 12,083.4 and 119,510.3 um2 (both pass) | `signoff` goals, runs S9, T11 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.2% routed | `make floorplan-check`, run S9 |
| Channels | 12 um at most | 11.88 um | channel check, run T11 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T11 |
| IR drop | 0.5% slice, 2.5% top | slice 0.31%; top 2.22% on the worst rail (both pass) | runs S9, T11, `signoff` |
| Power | | 59.6 mW a slice and 482.6 mW for the block on the workload | runs S9, T11, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 15.0 ps apart at SS and 17.0 ps at FF; `axi_clk` registers 0.0 ps at SS and 2.3 ps at FF from the slice registers; port registers within 5.2 ps at the top and 16.3 ps in the slice (all pass) | runs S9, T11, `make clock-check-top`, `make clock-check-slice` |
| Block views | Liberty within the derived tolerance of flat timing at every port group | largest rest 20.7 ps (`tap_ready` hold at SS, limit 48.4 ps), passes | `make liberty-check`, run T11 |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S9, T11 |
| Scan | nine block chains, each flushed | 9 chains, 65,900 scan flip-flops, no mismatch | `make scan-flush-top`, run T11 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,617 cells against about 24,000, and the
block holds 246,316 against 205,000 (design specification, section 10.1).
With 32 entries the rate of eight taps per clock holds while the L1 round
trip is at most 23 cycles. See `runs/s1_s2_rob_depth.rst`.

The open items are listed below.

| Level | Item | Figure | Cause and state |
|---|---|---|---|
| slice | hold margin at FF against run S7 | +4.7 ps in run S9, against +5.5 ps in run S7 (signoff passes at 0) | A scan hop with no cell between the flops. The hold ECO stage (`make slice-eco`, commit `cd37f81`) lifts it to +6.7 ps on run S9's routed slice; no sign-off run has read it yet |
| block | flat hold at FF | +0.9 ps in run T11 (run T9: +3.3 ps), above zero | A top input path (`l2fill_data[88]`), read 6.3 ps worse flat than on the slice views; the cause of the difference was not traced |
| block | release 1.0 | not made | Needs one `make signoff` from an empty build folder at the release commit, `signoff run --release` on both levels and `make handoff` |
| block | `make signoff` from an empty build folder | stopped once at the top's ECO stage, resumed | A missing prerequisite (the final slice views), fixed in commit `06af3eb`; no uninterrupted run has been made since |

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The last run of each level is
kept under `runs/` (`signoff_dcr_slice.txt`, `signoff_dcr_top.txt`).
`runs/signoff.csv` holds the recorded figures of runs S7 and T9, within 2%
of which runs S9 and T11 lie (their record checks pass). CI runs the function checks (lock, design,
bench, coverage, mutants) and the early check of the constraints and taps on
each level. `signoff/pending` lists no item.

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, the rebank check, the nested slice GDS, and the
block's Liberty against flat timing at its ports (`make liberty-check`, the
eleventh, added after run T11). Each script fails on a bad input in
`make check-tests` (29 cases).

## Release 1.0

Release 1.0 is not made yet. It needs one `make signoff` from a clean
checkout with an empty build folder at the release commit, which must hold
the slice's hold ECO stage and the Liberty check, then `signoff run
--release` on each level and `make handoff`. That run takes about three
hours on this machine and was not started in the time left after runs S9
and T11. No `v1.0` tag exists.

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
count: runs S9 and T11 were made with `make signoff THREADS=10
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
