trial-1.2: the first builds of the power recovery
=================================================

These runs built the clock gates for power, the BUFx6f leaf buffers and, in the last one, the dummy loads beside
their drivers and the repair session's new reading order, each with ``make signoff SIGNOFF_ARGS=--record JOBS=6
NUM_CORES=7`` in a clean clone with an empty build folder and the locked files beside it. Two ran side by side at
a time.

trial-1.2a, commit 8296d6c
--------------------------

Synthesis stopped at its own check::

    Warning: Cell loden_spmv.u_stream_out.data_q is an unmapped internal cell of type $mem_v2.
    Warning: Cell loden_spmv.u_stream_in.fifo_q is an unmapped internal cell of type $mem_v2.
    ERROR: Found 2 problems in 'check -assert'.

With a clock gate per entry, Yosys took the two FIFOs for memories with one write clock per entry, which
``memory_map`` cannot map. signoff's mutation run had met the same cells and built no proof model, so survivors
were not tried for equivalence. Commit 5aeb15b declares both FIFOs as packed arrays, which are plain registers.
The run was started again at 5aeb15b and reached global routing (setup -22.5 ps, hold +6.8 ps, no overflow), where
it was stopped for trial-1.2b, which had everything that it had and the BUFx6f leaves as well.

trial-1.2b, commit 9fedc8d
--------------------------

The RTL's clock gates and the BUFx6f leaves. The synthesized area fell from 10,778 to 10,278 um2 as the hold
multiplexers went, and the tree stage split 128 gate copies off the 44 RTL gates. The figures against
release-1.1c at the same stages:

.. list-table::
   :header-rows: 1

   * - stage
     - release-1.1c
     - trial-1.2b
   * - clock tree: setup at SS, hold at FF
     - +7.3, +10.6 ps
     - -0.3, +9.5 ps
   * - global route: setup, TNS, hold
     - -22.7 ps, -821 ps, +5.8 ps
     - -23.7 ps, -984 ps, -1.5 ps
   * - global route: design area
     - 12,118 um2
     - 11,787 um2
   * - routed repair, rounds 1, 2 and 3
     - -24.6, -1.4, +4.9 ps
     - -26.4, -53.7, -35.1 ps

The routed repair did not converge, and the run was stopped after round 3's reading. Its repair session read
+3.1 ps after round 1 and +6.6 ps after round 2, and the routed design then read -53.7 and -35.1 ps on the same
path, from the unpacker's beat counter to a slot's value register::

    u_unpack.value_beat_q[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)    368.2
    place3477/Y (BUFx5_ASAP7_75t_L)          33 loads                  809.3
    wire9654/Y (BUFx16f_ASAP7_75t_R)                                    929.5
    wire9745/Y (BUFx16f_ASAP7_75t_R)         47 loads, 53.8 fF          963.0
    _078602_/Y (AO32x1_ASAP7_75t_SL)                                   1102.0
    u_gather.g_slot[3].value_q[56]$_DFF_P_/D                           1139.5   slack -35.1

The select that steers a beat's block into the slot registers goes to 47 multiplexer inputs spread over the
window, and each repair added repeaters in series on it (``wire9654`` in round 1, ``wire9745`` in round 2)
rather than splitting its loads by place. The repair's estimate of the new wire was 40 to 60 ps short of the
extraction each time. Release-1.1c met the same path class at round 1 (-24.6 ps) and repaired it in one round.

trial-1.2c, commit c4f8453
--------------------------

Trial-1.2b with the dummy loads put beside their drivers and the repair session reading the extraction before the
constraints (commits 262d4c0 and 3278f18), and with ``signoff/pending`` empty. The tree stage put 235 dummy
loads beside their drivers. Clock tree: setup -0.3 ps, hold +11.9 ps. Global route: setup -22.8 ps, TNS -972 ps,
hold +5.7 ps, no overflow, 11,781 um2. Routed repair::

    fix: round 1: setup func SS -50.1 ps, hold func FF +1.2 ps, hold shift FF +1.2 ps, 143 slew and capacitance misses
    fix: round 1: fix-repaired: setup at SS, WNS -10.6 ps, TNS -10.6 ps
    fix: round 2: setup func SS -5.0 ps, hold func FF +5.1 ps, hold shift FF +5.1 ps, 0 slew and capacitance misses

