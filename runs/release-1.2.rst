release-1.2: the release 1.2 run
================================

This is the run that signs release 1.2 off. Both designs, the closed one and the recovered one, end in
SIGNOFF PASS with ``--record`` and again with ``--release``, every own check passes, and the recovered design's
standard cells draw 38.86 mW at TT on the banded workload, under the goal of 39.4 mW (release-1.1c: 43.81 mW).
It is the first release run with the locked limits beside its clone, so its lock check compared them.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record JOBS=6 NUM_CORES=7`` ran once, uninterrupted, in a clean clone of commit
558dfb3 with ``build`` pointing at an empty folder and the locked files beside the clone, so that signoff's lock
check compared them. Commit 558dfb3 differs from b47172f in documents only, which the flow does not read. It
started at 08:02 and ended at 11:48 with ``exit 0`` (3 h 46 min): 66 minutes to the routed database, 93 minutes
in the routed repair's three rounds, about 15 minutes for the final stage, the ECO, the views and the hand-off,
22 and 17 minutes for the two ``signoff run``\ s, and 13 minutes for the own checks and the power tables. Then
``signoff run --release -j 5`` ran on each configuration in the same clone, each with its own ``--out``
(``build/release/NAME``), the closed design's as soon as its record run had ended. Nothing was resumed or
rebuilt by hand.

An earlier start of the same command at b47172f, in another clone, stopped with its session during the routed
repair's first round.

Up to the routed repair's first reading the run repeated trial-1.2g (run record trial-1.2) exactly: placement
+9.9 ps at SS, clock tree +1.7 and +10.6 ps, global route -24.7 ps (TNS -1,463.6 ps) and -4.6 ps, its repair
+4.4 and +8.3 ps, and the same 739,020 vias after detailed routing. The placement stage took 755 s.

Routed repair
-------------

::

    fix: round 1: setup func SS -14.2 ps, hold func FF +3.1 ps, hold shift FF +3.1 ps, 0 slew and capacitance misses
    fix: round 1: fix-routed: setup at SS, WNS -14.2 ps, TNS -22.4 ps
    fix: round 1: fix-routed: hold at FF, WNS -1.3 ps, TNS -1.3 ps
    fix: round 1: fix-repaired: setup at SS, WNS 15.0 ps, TNS 0.0 ps
    fix: round 1: fix-repaired: hold at FF, WNS 10.1 ps, TNS 0.0 ps
    fix: round 1: fix: 296 nets changed
    fix: round 1: fix: 0 violations left by the router
    fix: round 2: setup func SS -2.9 ps, hold func FF +3.2 ps, hold shift FF +3.2 ps, 0 slew and capacitance misses
    fix: round 2: fix-routed: setup at SS, WNS -2.9 ps, TNS -13.7 ps
    fix: round 2: fix-routed: hold at FF, WNS 3.2 ps, TNS 0.0 ps
    fix: round 2: fix-repaired: setup at SS, WNS -12.1 ps, TNS -148.9 ps
    fix: round 2: fix-repaired: hold at FF, WNS 10.0 ps, TNS 0.0 ps
    fix: round 2: fix: 122 nets changed
    fix: round 2: fix: 0 violations left by the router
    fix: round 3: setup func SS -13.5 ps, hold func FF +3.2 ps, hold shift FF +3.2 ps, 0 slew and capacitance misses
    fix: round 3: fix-routed: setup at SS, WNS -14.7 ps, TNS -151.5 ps
    fix: round 3: fix-routed: hold at FF, WNS 3.3 ps, TNS 0.0 ps
    fix: round 3: fix-repaired: setup at SS, WNS 4.5 ps, TNS 0.0 ps
    fix: round 3: fix-repaired: hold at FF, WNS 10.0 ps, TNS 0.0 ps
    fix: round 3: fix: 169 nets changed
    fix: round 3: fix: 0 violations left by the router
    fix: round 4: setup func SS +4.7 ps, hold func FF +4.7 ps, hold shift FF +4.7 ps, 0 slew and capacitance misses
    fix: final database from fix3.odb

Round 1 read what trial-1.2g's round 1 read, but its repair changed 296 nets where trial-1.2g's changed 364,
and round 2 then read -2.9 ps where trial-1.2g's read +3.6 ps. The routed databases had the same wires; the one
input that differed is the names of the fanout tree nets (``fanout_net*`` since b47172f). Why the repair chose
differently was not traced.

