release-1.1c: the release 1.1 run
=================================

This is the run that signs release 1.1 off. Both designs, the closed one and the recovered one, end in
SIGNOFF PASS with ``--record`` and again with ``--release``, and every own check passes. It is the first
run with the routed repair's global-route estimate of the nets that it changes (commit d134ffa) and with
``signoff/pending`` empty (commit 79bf133).

How it ran
----------

``make signoff SIGNOFF_ARGS=--record JOBS=7 NUM_CORES=8`` ran once, uninterrupted, in a clean clone of commit
343578b with ``build`` pointing at an empty folder. Commit 343578b differs from 79bf133 in documents and in
``doc/integration_tables.py`` only, which the flow does not read. It started at 13:12 and ended at 16:32 with
``exit 0`` (3 h 20 min): 52 minutes to the routed database, 77 minutes in the routed repair's two rounds, and
each ``signoff run`` about 19 minutes. Then ``signoff run --release -j 5`` ran on each configuration in the
same clone, the closed design's as soon as its record run had ended. Nothing was resumed or rebuilt by hand.

The sign-off runs were made in a clone that has no original of the locked limits beside it, so their lock
check had nothing to compare and reads not applicable. ``signoff run --only lock`` passed in the project's
checkout at the commit that records this run, whose locked files are those of 343578b.

A run of the same command in a clone of 79bf133 was lost with its machine during the routed repair. Up to round
2's reading it had given the same figures as this run.

Routed repair
-------------

::

    fix: round 1: setup func SS -24.6 ps, hold func FF -3.6 ps, hold shift FF -3.6 ps, 90 slew and capacitance misses
    fix: round 1: fix-routed: setup at SS, WNS -24.6 ps, TNS -1063.8 ps
    fix: round 1: fix-routed: hold at FF, WNS -15.9 ps, TNS -54.0 ps
    fix: round 1: fix-repaired: setup at SS, WNS -14.8 ps, TNS -162.5 ps
    fix: round 1: fix-repaired: hold at FF, WNS 10.0 ps, TNS 0.0 ps
    fix: round 1: fix: 268 nets changed
    fix: round 1: fix: 0 violations left by the router
    fix: round 2: setup func SS -1.4 ps, hold func FF +5.7 ps, hold shift FF +5.7 ps, 0 slew and capacitance misses
    fix: round 2: fix-routed: setup at SS, WNS 3.9 ps, TNS 0.0 ps
    fix: round 2: fix-routed: hold at FF, WNS 5.7 ps, TNS 0.0 ps
    fix: round 2: fix-repaired: setup at SS, WNS 13.7 ps, TNS 0.0 ps
    fix: round 2: fix-repaired: hold at FF, WNS 10.1 ps, TNS 0.0 ps
    fix: round 2: fix: 201 nets changed
    fix: round 2: fix: 0 violations left by the router
    fix: round 3: setup func SS +4.9 ps, hold func FF +9.2 ps, hold shift FF +9.2 ps, 0 slew and capacitance misses
    fix: final database from fix2.odb

Round 1 read the same -24.6 ps and the same 90 slew and capacitance misses as release-1.1b, whose routed
database came from the same flow inputs. One round of electrical repair cleared all 90, where release-1.1b
needed two. In round 1 the setup repair reached +15.1 ps and the hold repair after it left the session at
-14.8 ps. Round 2 read -1.4 ps on ``m_axis_tready`` to ``u_stream_out.count_q[4]``, where a hold buffer of
round 1 (``hold8548``, 54 ps) sits behind the port's input buffer, and repaired it. Round 3 read +4.9 ps, which
signoff read as +4.92 ps.

The rounds are judged by the one-corner sessions (``round N: setup func SS``). The repair session, which holds
SS and FF together, read the round 2 database at +3.9 ps where the one-corner session read -1.4 ps, a gap of
5.3 ps where the specification allows about 3 ps for it in the repair's 15 ps setup margin. We did not look
into why the gap was larger here; the one-corner figure is the one that matched signoff.

Sign-off
--------

The verdicts, record runs first (``-j 7``) and release runs after (``-j 5``)::

    SIGNOFF PASS loden_spmv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS loden_spmv_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS loden_spmv: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS loden_spmv_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

The closed design's release run caught its four faults and passed the record check, 21 of 21. The recovered
design's release run caught its five release faults (swapped scan flops, a downsized clock buffer, RVT cells
back to LVT, a LEF pin on the wrong layer and an early Liberty arc made optimistic), held the design to the
closed one (``frozen``, 25 of 25), and passed the record check, 21 of 21. The release runs ended at 16:30 and
16:54.

Every own check passed in ``make signoff``: hand-off, scan shift (8,970 flops in 16 chains, no mismatch), reset,
clock gate monitor (21 gates on 11 bench runs), floorplan, clock tree, Vt count, Liberty
(``check_liberty: pass, every difference within 8 ps and on the safe side``) and LEF (453 pins).
``runs/signoff.csv`` holds the figures that the record runs wrote.