Round 1 read -50.1 ps on the same path class as trial-1.2b (the slot select after a BUFx10 with 70 loads).
Round 2 read -5.0 ps on ``m_axis_tready`` to ``u_stream_out.count_q[4]``, the path that release-1.1c's round 2
also repaired.

Round 3's repair session read -1.2 ps, and the reading after it failed the stage::

    fix: round 4: setup func SS -4.5 ps, hold func FF +7.3 ps, hold shift FF +7.3 ps, 0 slew and capacitance misses
    fix: FAIL: setup -4.5 ps, hold +7.3 ps, 0 slew and capacitance misses after 3 rounds

The path is the slot select again, from the index beat's empty bit, which the review had named as the unpacker's
least slack, through the same 47-load buffer::

    u_unpack.index_empty_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)       368.6
    place3476/Y (BUFx10_ASAP7_75t_L)         47 loads, 53.5 fF          916.2
    _078755_/Y (AO32x1_ASAP7_75t_L)                                    1076.2
    u_gather.g_slot[3].column_q[7]$_DFF_P_/D                           1113.0
    u_gather.g_slot[3].column_q[7]$_DFF_P_/CLK                          321.3 (next edge 1154.3)   slack -4.5

In round 2 the repair session read -7.1 ps where the one-corner session read -5.0 ps, 2.1 ps worse, where the
release-1.1c databases gave at most 1.1 ps.

The launch and the capture clocks share nothing past the clk port: the unpacker's register comes down the
register tree, behind six delay buffers at the port, and the slot register down the gate tree. So the 5% derates
act on both whole insertion delays, about 34 ps, with no reconvergence credit. On the late view, the seven failing
endpoints all sit behind one gate copy, ``u_gather.g_slot[3].slot_gate.gate_5``, whose registers arrive 7.9 ps
after the mean of the ungated registers (365.3 ps). Across the 96 slot copies the median is 30 ps late on the
routed clock and 16 ps late on the tree stage's placement estimate, so balancing them to the mean would move most
of them earlier. In a timing session on ``fix3.odb`` that shifted every copy to the mean, setup fell to -11.6 ps
and hold at FF to -1.3 ps. One BUFx4f ahead of that one copy's clock pin, legalized and timed on the same SPEF
without a new route, brought setup at SS to +0.6 ps (the ``rst_n`` path), with that copy's capture at +10.4 ps
and its hold at FF from 17.1 to 11.7 ps. The data path holds the rest of the miss: the 47-load select buffer
alone takes 108.6 ps and the wire to the farthest multiplexer 160 ps. Each slot's value and column registers span
80 to 118 um in both release-1.1c and this run, so the select must cross the window whatever the placement.

To see whether more rounds would converge, the routed repair ran on in a scratch folder from ``fix3.odb``. Its
fourth repair reached only -3.1 ps in its own session, and the routed design then read -45.5 ps on the same
select, now through a new repeater (``wire9647``, a BUFx16f with all 47 loads) and 180.7 ps of wire to the farthest
multiplexer. It was stopped there. More rounds of the same repair do not close this path.

trial-1.2d to trial-1.2f: the slot select's fanout and the reset bound
----------------------------------------------------------------------

The slot select of trial-1.2c came out of the electrical repair's buffering for slew and capacitance, which
follows the net's route, so that the first buffer keeps most of the loads and drives the next one. On the round-1
database of trial-1.2c the select's last two buffers were a BUFx10 with 55 loads driving a BUFx10 with 70, over
221 and 154 um of wire with 334 and 381 vias, mostly on M2 to M4. The second buffer's input saw 296 ps of slew
after 97.7 ps of wire delay, and its farthest multiplexer 267 ps after 86.8 ps more. The placement stage, run
again alone on trial-1.2c's global placement, left 678 signal nets with more than 25 pins.

Two ways of splitting such nets were tried on trial-1.2c's global placement (``gplace.odb``) with the placement
stage alone, and then built side by side, each with ``make signoff SIGNOFF_ARGS=--record JOBS=6 NUM_CORES=7`` in
a clean clone with an empty build folder and the locked files beside it:

- A: the repair's own fanout limit, ``set_max_fanout 24`` in the flow's sessions (commit 895b0f6, with an empty
  ``signoff/pending`` in d461575). The electrical repair put 1,170 buffers on 464 nets, in chains: on the slot
  select four buffers of 24 loads stood in series after the select's AND3. Before setup repair the placement read
  -328.7 ps, after it +5.7 ps (+10.5 ps without the limit), for 25 um2 more.
- B: buffer trees by place (``flow/fanout.tcl``, commit cc72bca). Each data net with more than 24 loads has its
  loads cut in halves along the wider side until no group has more than 16, and each group gets a BUFx4f at its
  centre, level by level. 2,589 buffers on 465 nets, 46 nets left over 25 pins (those with a port or a clock pin);
  before setup repair -29.5 ps (as without), after it +12.1 ps, for 240 um2 more.

Both builds (trial-1.2d, A, and trial-1.2e, B) read about -23 ps at the clock tree stage on one path, ``rst_n`` to
the reset synchronizer's first stage (trial-1.2d's clock tree report)::

                          416.5  806.4 v input external delay
         1    1.0   15.8    2.1  808.6 v rst_n (in)
         1    0.9    8.8   18.3  826.9 v input5622/Y (BUFx3_ASAP7_75t_SL)
         1    0.6    9.6    7.5  834.4 ^ _106224_/Y (INVx1_ASAP7_75t_SL)
                     9.6    0.0  834.4 ^ u_reset.stage_q[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                          833.0  833.0   max_delay
                          -21.7  811.3   library setup time
                                 -23.1   slack (VIOLATED)

The bound was a ``set_max_delay`` of one period with ``-ignore_clock_latency``, while the input delay counts from
the register nearest the mean clock arrival. The launch kept that register's insertion delay (389.9 ps) and the
capture lost its own, so the path inside the block had 833 - 416.5 ps less the mean insertion delay. Trial-1.2c's
tree had its mean 23 ps earlier (366.9 ps), which left -0.3 ps at its clock tree stage and about +0.5 ps after its
routed repair. No repair can close it, since the path is a port buffer and an inverter. Trial-1.2d reached -32.0 ps
on it after global route, with every other endpoint repaired, and both builds were stopped. Commit 6985454 (on B)
and 5dbcd3e (on A) count both latencies in the bound, which signoff's ``constrained`` check still requires as a
``set_max_delay`` on an asynchronous input. ``signoff run --only constrained,exceptions,sdc`` passed with it on
trial-1.2c's round-3 database (without the bound at all, ``constrained`` failed: "give an asynchronous one a
set_max_delay").

Both were started again side by side from empty build folders at 03:15: trial-1.2f (A, 5dbcd3e) and trial-1.2g
(B, 6985454).

.. list-table::
   :header-rows: 1

   * - stage
     - trial-1.2c
     - trial-1.2f (A)
     - trial-1.2g (B)
   * - placement: setup, area
     - +10.5 ps (on the same global placement), 11,176 um2
     - +5.7 ps, 11,201 um2
     - +9.9 ps, 11,416 um2
   * - clock tree: setup, hold
     - -0.3, +11.9 ps
     - +0.4, +10.6 ps
     - +1.7, +10.6 ps
   * - global route: setup, TNS, hold
     - -22.8 ps, -972 ps, +5.7 ps
     - -30.1 ps, -2,646 ps, -3.1 ps
     - -24.7 ps, -1,464 ps, -4.6 ps
   * - after its repair: setup, hold
     - -11.1, +8.1 ps
     - +1.2, +8.0 ps
     - +4.4, +8.3 ps
   * - routed, round 1: setup, slew and capacitance misses
     - -50.1 ps, 143
     - -41.6 ps, 297
     - -14.2 ps, 0
   * - routed, round 2: setup, hold
     - -5.0, +5.1 ps
     - -10.8, -0.5 ps
     - +3.6, +3.2 ps (closed)

Trial-1.2f's round 1 missed on the lanes' read multiplexer, behind a BUFx2 of the fanout repair with 24 loads
(172.7 ps of slew), and its round 2 on the slot select again (``u_unpack.value_beat_q[0]`` to
``u_gather.g_slot[3].value_q[59]``, -10.8 ps) and on a hold path in the stream input (-0.5 ps). The repair's
fanout limit leaves the select in a chain of four buffers, so it was stopped there, once trial-1.2g had closed.
Trial-1.2g's round 1 missed on the arbiter's bank compare (``u_gather.same_bank[6]`` to
``u_xstore.address_q[0][26]``, -14.2 ps), which one repair closed; the next section records the rest.

trial-1.2g, commit 6985454
--------------------------

The buffer trees by place and the ``rst_n`` bound, built with ``make signoff SIGNOFF_ARGS=--record JOBS=6
NUM_CORES=7`` in a clean clone with an empty build folder and the locked files beside it, from 03:15. The
routed database was ready after 1 h 27 min and the routed repair took 40 minutes. The placement stage took 934 s,
against 71 s in trial-1.2c, nearly all of it in the tree builder, which looks up each load pin by name in Tcl::

    fix: round 1: setup func SS -14.2 ps, hold func FF +3.1 ps, hold shift FF +3.1 ps, 0 slew and capacitance misses
    fix: round 1: fix-routed: setup at SS, WNS -14.2 ps, TNS -22.3 ps
    fix: round 1: fix-routed: hold at FF, WNS -1.3 ps, TNS -1.3 ps
    fix: round 1: fix-repaired: setup at SS, WNS 15.0 ps, TNS 0.0 ps
    fix: round 1: fix-repaired: hold at FF, WNS 10.1 ps, TNS 0.0 ps
    fix: round 1: fix: 364 nets changed
    fix: round 1: fix: 0 violations left by the router
    fix: round 2: setup func SS +3.6 ps, hold func FF +3.2 ps, hold shift FF +3.2 ps, 0 slew and capacitance misses
    fix: final database from fix1.odb

It is the first build since release-1.1c whose routed repair closed, and the first that closed in one repair. The
worst setup path after it is a slot gate's enable (``u_gather.valid_q[14]`` to
``u_gather.g_slot[15].slot_gate.gate_4``, +3.6 ps) and the worst hold path the data pin of bank 1's SRAM from its
write data register (+3.3 ps), which the x write gate now clocks. The design has 66,411 placed cells and
9,099.2 um2 of cell area (release-1.1c 68,083 and 9,192.7 um2). The leakage recovery moved 30,418 cells to RVT
(51.2% RVT, 0.6% SLVT).