Round 2's setup repair reached +15.1 ps, and its hold repair then left the session at -12.1 ps. It put a hold
buffer, ``hold12055`` (BUFx2), behind the input buffer of ``m_axis_tready``, for the port's 10 ps of own hold
margin, and the buffer took over both loads of the port net. Round 3 read it at SS with 11.6 fF and 72.8 ps::

    375.0  760.3 v input external delay
     27.2  789.2 v input5621/Y (BUFx3_ASAP7_75t_SL)
     72.8  862.0 v hold12055/Y (BUFx2_ASAP7_75t_R)
    ...
                1141.4   data arrival time at u_stream_out.count_q[4]$_SDFF_PP0_/D
                 -13.5   slack (VIOLATED)

Release-1.1c's round 2 failed on the same path, behind a hold buffer of its round 1. Round 3's repair closed it,
and round 4 read +4.7 ps of setup and of hold. The flow's hold repair is asked for no setup margin
(``repair_timing -hold`` without ``-setup_margin``), so a hold buffer whose delay the repair estimates low can
break setup; that stays open. The two-corner repair session read round 3's database 1.2 ps worse than the
one-corner session, 0.1 ps more than the most that it read on release-1.1c's databases, and the specification
now gives both figures.

Sign-off
--------

The verdicts, record runs first (``-j 6``) and release runs after (``-j 5``)::

    SIGNOFF PASS loden_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS loden_spmv_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS loden_spmv: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS loden_spmv_eco: 31 passed; not applicable: antenna, rebuilt, levels

The lock check passed on every run against the locked files beside the clone (3 of 3 items on the closed
design, 2 of 2 on the recovered one). The closed design's release run caught its four faults and passed the
record check, 21 of 21. The recovered design's release run caught its five release faults, held the design to
the closed one (``frozen``, 25 of 25) and passed the record check, 22 of 22. The release runs ended at 11:40 and
12:05. The recovered design's goals passed, 4 of 4, among them the standard-cell power goal
(``power_mw - macro_power_mw``, at most 39.4 mW) at 38.86 mW. signoff's mutation run left one survivor, ``u_counters.snap_data[126]`` stuck at 0 (29 of
30 caught).

Every own check passed in ``make signoff``: hand-off, scan shift (8,968 flops in 16 chains, no mismatch), reset,
clock gate monitor (44 gates on 11 bench runs), floorplan, clock tree, Vt count, Liberty
(``check_liberty: pass, every difference within 8 ps and on the safe side``; the largest, 4.0 ps, on
``hrdata[20]`` and ``scan_out[15]`` at FF) and LEF (453 pins). ``runs/signoff.csv`` holds the figures that the
record runs wrote.

Figures
-------

From signoff's reports, in ps unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - setup WNS at SS, func
     - +4.74
     - +3.27
   * - hold WNS at FF, func and shift
     - +4.67
     - +5.31
   * - setup WNS at SS, shift
     - +685.1
     - +630.5
   * - port skew, clock skew (signoff)
     - 20.2, 50.4
     - 20.3, 50.4
   * - placed cells, cell area
     - 66,447, 9,102.3 um2
     - the same
   * - die, core
     - 178.85 x 120.96 um (21,633 um2), 174.53 x 116.64 um
     - the same
   * - power at TT, of it in the SRAMs, of it leakage
     - 74.63 mW, 34.98 mW, 1.12 mW
     - 73.84 mW, 34.98 mW, 1.09 mW
   * - standard cells at TT (``power_mw - macro_power_mw``)
     - 39.65 mW
     - 38.86 mW (goal at most 39.4 mW)
   * - IR drop
     - 1.17%
     - 1.16%
   * - Vt mix (cells)
     - 5.4% RVT, 93.9% LVT, 0.7% SLVT
     - 50.0% RVT, 49.3% LVT, 0.7% SLVT
   * - lines, branches, mutants (signoff)
     - 99.3%, 98.0%, 29 of 30
     - the same
   * - throughput, banded and random columns (blocks per cycle)
     - 2.9994, 2.708
     - the same

The floorplan is sized from the cell area after synthesis, and synthesis gave 59,673 cells against release-1.1c's
65,615, so the die is 4.3% smaller than release-1.1c's 183.6 x 123.12 um.

Worst paths
-----------

The worst path of each check, from signoff's timing reports.

