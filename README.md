# loden-spmv

loden-spmv is a blocked sparse matrix-vector multiply engine for a sparse-solver accelerator. It takes a matrix
in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment from one HBM3E pseudo-channel's read stream,
and returns the exact FP32 sum of every block row, rounded once to nearest even. It is one flat ASAP7 hard macro
built for 1.2 GHz, with eight 256x32 SRAMs holding the 4,096-entry x segment, a 16-entry gather window with an
oldest-first bank arbiter, three multiply lanes and a 93-bit carry-save accumulator for each half of the block
row. Software controls it over AHB-Lite. The chip places 64 instances, one per pseudo-channel.

This is release 1.1, signed off. Run release-1.1c built it at commit 343578b from an empty build folder, and
every `signoff run` of it, with `--record` and with `--release`, on the closed design and on the recovered one,
ended in SIGNOFF PASS; every own check passed too (`runs/release-1.1c.rst`). Two earlier builds of 1.1 did not
sign off: run release-1.1 (commit 9543479) broke the slew limit at 77 scan enable pins of the new clock gate
copies, and run release-1.1b (commit 8b624c0), which repaired them, still failed on the `signoff/pending` row
for that miss. The figures below are those of release-1.1c. Release 1.0 (run release-1, commit 9c6f1c8) was
built and not signed off.

![recovered design of release-1.1c, every standard cell coloured by unit](runs/release-1.1c.png)

The picture is the recovered design of run release-1.1c, west edge on the left, with every standard cell coloured
by the unit it serves and the eight SRAMs in dark grey. The matrix stream enters at the west, the x store stands
in two rows of four SRAMs in the middle, and the lanes, reduction and output stage run to the east. The AHB pins
are on the south edge and the clock, reset and scan pins on the north.

## Targets and results

| target | specification | measured (recovered design unless named) | run, commit |
| --- | --- | --- | --- |
| clk setup at SS, func | 833 ps, WNS >= 0 | +3.1 ps (closed design +4.9 ps) | release-1.1c, 343578b |
| hold at FF | WNS >= 0 | +10.3 ps (func and shift); closed design +9.2 ps | release-1.1c, 343578b |
| scan shift at 200 MHz, 16 chains | met | setup +610 ps at SS; 8,970 flops flushed in simulation | release-1.1c, 343578b |
| banded throughput (3 lanes) | 2.4 blocks per cycle | 2.9994 | release-1.1c, 343578b |
| random-column throughput (3 lanes) | 1.875 blocks per cycle | 2.708 | release-1.1c, 343578b |
| outline | 3:2, 54% starting utilization, die at most 22,830 um2 | 179.28 x 118.80 um core, die 22,605 um2 | release-1.1c, 343578b |
| size | about 50,000 placed cells | 68,083 placed cells at LANES = 3 | release-1.1c, 343578b |
| routing | M2 to M7 signals, M8 and M9 power | 0 router and 0 DRC markers, LVS clean | release-1.1c, 343578b |
| electrical | Liberty and SDC limits | met at SS, TT and FF in both modes (release-1.1: 77 SE pins of clock gate copies at up to 469 ps of slew, against 320 ps) | release-1.1c, 343578b |
| clock | port registers within 30 ps of the mean (plan), 41.65 ps (signoff) | 20.6 ps; register skew 63.1 ps; tree pins at most 76.1 ps of slew at SS against 80 ps | release-1.1c, 343578b |
| clock gate enables | setup met at SS | worst of 101 gates +18.7 ps closed, +19.0 ps recovered (release-1: -2.5 ps) | release-1.1c, 343578b |
| hold buffers | reported | 2,546, of them 71 on shift paths | release-1.1c, 343578b |
| power | reported | 78.82 mW at TT on the banded workload, 1.08 mW of it leakage; 5.04 W for 64 instances | release-1.1c, 343578b |
| IR drop | 2.5% per rail | 1.20%, supplies ideal at the M9 pins | release-1.1c, 343578b |
| Vt mix after recovery | >= 30% RVT, <= 32% SLVT | 48.6% RVT, 0.6% SLVT (4.3% RVT before) | release-1.1c, 343578b |
| leakage recovery | TT leakage before and after | standard cells 0.0760 to 0.0506 mW; SRAMs 1.031 mW | release-1.1c, 343578b |
| Liberty models | within 8 ps of flat timing (specification) | within 8 ps and on the safe side, late and early models at SS and FF | release-1.1c, 343578b |

## Toward release 1.2

