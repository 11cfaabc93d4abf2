loden-spmv integration notes
============================

loden-spmv is one flat ASAP7 hard macro, and the chip places 64 of them, one for each HBM3E pseudo-channel on
the two stacks. Each instance takes its channel's read stream on the west edge, returns its results on the east
edge to the solver's vector unit, and is controlled over AHB-Lite from the south edge. What is seen at the ports
and registers is specified in the loden-spmv interface document. These notes give the physical and electrical
side that the chip needs and cannot read from the views.

The figures are those of run release-1.2 (commit 558dfb3), the run that signed release 1.2 off, and are of the recovered
design as its sign-off configuration ``loden_spmv_eco`` reported them, unless a table names another run. The
tables of pins, clock arrival, port margins, power, leakage, IR drop and scan chains are those that
``doc/integration_tables.py`` prints from the run's build folder, and the prose figures around them are not.

Outline and pins
----------------

The outline is 178.848 by 120.96 um, a near 3:2 rectangle with west and east as the short edges. The core sits 2.16 um
inside the outline on every side. The block's cells, rows and supply metal keep at least 2.13 um from the
outline, and only signal wiring enters the ring outside the core. The macro is meant to sit with its west edge
toward the memory controller's read-return path and its east edge toward the vector unit.

Each signal pin is a rectangle of 0.024 by 0.3 um that touches the outline. Pins on the west and east edges are
on M4 tracks, and pins on the north and south edges on M5 tracks, both at a track pitch of 0.048 um. The stream
handshake and beat-type pins sit near the middle of their edge, 59.8 to 63.3 um from the south edge.

.. list-table:: Signal pins, from the abstract of run release-1.2 (positions along the edge from the south-west corner)
   :header-rows: 1
   :widths: 10 44 8 8 30

   * - edge
     - ports
     - layer
     - pins
     - span (um)
   * - west
     - ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - M4
     - 261
     - 3.23 to 117.76
   * - east
     - ``m_axis_tdata``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - M4
     - 67
     - 3.85 to 117.08
   * - south
     - ``hclk``, ``hresetn`` and the AHB-Lite ports
     - M5
     - 88
     - 3.28 to 50.99
   * - north
     - ``scan_in[15:0]``
     - M5
     - 16
     - 4.52 to 49.74
   * - north
     - ``rst_n``, ``clk``, ``scan_en``
     - M5
     - 3
     - 88.76 to 90.11
   * - north
     - ``scan_out[15:0]``
     - M5
     - 16
     - 129.08 to 174.35

Layers and keep-out
-------------------

The block routes its signals on M1 to M7 (its wires are on M2 to M7, and the sign-off of release-1.2 found no
signal net above M7) and uses M8 and M9 for its supply grid only. The abstract obstructs M1 to M9 and the
threshold-voltage layers over the whole outline. The chip therefore routes nothing over the macro on M1 to M9,
and may use only V9 and Pad above it. That is also the way its supply grid reaches the block's M9 straps.

Beside the macro all layers are free. The block needs no halo, because its cells and supply metal keep 2.13 um
from the outline, and a chip cell may abut the outline. A chip wire reaches a signal pin on the pin's layer from
outside the outline.

Supply grid and pins
--------------------

The block has one supply pair, VDD and VSS. Its supply pins are the 16 VDD and 16 VSS straps of its M9 grid,
which run north to south over the whole core. The grid is built by the power grid stage of the flow as below.

.. list-table:: Supply grid (um), with the pitch from one VDD and VSS pair to the next
   :header-rows: 1
   :widths: 12 30 12 12 12 22

   * - layer
     - use
     - width
     - spacing
     - pitch
     - direction
   * - M1, M2
     - cell rails, along the rows
     - 0.018
     -
     - row
     - horizontal
   * - M5
     - straps (over the SRAMs, a macro grid at 2.16 pitch)
     - 0.12
     - 0.072
     - 2.7
     - vertical
   * - M6
     - straps
     - 0.288
     - 0.096
     - 5.4
     - horizontal
   * - M7
     - sparse straps, since M7 also carries signals
     - 0.544
     - 0.544
     - 21.6
     - vertical
   * - M8
     - straps
     - 1.6
     - 1.6
     - 10.8
     - horizontal
   * - M9
     - straps, the supply pins
     - 1.6
     - 1.6
     - 10.8
     - vertical

Measured from the macro's origin, the VSS straps start at x = 3.36 + 10.8k um and the VDD straps at
x = 6.56 + 10.8k um (k = 0 to 15), and each strap runs from y = 2.151 to 118.809 um. The chip must connect all
32 straps, because the IR analysis below takes all of them as supplies.

Clocks
------