.. list-table::
   :header-rows: 1

   * - design, check
     - slack
     - from, to
   * - closed, setup at SS, func
     - +4.74 ps
     - ``s_axis_tdata[204]`` to ``u_stream_in.capture_beat_q[204]``
   * - closed, hold at FF, func and shift
     - +4.67 ps
     - ``u_xstore.u_bank[1].sram_bank.write_data[26]`` to the data pin of bank 1's SRAM
   * - closed, setup at SS, shift
     - +685.1 ps
     - ``snap_data[96]`` to ``u_regs.stall_mirror[0]`` (the clk to hclk bound)
   * - recovered, setup at SS, func
     - +3.27 ps
     - ``s_axis_tdata[204]`` to ``u_stream_in.capture_beat_q[204]``
   * - recovered, hold at FF, func and shift
     - +5.31 ps
     - ``u_xstore.u_bank[1].sram_bank.write_data[26]`` to the data pin of bank 1's SRAM
   * - recovered, setup at SS, shift
     - +630.5 ps
     - ``snap_data[64]`` to ``u_regs.block_mirror[16]``

The worst hold path is the SRAM write data pin that trial-1.2g had at +3.3 ps. The x write gate clocks the write
data registers since release 1.2, and 477 hold buffers sit on SRAM pins, against 248 in release-1.1c; the clock
arrivals on these paths were not compared with release-1.1c's.

Power
-----

``make power-breakdown``'s tables of the recovered database at TT on the banded workload, on signoff's activity
and TT parasitics; our session read 73.70 mW in all and 38.79 mW in the standard cells, where signoff's power
check read 73.84 and 38.86 mW. Release-1.1c's figures are those of the run record Power breakdown of
release-1.1c.

.. list-table:: by group (mW), recovered designs
   :header-rows: 1

   * - group
     - release-1.1c
     - release-1.2
   * - clock tree
     - 9.81
     - 7.39
   * - register clock pins
     - 9.13
     - 6.29
   * - register data and output
     - 6.30
     - 6.46
   * - combinational logic
     - 12.26
     - 11.82
   * - repair and port buffers (with the tree buffers)
     - 5.58
     - 6.04
   * - hold buffers
     - 0.62
     - 0.76
   * - leakage
     - 1.08
     - 1.09
   * - standard cells, our session
     - 43.74
     - 38.79
   * - standard cells, signoff's power check
     - 43.81
     - 38.86
   * - SRAMs, signoff's ``macro_power_mw``
     - 35.01
     - 34.98

.. list-table:: by unit, dynamic power of the standard cells (mW), without the SRAMs and leakage
   :header-rows: 1

   * - unit
     - release-1.1c
     - release-1.2
   * - stream in
     - 5.11
     - 3.03
   * - unpacker
     - 1.24
     - 1.80
   * - gather
     - 11.45
     - 10.37
   * - x store
     - 1.46
     - 1.52
   * - lanes
     - 13.32
     - 13.01
   * - reduction and rounding
     - 6.77
     - 6.81
   * - stream out
     - 3.17
     - 1.40
   * - counters
     - 0.77
     - 0.46
   * - registers
     - 0.33
     - 0.31
   * - top level
     - 0.06
     - 0.05

