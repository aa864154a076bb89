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

![Routed slice of run S4 (left) and the routed block of run T3 (right)](runs/layout.png)

## Status

The full-size RTL, its testbench and protocol models, and the flow to GDS at
both levels exist. The slice has been routed, filled and streamed (run S4),
and its whole sign-off run ends in **SIGNOFF OPEN**: 23 checks pass and four
stay open. The top level has been routed with no violation, filled and
streamed with the slices merged in (run T3), and its whole sign-off run ends
in SIGNOFF FAIL with 25 checks passed, drc among them, and hold at TT and FF,
n-well taps, a reset crossing into the slices (since configured) and the
figure record failing. Every miss of both levels is listed in
`signoff/pending` with its figure. Nothing is
signed off. The slice figures below come from commit `ea62407` and run S4,
the top's from commit `02904a7` and run T3. Commit `1b3b12a` changed the
slice floorplan and the route scripts after those runs, so `make` restarts
both levels from the slice floorplan.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`.

The targets and the figures measured so far are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +7.2 ps at SS, hold +1.3 ps at FF (sign-off slack passes); top on the slice views setup +10.3 ps at SS, hold -55.4 ps at FF (open); flat setup -84.3 ps at SS, hold -55.4 ps at FF | runs S4, T3, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 23,865 synthesized and 28,464 routed a slice; 17,578 routed at the top; 245,290 in all | runs S4, T3 |
| SLVT | 25% of cells at most | 0.01% slice, 0.00% top | `make slvt-check-final`, runs S4, T3 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.1% routed | runs S2, S4 |
| Channels | 12 um at most | 11.88 um | channel check, run T3 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T3 |
| IR drop | 0.5% slice, 2.5% top | slice 1.46% (open); top within its limit (ir passes) | runs S4, T3, `signoff` |
| Power | | 59.5 mW a slice on the workload | run S4, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | after extraction 87.4 ps spread at FF, axi_clk 48.0 ps before the slice registers (open; 19.6 ps and 16.8 ps at global route); port registers within 6.1 ps at the top and 19.5 ps in the slice | run T3, `make clock-check-top`, `make clock-check-slice` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S4, T3 |
| Scan | nine block chains, each flushed | 9 chains, 65,924 flip-flops, no mismatch | `make scan-flush-top`, run T3 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,464 cells against about 24,000, and the
block holds 245,290 against 205,000. With 32
entries the rate of eight taps per clock holds while the L1 round trip is at
most 23 cycles. See `runs/s1_s2_rob_depth.rst`.

The open items of both levels are listed below. Their fixes are planned for
the next pass, which starts again at the slice floorplan.

| Level | Check | Figure | Cause |
|---|---|---|---|
| slice | routing | 3 M4 spacings of 48 nm against 72 nm | tag macros abutted in their stack (the floorplan now leaves 96 nm, not run yet) |
| slice | ir | 1.46% against 0.5% | sparse M5 straps over the tag macros |
| slice | electrical | 8 scan-enable pins at 328 ps against 320 ps | repair on estimated parasitics with a 10% margin |
| slice | rtl | 429 of 7,837 next states not proved | the ROB's state registers find no partner between RTL and netlist |
| top | slack | hold -55.4 ps at FF, 341 endpoints | after extraction axi_clk arrives 87 ps before clk, and the delay chains are not trimmed again |
| top | lvs | 3,712 n-wells reach no tap | not yet traced |
| top | levels | the slice's run is OPEN | the slice items above (not applicable in run T3, whose slice entry had no GDS) |
| top | record | no row for the top in `runs/signoff.csv` | run T3 was not made with `--record` |
| both | flat timing | setup -84.3 ps at SS, hold -55.4 ps at FF | the same clock offsets, seen across the hierarchy |

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. The last run of each level is
kept under `runs/` (`signoff_dcr_slice.txt`, `signoff_dcr_top.txt`) and its
figures in `runs/signoff.csv`. CI runs the function checks (lock, design,
bench, coverage, mutants) and the early check of the constraints and taps on
each level.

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
| `make signoff-scripts` | the project's own sign-off scripts on the final databases |
| `make pictures` | the layout picture `runs/layout.png` |
| `make signoff` | both levels to GDS, `signoff` on the slice and then the top, and the project's scripts |

`build/` may be a link to a folder elsewhere. Every stage is redone when the
content of its inputs changes.

## Documents

- `doc/spec.rst`, the design specification: partitions, pipeline, memories,
  clocks, resets, floorplan, power and the derived sizes.
- `doc/interface.rst`, the interface specification: ports, formats,
  registers, latency and where requests meet.
- `doc/integration.rst`, the integration notes and the rebanked memory map.
- `doc/design_review.rst`, the faults found in the plan and their fixes.
- `doc/protocol_models.rst`, the protocol models and their findings.
- `runs/`, the run table and the records of the runs that decided something.
