release-1.1: the release 1.1 run
================================

This is the run behind release 1.1. It closes the two misses of release-1 at their causes: the setup miss at a
slot clock gate's enable and the Liberty models' accuracy. It does not sign off, because 77 scan enable pins of
the new clock gate copies break their slew limit after routing (below).

How it ran
----------

``make signoff SIGNOFF_ARGS=--record JOBS=7 NUM_CORES=8`` ran once, uninterrupted, in a clean clone of commit
9543479 with ``build`` pointing at an empty folder. Then ``signoff run --release`` ran on both configurations
in the same clone. The sign-off runs were made in a clone that has no original of the locked limits beside
it, so their lock check had nothing to compare and reads not applicable. ``signoff run --only lock`` in the
project's checkout passed at the same commit.

Five earlier starts of the same command were stopped before they reached the routed repair, each when a trial
build showed a fault that its commit carried:

.. list-table::
   :header-rows: 1

   * - commit
     - stopped after
     - fault found in a trial
   * - 2d2e2d9
     - 5 minutes
     - the route of the changed nets stopped on a pin without access point (DRT-1231)
   * - 442aa3e
     - 1 minute
     - ``flow/gate_enables.py`` could not write into ``build/eco/reports``, which does not exist
   * - b42e2c0
     - 39 minutes
     - the route of the changed nets stalled at 829 markers
   * - 1781d33
     - 11 minutes
     - the repair crashed without the incremental global route (signal 11)
   * - 4312dd2
     - 12 minutes
     - the repair of sizes only left -16.7 ps

The trials ran on the release-1 placement with the new tree stage, one of them as a whole ``make signoff`` in a
clone of its own that was resumed at the repair stage after each fix. That clone reached the same routed
database as this run and the same sign-off figures, since the runs repeat exactly at a fixed thread count.

Routed repair
-------------

::

    fix: round 1: setup func SS -24.6 ps, hold func FF -3.6 ps, hold shift FF -3.6 ps
    fix: round 1: fix-repaired: setup at SS, WNS 15.0 ps, TNS 0.0 ps
    fix: round 1: fix: 0 violations left by the router
    fix: round 2: setup func SS -7.0 ps, hold func FF +5.8 ps, hold shift FF +5.8 ps
    fix: round 2: fix-repaired: setup at SS, WNS 15.1 ps, TNS 0.0 ps
    fix: round 2: fix: 0 violations left by the router
    fix: round 3: setup func SS +3.0 ps, hold func FF +5.3 ps, hold shift FF +5.3 ps
    fix: final database from fix2.odb

The routed design first read -24.6 ps on the unpacker's broadcast to the slot value registers, three chained
buffers of 47, 54 and 74 loads that the global route had timed at +5 ps. Each repair round routes the whole
design again. The repair session's figures for the nets that it changes were 22 ps and 12 ps better than the
next extraction, so two rounds were needed. The round timing is that of signoff: round 3's +3.0 ps is signoff's
+2.98 ps.

Sign-off
--------

Each configuration ran once with ``--record`` (``-j 7``, 11 minutes each) and once with ``--release`` (``-j 5``).
The verdicts::

    SIGNOFF FAIL loden_spmv (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL loden_spmv_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loden_spmv (not signed off): 28 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF FAIL loden_spmv_eco (not signed off): 29 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels

The first two lines are the recording runs and the last two the release runs. The closed design's release run
caught its four faults (among them the new inverted test enable) and passed the record check, 21 of 21. The
recovered design's release run caught its five release faults (swapped scan flops, a downsized clock buffer, RVT
cells back to LVT, a LEF pin on the wrong layer and an early Liberty arc made 40 ps optimistic) and also passed
the record check, 21 of 21. ``make signoff`` took 165 minutes and ended with ``make signoff: failed: signoff
signoff_eco``, every own check passing: hand-off, scan shift, reset, clock gate monitor, floorplan, clock tree,
Vt count, Liberty (``check_liberty: pass, every difference within 8 ps and on the safe side``) and LEF.

Slack passes in both designs at every corner and mode. The one failing check is the same in both::

    slew/func/SS 77 pins over; worst u_gather.g_slot[10].slot_gate.gate_3/SE 0.4691 ns (at most 0.32),
    u_gather.g_slot[7].slot_gate.gate_2/SE 0.4685 ns (at most 0.32)

