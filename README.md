# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
closed at 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite.

The layout picture and the sign-off figures will stand here once the design is placed.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| clk period at SS | 833 ps, setup met | not yet placed | |
| hold at FF | met | not yet placed | |
| banded throughput (3 lanes) | 2.4 blocks per cycle | see bench | `make bench` |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | see bench | `make bench` |
| outline | 3:2, 54% starting utilization | not yet placed | |
| IR drop | 2.5% per rail | not yet routed | |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | not yet recovered | |

The design is not signed off. Every open item stands in `signoff/pending` with its figure and reason.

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
`signoff run signoff/loden_spmv.toml --only lock,design,bench,mutants`, the flow through global placement,
`signoff run --early` on the placed database and the floorplan check. `.ci/run` installs what it needs and
calls it.
