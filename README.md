# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
built for 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite. The chip places 64 instances, one per pseudo-channel.

This is release 1.2, signed off. Run release-1.2 built it at commit 558dfb3 from an empty build folder, in a
clone with the locked limits beside it, and every `signoff run` of it, with `--record` and with `--release`, on
the closed design and on the recovered one, ended in SIGNOFF PASS, the lock check included; every own check
passed too (`runs/release-1.2.rst`). Release 1.2 recovers dynamic power: the recovered design's standard cells
draw 38.86 mW at TT on the banded workload, against 43.81 mW in release 1.1 and the goal of 39.4 mW, with the
function, the throughput and every other target kept. Release 1.1 (run release-1.1c, commit 343578b) stays
signed off and buildable at its commit. Release 1.0 (run release-1, commit 9c6f1c8) was built and not signed off.

![recovered design of release-1.2, every standard cell coloured by unit](runs/release-1.2.png)

The picture is the recovered design of run release-1.2, west edge on the left, with every standard cell coloured
by the unit it serves and the eight SRAMs in dark grey. The matrix stream enters at the west, the x store stands
in two rows of four SRAMs in the middle, the lanes stand between and below the banks, and the reduction and
output stage run to the east. The AHB pins are on the south edge and the clock, reset and scan pins on the north.

## Targets and results

| target | specification | measured (recovered design unless named) | run, commit |
| --- | --- | --- | --- |
| clk setup at SS, func | 833 ps, WNS >= 0 | +3.3 ps (closed design +4.7 ps) | release-1.2, 558dfb3 |
| hold at FF | WNS >= 0 | +5.3 ps (func and shift); closed design +4.7 ps | release-1.2, 558dfb3 |
| scan shift at 200 MHz, 16 chains | met | setup +631 ps at SS; 8,968 flops flushed in simulation | release-1.2, 558dfb3 |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | release-1.2, 558dfb3 |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | release-1.2, 558dfb3 |
| outline | 3:2, 54% starting utilization, die at most 22,830 um2 | 174.53 x 116.64 um core, die 178.85 x 120.96 um, 21,633 um2 | release-1.2, 558dfb3 |
| size | about 50,000 placed cells | 66,447 placed cells at LANES = 3 | release-1.2, 558dfb3 |
| routing | M2 to M7 signals, M8 and M9 power | 0 router and 0 DRC markers, LVS clean | release-1.2, 558dfb3 |
| electrical | Liberty and SDC limits | met at SS, TT and FF in both modes | release-1.2, 558dfb3 |
| clock | port registers within 30 ps of the mean (plan), 41.65 ps (signoff) | 20.2 ps (signoff 20.3 ps); register skew 50.4 ps; tree pins at most 62.1 ps of slew at SS against 80 ps | release-1.2, 558dfb3 |
| clock gate enables | setup met at SS | worst of 172 gates +18.0 ps closed, +18.1 ps recovered | release-1.2, 558dfb3 |
| hold buffers | reported | 3,327, of them 183 on shift paths and 477 on SRAM pins | release-1.2, 558dfb3 |
| standard-cell power (release 1.2 goal) | at most 39.4 mW at TT, banded workload | 38.86 mW (release 1.1: 43.81 mW) | release-1.2, 558dfb3 |
| power | reported | 73.84 mW at TT on the banded workload, 34.98 mW of it in the SRAMs and 1.09 mW leakage; 4.73 W for 64 instances; random columns 68.87 mW | release-1.2, 558dfb3 |
| IR drop | 2.5% per rail | 1.16%, supplies ideal at the M9 pins | release-1.2, 558dfb3 |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 50.0% RVT, 0.7% SLVT (5.4% RVT before) | release-1.2, 558dfb3 |
| leakage recovery | TT leakage before and after | standard cells 0.0814 to 0.0526 mW; SRAMs 1.031 mW | release-1.2, 558dfb3 |
| Liberty models | within 8 ps of flat timing (specification) | within 4.0 ps and on the safe side, late and early models at SS and FF | release-1.2, 558dfb3 |

## What changed since 1.1

