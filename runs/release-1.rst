release-1: the closing run and release 1.0
===========================================

This is the run behind release 1.0 and the closing run of the closure work (runs tree-1 and place-1 give the
causes). It was made in the project's own checkout, with ``build`` pointing at an empty folder, NUM_CORES = 8.

How it ran
----------

``make signoff NUM_CORES=8 JOBS=10 SIGNOFF_ARGS="--release --record"`` was started at commit bca901f on an empty
build folder. It stopped after 70 minutes in the new routed repair stage::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_gather.request_q\[11\]$_SDFF_PP0_/QN'
    and net '_004611_' at grid (39615, 105165): found route to 1 pins, expected 3

At the raised setup margin the repair rebuffered a routed net, and this session holds no global route for it. The
stage's setup repair now only resizes, swaps pins and clones (commit 9c6f1c8), and ``make signoff`` was started
again in the same build folder. Synthesis through detailed routing were kept, since their inputs' content had
not changed, and the repair stage, the final stage, the ECO, the views and the hand-off were built again. Every
stage up to detailed routing gave the same databases as tree-1 (the synthesized netlist and floorplan were
compared by checksum), since the runs repeat exactly at a fixed thread count.

``signoff`` then refused both configurations::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so each configuration was run once with ``--record`` and then once with ``--release``. The project's own checks
ran from the same ``make signoff`` on the recovered database.

Routed repair
-------------

::

    fix-routed: setup at SS, WNS -10.0 ps, TNS -33.1 ps
    fix-routed: hold at FF, WNS -1.4 ps, TNS -1.4 ps
    fix-repaired: setup at SS, WNS 6.8 ps, TNS 0.0 ps
    fix-repaired: hold at FF, WNS 8.0 ps, TNS 0.0 ps
    fix: 87 nets to route again
    fix: 0 violations left by the router

The repair session estimates the nets that it changes, and those read 9 ps better there than in the final
extraction. One endpoint is left at -2.5 ps at SS (below).

Sign-off
--------

