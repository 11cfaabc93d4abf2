# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
closed at 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite.

![placed layout, flops coloured by unit: stream input red, gather purple, lanes blue, reduction and rounding green, output brown, registers yellow](runs/place-1.png)

The picture is the placed design of run place-1 (west edge on the left): the matrix stream enters at the west,
the eight SRAMs of the x store stand in two rows, and the lanes, reduction and output stage run to the east.

## Targets and results

| target | specification | measured | run, commit |
| --- | --- | --- | --- |
| clk setup at SS | 833 ps, WNS >= 0 | +9.5 ps after placement, ideal clocks | place-1, 24053d1 |
| hold at FF | WNS >= 0 | -14.8 ps before the clock tree and hold repair | place-1, 24053d1 |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | bench, 3eb38d2 |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | bench, 3eb38d2 |
| outline | 3:2, 54% starting utilization | 179.28 x 118.80 um core (1.509), 53.9% | place-1, 24053d1 |
| size | about 50,000 placed cells | 64,484 placed cells at LANES = 3 | place-1, 24053d1 |
| IR drop | 2.5% per rail | not yet routed (an estimate outside sign-off gave 4.1%) | place-1 |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 99.7% LVT before recovery | place-1 |

The design is not signed off: it is placed, not yet routed. Every open item stands in `signoff/pending` with
its figure and reason. The run records are in `runs/`.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file, package `spmv_pkg` first |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and cycle model |
| `tests/` | vector generator, generated vectors in `tests/cases/`, flow checks |
| `constraints/` | SDC by mode (`func`, `shift`), in ps and fF |
| `flow/` | synthesis, floorplan, pins, macros, power grid, scan swap and placement stages |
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