Release 1.2 recovers dynamic power at its causes. `make power-breakdown` split release-1.1c's 78.82 mW by group,
unit and register group (`runs/power-1.1c.rst`): about 2,800 registers were clocked every cycle while holding
their value, and they drew 3.2 mW in their clock pins and about 2 mW more in the tree. The changes, each with
its reason in the specification:

- Clock gates for power in the RTL, in front of the input FIFO entries, the output FIFO's data entries, the x
  write data, the held index beat and the counter snapshot (23 gates, 2,660 registers). They were reviewed
  before their RTL (rows G1 to G3 of the design review), and the bench, mutants, coverage, `make clock-gates`
  (44 gates) and `make reset-x` pass on them. The function, the gather latency and the throughput do not change.
- BUFx6f leaf buffers in place of BUFx12, and the tree builder's dummy loads placed beside their drivers. In
  release-1.1c one such load, `clkload137`, had read 76.1 ps at SS after a repair round rerouted its branch; in
  release-1.2 no tree pin is over 62.1 ps.
- Buffer trees by place for data nets with more than 24 loads (`flow/fanout.tcl`), ahead of the electrical
  repair, which had chained buffers along such nets. On the unpacker's select into the gather slots that chain
  read -50.1 ps once routed in trial-1.2c, and three routed repairs did not close it. The tree nets are named
  apart from their buffers, and the flow stops on any net named like a cell.
- `rst_n`'s one-period bound counts both clock latencies. Without them the path inside the block had the half
  period less the tree's mean insertion delay, and read -23.1 ps at the clock tree stage once the mean moved 23 ps.
- The routed repair reads the extraction before the constraints. Read the other way, the port budgets' register
  was chosen without parasitics, which is why its session read release-1.1c's round 2 5.3 ps better than the
  one-corner session. In release-1.2 the two sessions differed by at most 1.2 ps.
- The GDS is written without dates, and the hand-off `MANIFEST` gives the SPEF's checksum without its `*DATE`
  line too. `make power-random` reports the random-column workload's power beside the banded one.

Against release-1.1c's recovered design, the clock tree fell from 9.81 to 7.39 mW and the register clock pins
from 9.13 to 6.29 mW; the repair and port buffers rose from 5.58 to 6.04 mW and the hold buffers from 0.62 to
0.76 mW (`runs/release-1.2.rst` has the tables by group and by unit). With fewer cells after synthesis (59,673
against 65,615) the floorplan, which is sized from them, gave a die of 21,633 um2 against 22,605 um2.

Seven trial builds led to the release and are recorded in `runs/trial-1.2.rst`.

## What changed from 1.0 to 1.1

Release 1.0 (run release-1, commit 9c6f1c8) was built and documented but not signed off. One clock gate enable
missed setup by 2.2 ps at SS, and the Liberty models read up to 60 ps optimistic against flat timing. Release
1.1 closes both at their causes.

- Clock gates. Each of the 16 slot gates is split in layout into copies that each clock one leaf cluster of at
  most 16 registers, placed among them. A slot gate used to drive its 90 registers through two levels of its own
  tree, so its clock pin sat about 190 ps ahead of the registers that launch its enable. The copies are reached
  later, and the enables gained that time. A gate whose registers still arrive more than 12 ps ahead of the
  ungated ones gets a buffer ahead of its clock pin, which brings the lane and reduction registers, 30 to 45 ps
  early in release-1, to the mean.
- Clock roots. The cells on the clk and hclk port nets stand beside their pins, so the root buffer no longer sits
  behind 62 um of port wire (78.4 ps of slew at SS in release-1, against 80 ps).
- Routed repair. The repair on the routed database now goes in rounds on extracted wires, timed one corner a
  session as signoff times them, and it routes the whole design again after each repair. Release-1's single
  repair read its rerouted nets 9 ps better than the final extraction. The nets that a repair changes are
  estimated on the global route; before commit d134ffa they were timed without wire.
- Scan enable slew. The clock gate copies joined the scan enable tree, whose nets no repair saw while case
  analysis held `scan_en`, and run release-1.1 found 77 SE pins at up to 469 ps of slew against 320 ps. Each
  routed repair round now starts with an electrical repair with `scan_en` free, 20% under the limit, and the
  rounds go on until no slew or capacitance limit is broken.