The tree stage connects each clock gate copy's SE pin to the net of the gate that it copies, a branch of the
scan enable tree. The copies added 80 loads spread over the window, on nets that the flow's electrical repair
never sees, since ``scan_en`` is held by case analysis in every repair session. The placement estimate read 222
ps at the worst of these pins and the routed net 469 ps. The fix, committed after this run (0f6166c), frees
``scan_en`` for an electrical repair in each routed repair round, on extracted parasitics and aiming 20% under
the limit, and the rounds go on until no slew or capacitance limit is broken. One round of it without the
margin, on the trial build's routed closed database (the same as this run's), took the misses from 77 to 14 (six
SE pins up to 5 ps over and eight other pins up to 19 ps over), with setup at +9.8 ps and hold at +8.8 ps. The
version with the margin has not been run.

Worst paths
-----------

From signoff's reports, the worst path of each check.

.. list-table::
   :header-rows: 1

   * - design, check
     - slack
     - from, to
   * - closed, setup at SS, func
     - +2.98 ps
     - ``s_axis_tdata[226]`` to ``u_stream_in.capture_beat_q[226]``
   * - closed, hold at FF, func and shift
     - +5.33 ps
     - ``u_xstore.address_q[1][27]`` to the address pin of ``u_xstore.u_bank[7]``'s SRAM
   * - closed, setup at SS, shift
     - +666.2 ps
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]`` (the clk to hclk bound)
   * - recovered, setup at SS, func
     - +3.13 ps
     - ``s_axis_tdata[226]`` to ``u_stream_in.capture_beat_q[226]``
   * - recovered, hold at FF, func and shift
     - +9.59 ps
     - the same SRAM address path
   * - recovered, setup at SS, shift
     - +608.2 ps
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]``

Clock gate enables
------------------

``make gate-enables`` on the closed database at SS, the ten worst of 101 gates and the lane and reduction gates.
Clock arrivals are in ps after the clk edge, and levels count the gates from the launching register::

    gate                                   cell     regs  gate clk launch clk levels  slack  startpoint
    u_gather.g_slot[7].slot_gate.gate_2    ICGx4      14     235.1      361.6     21   12.7  u_unpack.value_beat_q[0]
    u_gather.g_slot[15].slot_gate.gate_1   ICGx4      14     235.9      361.8     21   16.1  u_unpack.value_beat_q[1]
    u_gather.g_slot[15].slot_gate.gate     ICGx4      14     236.1      361.8     21   16.5  u_unpack.value_beat_q[1]
    u_gather.g_slot[0].slot_gate.gate      ICGx4      14     236.1      350.5     15   16.9  u_stream_in.read_pointer_q[0]
    u_gather.g_slot[7].slot_gate.gate      ICGx4      14     236.6      361.6     21   16.9  u_unpack.value_beat_q[0]
    u_gather.g_slot[9].slot_gate.gate      ICGx4      14     235.6      361.8     23   17.5  u_unpack.value_beat_q[1]
    u_gather.g_slot[14].slot_gate.gate_4   ICGx4      14     239.9      363.7     16   18.0  u_gather.valid_q[9]
    u_gather.g_slot[0].slot_gate.gate_1    ICGx4      14     236.0      350.5     15   18.1  u_stream_in.read_pointer_q[0]
    u_gather.g_slot[14].slot_gate.gate_3   ICGx4      14     239.2      363.7     16   18.1  u_gather.valid_q[9]
    u_gather.g_slot[9].slot_gate.gate_1    ICGx4      14     236.3      361.8     23   18.6  u_unpack.value_beat_q[1]
    u_lane[0].lane_unit.gate.gate          ICGx4     656     144.9      360.6      4  106.8  rst_core
    u_y[0].reduce.tree_gate.gate           ICGx4     179     206.5      360.6      5  107.9  rst_core
    u_y[1].reduce.tree_gate.gate           ICGx4     170     209.9      360.6      5  114.0  rst_core
    u_lane[1].lane_unit.gate.gate          ICGx4     656     164.3      360.6      4  159.1  rst_core
    u_lane[2].lane_unit.gate.gate          ICGx4     656     161.3      360.6      4  167.9  rst_core