Figures
-------

From signoff's reports, in ps unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - setup WNS at SS, func
     - +4.92
     - +3.07
   * - hold WNS at FF, func and shift
     - +9.17
     - +10.34
   * - setup WNS at SS, shift
     - +667.4
     - +609.7
   * - port skew, clock skew (signoff)
     - 20.5, 62.9
     - 20.6, 63.1
   * - placed cells, cell area
     - 68,083, 9,192.7 um2
     - the same
   * - power at TT, of it leakage
     - 79.71 mW, 1.11 mW
     - 78.82 mW, 1.08 mW
   * - IR drop
     - 1.20%
     - 1.20%
   * - Vt mix (cells)
     - 4.3% RVT, 95.1% LVT, 0.6% SLVT
     - 48.6% RVT, 50.8% LVT, 0.6% SLVT
   * - lines, branches, mutants (signoff)
     - 99.3%, 98.0%, 29 of 30
     - the same

Worst paths
-----------

The worst path of each check, from signoff's timing reports. Func and shift share the hold figure at FF, since
the worst hold path in each design is timed alike in both modes.

.. list-table::
   :header-rows: 1

   * - design, check
     - slack
     - from, to
   * - closed, setup at SS, func
     - +4.92 ps
     - ``s_axis_tdata[213]`` to ``u_stream_in.capture_beat_q[213]``
   * - closed, hold at FF, func and shift
     - +9.17 ps
     - ``u_xstore.u_bank[6].sram_bank.write_data[14]`` to the data pin of bank 6's SRAM
   * - closed, setup at SS, shift
     - +667.4 ps
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]`` (the clk to hclk bound)
   * - recovered, setup at SS, func
     - +3.07 ps
     - ``s_axis_tdata[213]`` to ``u_stream_in.capture_beat_q[213]``
   * - recovered, hold at FF, func and shift
     - +10.34 ps
     - ``u_stream_in.capture_beat_q[0]`` to the SI pin of ``u_stream_in.capture_beat_q[11]`` (a scan connection)
   * - recovered, setup at SS, shift
     - +609.7 ps
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]``

Clock gate enables
------------------

``make gate-enables`` on the closed database at SS, the ten worst of 101 gates and the lane and reduction gates.
Clock arrivals are in ps after the clk edge, and levels count the gates from the launching register::

    gate                                   cell     regs  gate clk launch clk levels  slack  startpoint
    u_gather.g_slot[11].slot_gate.gate_5   ICGx4      14     240.6      360.2     17   18.7  u_unpack.value_beat_q[0]
    u_gather.g_slot[15].slot_gate.gate_1   ICGx4      14     235.2      363.9     15   18.9  u_gather.valid_q[13]
    u_gather.g_slot[15].slot_gate.gate     ICGx4      14     235.2      363.9     15   19.2  u_gather.valid_q[13]
    u_gather.g_slot[11].slot_gate.gate_3   ICGx4      14     235.1      360.2     17   19.5  u_unpack.value_beat_q[0]
    u_gather.g_slot[11].slot_gate.gate     ICGx4      14     234.9      360.2     17   21.7  u_unpack.value_beat_q[0]
    u_gather.g_slot[15].slot_gate.gate_3   ICGx4      14     231.3      363.9     15   21.9  u_gather.valid_q[13]
    u_gather.g_slot[14].slot_gate.gate_4   ICGx4      14     237.5      363.1     16   22.5  u_gather.valid_q[9]
    u_gather.g_slot[14].slot_gate.gate_2   ICGx4      14     231.8      363.1     16   22.8  u_gather.valid_q[9]
    u_gather.g_slot[7].slot_gate.gate_2    ICGx4      14     233.8      351.2     16   23.1  u_stream_in.read_pointer_q[0]
    u_gather.g_slot[9].slot_gate.gate      ICGx4      14     234.9      364.0     18   24.1  u_gather.valid_q[6]
    u_lane[0].lane_unit.gate.gate          ICGx4     656     144.9      358.9      4  112.8  rst_core
    u_y[0].reduce.tree_gate.gate           ICGx4     179     206.2      358.9      5  114.7  rst_core
    u_y[1].reduce.tree_gate.gate           ICGx4     170     209.4      358.9      5  119.3  rst_core
    u_lane[1].lane_unit.gate.gate          ICGx4     656     163.8      358.9      4  156.6  rst_core
    u_lane[2].lane_unit.gate.gate          ICGx4     655     160.9      358.9      4  167.7  rst_core

On the recovered database the worst enable is the same gate's, at +19.0 ps. Release-1 had -2.5 ps on
``u_gather.g_slot[11].slot_gate.gate`` and release-1.1 +12.7 ps (``runs/release-1.1.rst`` has both tables).

Clock tree
----------