``clk`` (833 ps) enters on the north edge and ``hclk`` (1,667 ps) on the south edge. They are asynchronous to
each other, and the chip needs no phase relation between them. The port budgets count from the mean clock
arrival at the block's registers, not from the clock pin. The chip must therefore balance the registers that
face each interface to the arrival at the block's clock pin plus the mean insertion below, at SS and at FF.

.. list-table:: Clock arrival at the register clock pins from the clock pin (ps), run release-1.2, with
   BUFx4_ASAP7_75t_R driving the pin
   :header-rows: 1
   :widths: 12 12 12 12 12 20 20

   * - clock
     - corner
     - earliest
     - mean
     - latest
     - port registers from the mean
     - port registers
   * - clk
     - SS
     - 332.5
     - 357.6
     - 382.9
     - 20.3
     - 367
   * - clk
     - TT
     - 247.1
     - 267.3
     - 288.4
     - 16.9
     - 367
   * - clk
     - FF
     - 197.4
     - 216.5
     - 235.8
     - 15.3
     - 367
   * - hclk
     - SS
     - 80.9
     - 83.5
     - 88.1
     - 2.4
     - 93
   * - hclk
     - TT
     - 59.1
     - 61.7
     - 65.8
     - 2.3
     - 93
   * - hclk
     - FF
     - 47.3
     - 49.9
     - 53.7
     - 2.3
     - 93

