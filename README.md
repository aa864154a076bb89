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

![Routed slice of run S5 (left) and the routed block of run T5 (right)](runs/layout.png)

## Status

The full-size RTL, its testbench and protocol models, and the flow to GDS at
both levels exist. **The slice is signed off**: run S5 routed it with no
violation, and its whole sign-off run ends in **SIGNOFF PASS** (27 checks
passed, seven not applicable; `runs/signoff_dcr_slice.txt`). The top level
has been routed, trimmed by an ECO of threshold-flavour swaps, filled and
streamed with the slices merged in (run T5), and is **not signed off**: its
whole sign-off run ends in SIGNOFF OPEN with 24 checks passed, and slack
(hold), routing (one spacing), ir, drc and lvs open
(`runs/signoff_dcr_top.txt`, `runs/t5_top.rst`). Every open item is listed
in `signoff/pending` with its figure, two of them as `tool:` rows.

The slice figures below come from commit `27a3fff` and run S5, the top's
from commit `a0fde42` and run T5. Commit `528ee1b` set the top's stages
to read the routed slice's views from the start, so `make` builds the slice
to GDS before the top's floorplan.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`; none has been made.

The targets and the figures measured so far are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +0.027 ps at SS, hold +6.9 ps at FF (passes); top on the slice views setup +24.9 ps at SS, hold -5.1 ps at FF and -13.1 ps at SS (open); flat setup -63.9 ps at SS, hold -23.3 ps at FF (open) | runs S5, T5, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,053 synthesized and 28,475 routed a slice; 17,539 routed at the top; 245,339 in all | runs S5, T5 |
| SLVT | 25% of cells at most | 0.00% slice, 0.04% top | `make slvt-check-final`, runs S5, T5 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.1% routed | `make floorplan-check`, run S5 |
| Channels | 12 um at most | 11.88 um | channel check, run T5 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T5 |
| IR drop | 0.5% slice, 2.5% top | slice 0.33% (passes); top 2.56% on VDD (open), VSS within its limit | runs S5, T5, `signoff` |
| Power | | 59.5 mW a slice and 482.3 mW for the block on the workload | runs S5, T5, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 27.4 ps apart at SS, column and top registers 40.4 ps at SS and 42.7 ps at FF (open); port registers within 6.3 ps at the top and 12.8 ps in the slice | run T5, `make clock-check-top`, `make clock-check-slice` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S5, T5 |
| Scan | nine block chains, each flushed | 9 chains, 65,900 scan flip-flops, no mismatch | `make scan-flush-top`, run T5 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,475 cells against about 24,000, and the
block holds 245,339 against 205,000. With 32 entries the rate of eight taps
per clock holds while the L1 round trip is at most 23 cycles. See
`runs/s1_s2_rob_depth.rst`.

The open items are listed below. All of them are at the top level or
across the hierarchy.

| Level | Check | Figure | Cause |
|---|---|---|---|
| top | slack | hold -5.1 ps at FF (28 endpoints) and -13.1 ps at SS (14 endpoints), both modes | the trees, balanced on estimated parasitics, move 30 to 70 ps apart once extracted, and the ECO's Vt swaps take back only part of it |
| top | routing | one M3 spacing in the north strip | left by the detailed router after its last 20 iterations; the ECO changes no metal |
| top | ir | 2.56% on VDD against 2.5% | the top's grid and bumps were sized before the analysis counted the slices' power |
| top | lvs | 3,720 n-wells reach no tap, all listed ones inside the slices | `tool:` row: the check traces the slice only to its pins, and the slice's own run passes wells on the same GDS |
| top | drc | 5,722 markers of M4.W.3 inside the slices | `tool:` row: they are the 96 nm M4 supply rails of the kit's macros, which the check takes as black boxes in the slice's own run but judges once the slice is nested in the top |
| top | drc | 36 markers of M5.S.2 at the north pins | pins flush with the die edge since run T4 |
| top | clock balance | slice clock pins 27.4 ps apart, column and top registers 40.4 ps at SS and 42.7 ps at FF, against 20 ps | as for slack |
| both | flat timing | setup -63.9 ps at SS, hold -23.3 ps at FF | the same clock offsets, seen across the hierarchy |

The estimate-to-extraction shifts of the trees were alike in runs T4 and
T5 (`axi_clk` registers -67 to -70 ps at SS, the
slice pins -18 to -53 ps, the `clk` registers +4 to +6 ps), so the next
pass aims the tree stage off by them, or makes the estimate of the long
clock wires agree with extraction, and then needs no large ECO.

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The last run of each level is
kept under `runs/` (`signoff_dcr_slice.txt`, `signoff_dcr_top.txt`) and its
figures in `runs/signoff.csv`. CI runs the function checks (lock, design,
bench, coverage, mutants) and the early check of the constraints and taps on
each level.

Two items stay open for a reason in the command itself, in pending rows
that start with `tool:`. Both lie inside the slices once the slice is nested
in the top. The top's lvs reports 3,720 n-wells without a tap, all of those
listed inside the slices, which the check traces only to their pins. The
top's drc reports 5,722 markers of M4.W.3 on the M4 supply rails of the
kit's memory macros, which the check takes as black boxes in the slice's own
run. The slice's own run stands in for both: it passes wells on the same
slice GDS, and its drc passes on two draws of 36 windows (the second with
`--seed 2`).

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, and the rebank check. Each script fails on a bad
input in `make check-tests`.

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
| OpenSTA (`sta`) | flat timing across the hierarchy |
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
| `make pictures` | the layout picture `runs/layout.png` |
| `make signoff` | both levels to GDS, `signoff` on the slice and then the top, and the project's scripts |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes. A run repeats exactly at the same thread
count: run S5 was made with `make slice-gds THREADS=8` and run T5 with
`make top-gds THREADS=12`.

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