The clock-tree measurement on the recovered database with its SPEF (port is the farthest port register from the
mean arrival, midway between early and late); shift mode reads the same::

    mode   corner clock  sinks insertion min/mean/max   skew  port sink slew  max slew  limit  worst slew pin
    func   SS     clk     8736  328.6  352.9  395.8    67.2  20.6      39.3      76.1   80.0  clkload137/A
    func   SS     hclk     242   91.7   94.2   99.7     8.0   2.7      30.7      30.7   80.0  u_regs.stall_mirror[26]$_DFFE_PP_/CLK
    func   TT     clk     8736  243.7  263.0  300.4    56.6  15.7      31.2      63.0   80.0  clkload137/A
    func   TT     hclk     242   67.5   70.1   74.4     6.8   2.3      24.2      24.2   80.0  u_regs.stall_mirror[26]$_DFFE_PP_/CLK
    func   FF     clk     8736  196.2  212.2  246.8    50.7  14.6      27.4      59.0   80.0  clkload137/A
    func   FF     hclk     242   54.4   56.9   60.5     6.2   2.3      21.4      21.4   80.0  u_regs.stall_mirror[26]$_DFFE_PP_/CLK

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release-1
     - release-1.1
     - release-1.1c
   * - port registers from the mean (plan 30 ps)
     - 39.8 ps
     - 23.3 ps
     - 20.6 ps
   * - register skew, clk
     - 91.5 ps
     - 76.8 ps
     - 67.2 ps
   * - worst tree pin slew (limit 80 ps)
     - 78.4 ps, root buffer input
     - 64.8 ps, a lane leaf buffer
     - 76.1 ps, ``clkload137/A``
   * - signoff's port skew, signoff's clock skew
     - 39.8 ps, 80.2 ps
     - 23.2 ps, 72.1 ps
     - 20.6 ps, 63.1 ps

The worst tree pin is now ``clkload137/A`` at 76.1 ps, 3.9 ps under the limit. We did not trace which repair
round placed or loaded that cell.

Hold buffers
------------

.. list-table:: hold buffers of the routed closed design, counted by ``tests/flow/hold_buffers.py``
   :header-rows: 1

   * - figure
     - release-1
     - release-1.1
     - release-1.1c
   * - on shift paths
     - 34
     - 71
     - 71
   * - on SRAM input pins
     - 253
     - 248
     - 248
   * - on other functional paths
     - 2,157
     - 2,248
     - 2,227
   * - all, area
     - 2,444, 178.2 um2
     - 2,567, 187.4 um2
     - 2,546, 185.9 um2

Hand-off
--------

``build/handoff/MANIFEST`` of this run, as ``make handoff`` wrote it; a rebuild at the same commit and thread
count is expected to give the same checksums, which was not tried::

    loden_spmv hand-off views

    Collected from build/eco at commit 343578b4b8e17b841c68091ab0581c2dcc78921b.

    file                           bytes  sha256
    loden_spmv.gds              98699552  93fbe5da6aacd523d63bd46a82210c5e20eda9130a33d2868e55d44ab261313e
    loden_spmv.lef                 71722  2f8f70f4ea0328868f1e3ea1ab2823eb77eeeab92796a68cb6459b2348efac30
    loden_spmv.v                12181719  bf53a00830234ff0c83677692c11a211c6ccff59b39676c8545f772c48cd8beb
    loden_spmv.spef            116569480  664771b4f160bc36c3fc60845dd1a66ad8fef5f63d216eff5fbd020b8136645b
    loden_spmv_func.sdc           190715  b9ad0383f382c53e5ea66227063248fac3ad168b8fdbf70ccb06b6a505534ddb
    loden_spmv_shift.sdc          191166  867b1ce76ad353e543ee669be8cbae5e545a766d689b91cf7bc369b8b0048d7e
    loden_spmv_SS_late.lib        301006  44c4cff0228115727adf61943a60a00cf23292741e302854eddd02ade86491bd
    loden_spmv_SS_early.lib       301007  682e9149aae92753cd1af388b8f04e7abb193459392a72df53fc01a17f2d307b
    loden_spmv_FF_late.lib        300151  e141523c39d266994eab9bfbf17971ffc100caeb0ff940ef0aeec0aac249eaa3
    loden_spmv_FF_early.lib       300081  cc5ad9dedbdde8ba824931ba42351f8564bd6fcd51e801d21fcfeafe3bd66334
    loden_spmv_vt.rpt               1783  5941ade65d44ed807b6100be1e158e35e5b8cbdc2de9db936b9fd6f11f12a4ca

What did not pass or was not run
--------------------------------

- Nothing failed. The lock check reads not applicable in the clone (above) and was run in the project's
  checkout instead.
- The repair session's two-corner reading differs from the one-corner reading by 5.3 ps in round 2 (above),
  against the 3 ps that the specification states, and we did not look into why.
- The routed repair needed two rounds, each of which routes the whole design again.