- Timing sessions. The flow reads the kit's clock gate Liberty without the fall arc's condition, as signoff
  does. With it, shift mode lost the gated registers' clock arrivals, and our reports read hold at the scan
  inputs 6.6 ps away from signoff's. They now agree within 0.01 ps.
- Port hold. The hold repairs ask 10 ps more hold of every port path, so that a port's margin no longer rests on
  its wire (release-1 left +0.05 ps at `scan_in[7]`).
- Liberty models. Each corner has a late and an early model, with the derates in their arcs and the driver's slew
  at the clock pins. `make check-liberty` passes, and a planted optimistic arc fails it.
- Verification. `make clock-gates` checks every clock gate on every bench run, and the bench now catches the
  `drop_next` mutant.

## What passed

Run release-1.2 (`runs/release-1.2.rst`) built the design from an empty build folder in a clean clone of commit
558dfb3, whose parent folder held the locked limits and bench, with the leakage recovery ECO and the hand-off
views, and ran `signoff` whole on both configurations, once with `--record` and once with `--release`. All four
runs ended in SIGNOFF PASS (antenna, rebuilt and levels have nothing to judge there, and frozen on the closed
design): the lock compared against the locked files, slack at every corner and mode, electrical, the die-area
goal, the standard-cell power goal, gatesim, equiv with the split clock gates, crossings, power, IR, DRC, LVS,
29 of 30 mutants caught, coverage of 99.3% of lines and 98.0% of branches, the planted faults and the record
check against `runs/signoff.csv`. Every own check passed: the hand-off build, the scan shift simulation, the
four-state reset simulation, the clock gate monitor on the RTL, and on the recovered database the floorplan
check, the clock-tree measurement with port register skew, the Vt count, the Liberty models against flat timing
and the LEF check.

Release 1.2 was built from the RTL frozen again at commit 5aeb15b, after the freeze was opened once for the
clock gates for power.

## Open and estimated

`signoff/pending` is empty: release 1.2 signed off with no open row.

Open or estimated:

- The routed repair needed three rounds in release-1.2 (93 minutes), where trial-1.2g, from the same routed
  wires, needed one. Round 2's hold repair put a hold buffer behind the `m_axis_tready` input buffer for the
  port's own 10 ps of hold margin, and it broke setup on that path by 13.5 ps; release-1.1c's round 2 failed on
  the same path. The flow's hold repair is asked for no setup margin.
- Hold at FF is +5.3 ps on the recovered design and +4.7 ps on the closed one, against about 9 ps in release
  1.1, on the data pin of bank 1's SRAM from its write data register, which the x write gate now clocks. The
  hold buffers grew from 2,546 to 3,327, 477 of them on SRAM pins (248 in release 1.1). The growth is on paths
  between the registers behind the gates for power and the free registers beside them (`runs/release-1.2.rst`),
  and the gated branches' balancing was not changed to remove it.
- The placement stage takes 12 to 16 minutes. Most of it is the buffer trees on the scan enable net (1,092 of
  the 2,589 tree buffers), which the port buffer takes off its port; each insertion on that net takes about a
  second (the specification's timing closure section).
- The SRAM (fakeram7_256x32) has a typical view only. Its timing at SS and FF (derated by 10%), its leakage and
  its share of the power and IR figures are estimates. Its model charges the clock pin on every edge, enabled or
  not, so a clock gate ahead of each bank would save only on that model's word; it was not built.
- IR drop was computed with ideal supplies at the 16 M9 pin shapes of each rail. The chip's own drop to those
  pins comes on top, and the integration notes give it the remaining 1.34%.
- One mutant survives in signoff's mutation run (29 of 30 caught): `u_counters.snap_data[126]` stuck at 0 (bit
  30 of the stall count), which no bench run reaches. The bench is locked at its release 1.1 content.
- Coverage misses the clear handshake's wait state in `spmv_regs` (CLEAR_WAIT, 5 lines and 4 branches). The
  specification's clocks and resets section shows that no access sequence that keeps to the interface reaches it.
