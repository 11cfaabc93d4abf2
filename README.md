# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
closed at 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite.

![routed design, flops coloured by unit: stream input red, gather purple, lanes blue, reduction and rounding green, output brown, registers yellow](runs/route-1.png)

The picture is the routed design of run route-1, with the west edge on the left. The matrix stream enters at the
west. The eight SRAMs of the x store stand in two rows in the middle, and the lanes, reduction and output stage
run to the east.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk setup at SS, func | 833 ps, WNS >= 0 | +13.1 ps, extracted | route-1, 1eaa42b |
| hold at FF | WNS >= 0 | +1.5 ps (func and shift) | route-1, 1eaa42b |
| scan shift at 200 MHz | met | setup +668 ps at SS; 16 chains flushed in simulation | route-1, 1eaa42b |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | bench, 1eaa42b |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | bench, 1eaa42b |
| outline | 3:2, 54% starting utilization | 179.28 x 118.80 um core (1.509), 53.9% at the floorplan | route-1, 1eaa42b |
| size | about 50,000 placed cells | 71,186 placed cells at LANES = 3 | route-1, 1eaa42b |
| routing | M2 to M7 signals, M8 and M9 power | 0 router and 0 DRC markers, LVS clean | route-1, 1eaa42b |
| clock | port registers within 30 ps of the mean | 21.5 ps; skew 53 ps; clock-pin slew 41 ps at TT | route-1, 1eaa42b |
| IR drop | 2.5% per rail | not measured: the power workload fails on the final netlist | route-1 |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 8.4% RVT, 0.6% SLVT before recovery | route-1 |

The design is not signed off. The first whole run of `signoff` (route-1) passed every check except four: gate
simulation on the final netlist, power, IR drop and the run record. The cause of the gate-simulation failure is
not found yet, and the other three follow from it. The recovery ECO is not written yet. Every open item stands in
`signoff/pending` with its figure and reason. The run records are in `runs/`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `spmv_pkg` first |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and cycle model |
| `tests/` | vector generator, generated vectors in `tests/cases/`, flow checks |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | synthesis, floorplan, pins, macros, power grid, placement, scan, clock tree, routing and final stages |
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

This builds the design to GDS (stages are skipped when their inputs' content is unchanged) and runs
`signoff run signoff/loden_spmv.toml` whole. It then runs the project's own checks: the scan shift simulation on
the routed database, the four-state reset simulation, the floorplan check, the clock-tree measurement and the Vt
count.
