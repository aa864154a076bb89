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

![Routed slice of run S5 (left) and the routed block of run T7 (right)](runs/layout.png)

## Status

The full-size RTL, its testbench and protocol models, and the flow to GDS at
both levels exist. **The slice is signed off**: run S5 routed it with no
violation, and its whole sign-off run ends in **SIGNOFF PASS** (27 checks
passed, seven not applicable; `runs/signoff_dcr_slice.txt`). The top level
(run T7) is routed with no violation, trimmed by a timing-guarded ECO of
threshold-flavour swaps, filled and streamed with the slices merged in. Its
whole sign-off run ends in **SIGNOFF OPEN**: every check passes except two
that stand open only on `tool:` rows, lvs (n-wells inside the slices) and
drc (M4.W.3 on the kit macros' rails inside the slices), so the top is
**not signed off** (`runs/signoff_dcr_top.txt`, `runs/t7_top.rst`). Timing
on the slice views is met with setup +6.7 ps and hold +9.0 ps, the drop is
2.08% on VDD and 2.22% on VSS.

Not met against the design specification: the clock balance (the `axi_clk`
registers stand 40 to 47 ps after the slice registers, against 20 ps), and
flat timing across the hierarchy (below). Both are the project's own
checks; they stay open and are listed below.

The slice figures below come from commit `27a3fff` and run S5, the top's
from commit `a181c29` and run T7. Run T6 found that the slice's timing
views had been written without the slice's parasitics (its insertion was
53 ps short at SS), so the top figures of runs T3 to T5 were timed on wrong
views; the views now read the extracted parasitics back.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`; none has been made.

The targets and the figures measured so far are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +0.027 ps at SS, hold +6.9 ps at FF (passes); top on the slice views setup +6.7 ps at SS, hold +9.0 ps at FF (passes); flat setup -21.0 ps at SS, hold -2.5 ps at FF (open) | runs S5, T7, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,053 synthesized and 28,475 routed a slice; 17,368 routed at the top; 245,168 in all | runs S5, T7 |
| SLVT | 25% of cells at most | 0.00% slice, 0.02% top | `make slvt-check-final`, runs S5, T7 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.1% routed | `make floorplan-check`, run S5 |
| Channels | 12 um at most | 11.88 um | channel check on the floorplan of runs T5 to T7 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T7 |
| IR drop | 0.5% slice, 2.5% top | slice 0.33%; top 2.08% on VDD, 2.22% on VSS (both pass) | runs S5, T7, `signoff` |
| Power | | 59.5 mW a slice and 482.4 mW for the block on the workload | runs S5, T7, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 19.1 ps apart at SS and 11.9 ps at FF (pass); `axi_clk` registers 39.8 ps at SS and 47.0 ps at FF after the slice registers, column and top registers spread 53.5 and 52.1 ps (open); port registers within 5.9 ps at the top and 12.8 ps in the slice | run T7, `make clock-check-top`, `make clock-check-slice` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S5, T7 |
| Scan | nine block chains, each flushed | 9 chains, 65,900 scan flip-flops, no mismatch | `make scan-flush-top`, run T7 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,475 cells against about 24,000, and the
block holds 245,168 against 205,000. With 32 entries the rate of eight taps
per clock holds while the L1 round trip is at most 23 cycles. See
`runs/s1_s2_rob_depth.rst`.

The open items are listed below. All of them are at the top level or
across the hierarchy.

| Level | Check | Figure | Cause |
|---|---|---|---|
| top | lvs | 3,720 n-wells reach no tap, all listed ones inside the slices | `tool:` row: the check traces the slice only to its pins, and the slice's own run passes wells on the same GDS |
| top | drc | 5,722 markers of M4.W.3 inside the slices | `tool:` row: they are the 96 nm M4 supply rails of the kit's macros, which the check takes as black boxes in the slice's own run but judges once the slice is nested in the top |
| top | clock balance | `axi_clk` registers 39.8 ps at SS and 47.0 ps at FF after the slice registers; column and top registers spread 53.5 and 52.1 ps, against 20 ps | the three nets of the `axi_clk` return took 36 um detours on M6 each once routed (+9 to +16 ps a hop); the ECO's swaps that would close the gap break setup and are refused |
| both | flat timing | setup -21.0 ps at SS (the views give +7.5 ps), hold -2.5 ps at FF (views +8.5 ps) | the worst paths enter the slices' tap ports (`tap_valid[4]` into `u_slice4`'s tap queue, 488 ps inside the slice); flat, the input delay follows the mean arrival of every `clk` register, slices' registers included (723.9 ps late at SS), while the capturing register's early arrival is 628.5 ps, about 95 ps apart where the view's arc sees the slice as one point; closing it needs margin on the slice's tap-port paths or the port budget |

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
`--seed 2`). Both rows were tried again at signoff 1.6d, with the same
result, and they are the only items open in the top's run T7.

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
count: run S5 was made with `make slice-gds THREADS=8` and run T7 with
`make top-gds THREADS=10`.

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
