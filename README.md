# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
built for 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite. The chip places 64 instances, one per pseudo-channel.

This is release 1.0, built in run release-1 at commit 9c6f1c8. It is not signed off on two items. One setup
endpoint misses by 2.2 ps at SS, so every `signoff run` of release-1 ends in SIGNOFF FAIL on that check alone,
and the Liberty models stand further from flat timing than the specification allows (below).

![recovered design of release-1, every standard cell coloured by unit](runs/release-1.png)

The picture is the recovered design of run release-1, west edge on the left, with every standard cell coloured
by the unit it serves and the eight SRAMs in dark grey. The matrix stream enters at the west, the x store stands
in two rows of four SRAMs in the middle, and the lanes, reduction and output stage run to the east. The AHB pins
are on the south edge and the clock, reset and scan pins on the north.

## Targets and results

| target | specification | measured (recovered design unless named) | run, commit |
| --- | --- | --- | --- |
| clk setup at SS, func | 833 ps, WNS >= 0 | **-2.2 ps**, 1 of 18,297 endpoints (closed design -2.5 ps) | release-1, 9c6f1c8 |
| hold at FF | WNS >= 0 | +0.05 ps (func and shift); closed design +0.8 ps | release-1, 9c6f1c8 |
| scan shift at 200 MHz, 16 chains | met | setup +609 ps at SS; 8,970 flops flushed in simulation | release-1, 9c6f1c8 |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | release-1, 9c6f1c8 |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | release-1, 9c6f1c8 |
| outline | 3:2, 54% starting utilization, die at most 22,830 um2 | 179.28 x 118.80 um core, die 22,605 um2, 53.9% at the floorplan | release-1, 9c6f1c8 |
| size | about 50,000 placed cells | 67,702 placed cells at LANES = 3 | release-1, 9c6f1c8 |
| routing | M2 to M7 signals, M8 and M9 power | 0 router and 0 DRC markers, LVS clean | release-1, 9c6f1c8 |
| clock | port registers within 30 ps of the mean (plan), 41.65 ps (signoff) | **39.8 ps**; register skew 80 ps; tree pins at most 78.4 ps of slew at SS against 80 ps | release-1, 9c6f1c8 |
| hold buffers | reported | 2,444, of them 34 on shift paths (5,715 and 3,551 in clean-1) | release-1, 9c6f1c8 |
| power | reported | 77.86 mW at TT on the banded workload, 1.08 mW of it leakage; 4.98 W for 64 instances | release-1, 9c6f1c8 |
| IR drop | 2.5% per rail | 1.20%, supplies ideal at the M9 pins | release-1, 9c6f1c8 |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 47.8% RVT, 0.6% SLVT (4.1% RVT before) | release-1, 9c6f1c8 |
| leakage recovery | TT leakage before and after | standard cells 0.0751 to 0.0502 mW; SRAMs 1.031 mW | release-1, 9c6f1c8 |
| Liberty models | within 8 ps of flat timing (specification) | **up to 60 ps apart** at SS | release-1, 9c6f1c8 |

## What passed

