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

![Routed slice of run S7 (left) and the routed block of run T9 (right)](runs/layout.png)

## Status

The full-size RTL, its testbench and protocol models, and the flow to GDS at
both levels exist. The slice is signed off (run S7). The top is not: its
whole sign-off run ends in SIGNOFF OPEN with every check passed but lvs and
drc, which stand open only on rows whose cause lies in the command itself
(below).

The slice (run S7) moves its largest clock buffers out of the rows'
supply pockets in the tree stage, before the route (`runs/s7_slice.rst`).
It is routed with no violation, setup +11.0 ps at SS and hold +5.5 ps at FF,
and its static drop is 0.27% on VSS and 0.29% on VDD against 0.5% (run S6:
0.543% on VSS). Its whole sign-off run ends in **SIGNOFF PASS** with 27
checks passed (`runs/signoff_dcr_slice.txt`).

The top (run T9, `runs/t9_top.rst`) places the slice of run S7. It is
routed with no violation, balanced by a timing-guarded ECO of three
threshold-flavour swaps, filled and streamed with the slices merged in.
Timing on the slice views is met with setup +30.7 ps at SS and hold +7.5 ps
at FF (flow figures), flat timing across the hierarchy with +25.7 ps and
+3.3 ps, and the drop is 2.09% on VDD and 2.22% on VSS against 2.5%. Its
whole sign-off run ends in **SIGNOFF OPEN** (`runs/signoff_dcr_top.txt`):
27 checks pass, levels among them now that the slice passes, and lvs
(n-wells inside the slices) and drc (M4.W.3 on the grid's via enclosures
inside the kit macros of the slices) stand open only on `tool:` rows, for
which the project's `make nested-gds-check` stands in.

The figures below come from runs S7 and T9, remade from synthesis at commit
`1bb3197` (flow inputs of commit `6b8e08f`) in an empty build folder on a
new machine of the project's kind, with the same stage figures as their
first making; the port slacks of the design specification, section 10.7,
come from run S7 too. Run T6 found that the slice's timing views had been
written without the slice's parasitics, so the top figures of runs T3 to T5
were timed on wrong views; the views now read the extracted parasitics back.

RTL freeze is declared at commit `f266eb6`, the last commit that changed
`rtl/`. Later RTL changes need a reason from a report, a review or a failing
test, and are listed in `runs/runs.rst`; none has been made.

The targets and the figures measured so far are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | slice setup +11.0 ps at SS, hold +5.5 ps at FF (flow; +10.6 and +5.5 ps in `signoff`, passes); top on the slice views setup +30.7 ps at SS, hold +7.5 ps at FF (flow; +31.0 and +7.5 ps in `signoff`, passes); flat setup +25.7 ps at SS, hold +3.3 ps at FF (passes) | runs S7, T9, `signoff`, `make flat-timing` |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 40 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 24,053 synthesized and 28,601 routed a slice; 17,387 routed at the top; 246,195 in all | runs S7, T9 |
| SLVT | 25% of cells at most | 0.00% slice, 0.00% top (5 and 19 cells) | `make slvt-check-final`, runs S7, T9 |
| Utilization | 53% at the partition floorplan | 52.8% at the floorplan, 63.2% routed | `make floorplan-check`, run S7 |
| Channels | 12 um at most | 11.88 um | channel check on the floorplan of runs T5 to T9 |
| Outline | about 1:6 | 134.784 x 886.68 um, 1:6.58 | run T9 |
| IR drop | 0.5% slice, 2.5% top | slice 0.27% on VSS, 0.29% on VDD; top 2.09% on VDD, 2.22% on VSS (both pass) | runs S7, T9, `signoff` |
| Power | | 59.6 mW a slice and 482.6 mW for the block on the workload | runs S7, T9, `signoff` |
| Clock balance | top registers and slice registers within 20 ps, port registers within 30 ps of the mean | slice clock pins 14.2 ps apart at SS and 16.2 ps at FF; `axi_clk` registers -3.7 ps at SS and 1.9 ps at FF from the slice registers; column and top registers spread 14.2 and 16.2 ps; port registers within 5.6 ps at the top and 15.0 ps in the slice (all pass) | runs S7, T9, `make clock-check-top`, `make clock-check-slice` |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | slice routed on M2-M6, top on M2-M7 | runs S7, T9 |
| Scan | nine block chains, each flushed | 9 chains, 65,900 scan flip-flops, no mismatch | `make scan-flush-top`, run T9 |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice routes at 28,601 cells against about 24,000, and the
block holds 246,195 against 205,000. With 32 entries the rate of eight taps
per clock holds while the L1 round trip is at most 23 cycles. See
`runs/s1_s2_rob_depth.rst`.

The open items are listed below.

| Level | Check | Figure | Cause |
|---|---|---|---|
| top | lvs | 3,720 n-wells reach no tap, all listed ones inside the slices | `tool:` row: the check traces the slice only to its pins, and the slice's own run passes wells on the same GDS |
| top | drc | 5,722 markers of M4.W.3 inside the slices | `tool:` row: every one is on a 216 x 96 nm M4 enclosure of the slice grid's V4 vias, sized to the kit macros' 96 nm M4 supply pins and lying inside the macros' outlines, which the check takes as black boxes in the slice's own run but judges once the slice is nested in the top |

Nothing that the project itself leaves open remains: run S7 closed the
slice's drop (run S6: 0.543% on VSS), and run T8 closed the clock balance
of the `axi_clk` registers and the flat timing that run T7 left open
(`runs/t8_top.rst`). Run T9 keeps both closed (`runs/t9_top.rst`).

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
top's drc reports 5,722 markers of M4.W.3, every one on the 96 nm tall M4
enclosure of a V4 via array of the slice's grid, inside the outline of one
of the kit's memory macros, where the via lands on the macro's 96 nm M4
supply pin; the check takes those macros as black boxes in the slice's own
run and leaves shapes inside them out there. The slice's own run stands in
for both: it passes wells on the slice GDS, and its drc passes on 36
windows (runs S6 and S7; run S5 passed on two draws, the second with
`--seed 2`). The project's own check `make nested-gds-check` makes that
stand-in hold: it fails unless the top's GDS places the slice eight times
and holds the slice's GDS unchanged (an empty XOR on every layer, the same
texts and subcells; run T9 passes). Both rows were tried again at signoff
1.6d on the GDS of run T9, with the same figures as on run T8's; they are
the only checks of the top's sign-off that stand open.

`make signoff` builds both levels to GDS, runs `signoff` on the slice and then
on the top, and then the project's own scripts for what the command does not
measure: the scan flush of every chain, clock skew and insertion at both
levels, flat timing across the hierarchy, the SLVT share, the floorplan's
utilization and channels, the rebank check, and the nested slice GDS. Each
script fails on a bad input in `make check-tests`.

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
count: runs S7 and T9 were made from an empty build folder with
`make slice-gds slice-views THREADS=10` and then `make top-gds THREADS=10`,
and signed off with `signoff run signoff/dcr_slice.toml -j 4 --record` and
`signoff run signoff/dcr_top.toml -j 10 --record`.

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
