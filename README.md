# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
closed at 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite.

![routed design, flops coloured by unit: stream input red, gather purple, lanes blue, reduction and rounding green, output brown, registers yellow](runs/route-2.png)

The picture is the routed design of run route-2, with the west edge on the left. The matrix stream enters at the
west. The eight SRAMs of the x store stand in two rows in the middle, and the lanes, reduction and output stage
run to the east.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk setup at SS, func | 833 ps, WNS >= 0 | +13.1 ps, extracted | route-2, 437e6d5 |
| hold at FF | WNS >= 0 | +1.5 ps (func and shift) | route-2, 437e6d5 |
| scan shift at 200 MHz | met | setup +668 ps at SS; 16 chains flushed in simulation | route-2, 437e6d5 |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | route-2, 437e6d5 |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | route-2, 437e6d5 |
| outline | 3:2, 54% starting utilization | 179.28 x 118.80 um core (1.509), 53.9% at the floorplan | route-2, 437e6d5 |
| size | about 50,000 placed cells | 71,186 placed cells at LANES = 3 | route-2, 437e6d5 |
| routing | M2 to M7 signals, M8 and M9 power | 0 router and 0 DRC markers, LVS clean | route-2, 437e6d5 |
| clock | port registers within 30 ps of the mean | 21.5 ps; skew 53 ps; clock-pin slew 41 ps at TT | route-2, 437e6d5 |
| power | reported | 78.8 mW at TT on the banded workload, 1.11 mW of it leakage | route-2, 437e6d5 |
| IR drop | 2.5% per rail | 1.19%, supplies ideal at the M9 pins | route-2, 437e6d5 |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 51.7% RVT, 0.6% SLVT (8.4% RVT before) | eco-1, db888f0 |
| leakage recovery | TT leakage before and after | standard cells 0.0756 to 0.0497 mW; SRAMs 1.031 mW | eco-1, db888f0 |
| after recovery | no setup or hold violation | setup +12.7 ps at SS, hold +2.5 ps at FF | eco-1, db888f0 |

The design is signed off. One `make signoff` at commit e8d7424, run in a fresh clone with an empty build folder
(run clean-1, 99 minutes), rebuilt the design from RTL to GDS with the recovery ECO and gave SIGNOFF PASS for
the closed design (28 checks) and for the recovered design with its `[frozen]` table (29 checks), and every one
of the project's own checks passed on the recovered database. The lock comparison was not applicable in that
clone. It passed in the earlier whole run at commit 589a076. Nothing stands in `signoff/pending`. The run records
are in `runs/`.

RTL freeze is declared at commit 8e52131, the last commit that changed `rtl/`. Later RTL changes need a reason
from a report, a review or a failing test.

## Known limitations

- The SRAM (fakeram7_256x32) has a typical view only. Its timing at SS and FF is derated by 10% and is an
  estimate, and so are its leakage (1.03 mW of the 1.08 mW at TT) and its share of the power and IR figures.
- Hold slack at FF is small, +2.5 ps after recovery, so the block leaves the chip's timing no hold margin at
  its own registers.
- IR drop was computed with ideal supplies at the 17 M9 pin shapes of each rail. The chip's drop to those pins
  comes on top.
- The Liberty views are written by `make eco-views` and are not judged by `signoff`.
- In shift mode the clock-tree measurement finds no clock arrival at the 3,629 clk registers behind clock
  gates, because OpenSTA passes no edge through an ICG whose SE is held at 1. Their slews are read, and their
  insertion and skew are left out in that mode. signoff's clocks check reads all 8,978 clock pins in shift mode
  as in func.
- Two mutants survive, as `signoff run` reports them: the hresetn value of `drop_next` in `spmv_regs` (the
  interface allows either outcome of a clear that hresetn cuts, so no port test tells them apart) and the
  inversion of a clock gate's test enable, which has no effect outside scan.
- Coverage misses the clear handshake's wait state in `spmv_regs` (CLEAR_WAIT, 5 lines and 4 branches). It is
  entered only when a clear is written while the acknowledge of a clear that hresetn cut is still high, and at
  the minimum hresetn length that acknowledge has fallen before the reset ends.
- The design has 71,186 placed cells, above the planned 50,000, at three lanes, the fewest that the
  specification accepts.
- The ECO's per-cell pass did not run in the signed-off flow, since its bulk pass reached the target. It was run
  once on a copy (runs/eco-1.rst).
- The locked limits file (`signoff/loden_spmv.limits.toml`) holds no outline, so `signoff` does not judge it.
  The project's floorplan check holds the 3:2 outline and the utilization.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `spmv_pkg` first |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and cycle model |
| `tests/` | vector generator, generated vectors in `tests/cases/`, flow checks |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | synthesis, floorplan, pins, macros, power grid, placement, scan, clock tree, routing and final stages, the leakage recovery ECO and the Liberty views |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review (reStructuredText) |
| `runs/` | run table and the record of each run that decided something |

## Tools

The project needs the machine's OpenROAD, Yosys (with `read_slang` built in), Verilator, Python 3 and the ASAP7
platform under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command, which the project
configures in `signoff/` and never wraps or copies.

## Test

    make ci

This runs the reference model's self-test, checks that `tests/cases/` is what the generator makes, runs
`signoff run signoff/loden_spmv.toml --only lock,design,bench,mutants,coverage`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check. `.ci/run` installs what it needs and
calls it.

    make signoff

This builds the closed design to GDS in `build/flow` (stages are skipped when their inputs' content is
unchanged), then the leakage recovery ECO on it in `build/eco` with its GDS, netlist, SPEF, LEF and Liberty views
at SS and FF. It runs `signoff run` whole on both, `signoff/loden_spmv.toml` for the closed design and
`signoff/loden_spmv_eco.toml` for the recovered one, whose `[frozen]` table holds the netlist's connections, the
placement, the clock tree and every wire to the closed design. It then runs the project's own checks on the
recovered database: the scan shift simulation, the four-state reset simulation, the floorplan check, the
clock-tree measurement and the Vt count. `make signoff SIGNOFF_ARGS=--record` also writes the figures to
`runs/signoff.csv`.