Run release-1 (`runs/release-1.rst`) rebuilt the design from an empty build folder in this checkout, with the
leakage recovery ECO and the hand-off views, and ran `signoff` whole on both configurations, once with
`--record` and once with `--release`. On both designs every check passed but `slack` (antenna, rebuilt and levels
have nothing to judge), among them the lock, the die-area goal, gatesim, equiv, crossings, power, IR, DRC, LVS,
the electrical check with the 80 ps clock-path limit, 28 of 30 mutants caught, coverage of 99.3% of lines and
98.0% of branches, the planted faults (three in the closed design, four at the recovered design's release) and
the record check. The recovered design's `[frozen]` table held it
to the closed one. Every own check passed on the recovered database except the Liberty check: the scan shift simulation, the four-state reset simulation, the
floorplan check, the clock-tree measurement at every tree pin, the Vt count, the hand-off build and the LEF
check.

RTL freeze is declared at commit 8e52131, the last commit that changed `rtl/`.

## Open and estimated

These stand in `signoff/pending`, so release 1.0 is not signed off on them:

- Setup at SS misses by 2.2 ps (2.5 ps before the ECO) on one endpoint, the enable of gather slot 11's clock
  gate. The gate's clock pin sits 189 ps earlier in the tree than the launching register, and the routed repair
  stage read its rerouted nets 9 ps better than the final extraction did. `runs/release-1.rst` gives the path
  and what to try next.
- The Liberty models are up to 60 ps more optimistic than flat timing of the routed block at SS, against the
  specification's 8 ps, because `write_timing_model` keeps one value per arc under the 5% derates and times the
  clock pins with an ideal edge. Boundary paths must be closed on the netlist and SPEF. The Liberty check has no
  `[[fault]]` entry, because a fault must pass on a clean copy first; it was seen to fail on a damaged copy by
  hand.

Also open or estimated:

- The SRAM (fakeram7_256x32) has a typical view only. Its timing at SS and FF is derated by 10% and is an
  estimate, and so are its leakage (1.03 mW of the 1.08 mW at TT) and its share of the power and IR figures.
- Hold slack at FF is +0.05 ps after recovery, on the path from `scan_in[7]` to the first flop of chain 7, whose
  port has 0 ps of minimum input delay. The block leaves the chip no hold margin there.
- Port registers are within 39.8 ps of the mean clock arrival, inside signoff's limit but over the 30 ps that
  the specification plans. The root buffer's input reads 78.4 ps of slew at SS against the 80 ps limit.
- IR drop was computed with ideal supplies at the 17 M9 pin shapes of each rail. The chip's own drop to those
  pins comes on top, and the integration notes give it the remaining 1.3%.
- In shift mode the clock-tree measurement finds no clock arrival at the 3,610 clk registers behind clock
  gates, because OpenSTA passes no edge through an ICG whose SE is held at 1. Their slews are read, and their
  insertion and skew are left out in that mode. signoff's clocks check reads every clock pin in shift mode.
- Two mutants survive (28 of 30 caught in release-1): the hresetn value of `drop_next` in `spmv_regs` (the interface allows either outcome of
  a clear that hresetn cuts) and the inversion of a clock gate's test enable, which has no effect outside scan.
- Coverage misses the clear handshake's wait state in `spmv_regs` (CLEAR_WAIT, 5 lines and 4 branches). The
  specification's clocks and resets section shows that no access sequence that keeps to the interface reaches it.
- The design has 67,702 placed cells, above the planned 50,000, at three lanes, the fewest that the
  specification accepts.
- The ECO's per-cell pass did not run in the release, since its bulk pass reached the target.
- The scan shift fault reads the chain description of the closed design (`build/flow/scan_chains.json`), which
  the ECO keeps as it is; the ECO writes no copy of its own.
- The first `make signoff` of release-1 stopped in the new routed repair stage (RSZ-0074) and was resumed in the
  same build folder after a fix, and `signoff` refused `--release` together with `--record`, so each
  configuration ran twice. `runs/release-1.rst` says what was rebuilt.

## Rebuild and hand off

The project needs the machine's OpenROAD, Yosys (with `read_slang` built in), Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff`
command, which the project configures in `signoff/` and never wraps or copies.

    make ci

This runs the reference model's self-test, checks that `tests/cases/` is what the generator makes, runs the
four-state reset simulation, `signoff run signoff/loden_spmv.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed database and the floorplan check.
`.ci/run` installs what it needs and calls it.

    make signoff SIGNOFF_ARGS=--record

This builds the closed design to GDS in `build/flow` (a stage is skipped when its inputs' content is unchanged)
and the leakage recovery ECO on it in `build/eco`, with its GDS, netlist, SPEF, LEF and Liberty views. It collects
the hand-off views, runs `signoff run` whole on `signoff/loden_spmv.toml` (the closed design) and
`signoff/loden_spmv_eco.toml` (the recovered one, whose `[frozen]` table holds it to the closed design), and then
the project's own checks: the scan shift simulation, the four-state reset simulation, the floorplan check, the
clock-tree measurement, the Vt count, the Liberty models against flat timing and the LEF abstract against the
routed database. An own check that fails counts only where `signoff/pending` lists it. From an empty build
folder the flow and the own checks took about 90 minutes in release-1, and each `signoff run` 13 to 30 minutes.
A release is `make signoff SIGNOFF_ARGS=--record` followed by `signoff run --release` on each configuration,
since `signoff` compares a release with the recorded figures.

    make handoff

This collects the views for chip integration into `build/handoff`: `loden_spmv.gds`, `.lef`, `.v`, `.spef`,
`loden_spmv_func.sdc`, `loden_spmv_shift.sdc`, `loden_spmv_SS.lib`, `loden_spmv_FF.lib` and the Vt and leakage
report `loden_spmv_vt.rpt`, with a `MANIFEST` of sizes, checksums and the commit. The integration notes
(`doc/integration.rst`) and the release note (`doc/release.rst`) say what the views do not.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `spmv_pkg` first |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and cycle model |
| `tests/` | vector generator, generated vectors in `tests/cases/`, simulations, flow checks and planted faults |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | synthesis, floorplan, pins, macros, power grid, placement, clock tree, scan, routing, routed repair, final stage, leakage recovery ECO, Liberty views and hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, release note and design review (reStructuredText) |
| `runs/` | run table and the record of each run that decided something |