The tree and the register clock pins draw 5.3 mW less than in release-1.1c, from the clock gates for power and
the BUFx6f leaves: the input FIFO's entries are clocked in 22 to 24% of cycles, the output FIFO's data in 1%, the
x write data in 3%, the index beat's columns in 17% and the counter snapshot in 6%. The repair and port buffer group,
which holds the tree buffers, grew by 0.46 mW, most of it in the unpacker and the x store, whose beat and write
data fan out to many loads. The hold buffers draw 0.76 mW (below). The registers still clocked every cycle while they hold (the
gather's ``same_bank`` and ``issue_select_q``, ``m_axis_tdata``, the counters' totals, the register block's
mirrors, the unpacker's end and empty bits and a few more) draw 0.68 mW in their clock pins together.

``make power-random`` read 68.87 mW on the random-column workload, 33.93 mW of it in the standard cells
(release-1.1c: 73.96 and 38.99 mW). That figure is reported, not judged.

Clock gate enables
------------------

``make gate-enables`` on the closed database at SS, the ten worst of 172 gates and the gates other than the slot
and FIFO entry gates. Clock arrivals are in ps after the clk edge, and levels count the gates from the launching
register::

    gate                                         cell    regs  gate clk launch clk levels   slack  startpoint
    u_gather.g_slot[13].slot_gate.gate           ICGx4     14     254.4      395.8     22    18.0  u_gather.valid_q[8]
    u_gather.g_slot[11].slot_gate.gate_5         ICGx4     14     266.8      383.0     19    19.2  u_stream_in.count_q[2]
    u_gather.g_slot[15].slot_gate.gate_4         ICGx4     14     253.2      386.6     23    21.4  u_unpack.tail_q
    u_gather.g_slot[10].slot_gate.gate           ICGx4     14     254.5      391.0     21    21.9  u_gather.valid_q[2]
    u_gather.g_slot[13].slot_gate.gate_4         ICGx4     14     272.2      395.8     22    24.2  u_gather.valid_q[8]
    u_gather.g_slot[2].slot_gate.gate_3          ICGx4     14     268.3      383.3     17    24.3  u_unpack.value_beat_q[0]
    u_gather.g_slot[4].slot_gate.gate_4          ICGx4     14     272.2      383.3     17    24.6  u_unpack.value_beat_q[0]
    u_gather.g_slot[13].slot_gate.gate_5         ICGx4     14     276.9      395.8     22    24.7  u_gather.valid_q[8]
    u_gather.g_slot[4].slot_gate.gate_5          ICGx4     14     273.0      383.3     17    24.7  u_unpack.value_beat_q[0]
    u_gather.g_slot[6].slot_gate.gate_5          ICGx4     14     267.2      383.3     15    25.1  u_unpack.value_beat_q[0]
    u_lane[0].lane_unit.gate.gate                ICGx4    656     175.2      383.5      4    80.0  rst_core
    u_xstore.write_gate.gate                     ICGx4    262     213.2      398.6      4    87.6  u_unpack.x_count_q[8]
    u_lane[1].lane_unit.gate.gate                ICGx4    657     186.1      383.5      4    87.9  rst_core
    u_lane[2].lane_unit.gate.gate                ICGx4    653     200.9      383.5      4    91.0  rst_core
    u_y[0].reduce.tree_gate.gate                 ICGx4    180     228.8      383.5      4   124.4  rst_core
    u_y[1].reduce.tree_gate.gate                 ICGx4    171     224.9      383.5      4   131.5  rst_core
    u_unpack.index_gate.gate                     ICGx4    206     232.2      389.1      7   179.2  u_stream_in.read_pointer_q[0]
    u_counters.snap_gate.gate                    ICGx4    158     232.9      383.5      2   324.9  rst_core

On the recovered database the worst enable is the same gate's, at +18.1 ps. Release-1.1c's worst was +18.7 ps of
101 gates, and trial-1.2g's +3.6 ps.

Clock tree
----------

The clock-tree measurement on the recovered database with its SPEF (port is the farthest port register from the
mean arrival, midway between early and late); shift mode reads the same::

    mode   corner clock  sinks insertion min/mean/max   skew  port sink slew  max slew  limit  worst slew pin
    func   SS     clk     8734  358.6  384.8  412.8    54.1  20.2      57.8      62.1   80.0  clkbuf_leaf_36_u_lane[0].lane_unit.gate.gclk/A
    func   SS     hclk     242   88.1   91.1   96.1     8.0   2.4      31.7      31.7   80.0  u_regs.pass_mirror[24]$_DFFE_PP_/CLK
    func   TT     clk     8734  265.8  287.1  310.3    44.5  16.9      40.8      53.4   80.0  delaybuf_50_clk/A
    func   TT     hclk     242   64.1   67.0   71.6     7.4   2.3      22.9      22.9   80.0  u_regs.pass_mirror[24]$_DFFE_PP_/CLK
    func   FF     clk     8734  211.8  232.1  253.1    41.3  15.3      32.4      52.5   80.0  delaybuf_50_clk/A
    func   FF     hclk     242   51.1   54.0   58.2     7.1   2.3      18.7      18.7   80.0  u_regs.pass_mirror[24]$_DFFE_PP_/CLK

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release-1.1c
     - trial-1.2g
     - release-1.2
   * - port registers from the mean (plan 30 ps)
     - 20.6 ps
     - 18.1 ps
     - 20.2 ps
   * - register skew, clk
     - 67.2 ps
     - 53.0 ps
     - 54.1 ps
   * - mean insertion delay, clk
     - 352.9 ps
     - 386.3 ps
     - 384.8 ps
   * - worst tree pin slew (limit 80 ps)
     - 76.1 ps, ``clkload137/A``
     - 62.2 ps, a lane leaf buffer
     - 62.1 ps, the same lane leaf buffer
   * - signoff's port skew, signoff's clock skew
     - 20.6 ps, 63.1 ps
     - not read
     - 20.3 ps, 50.4 ps

The worst tree pin stays 17.9 ps under the limit after three repair rounds, against the 10 ps that the tree plan
leaves for routing. The mean insertion delay is 32 ps longer than release-1.1c's. The tree now has BUFx6f leaves and 23 more
gates, and the share of each in the delay was not measured.

Hold buffers
------------

.. list-table:: hold buffers of the routed closed design, counted by ``tests/flow/hold_buffers.py``; power from
   signoff's power check of the recovered design
   :header-rows: 1

   * - figure
     - release-1.1c
     - release-1.2
   * - on shift paths
     - 71
     - 183 (15 uW)
   * - on SRAM input pins
     - 248
     - 477 (33 uW)
   * - on other functional paths
     - 2,227
     - 2,667 (709 uW)
   * - all, area
     - 2,546, 185.9 um2
     - 3,327, 242.6 um2 (757 uW)

The count grew by 781. Grouped by the cell that drives the net that each chain of hold buffers delays (an
ad hoc odb script on both closed databases, not committed), the growth is on nets that registers drive:
``u_stream_in.capture_beat_q`` 0 to 237, ``u_xstore.u_bank[].sram_bank.write_data`` 505 to 616,
``u_stream_out.data_q`` 3 to 58, ``result`` 0 to 41, the counters' three totals 0 to 105, and unnamed logic 321 to
529, while ``s_axis_tdata`` went from 834 to 794. In the RTL the capture register, the totals and the result
register feed the input FIFO entries, the counter snapshot and the output FIFO, which the gates for power now
clock; the output FIFO's entries feed the free ``m_axis_tdata`` register; and the x write gate clocks the write
data into the SRAMs. So the new need sits between the gated branches and the free registers on either side of
them, where the skew between branches falls. The endpoints and their arrivals were not traced one by one, and
the balancing of those branches was not changed for this release.

Hand-off
--------

``build/handoff/MANIFEST`` of this run, as ``make handoff`` wrote it. ``flow/gds.py`` run again on the run's
recovered DEF, 83 minutes after the ECO had written the GDS, gave the same SHA-256 (979c9252...), so the GDS
carries no time. A whole rebuild at the same commit and thread count is expected to repeat every checksum but
the SPEF's, and the SPEF's without its date line; that was not tried::

    loden_spmv hand-off views

    Collected from build/eco at commit 558dfb37dd34834d2b57a8283b2fd6fd8a880bb1.

    file                           bytes  sha256
    loden_spmv.gds              97857158  979c9252a17148d3eed5451d6bf7f298a72fecd40fa2ee0780f82cf55483cc80
    loden_spmv.lef                 71930  649d7219833682d75fee0437c25709b89795bc3a71c3ab6b91a9523d5dd3c70f
    loden_spmv.v                11998118  42c261046251be666d85053c8aa4cfc356770b25f8f8014e151ac7ee3acfac81
    loden_spmv.spef            116460575  d3c9d48440dcfaa4f76cac170c1b39417ca837946d335dfe5566450644f8639a
    loden_spmv_func.sdc           200951  6fa22f75e4ae2b2ec49253ca5b386c2f504e0a54e1e0594a2a8f838b05b9474d
    loden_spmv_shift.sdc          201402  19da51cbe47b3aff91088b4725278abadc3000f738d994ac97645a3d09adc2b4
    loden_spmv_SS_late.lib        301172  c828995ee399476362ca2df6d60c57e80ca30328d9eba2d4a4cb768be814c05d
    loden_spmv_SS_early.lib       301173  7951a81c614bdddd4668927711fb1d91da4702882fe03c053d3f13db37c1a298
    loden_spmv_FF_late.lib        300626  ac0271cf08257a2628659245fab4dcbbe165e3e2a653a853d0a2fb9b59a12c81
    loden_spmv_FF_early.lib       300502  fe0003d46acaf836dd26ca77098f374daf5c7244b5d68c13fd31b3e0b4914f9a
    loden_spmv_vt.rpt               1783  17a1473a83ac772a857a412b8a3920e46df934fb8b942d7d828292a93e4e8365

    loden_spmv.spef carries the time that it was written on line 3 (*DATE), which changes on every rebuild. Without that line its sha256 is c6d39c380bca75ab525de2dc2d5e23ec367abb7b50bd03f63cd54cf358e00386.
    The GDS is written without library and structure dates, so its checksum repeats for the same commit.

What did not pass or was not run
--------------------------------

- Nothing failed.
- The routed repair needed three rounds (above), where trial-1.2g needed one from the same routed wires. Why the
  first repair chose differently was not traced, and the hold repair that broke setup in round 2 is asked for no
  setup margin.
- Hold at FF is +4.67 ps on the closed design and +5.31 ps on the recovered one, about half of release-1.1c's.
- The hold buffers grew from 2,546 to 3,327, on paths between the registers behind the gates for power and the
  free registers beside them (above); the gated branches' balancing was not changed to remove that need.
- The SRAMs' 34.98 mW rests on the kit's typical-only model, which charges the clock pin on every edge; no clock
  gate ahead of the SRAMs was built.