The same table for release-1's closed database with signoff's SS parasitics, measured afterwards, the worst
five of 21 gates::

    u_gather.g_slot[11].slot_gate.gate     ICGx4      86     174.2      363.4     15   -2.5  u_unpack.value_beat_q[0]
    u_gather.g_slot[15].slot_gate.gate     ICGx4      87     191.0      368.3     14    8.9  u_gather.valid_q[13]
    u_gather.g_slot[7].slot_gate.gate      ICGx4      86     174.3      362.0     14   11.9  _118923_
    u_gather.g_slot[9].slot_gate.gate      ICGx4      90     208.9      363.4     20   14.4  u_unpack.value_beat_q[0]
    u_gather.g_slot[4].slot_gate.gate      ICGx4      90     209.0      363.4     19   14.5  u_unpack.value_beat_q[0]
    u_lane[0].lane_unit.gate.gate          ICGx4     656     121.9      361.7      4   85.6  rst_core

Each slot gate is now six copies of 14 registers, whose clock pins sit 235 to 240 ps after the edge, 30 to 60
ps later than the single gates of release-1. The worst enable has 12.7 ps where release-1 had -2.5 ps. The
lane and reduction gates got delay buffers ahead of their clock pins from the balance step, which moved those
pins 23 to 43 ps later and added about as much to their enables' slack.

Clock tree
----------

The clock-tree measurement on the recovered database with its SPEF (port is the farthest port register from the
mean arrival, midway between early and late)::

    mode   corner clock  sinks insertion min/mean/max   skew  port sink slew  max slew  limit  worst slew pin
    func   SS     clk     8736  326.4  352.3  403.2    76.8  23.3      40.7      64.8   80.0  clkbuf_leaf_9_u_lane[1].lane_unit.gate.gclk/A
    func   SS     hclk     242   91.4   93.9   99.4     7.9   3.0      30.5      30.5   80.0  u_regs.stall_mirror[26]$_DFFE_PP_/CLK
    func   TT     clk     8736  242.0  262.5  305.3    63.3  18.0      32.6      55.9   80.0  clkbuf_1_0__f_clk/A
    func   FF     clk     8736  194.7  211.8  250.4    55.7  15.8      28.7      55.7   80.0  clkbuf_1_0__f_clk/A

Shift mode reads the same, since every register now has its clock arrival in shift mode too. Against release-1:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - release-1
     - release-1.1
   * - port registers from the mean (plan 30 ps)
     - 39.8 ps
     - 23.3 ps
   * - register skew, clk
     - 91.5 ps
     - 76.8 ps
   * - worst tree pin slew (limit 80 ps)
     - 78.4 ps, root buffer input
     - 64.8 ps, a lane leaf buffer
   * - signoff's port skew, signoff's clock skew
     - 39.8 ps, 80.2 ps
     - 23.2 ps, 72.1 ps

Hold buffers
------------

.. list-table:: hold buffers of the routed closed design, counted by ``tests/flow/hold_buffers.py``
   :header-rows: 1

   * - figure
     - release-1
     - release-1.1
   * - on shift paths
     - 34
     - 71
   * - on SRAM input pins
     - 253
     - 248
   * - on other functional paths
     - 2,157
     - 2,248
   * - all, area
     - 2,444, 178.2 um2
     - 2,567, 187.4 um2

We did not break the 123 more down by cause.

Timing sessions against signoff
-------------------------------

``flow/timing.tcl`` on release-1's recovered database with its SPEF, with the clock gate arc read as signoff
reads it, against signoff's figures for that database (ps)::

    mode   corner  setup ours  setup signoff  hold ours  hold signoff
    func   SS        -2.20        -2.20          2.37       2.37
    func   TT       126.20       126.20          3.00       3.00
    func   FF       160.99       160.99          0.05       0.05
    shift  SS       609.25       609.25          2.37       2.37
    shift  TT       686.43       686.42          3.00       3.00
    shift  FF       729.50       729.50          0.05       0.05

Before, the Vt report's sessions read hold in shift mode at 15.6, 11.1 and 6.6 ps at SS, TT and FF. This run's
routed repair ended at +3.0 ps of setup, which signoff read as +2.98 ps.

Liberty models
--------------

``make check-liberty`` passed on the recovered design's views: every port within 8 ps of flat timing and on
the safe side, at SS and FF, with the late model for setup and late arrivals and the early model for hold and
early arrivals. The trial build of the same commit gave the same sign-off figures, all but the simulators'
run times, and the same gate-enable, clock-tree and hold-buffer tables.

What did not pass or was not run
--------------------------------

- electrical, in both designs: 77 SE pins of clock gate copies over their 320 ps slew limit (above).
- The release runs fail on the same check, so release 1.1 is not signed off.
- The fix for the SE slew was tried on the trial build's routed database in one repair round without its margin (77
  misses to 14), not in a run from an empty build folder.