signoff failed on both designs::

    SIGNOFF FAIL loden_spmv (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics; not applicable: frozen, antenna, rebuilt, levels, record

Every failure has one cause. ``flow/fanout.tcl`` named each tree buffer and its output net from the same base,
so 2,583 nets had the names of cells (``fanout6601`` and on). A Verilog netlist cannot hold both, and each check
that reads the netlist in Yosys stopped::

    ERROR: Cannot add cell `\fanout6001' because a signal with the same name was already created

and the parasitics check found those nets without parasitics. The slack check passed (setup +3.6 ps at SS, hold
+3.3 ps at FF, shift setup +686 ps), but on parasitics that miss those nets, so it does not stand as a sign-off
figure. The placement, grid, macros, LVS, DRC, routing, electrical, corners, clocks, constraint, bench,
coverage, mutant (29 of 30, the survivor ``snap_data[126]`` stuck at 0) and fault checks passed on the closed
design. Commit b47172f names the nets ``fanout_net*`` and adds ``check_net_names`` after the trees and before
each netlist is written; on this build's routed database it stops with 2,583 clashes, and the placement stage
with the new names gives the same slack and area as before (+9.9 ps, 11,416 um2, on trial-1.2c's global
placement).

Of the project's own checks, the hand-off, reset, clock gate, floorplan and clock-tree checks passed, and the scan
shift simulation failed on the same names (Icarus: "'fanout8582' has already been declared in this scope"). The
clock-tree measurement on the recovered database with the flow's SPEF, whose clock nets the names do not touch::

    mode   corner clock  sinks insertion min/mean/max   skew  port sink slew  max slew  limit  worst slew pin
    func   SS     clk     8734  359.4  386.3  412.4    53.0  18.1      56.9      62.2   80.0  clkbuf_leaf_36_u_lane[0].lane_unit.gate.gclk/A
    func   SS     hclk     242   88.0   90.3   94.9     6.9   1.9      32.3      32.3   80.0  u_regs.pass_mirror[24]$_DFFE_PP_/CLK
    func   FF     clk     8734  214.9  233.0  253.0    38.2  15.0      32.1      54.4   80.0  delaybuf_50_clk/A

So no tree pin is over 62.2 ps at SS after the repair (release-1.1c: 76.1 ps at ``clkload137/A``), the register
skew is 53.0 ps (67.2 ps) and the port registers are within 18.1 ps of the mean (20.6 ps). The mean insertion
delay is 33 ps longer than release-1.1c's (386.3 against 352.9 ps). ``make gate-enables`` on the closed database
read the worst of 172 gate enables at +3.6 ps (``u_gather.g_slot[15].slot_gate.gate_4``, the design's worst
setup path) and the next at +4.1 ps; release-1.1c's worst was +18.7 ps.

To measure the goal all the same, the 2,583 nets were renamed in a scratch copy of the recovered database, and
``signoff run signoff/loden_spmv_eco.toml --only power`` ran on it (5 minutes). It read 73.80 mW, of it 34.98 mW
in the SRAMs, so the standard cells drew 38.82 mW, under the goal of 39.4 mW and 11.4% under release-1.1c's
43.81 mW. This is a scratch run of one check, not a sign-off. ``make power-breakdown``'s two steps then ran on
that run's activity and TT parasitics (our session reads 73.65 mW, 38.75 mW in the standard cells). Against
release-1.1c's recovered design (``runs/power-1.1c.rst``):

.. list-table:: power at TT on the banded workload (mW), recovered designs
   :header-rows: 1

   * - group
     - release-1.1c
     - trial-1.2g
   * - clock tree
     - 9.81
     - 7.38
   * - register clock pins
     - 9.13
     - 6.29
   * - register data and output
     - 6.30
     - 6.45
   * - combinational logic
     - 12.26
     - 11.81
   * - repair and port buffers (with the tree buffers)
     - 5.58
     - 6.02
   * - hold buffers
     - 0.62
     - 0.75
   * - leakage
     - 1.08
     - 1.08
   * - standard cells, our session
     - 43.74
     - 38.75
   * - standard cells, signoff's power check
     - 43.81
     - 38.82

.. list-table:: by unit, dynamic power of the standard cells (mW), without the SRAMs and leakage
   :header-rows: 1

   * - unit
     - release-1.1c
     - trial-1.2g
   * - stream in
     - 5.11
     - 3.02
   * - unpacker
     - 1.24
     - 1.80
   * - gather
     - 11.45
     - 10.35
   * - x store
     - 1.46
     - 1.52
   * - lanes
     - 13.32
     - 13.01
   * - reduction and rounding
     - 6.77
     - 6.80
   * - stream out
     - 3.17
     - 1.39
   * - counters
     - 0.77
     - 0.46
   * - registers
     - 0.33
     - 0.31
   * - top level
     - 0.06
     - 0.05

The tree and the register clock pins drew 5.3 mW less, from the clock gates for power and the BUFx6f leaves. The
input FIFO's entries are now clocked in 22% of cycles, the output FIFO's data in 1%, the x write data in 3% and the
index beat's columns in 17%. The buffer trees put 0.44 mW back in the buffer group, most of it in the unpacker
(0.38 to 1.04 mW) and the x store (0.20 to 0.68 mW), whose beat and write data fan out to many loads. The
registers still clocked every cycle while they hold (the unpacker's end and empty bits, the counters' totals, the
register block's mirrors, ``same_bank``, ``issue_select_q``, ``m_axis_tdata`` and a few more) draw 0.68 mW in
their clock pins together.

The build at b47172f
--------------------

The same command started at b47172f at 05:53 in a clean clone with an empty build folder. Up to the routed
repair's first reading it gave trial-1.2g's figures exactly:
placement +9.9 ps, clock tree +1.7 and +10.6 ps, global route -24.7 ps (TNS -1,463.6 ps) and -4.6 ps, its repair
+4.4 and +8.3 ps, and::

    fix: round 1: setup func SS -14.2 ps, hold func FF +3.1 ps, hold shift FF +3.1 ps, 0 slew and capacitance misses

It stopped with its session during round 1's repair. The release run, a new start of the same command at
558dfb3, read the same up to there, and then its first repair changed 296 nets where trial-1.2g's changed 364.
The names are the one input that differs, and how they steer the repair was not traced. That run needed three
rounds (the run record release-1.2).

Power
-----

No trial reached the ECO or signoff's full run. To measure the power recovery, signoff's power check ran on
trial-1.2c's round-3 database (``fix3.odb``, the closed design, routed, without fill and without the leakage
recovery) with ``signoff run signoff/loden_spmv.toml --only power -D flow=...``:

.. list-table::
   :header-rows: 1

   * - figure at TT, banded workload
     - release-1.1c closed
     - release-1.1c recovered
     - trial-1.2c round 3, closed
   * - power_mw
     - 79.71
     - 78.82
     - 73.68
   * - power_mw - macro_power_mw (standard cells)
     - 44.70
     - 43.81
     - 38.70
   * - clock_power_mw
     - 9.86
     - 9.82
     - 7.14
   * - sequential_power_mw
     - 15.72
     - 15.44
     - 13.04
   * - combinational_power_mw
     - 19.12
     - 18.56
     - 18.52

The standard cells draw 6.0 mW (13.4%) less than release-1.1c's closed design. In release-1.1c the leakage
recovery took a further 0.9 mW off, so the recovered design is expected near 37.8 mW against the goal of 39.4 mW.
That figure is an estimate until a build reaches the ECO. ``make power-breakdown``'s tables of the same database
(compare the run record Power breakdown of release-1.1c):

========================  =====  =====
group                     mW     share
========================  =====  =====
clock tree                7.13   9.7%
register clock pins       6.36   8.7%
register data and output  6.65   9.0%
combinational logic       12.43  16.9%
repair and port buffers   5.27   7.2%
hold buffers              0.71   1.0%
SRAMs                     33.87  46.1%
leakage                   1.11   1.5%
========================  =====  =====

======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====
unit                    tree  clock pins  reg data  logic  buffers  hold  SRAMs  leakage  total
======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====
stream in               0.53  0.61        0.98      0.12   0.19     0.60  0.00   0.00     3.04
unpacker                0.14  0.11        0.11      0.44   0.91     0.00  0.00   0.00     1.71
gather                  2.46  1.34        1.54      2.58   2.24     0.01  0.00   0.03     10.19
x store                 0.20  0.10        0.14      0.29   0.58     0.07  25.87  1.03     28.28
lanes                   1.73  2.20        2.28      5.99   0.99     0.01  0.00   0.02     13.21
reduction and rounding  1.34  1.48        1.18      2.74   0.19     0.00  0.00   0.01     6.96
stream out              0.43  0.14        0.33      0.24   0.15     0.01  0.00   0.01     1.31
counters                0.20  0.20        0.05      0.01   0.00     0.00  0.00   0.00     0.47
registers               0.11  0.15        0.03      0.00   0.02     0.00  0.00   0.00     0.31
top level               0.01  0.03        0.01      0.01   0.00     0.00  0.00   0.00     0.05
======================  ====  ==========  ========  =====  =======  ====  =====  =======  =====

The input FIFO's clock pins fell from 1.23 to 0.28 mW (its entries are clocked in 22% of cycles) and the output
FIFO's from 1.22 to 0.02 mW. The clock tree fell by 2.7 mW, from the gated leaves and the smaller leaf buffers.
The repair buffers in the unpacker and the x store grew by 0.9 mW, most of it on the slot select above.

What follows
------------

The RTL and the tree changes meet the power goal with about 1.6 mW to spare on this estimate, and the block does
not close timing with them. The next build has to close the unpacker's select into the gather slots with margin.
The figures above point at the select itself, a net with 47 spread loads that the repair extends with serial
repeaters, and at the derates on two clock branches that share no cells. A clock delay on the one gate copy
that fails helped in a timing session, but it was not routed or extracted.
