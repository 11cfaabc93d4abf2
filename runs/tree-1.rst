tree-1: the placer's slack, chains in tree order and the tree's slew
=====================================================================

This run took the closed design of clean-1 again from global placement to the clock tree, with three changes
at their causes, and was judged at the clock tree stage before routing (commit 3d1c892, ``make flow-cts``,
NUM_CORES = 8). Synthesis, the floorplan and the grid were unchanged and were not rerun.

The placer's slack
------------------

Timing-driven global placement had reported a worst slack of -833.5 ps while STA on the same database read
-25 ps. We called the resizer's own slack pass (``rsz::find_resize_slacks``, which the placer runs each
timing-driven iteration) on clean-1's ``gplace.odb`` and listed its worst nets::

    NET scan_in[15] -8.334999912484875e-10
    NET haddr[0] -8.000000106811456e-10
    NET haddr[1] -8.000000106811456e-10

The worst nets are inputs that drive no pin. The scan inputs are stitched only after placement, and the AHB
inputs that the register map does not read stay unloaded. The resizer gives such a net its port's input delay as
a negative slack (833.5 ps is ``scan_in[15]``'s budget on hclk, 800 ps the AHB budget), so the placer took -833.5
ps as its worst slack and weighted the real paths by it. The global placement stage now removes the input delays
of unloaded inputs in its own session. The SDC is unchanged, so STA and sign-off still see every budget.

On the new placement the placer and STA agree within 10 ps::

    [INFO GPL-0106] Timing-driven: worst slack -4.194811e-12
    [INFO GPL-0106] Timing-driven: worst slack 0
    worst slack max 5.2
    u_gather.g_slot[11].row_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  779.1  773.9    5.2 (MET)

The second iteration's 0 is the unloaded nets' slack once their delays are gone. Every loaded net was positive.
After detailed placement and repair the stage ended at +6.7 ps of setup at SS (place-1 had +9.5 ps).

Scan chains in tree order
-------------------------

The chains used to be stitched by location before the clock tree, so a shift path often crossed from one leaf
cluster to another, and 3,511 of clean-1's 5,672 hold buffers at the tree stage sat on shift paths. The tree is
now built first (``flow/tree.tcl``), and ``flow/stitch.py`` takes the flops of each clock in depth-first order of
its tree and cuts them into chains of 582 or 581 flops on clk and one of 242 on hclk. Hold is then repaired at FF
with ``scan_en`` free, as before. Counted by ``tests/flow/hold_buffers.py`` on each ``cts.odb``, and timed with
placement parasitics at FF in each mode:

.. list-table:: the clock tree stage, before and after
   :header-rows: 1

   * - figure
     - clean-1
     - tree-1
   * - hold buffers on shift paths
     - 3,511
     - 34
   * - hold buffers on SRAM input pins
     - 268
     - 253
   * - hold buffers on other functional paths
     - 1,893
     - 2,140
   * - hold buffers in all
     - 5,672 (413.6 um2)
     - 2,427 (177.0 um2)
   * - placed cells without taps
     - 71,122
     - 67,643
   * - standard-cell area (um2)
     - 9,346.0
     - 9,087.4
   * - hold WNS at FF, func (ps)
     - -0.9
     - +10.6
   * - hold WNS at FF, shift (ps)
     - +10.0
     - +10.6
   * - setup WNS at SS, func (ps)
     - +10.9
     - +3.1

The functional hold buffers rose by 247, because the tree's skew changed with the buffer moves below. TT power on
the banded workload is a sign-off figure and is given with the routed result.

The tree's slew
---------------

The lanes' gated trees had up to 136 ps of slew at their leaf buffers at SS (clean-1, routed). The tree builder
puts a branch buffer at the middle of its loads. In the lanes, which sit between the south SRAMs, that point
fell on an SRAM, and the legalizer moved the buffer to the nearest free site, up to 70 um away::

    clkbuf_2_0_0_u_lane\[1\].lane_unit.gate.gclk BUFx8_ASAP7_75t_L at (153.5, 45.1), 15 loads centred at (102.4, 24.6)

The tree stage now puts every tree buffer at the centre of its loads, beside the SRAM where that falls on one,
legalizes, and makes any tree buffer whose loads still see more than 70 ps at SS a BUFx16f. 154 buffers moved
and 3 were upsized. Both SDCs now set ``set_max_transition -clock_path 80``, derived in the specification. The
clock-tree script on ``cts.odb`` with placement parasitics::

    mode   corner clock  sinks insertion min/mean/max   skew sink slew  max slew  limit  worst slew pin
    func   SS     clk     8736  297.0  345.8  387.6    90.6      39.6      73.8   80.0  clkbuf_0_clk/A
    func   SS     hclk     242   99.4  102.1  108.5     9.1      29.3      29.3   80.0  u_regs.stall_mirror\[27\]$_DFFE_PP_/CLK

The worst pin is now the root buffer's input, which the clk port drives. The script also used to count the tree
builder's dummy loads (cells that drive nothing) as sinks, which on this database gave 189.3 ps of skew at SS in
place of the registers' 90.6 ps. They now count for slew only.

Routing and the repair that followed
------------------------------------

The same database was then routed (``make eco-views``). Global routing had no overflow and its repair round
left one endpoint at -8.6 ps. The detailed router finished with 0 markers. On the extracted SPEF, in sessions of
one corner, the routed block missed both checks by a few ps::

    u_gather.g_slot[11].slot_gate.gate/ENA (ICGx4_ASAP7_75t_R)  914.5  924.5  -10.0 (VIOLATED)
    u_gather.g_slot[7].value_q[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  211.3  207.6   -3.8 (VIOLATED)

The setup miss is a clock gate's enable. The gate's clock pin sits high in the tree, 174 ps after the clk port
at SS, while the enable is launched from a register 363 ps after it, so the gating check loses 189 ps to the
tree before any logic. The new tree's mean insertion rose by about 25 ps over clean-1's, since its branch
buffers now sit at their loads, and that took the enable paths of the gather's slot gates from about +10 ps to
-10 ps. The hold misses are a shift path and an SRAM address pin, which moved by 12 ps from global route to the
extracted wires.

We added a repair stage on the routed database (``flow/fix.tcl``). It reads the extracted SPEF of the routed
wires, repairs setup at SS and hold at FF with ``scan_en`` free, legalizes, routes again only the nets whose pins
or cells changed, and then places fill. A trial with margins of 3 ps on this database gave::

    fix-routed: setup at SS, WNS -10.0 ps, TNS -33.1 ps
    fix-repaired: setup at SS, WNS 3.8 ps, TNS 0.0 ps
    fix-repaired: hold at FF, WNS 3.9 ps, TNS 0.0 ps
    fix: 23 nets to route again
    fix: 0 violations left by the router

Extracted again and timed one corner a session, the trial read +0.8 ps of setup at SS and +2.9 ps (func) and
+3.9 ps (shift) of hold at FF. The two-corner session reads about 3 ps of setup and 1 ps of hold better than
that, so the stage's margins were raised before the release run. The trial took 26 minutes, most of it in the
detailed router's pin access. Its database was not signed off. Run release-1 gives the stage's result with the
raised margins.