A port register is one that a port path starts or ends at. The specification plans the port registers within
30 ps of the mean, and signoff holds them within 5% of the period (41.65 ps). At 20.3 ps at SS the release is
inside both. The skew over all 8,726 clk registers is 50.4 ps at SS (signoff's clock skew).

The Liberty views also carry each tree, as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on ``clk``
and ``hclk``. They are written behind the BUFx4 driver, with the 5% derates and a further 4 ps each way, so
their values differ from the table. The budgets count from the mean.

Port budgets and margins
------------------------

The block was closed with the budgets below, counted from the mean clock arrival at its registers. Each
budget is the maximum outside delay, and the minimum outside delay is zero on all ports. An integration that
spends more outside the block must come back to the block owner.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - interface
     - outside the block
     - note
   * - matrix stream (west)
     - 540 ps
     - the memory controller's read-return flops sit beyond the HBM PHY, and its credit loop allows no added
       stage
   * - result stream (east)
     - 375 ps
     -
   * - AHB-Lite (south)
     - 800 ps
     - on hclk
   * - ``rst_n`` (north)
     - 416.5 ps
     - asynchronous and synchronized inside, with its path to the synchronizer bounded to one clk period
   * - scan ports in functional mode (north)
     - 416.5 ps, chain 15 833.5 ps
     - half the period of the chain's clock
   * - all ports in shift mode
     - 2.0 ns
     - both clocks at 200 MHz

Every input was timed as driven by BUFx4_ASAP7_75t_R and every output as loading 5 fF.

The margins that the block leaves are the worst slack over the ports of each interface in the functional
mode. A setup margin is how far the chip may exceed the budget before the block's side of the path fails. A
hold margin counts from the zero minimum delay. On an input it is how much earlier than the mean clock arrival
the chip's data may change, and on an output it is how much hold the chip's receiving register may need
beyond that arrival.

.. list-table:: Port margins in functional mode (ps), run release-1.2, recovered design
   :header-rows: 1
   :widths: 22 6 9 9 9 9 9 9 18

   * - interface
     - dir
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
     - worst port (setup SS, hold FF)
   * - matrix stream (west)
     - in
     - 3.3
     - 93.0
     - 137.2
     - 63.7
     - 35.5
     - 15.8
     - ``s_axis_tdata[204]``, ``s_axis_tdata[18]``
   * - matrix stream (west)
     - out
     - 99.5
     - 151.1
     - 183.1
     - 142.2
     - 93.9
     - 67.4
     - ``s_axis_tready``
   * - result stream (east)
     - in
     - 23.2
     - 137.4
     - 196.3
     - 73.8
     - 48.1
     - 32.4
     - ``m_axis_tready``
   * - result stream (east)
     - out
     - 182.8
     - 251.0
     - 292.0
     - 102.1
     - 65.4
     - 45.8
     - ``m_axis_tdata[0]``, ``m_axis_tdata[59]``
   * - AHB-Lite (south)
     - in
     - 106.8
     - 345.8
     - 477.8
     - 75.6
     - 46.9
     - 32.6
     - ``haddr[7]``, ``hresetn``
   * - AHB-Lite (south)
     - out
     - 635.4
     - 698.8
     - 734.9
     - 118.3
     - 75.9
     - 51.4
     - ``hrdata[28]``, ``hrdata[21]``
   * - ``rst_n`` (north)
     - in
     - 274.4
     - 314.7
     - 331.0
     -
     -
     -
     - no hold check
   * - scan (north)
     - in
     - 89.4
     - 152.0
     - 190.2
     - 65.1
     - 40.2
     - 18.0
     - ``scan_in[3]``, ``scan_in[10]``
   * - scan (north)
     - out
     - 36.8
     - 129.7
     - 187.1
     - 136.6
     - 89.6
     - 62.5
     - ``scan_out[9]``, ``scan_out[3]``

The smallest setup margins are at SS on ``s_axis_tdata[204]`` (3.3 ps), ``m_axis_tready`` (23.2 ps) and the
scan outputs (36.8 ps). The flow repairs every port path for 10 ps of hold margin, and the smallest at FF is on
``s_axis_tdata[18]`` (15.8 ps). Over the whole block the worst setup path at SS is that of
``s_axis_tdata[204]``, and the worst hold slack at FF is 5.3 ps, on the data pin of bank 1's SRAM from its write
data register, inside the block. The ``rst_n`` figure is its margin against the one-period bound, since the
synchronizer retimes both of its edges; since release 1.2 the bound counts both clock latencies, so the figure
is no longer the half period less the tree's insertion delay.

In shift mode the ports keep at least 2,240 ps of setup margin at SS (``haddr[7]``) on their 2 ns budget, and
the scan ports at least 2,539 ps (``scan_out[15]``), in the worst slack of each endpoint in signoff's report. The hold margins of each interface are the same as in the
functional mode.

Resets
------

Both clocks must run while either reset is asserted, because the registers reset synchronously. The minimum
length of each reset is given in the interface document (section Resets). ``hresetn`` must be released
synchronously to hclk, as the AHB rule requires. ``rst_n`` may change at any time, because a two-stage
synchronizer retimes both of its edges onto clk.

After a reset of the engine alone, the memory controller must drop the rest of the interrupted pass, including
reads still in flight, and start the next pass with its first x beat. The vector unit must drop the partial
results of the interrupted pass, which end without ``m_axis_tlast``. The block cannot tell an interrupted
segment from a new one, and this rule is for the chip to keep.

Power
-----

The power below is for the testbench's banded workload, which sustains 2.9994 blocks per cycle with three lanes
at 1.2 GHz and 600 MHz, at TT (0.70 V). The activity comes from a simulation without cell delays, so glitch
power is left out. Each SRAM counts its Liberty power (3.37 mW on this workload) plus the 1.0 mW that the
specification adds for the IR analysis, and that addition is part of the total.

.. list-table:: Power at TT on the banded workload (mW), run release-1.2, recovered design
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - one block
     - 64 instances
   * - total
     - 73.84
     - 4,726
   * - dynamic (total less leakage)
     - 72.75
     - 4,656
   * - leakage
     - 1.09
     - 69.5
   * - of which in the SRAMs
     - 1.03
     - 66.0
   * - of which in the standard cells
     - 0.05
     - 3.5
   * - clock network
     - 7.39
     - 473
   * - SRAM addition in the total (8 x 1.0 mW)
     - 8.00
     - 512

The leakage recovery report gives the leakage at the slow corner too. The SRAM has a typical view only, and its
1.03 mW stands at both corners.

.. list-table:: Leakage after recovery (mW), run release-1.2, from the recovery ECO's report
   :header-rows: 1
   :widths: 50 25 25

   * - corner
     - one block
     - 64 instances
   * - TT
     - 1.08
     - 69.4
   * - SS
     - 1.54
     - 98.8

IR drop
-------

Sign-off computes the static drop at TT (0.70 V) with the total power above, which takes each SRAM at its
Liberty power plus 1.0 mW, as if it read every cycle. The supplies are ideal over the whole area of the 16 M9
straps of each net, and the limit is 2.5% of the supply on each rail.

Drops at the block and at the chip add. We take the 2.5% as the total from the chip's supply to any cell of the
block. The block keeps the drop that it was measured at, and the chip's drop to the block's M9 straps must stay
within the rest.

.. list-table:: IR drop per rail at 0.70 V, run release-1.2, recovered design
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - rail
     - limit
     - block's drop
     - worst point
     - left for the chip
   * - VDD
     - 2.5% (17.5 mV)
     - 1.16% (8.14 mV)
     - SRAM of bank 6
     - 1.34% (9.36 mV)
   * - VSS
     - 2.5% (17.5 mV)
     - 1.14% (7.95 mV)
     - SRAM of bank 6
     - 1.36% (9.55 mV)

Each block draws 105 mA at TT on this workload (73.84 mW at 0.70 V), or 6.8 A for the 64 instances. The chip's
drop is to be taken at that current, to the worst point on any of the 32 straps, since the block's figure
assumes all of them at the supply.

Scan
----

Sixteen chains are stitched in layout, fifteen on clk and one on hclk, since no chain mixes clocks. The
registers are ASAP7 SDFH scan flops, which have only an inverted output (QN). Each flop's QN drives the next
flop's SI, so the k-th flop from ``scan_in`` (k from 0) holds the shifted bit inverted k times, and a chain of
odd length inverts from ``scan_in`` to ``scan_out``.

.. list-table:: Scan chains, run release-1.2
   :header-rows: 1
   :widths: 15 12 18 15 40

   * - chains
     - clock
     - ports
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 10
     - clk
     - ``[0]`` to ``[10]``
     - 582
     - not inverted
   * - 11 to 14
     - clk
     - ``[11]`` to ``[14]``
     - 581
     - inverted
   * - 15
     - hclk
     - ``[15]``
     - 242
     - not inverted

Shift runs both clocks at 200 MHz with ``scan_en`` held at 1, which also opens the clock gates through their
test enable. A full load takes 582 shift cycles on clk and 242 on hclk. Capture runs in the functional mode,
whose timing covers it at 1.2 GHz and 600 MHz. Both modes hold ``scan_en`` constant (0 in the functional mode,
1 in shift). No path from ``scan_en`` is timed, and the chip should switch it with both clocks stopped. The
SRAMs have no test access, and the chains cover the registers around them.

The chain order can be traced in the netlist. The stitch stage also lists it, with each chain's length and
inversion, in ``scan_chains.json`` beside the closed database, which is not one of the hand-off views. In
release-1.2 a shift was simulated through all 16 chains of the recovered database (8,968 flops).

SRAM model
----------

The SRAM (fakeram7_256x32) comes with a typical view only (0.70 V, 25 C) and has no layout in the kit. The
figures that rest on it are estimates:

- its timing at SS and FF, the typical view derated by 10% each way in the block's constraints (5% for the
  standard cells), and the slack of the paths through it