The main branch works toward release 1.2, which recovers dynamic power: the recovered design's standard cells
must draw at most 39.4 mW at TT on the banded workload, 10% under release-1.1c's 43.81 mW, with every other
target kept (the `[[goal]]` in `signoff/loden_spmv_eco.toml`). Release 1.2 is not signed off yet. To rebuild the
signed-off release, check out commit 343578b.

`make power-breakdown` split release-1.1c's power by group, unit and register group (`runs/power-1.1c.rst`).
About 2,800 registers were clocked every cycle while holding their value, and they drew 3.2 mW in their clock
pins and about 2 mW more in the tree. The main branch has these changes since 1.1:

- Clock gates for power in the RTL, in front of the input FIFO entries, the output FIFO's data entries, the x
  write data, the held index beat and the counter snapshot (23 gates, 2,660 registers). They were reviewed
  before their RTL (rows G1 to G3 of the design review), and the bench, mutants, coverage, `make clock-gates`
  (44 gates) and `make reset-x` pass on them.
- BUFx6f leaf buffers in place of BUFx12, and the tree builder's dummy loads placed beside their drivers. In
  release-1.1c one such load, `clkload137`, had read 76.1 ps at SS after a repair round rerouted its branch.
- Buffer trees by place for data nets with more than 24 loads (`flow/fanout.tcl`), ahead of the electrical
  repair, which had chained buffers along such nets. On the unpacker's select into the gather slots that chain
  read -50.1 ps once routed in trial-1.2c, and three routed repairs did not close it.
- `rst_n`'s one-period bound counts both clock latencies. Without them the path inside the block had the half
  period less the tree's mean insertion delay, and read -23.1 ps at the clock tree stage once the mean moved 23 ps.
- The routed repair reads the extraction before the constraints. Read the other way, the port budgets' register
  was chosen without parasitics, which is why its session read release-1.1c's round 2 5.3 ps better than the
  one-corner session.
- The GDS is written without dates, and the hand-off `MANIFEST` gives the SPEF's checksum without its `*DATE`
  line. `make power-random` reports the random-column workload's power beside the banded one.

Seven trial builds are recorded in `runs/trial-1.2.rst`. The last, trial-1.2g at commit 6985454, closed timing
after one routed repair (+3.6 ps of setup at SS, +3.2 ps of hold at FF), and signoff passed its slack,
electrical, DRC, LVS, routing, clock, constraint, bench, coverage and mutant checks. It did not sign off: the
fanout trees had given 2,583 nets the names of their buffers, so the netlist held a net and a cell named
`fanout6001`, and signoff's Yosys steps (equivalence, gate simulation, power, IR drop, the RTL, structure and
crossing checks, and the frozen check) stopped on it, and the parasitics check found those nets without
parasitics. Commit b47172f names the nets apart and stops the flow on any net named like a cell. signoff's
power check on a copy of trial-1.2g's recovered database with those nets renamed read 73.80 mW, 38.82 mW of it
in the standard cells, under the 39.4 mW goal; that is an estimate from a scratch run, not a sign-off. The
release build at b47172f was started and had not finished at this commit; up to the routed repair's first reading
it repeated trial-1.2g's figures exactly.

## What changed since 1.0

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

Run release-1.1c (`runs/release-1.1c.rst`) built the design from an empty build folder in a clean clone of
commit 343578b, with the leakage recovery ECO and the hand-off views, and ran `signoff` whole on both
configurations, once with `--record` and once with `--release`. All four runs ended in SIGNOFF PASS (lock,
antenna, rebuilt and levels have nothing to judge there, and frozen on the closed design): slack at every corner
and mode, electrical, the die-area goal, gatesim, equiv with the split clock gates, crossings, power, IR, DRC,
LVS, 29 of 30 mutants caught, coverage of 99.3% of lines and 98.0% of branches, the planted faults and the record
check against `runs/signoff.csv`. `signoff run --only lock` passed in the project's checkout, whose locked files
are those of the release commit. Every own check passed: the hand-off build, the scan shift simulation, the
four-state reset simulation, the clock gate monitor on the RTL, and on the recovered database the floorplan
check, the clock-tree measurement with port register skew, the Vt count, the Liberty models against flat timing
and the LEF check.

Release 1.1 was built from the RTL frozen at commit 8e52131. The freeze was opened once for the clock gates for
power, and the main branch's RTL is frozen again at commit 5aeb15b.

## Open and estimated

Release 1.1 is signed off in run release-1.1c, whose `signoff/pending` was empty. On the main branch
`signoff/pending` is empty too, since no check is known to fail at its commit; but `make signoff` has not yet
been seen to pass there. The last finished build, trial-1.2g (commit 6985454), failed signoff only through the
net names that commit b47172f fixes (above).