Each configuration was run whole once with ``--record`` (``-j 7``, 13 and 14 minutes) and once with
``--release``. The verdicts::

    SIGNOFF FAIL loden_spmv (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL loden_spmv_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL loden_spmv (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL loden_spmv_eco (not signed off): 30 passed; failed: slack; not applicable: antenna, rebuilt, levels

The first two lines are the recording runs and the last two the release runs. The one item that fails is the
same in both designs::

    setup/func/SS: -0.0025 ns (at least 0), u_unpack.value_beat_q[0]$_SDFFE_PP0P_/QN to
    u_gather.g_slot[11].slot_gate.gate/ENA; 1 of 18297 endpoints miss, by 0.0025 ns in all

(-2.2 ps after the recovery ECO). Every other check passed, among them the lock, the die-area goal (22,605 um2
against at most 22,830), gatesim, equiv, crossings, electrical with the new 80 ps clock-path limit, DRC, LVS and
the planted faults: three of three in the closed design and, in the recovered design's release run, four of four
(two swapped scan flops, a downsized clock buffer, the RVT cells put back to LVT and a LEF pin on the wrong
layer), each caught by its own check with the line it names. The release runs also passed the record check
(21 of 21 figures each within 2% of ``runs/signoff.csv``).

.. list-table:: main figures (signoff report.json, func mode unless named)
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - setup WNS at SS
     - -2.5 ps
     - -2.2 ps
   * - hold WNS at FF
     - +0.8 ps
     - +0.05 ps
   * - setup WNS at SS, shift
     - +667.0 ps
     - +609.3 ps
   * - port skew (signoff's limit 41.65 ps)
     - 39.8 ps
     - 39.8 ps
   * - register clock skew, clock-pin slew at TT
     - 80.2 ps, 33.2 ps
     - 80.2 ps, 33.1 ps
   * - power at TT, banded workload (leakage)
     - 78.73 mW (1.110 mW)
     - 77.86 mW (1.083 mW)
   * - IR drop
     - 1.20%
     - 1.20%
   * - placed cells, cell area
     - 67,702, 9,098.8 um2
     - 67,702, 9,098.8 um2
   * - router and DRC markers
     - 0, 0
     - 0, 0

Worst paths
-----------

From signoff's reports (``timing/<mode>/<corner>/setup.rpt`` and ``hold.rpt``), the worst path of each check.
Levels count the gates between the launching register or port and the endpoint.

.. list-table::
   :header-rows: 1

   * - design, check
     - slack
     - levels
     - from, to
   * - closed, setup at SS, func
     - -2.5 ps
     - 15
     - ``u_unpack.value_beat_q[0]`` to the enable of ``u_gather.g_slot[11].slot_gate``
   * - closed, hold at FF, func and shift
     - +0.8 ps
     - 1
     - ``scan_in[7]`` to ``u_stream_in.capture_beat_q[67]`` (first flop of chain 7)
   * - closed, setup at SS, shift
     - +667.0 ps
     - 2
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]`` (the clk to hclk bound)
   * - recovered, setup at SS, func
     - -2.2 ps
     - 15
     - the same clock gate enable
   * - recovered, hold at FF, func and shift
     - +0.05 ps
     - 1
     - ``scan_in[7]`` to ``u_stream_in.capture_beat_q[67]``
   * - recovered, setup at SS, shift
     - +609.3 ps
     - 2
     - ``snap_data[56]`` to ``u_regs.block_mirror[8]``

The setup miss is the enable of a clock gate. Timed in a session of one corner on the same database::

    363.4  363.4 ^ u_unpack.value_beat_q[0]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_SL)
     2    5.3   18.6   34.5  892.7 ^ place2574/Y (BUFx12_ASAP7_75t_SL)
     1    8.6   81.8   19.5  912.2 v _118220_/Y (NAND2x2_ASAP7_75t_SL)
                82.7    4.8  917.0 v u_gather.g_slot[11].slot_gate.gate/ENA (ICGx4_ASAP7_75t_R)
                      174.2 1007.2   clock network delay (propagated)
                      -67.7  914.5   library setup time
                             -2.5   slack (VIOLATED)

The gate's clock pin sits 174 ps after the clk port at SS and the launching register 363 ps after it, so the
check loses 189 ps to the tree. The ICGx4's enable pin loads its NAND2x2 with 8.6 fF, which gives 82 ps of slew
there and 68 ps of setup time. What we would try next, in order: drive each slot gate's enable with its own
strong gate placed beside it, or keep the gate at ICGx2 and buffer its output, which cuts the enable's load;
then a second round of the routed repair on freshly extracted wires, which this run did not have. After the
run we tried the cheapest fix on a scratch session of the recovered database with its SPEF at SS. Swapping the
11 LVT and RVT cells of the failing paths to their SLVT twins, which keeps every footprint and wire, took the
worst setup slack from -2.2 to +9.3 ps. Hold was not timed after that swap, and the swap is not part of the
flow, so release-1 stands as recorded. A path-based SLVT pass in the recovery ECO, with a hold check, is the
next step.

The worst hold paths run from ``scan_in[7]`` to the first flop of chain 7, at +0.8 ps in the closed design and
+0.05 ps in the recovered one. The port has 0 ps of minimum input delay, so its hold margin is the port buffer and wire alone. A
delay cell at each scan input would give those paths margin that does not depend on routing.

Hold buffers and the tree
-------------------------

.. list-table:: hold buffers of the routed closed design, counted by ``tests/flow/hold_buffers.py``, power at TT on the banded workload from signoff's ``power/instances.tsv``
   :header-rows: 1

   * - figure
     - clean-1
     - release-1
   * - on shift paths
     - 3,551
     - 34
   * - on SRAM input pins
     - 268
     - 253
   * - on other functional paths
     - 1,896
     - 2,157
   * - all hold buffers, area
     - 5,715, 416.7 um2
     - 2,444, 178.2 um2
   * - hold buffers' power at TT
     - 1.091 mW
     - 0.554 mW
   * - placed standard cells
     - 71,186
     - 67,702
   * - standard-cell area (um2)
     - 9,352.6
     - 9,098.8
   * - power at TT, banded workload
     - 78.77 mW
     - 78.73 mW
   * - hold WNS at FF, func and shift
     - +1.5 ps
     - +0.8 ps

The clock-tree measurement on the recovered database with its SPEF:

::

    mode   corner clock  sinks insertion min/mean/max   skew sink slew  max slew  limit  worst slew pin
    func   SS     clk     8736  290.8  342.7  382.4    91.5      41.5      78.4   80.0  clkbuf_0_clk/A
    func   SS     hclk     242   95.1   96.8  102.3     7.2      29.1      29.1   80.0  u_regs.stall_mirror\[26\]$_DFFE_PP_/CLK
    func   FF     clk     8736  168.3  198.9  218.5    50.2      29.5      50.8   80.0  clkbuf_leaf_38_u_lane\[1\].lane_unit.gate.gclk/A
    clock_tree: every slew within the limit

The worst pin is the root buffer's input at 78.4 ps, 1.6 ps under the limit. The clk port drives 62 um of wire
from the north pin to the root buffer at the core's centre, and the SDC's BUFx4 driver is weak for that. A
BUFx16f beside the clk pin would take that pin to about 20 ps. Port skew rose from 21.6 ps (clean-1) to 39.8 ps,
inside signoff's 41.65 ps but over the 30 ps that the specification plans for, since the tree's branch buffers
now sit at their loads and the tree builder's balance no longer holds exactly.

Vt and leakage report
---------------------

An excerpt of ``build/handoff/loden_spmv_vt.rpt``, which ``flow/handoff_vt.py`` writes in ``make handoff`` from
the closed and the recovered database and the ECO's report::

    Standard cells by Vt flavour (area in um2)
                        before                         after
    flavour   cells  share    area  share    cells  share    area  share
    RVT        2744   4.1%   265.5   2.9%    32387  47.8%  4091.9  45.0%
    LVT       64554  95.4%  8776.5  96.5%    34911  51.6%  4950.2  54.4%
    SLVT        404   0.6%    56.7   0.6%      404   0.6%    56.7   0.6%
    total     67702 100.0%  9098.8 100.0%    67702 100.0%  9098.8 100.0%

    Leakage (mW) of one block and of 64 instances
    corner part              before    after   x64 before    x64 after
    TT     standard cells    0.0751   0.0502         4.81         3.21
    TT     SRAMs             1.0312   1.0312        66.00        66.00
    TT     total             1.1063   1.0814        70.80        69.21
    SS     standard cells    0.7149   0.4816        45.75        30.82
    SS     SRAMs             1.0312   1.0312        66.00        66.00
    SS     total             1.7461   1.5128       111.75        96.82

    Timing after recovery (ps)
    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
    func   SS           -2.2       -2.2        2.4        0.0
    func   TT          126.2        0.0        3.0        0.0
    func   FF          161.0        0.0        0.1        0.0
    shift  SS          609.2        0.0       15.6        0.0
    shift  TT          686.4        0.0       11.1        0.0

Its timing comes from OpenROAD sessions of one mode and corner each on the recovered database's SPEF. Its hold
figure in shift mode at FF (6.6 ps) differs from signoff's (0.05 ps), which was not looked into.

Own checks
----------

From the ``make signoff`` run, on the recovered database::

    own check handoff: pass
    SCAN_SHIFT PASS          (8970 flops in 16 chains, 1198 shift edges, 193 s)
    own check reset_x: pass
    floorplan check: all passed
    clock_tree: every slew within the limit
    vt_mix: within the Vt mix (RVT 47.8%, SLVT 0.6%)
    check_liberty: FAIL: 1481 differences over the limit of 8 ps
    own check liberty: open, listed in signoff/pending
    check_lef: pass, the abstract matches the routed database

The Liberty check's largest differences, model minus flat, were +60.1 ps at SS (early arrival at
``scan_out[3]``) and +37.0 ps at FF, the same as on clean-1's views.

What was not done
-----------------

- The setup miss above stands in ``signoff/pending``, so 1.0 is not signed off on setup at SS.
- The Liberty models miss the specification's 8 ps (``make check-liberty``), so they stand in ``signoff/pending``
  and boundary paths must be closed on the netlist and SPEF. The Liberty check has no ``[[fault]]``, since a
  fault must pass on a clean copy first. It was seen to fail on a copy of clean-1's views with one arc slowed by
  40 ps, at a limit of 60 ps.
- The closed design's configuration has no release-only faults. The recovered one's ran only in its release run,
  and passed there.