- its leakage, 0.129 mW per SRAM and 1.03 mW of the block's 1.09 mW at TT, the same at all corners
- its power on the workload, and with it the SRAMs' share of the power and IR figures above

Its layout is an empty cell in the GDS and a black box of LEF pins in the sign-off's DRC and LVS.

No port path passes through an SRAM, and the port margins do not rest on the model.

Hand-off views
--------------

``make handoff`` collects the views of the recovered database from ``build/eco`` into ``build/handoff``, with a
manifest. It runs ``make eco-views`` first, which rebuilds whatever is out of date. The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``loden_spmv.gds``
     - layout of the recovered design, with the eight SRAMs as empty cells
   * - ``loden_spmv.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9, M1 to M9 obstructed over the outline
   * - ``loden_spmv.v``
     - the signed-off netlist of the recovered design, scan chains stitched
   * - ``loden_spmv.spef``
     - extracted parasitics of the recovered design (ASAP7 has one set of RC rules for SS and FF)
   * - ``loden_spmv_func.sdc``, ``loden_spmv_shift.sdc``
     - the block's constraints by mode, with each port delay referenced to the clock pin of the register
       nearest the mean clock arrival at SS
   * - ``loden_spmv_SS_late.lib``, ``loden_spmv_FF_late.lib``
     - timing models for setup checks and late arrivals at each corner
   * - ``loden_spmv_SS_early.lib``, ``loden_spmv_FF_early.lib``
     - timing models for hold checks and early arrivals at each corner
   * - ``loden_spmv_vt.rpt``
     - Vt mix before and after recovery, leakage of one block and of 64 at TT and SS, and the worst slack in
       each mode and corner
   * - ``MANIFEST``
     - size and SHA-256 of each view, the commit of the checkout that collected them, any files that
       differed from it, and the SPEF's SHA-256 without its ``*DATE`` line, which changes on every rebuild (the
       GDS is written without dates)

The port margins above are those of the netlist with its parasitics. Each corner comes with a late and an early
Liberty model. Use the late model for setup checks and late arrivals and the early model for hold checks and
early arrivals. In OpenSTA, for example, the late model is read with ``read_liberty -max`` and the early one with
``-min``. Both models carry the block's 5% derates in their arcs, so the chip must not derate the macro again.
Their input and clock arcs are the same, and only the output arcs differ. The early model's outputs are
optimistic for a setup check at the receiver, so they must not be used for one.

The models were judged with BUFx4_ASAP7_75t_R driving each input and 5 fF on each output (loden-spmv
specification, section Timing model accuracy). For heavier output loads the late model's output arcs can read
early. At 40 fF at SS, on the release-1 views, the 31 hclk outputs (``hrdata``, ``hreadyout``, ``hresp`` and
``scan_out[15]``) read up to 1.2 ps early, so a path through one of them with less than 2 ps of setup margin is
closed on the netlist and SPEF. FF was not tried at that load.