- The Liberty check covers a 5 fF output load. At 40 fF at SS the late model's hclk outputs read up to 1.2 ps
  early on the release-1 views. The integration notes say which arcs.
- The design has 66,447 placed cells, above the planned 50,000, at three lanes, the fewest that the
  specification accepts.
- The ECO's per-cell pass did not run, since its bulk pass reached the target.
- The scan shift fault reads the chain description of the closed design (`build/flow/scan_chains.json`), which
  the ECO keeps as it is.
- Registers that are still clocked every cycle while holding (the gather's `same_bank` and `issue_select_q`,
  `m_axis_tdata`, the counters' totals, the register block's mirrors and the unpacker's end and empty bits) draw
  0.68 mW in their clock pins together. The specification gives the reason for the unpacker's bits and the
  mirrors; the others were not weighed, since the goal was met.
- A rebuild at the same commit and thread count is expected to repeat the GDS's checksum and the SPEF's without
  its date line; two whole builds were not compared. Writing the GDS again from release-1.2's DEF gave the same
  checksum.
- Five earlier starts of release 1.1's first run were stopped early (`runs/release-1.1.rst` lists why), a start
  of release-1.1c's command at commit 79bf133 was lost with its machine, and a start of release 1.2's command at
  commit b47172f stopped with its session in the routed repair.

## Rebuild and hand off

The project needs the machine's OpenROAD, Yosys (with `read_slang` built in), Verilator, Icarus Verilog,
KLayout, Python 3 and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff`
command, which the project configures in `signoff/` and never wraps or copies.

    make ci

This runs the reference model's self-test, checks that `tests/cases/` is what the generator makes, runs the
four-state reset simulation and the clock gate monitor on every bench run, `signoff run signoff/loden_spmv.toml --only lock,design,bench,mutants,coverage`,
the flow through global placement, `signoff run --early` on the placed database and the floorplan check.
`.ci/run` installs what it needs and calls it.

    make signoff SIGNOFF_ARGS=--record

This builds the closed design to GDS in `build/flow` (a stage is skipped when its inputs' content is unchanged)
and the leakage recovery ECO on it in `build/eco`, with its GDS, netlist, SPEF, LEF and Liberty views. It collects
the hand-off views, runs `signoff run` whole on `signoff/loden_spmv.toml` (the closed design) and
`signoff/loden_spmv_eco.toml` (the recovered one, whose `[frozen]` table holds it to the closed design), and then
the project's own checks: the scan shift simulation, the four-state reset simulation, the clock gate monitor,
the floorplan check, the clock-tree measurement, the Vt count, the Liberty models against flat timing and the LEF abstract against the
routed database. An own check that fails counts only where `signoff/pending` lists it. It ends with the power
tables of `make power-breakdown` for the banded and the random-column runs (`build/power`). From an empty build
folder `make signoff` took 3 h 46 min in release-1.2 at NUM_CORES = 7 and JOBS = 6: 66 minutes to the routed
database, 93 minutes in the routed repair's three rounds, about 15 minutes for the final stage, the ECO, the
views and the hand-off, 22 and 17 minutes for the two `signoff run`s, and 13 minutes for the own checks and the
power tables.
A release is `make signoff SIGNOFF_ARGS=--record` followed by `signoff run --release` on each configuration,
each with an `--out` of its own so that the record runs' reports stay, since `signoff` compares a release with
the recorded figures.

    make handoff

This collects the views for chip integration into `build/handoff`: `loden_spmv.gds`, `.lef`, `.v`, `.spef`,
`loden_spmv_func.sdc`, `loden_spmv_shift.sdc`, the late and early Liberty models at SS and FF
(`loden_spmv_SS_late.lib`, `loden_spmv_SS_early.lib` and the same for FF) and the Vt and leakage
report `loden_spmv_vt.rpt`, with a `MANIFEST` of sizes, checksums and the commit. The integration notes
(`doc/integration.rst`) and the release notes (`doc/release.rst` for 1.0, `doc/release-1.1.rst`,
`doc/release-1.2.rst`) say what the views do not.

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
