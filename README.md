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

![Placed slice (left) and the placed block (right)](runs/layout.png)

## Status

This is the trial netlist. The full-size RTL, its testbench and protocol
models, and the flow through placement at both levels exist. The slice has a
first pass of scan stitching, clock tree and global routing (run S3). The
top's clock tree, the routed databases, GDS, hand-off views and the whole
sign-off run do not exist yet, so **the design is not signed off**. The figures below come from commit
`bdf95cd` (RTL, bench and flow) and the runs named in `runs/runs.rst`.

The targets and the figures measured so far are listed below.

| Target | Value | Measured | Source |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | setup slack at placement +62.3 ps slice, +121.0 ps top (ideal clocks, no hold repair yet) | runs S2, T2 |
| Throughput, all hits | 8 taps per clock | 8.000 | bench `tap_rate` |
| Throughput, fetched, R = 23 | 8 taps per clock | 8.000 (7.760 at R = 24) | bench `tap_rate_fetch` |
| Hit latency, cleared or constant | 12 cycles at most | 9 | bench `hit_latency` |
| Rebank | no file names the withdrawn shape; bench latency equals the model's | none found; equal on 56 taps | `make rebank-check`, bench |
| Cells | about 24,000 a slice, 205,000 placed in all | 23,874 synthesized and 26,083 placed a slice; top 12,240 synthesized and 15,009 placed; 223,673 placed in all | runs S2, T2 |
| SLVT | 25% of cells at most | 0.03% slice (9 of 28,385 cells, taps included), 0.0% top | `make slvt-check` on run S2, run T2 |
| Utilization | 53% at the partition floorplan | 52.8% | run S2 |
| Channels | 12 um at most | 10.26 um | channel check, run T2 |
| Outline | about 1:6 | 127.872 x 876.15 um, 1:6.85 | run T2 |
| IR drop | 0.5% slice, 2.5% top | not run | |
| Layers | slice M1-M6, top M1-M7, M8-M9 power | set in the flow and its checks, not routed yet | |

The block misses its planned cell count at the smallest accepted ROB depth
(32 entries): a slice places at 26,083 cells against about 24,000, and the
block at 223,673 against 205,000. With 32 entries the rate of eight taps per
clock holds while the L1 round trip is at most 23 cycles. See
`runs/s1_s2_rob_depth.rst`.

## Sign-off

The project's sign-off is the installed command `signoff` (version 1.6d),
configured in `signoff/` for `dcr_slice` and `dcr_top`. Only a run that ends
in SIGNOFF PASS at every level is signed off. No whole run has been made yet.
CI runs its function checks (lock, design, bench) and its early check of the
constraints and taps on each level.

## Building

The tools below must be installed. All of them are on the project's machine
image.

| Tool | Use |
|---|---|
| `signoff` 1.6d | sign-off |
| OpenROAD with `openroad -python` | floorplan, placement and the rest of the flow |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | testbench |
| Icarus Verilog | four-state check after reset (`make sim-ivl`) |
| rumur | protocol models (`make model`, outside CI) |
| Python 3 | reference model, vectors and checks |

The main targets are listed below.

| Command | Result |
|---|---|
| `make ci` | the CI steps, ending in a line of passed and failed steps (`.ci/run` calls it) |
| `make sim` | every testbench run under `build/sim` |
| `make vectors` | the expected vectors in `tests/cases` from the reference model |
| `make model` | the Murphi protocol models |
| `make slice-place`, `make top-place` | each level through placement under `build/` |
| `make pictures` | the layout picture `runs/layout.png` |
| `make signoff` | the sign-off of the slice, then the top |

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