Also open or estimated:

- Release 1.2's build at the main branch's flow has not finished. Trial-1.2g's slack (+3.6 ps of setup at SS, +3.3
  ps of hold at FF) was read by signoff on parasitics that miss the 2,583 misnamed nets, and its power (38.82 mW in
  the standard cells) by a scratch run on a renamed copy, so neither is a sign-off figure. Its hold margin at FF
  is a third of release-1.1c's (9.2 ps), on an SRAM data pin whose write data register the x write gate now
  clocks.
- The placement stage takes about 16 minutes with the buffer trees (71 s in trial-1.2c). In a timing session
  the tree builder's 2,589 `insert_buffer` calls took 992 s after the port buffers, where 1,497 calls on the
  same placement without the port buffers took 2 s; why is not known.

- The SRAM (fakeram7_256x32) has a typical view only. Its timing at SS and FF (derated by 10%), its leakage and
  its share of the power and IR figures are estimates.
- IR drop was computed with ideal supplies at the 17 M9 pin shapes of each rail. The chip's own drop to those
  pins comes on top, and the integration notes give it the remaining 1.3%.
- One mutant survives in signoff's mutation run (29 of 30 caught): the inversion of a clock gate's test enable,
  which changes no port. `make clock-gates` catches it with monitors bound to the gates, which signoff's run
  does not use.
- Coverage misses the clear handshake's wait state in `spmv_regs` (CLEAR_WAIT, 5 lines and 4 branches). The
  specification's clocks and resets section shows that no access sequence that keeps to the interface reaches it.
- The Liberty check covers a 5 fF output load. At 40 fF at SS the late model's hclk outputs read up to 1.2 ps
  early on the release-1 views. The integration notes say which arcs.
- The design has 68,083 placed cells, above the planned 50,000, at three lanes, the fewest that the
  specification accepts.
- The ECO's per-cell pass did not run, since its bulk pass reached the target.
- The scan shift fault reads the chain description of the closed design (`build/flow/scan_chains.json`), which
  the ECO keeps as it is.
- The routed repair needed two rounds, each of which routes the whole design again (77 minutes for both in
  release-1.1c). Its repair session, which holds SS and FF together, read the second round's database 5.3 ps
  better than the one-corner session that judges the round did (`runs/release-1.1c.rst`). The cause, the order
  in which the session read the constraints and the extraction, is fixed on the main branch, not in 1.1.
- The worst clock tree pin reads 76.1 ps of slew at SS (`clkload137/A`), 3.9 ps under the 80 ps limit; in
  release-1.1 the worst was 64.8 ps. The pin is a dummy load 35 um from its driver, and the second repair round
  rerouted its branch onto M4 and M5. The main branch places dummy loads beside their drivers.
- On the main branch's RTL, signoff's mutation run leaves one survivor, `u_counters.snap_data[126]` stuck at 0
  (bit 30 of the stall count), which no bench run reaches. The test enable inversion of 1.1's draw is no longer
  drawn.
- Five earlier starts of release 1.1's first run were stopped early (`runs/release-1.1.rst` lists why), and a
  start of release-1.1c's command at commit 79bf133 was lost with its machine.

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
routed database. An own check that fails counts only where `signoff/pending` lists it. On the main branch it
ends with the power tables of `make power-breakdown` for the banded and the random-column runs (`build/power`). From an empty build
folder `make signoff` took 3 h 20 min in release-1.1c at NUM_CORES = 8 and JOBS = 7: 52 minutes to the routed
database, 77 minutes in the routed repair's two rounds, about 25 minutes for the final stage, the ECO, the views
and the hand-off, about 19 minutes for each `signoff run`, and 10 minutes for the own checks.
A release is `make signoff SIGNOFF_ARGS=--record` followed by `signoff run --release` on each configuration,
since `signoff` compares a release with the recorded figures.

    make handoff

This collects the views for chip integration into `build/handoff`: `loden_spmv.gds`, `.lef`, `.v`, `.spef`,
`loden_spmv_func.sdc`, `loden_spmv_shift.sdc`, the late and early Liberty models at SS and FF
(`loden_spmv_SS_late.lib`, `loden_spmv_SS_early.lib` and the same for FF) and the Vt and leakage
report `loden_spmv_vt.rpt`, with a `MANIFEST` of sizes, checksums and the commit. The integration notes
(`doc/integration.rst`) and the release notes (`doc/release.rst` for 1.0, `doc/release-1.1.rst`) say what the
views do not.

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
