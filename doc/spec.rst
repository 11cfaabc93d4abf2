loden-spmv specification
========================

loden-spmv multiplies a sparse matrix in blocked CSR form, with 2x2 FP16 register blocks, by an FP16 vector
segment, and returns the exact FP32 sums of every block row. It sits in a sparse-solver accelerator with 64
instances, one per HBM3E pseudo-channel on two stacks. Its clock is the channel's read stream, 307.2 Gb/s carried
as one 256-bit beat per cycle, so the engine runs at 1.2 GHz (833 ps). It is one flat ASAP7 hard macro with
eight SRAMs and top module ``loden_spmv``. It was planned at about 50,000 placed cells with four lanes. Each lane
came out at about 7,850 cells, so LANES is 3, the nearest to that size in the accepted range of 3 to 6. At three
lanes the design has 69,880 cells at the first synthesis and 71,186 placed after routing (runs synth-lanes and
route-1).

What the ports and registers show is specified in the loden-spmv interface document (doc/interface.rst). This
document is the plan behind it: pipeline, units, floorplan, clocking, power and the sizes and margins that
follow from the targets. The bank-conflict behaviour of the gather stage follows "Measurement and analysis of
memory conflicts on vector multiprocessors" (Calahan and Bailey). Its section 3.2.2 (Steady-state Delay) resolves
ties between conflicting accesses by the age of the request, which the arbiter here does within a row, and its
section 3.3 (Effects of Technology: The C-2) models random accesses to interleaved banks, the case that sizes the
request window here. Our banks are busy for one cycle only, so a conflict costs a cycle and never resonates.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - target
   * - clk
     - 833 ps at SS (0.63 V, 100 C), hold met at FF; uncertainty 25 ps setup, 8 ps hold
   * - hclk
     - 1,667 ps, asynchronous to clk; uncertainty 50 ps setup, 8 ps hold
   * - scan shift
     - both clocks at 5 ns with ``scan_en`` = 1, 16 chains
   * - matrix stream (west)
     - 540 ps outside the block on every input and on ``s_axis_tready``
   * - result stream (east)
     - 375 ps outside the block, in and out
   * - AHB-Lite (south)
     - 800 ps outside the block, in and out, on hclk
   * - outline
     - 3:2 rectangle, west and east the short edges, 54% starting utilization
   * - layers
     - signals on M2 to M7, M8 and M9 for power only
   * - IR drop
     - 2.5% per rail, each SRAM taken at 1.0 mW on top of its Liberty power
   * - Vt mix after recovery
     - at least 30% RVT and at most 32% SLVT of placed standard cells, no timing violation at any corner
   * - throughput (LANES = 4)
     - 3.2 blocks per cycle on banded 12-block rows, 2.5 on random columns

Every input is taken as driven by BUFx4_ASAP7_75t_R and every output as loading 5 fF, the assumption for an
abutting block.

Units and data flow
-------------------

Data flows from west to east. The matrix stream enters at the west edge, the x store and crossbar sit in the
middle, and the lanes, reduction and rounding feed the result stream at the east edge. The register block sits
at the south edge next to the AHB pins.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - function
   * - ``spmv_stream_in``
     - capture registers at the west pins, input FIFO, ``s_axis_tready`` from a register by credit, ENABLE at the
       pass boundary
   * - ``spmv_unpack``
     - holds the index beat, pairs its entries with the value beats into requests, writes x beats, detects
       malformed passes, numbers rows, adds the close and pass-end entries at TLAST
   * - ``spmv_xstore``, ``spmv_sram_bank``
     - eight fakeram7_256x32 banks (4,096 x entries), bank address registers shared by reads and writes
   * - ``spmv_gather``
     - 16-entry request window, oldest-row arbiter, bank read issue, crossbar to the lanes, value delay, output
       credit
   * - ``spmv_lane`` (LANES copies)
     - four exact FP16 products of one block, special flags, alignment into the fixed-point field
   * - ``spmv_reduce`` (two copies, y0 and y1)
     - carry-save tree over the lanes and the carry-save accumulator
   * - ``spmv_round`` (two copies)
     - carry-propagate add, normalization and rounding to FP32
   * - ``spmv_stream_out``
     - output FIFO, held-result rule and TLAST, ``m_axis`` registers at the east pins
   * - ``spmv_counters``
     - pass, block and conflict-stall counters, sticky error, ENABLE and clear crossings into clk, counter
       snapshots toward hclk
   * - ``spmv_regs``
     - AHB-Lite slave on hclk, control, status, counter mirrors
   * - ``spmv_cdc_sync``, ``spmv_cdc_reset``, ``spmv_clock_gate``
     - level synchronizers, the ``rst_n`` synchronizer, and the ICG wrapper

Pipeline
--------

Counting from a value beat at the pins in cycle 0, with no bank conflict:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - step
   * - 0
     - the beat is captured in the west registers
   * - 1
     - the unpacker writes the beat's requests into the window
   * - 2
     - the arbiter grants requests and loads the bank address registers
   * - 3
     - the bank address registers drive the SRAMs
   * - 4
     - SRAM read data passes the crossbar into the lane's x register
   * - 5
     - x and the block value, which followed through a matched three-stage delay, enter the lane
   * - 5 to 7
     - two multiply stages and one alignment stage
   * - 8 to 9
     - carry-save tree over the lanes, then the accumulator
   * - 10 to 13
     - carry-propagate add, leading-one detection, normalization, rounding
   * - 14
     - result written into the output FIFO

The gather latency is therefore 5 cycles, the most that the matched value path allows. Nothing after issue
stalls. A close takes one output credit when it issues, and the output FIFO holds every result that can be in
flight after issue, so back-pressure acts only at issue.

Gather window and arbiter
-------------------------

The window has 16 fixed slots with an age order, so no compaction sits in the grant loop. Each slot holds a block
request (block column, 64-bit value, row number, end flag), a close (the end of a row whose last entry had no
block) or a pass-end marker. The unpacker numbers rows, and since rows arrive contiguously the oldest row's entries
are those whose row number equals the oldest slot's.

Each cycle the arbiter looks only at the oldest row. For every bank it takes that row's oldest request, and the
lanes take the oldest LANES of those winners in age order. The row closes in the cycle whose grants leave none of
its requests in the window, once its end entry has been seen. Blocks of a row issue out of order, so the
end-flagged block can leave before an older block of the row that lost its bank. The arbiter therefore keeps a
registered flag for the oldest row, set when its end-flagged block issues without closing it and cleared on the
close. The close travels as a flag with that cycle's lane group, and a row with no block closes in a cycle of its
own. Because the sum is exact, the order of the
blocks within a row is free. A pass-end marker issues alone once it is the oldest entry.

The unpacker decides from the free-slot count registered at the start of the cycle, so a slot that a grant frees
is written again one cycle later. A value beat is taken only when all its requests fit.

An x beat is written only when the window holds no block request. Every read of the previous pass has then
passed the bank address registers, and since writes go through the same registers, the write follows the last
read of the old segment.

Conflict analysis
~~~~~~~~~~~~~~~~~

Banded rows of 12 consecutive block columns spread over all eight banks, so the oldest row issues four blocks a
cycle and the stream, at 16 blocks in 5 cycles, is the limit. On random columns two blocks of a row often share a
bank, and the window must hold enough of the row for the arbiter to find four different banks. The cycle model
(``model/cycle_model.py``) measures this with the RTL's own refill timing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - configuration
     - banded
     - random
   * - 16-entry window, oldest-row issue, refill one cycle after the grant (the design)
     - 3.200
     - 3.107
   * - the same on random seeds 2 to 5
     -
     - 3.113 to 3.118
   * - 8-entry window
     -
     - 2.585
   * - 4-entry window
     -
     - 1.515
   * - strict in-order issue, 16 entries
     -
     - 2.704
   * - strict in-order issue, 8 entries
     -
     - 2.511
   * - LANES = 3
     - 3.000
     - 2.702
   * - LANES = 5 or 6
     - 3.200
     - 3.178 to 3.184
   * - input FIFO of 2 beats (3 or more gives the design's figures)
     - 2.133
     - 2.133

Each figure is one pass of 256 x beats and 1,200 groups of 12-block rows, counted at ``s_axis`` between index
beats over the middle 960 groups, with the source always valid and the sink always ready (random seed 1 unless
stated). They come from ``python3 model/cycle_model.py --pattern banded`` and ``--pattern random``, with
``--window``, ``--order strict``, ``--lanes``, ``--input-depth`` and ``--seed`` for the other rows. The plan's
estimate of 3.0 for an 8-entry window does not hold with this refill timing, because a value beat needs four
slots that were free at the start of the cycle. The 16-entry window keeps a margin of 24% over the 2.5 target on
random columns. The conflict-stall counter is zero on the banded pattern and nonzero in 24% of the random
pattern's cycles.

Arithmetic
----------

The exact sum is a two's-complement fixed-point field whose LSB is 2^-48, the product of the two smallest FP16
subnormals. An FP16 operand with exponent field e and fraction f has the 11-bit integer significand
M = {e != 0, f} and the scale max(e, 1). A product is Ma * Mb, 22 bits, shifted left by the sum of the scales less
2, which is 0 to 58 places, so it fits 80 bits and a sign (81 bits). A row holds at most 2,048 blocks, or 4,096
products per y entry of less than 2^32 each, so the sum stays below 2^44 and the field needs 92 bits and a sign
(93 bits). FP32 overflow cannot occur and the smallest nonzero sum, 2^-48, is a normal FP32 number, so rounding
has no overflow or subnormal case.

Each lane forms the four products of its block in two stages (partial products and carry-save tree, then the
carry-propagate add, since an 11 by 11 tree and its adder are about 860 ps in LVT at SS) and aligns them in a
third. Each reduction adds the 2 x LANES terms of its y entry in a carry-save tree and accumulates the pair in a
carry-save loop that closes in one cycle: a 4:2 compressor of the accumulator and the tree output, and the clear
on close. Rounding adds the pair, takes the magnitude, finds the leading one, normalizes and rounds to nearest
even.

A NaN or infinity among a y entry's operands sets a flag that travels with the accumulator and gives 0x7FC00000.
A zero sum gives +0.0 whatever the signs, so an empty row, which closes a cleared accumulator, gives +0.0 too.

Clocks and resets
-----------------

clk and hclk are asynchronous. The engine, the counters and the input and output streams are on clk, and the
register block is on hclk.

``rst_n`` is sampled by a two-stage synchronizer, so both its assertion and its release act on clk edges. The
synchronizer's output resets the ``s_axis_tready`` and ``m_axis_tvalid`` registers, and one register later it
resets the rest of the engine. Both port outputs therefore change only on clk edges, fall before the engine is
reset, and rise only after it has left reset. ASAP7's scan flops have no asynchronous reset, so every clk
register resets synchronously. The minimum ``rst_n`` length of 16 clk and 8 hclk cycles covers the synchronizer,
the staged reset, the clock gates, whose enables include the reset wherever a register behind them has a
synchronous reset, and the return of both crossing handshakes to idle on the hclk side.

``hresetn`` is released synchronously to hclk by the AHB rule, so it is the register block's synchronous reset
with no synchronizer, and a transfer in the first cycle after it is taken. Its minimum length of 4 hclk cycles
lets the clk side see the clear and snapshot requests fall before the hclk side samples them again.

The register block's clear handshake has a wait state (CLEAR_WAIT) for a CLEAR written in the idle state while the
acknowledge of an earlier clear is still high. Taken as a new request at once, such a CLEAR could take the old
acknowledge for its own and finish before the clk side has cleared. The idle state meets a high acknowledge only
after an ``hresetn`` that cut a clear. The request register is reset at the first edge of ``hresetn``, and the clk
side drops the acknowledge at most three clk cycles (2.5 ns) later. The hclk side's synchronizer is held in reset
and samples the acknowledge again 4 hclk cycles (6.7 ns) after that edge, so it always finds it low. No access
sequence that keeps to the interface reaches CLEAR_WAIT, and coverage reports it as a miss. The margin holds while
three clk periods are shorter than four hclk periods, that is with clk above 450 MHz at the specified hclk.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - crossing
     - scheme
     - note
   * - ENABLE, hclk to clk
     - two-flop level synchronizer
     - acts at the next pass boundary
   * - CLEAR, hclk to clk
     - four-phase request and acknowledge
     - idle state is the reset state of either side
   * - counter snapshot, clk to hclk
     - holding register without reset, four-phase handshake
     - data stable while the hclk side captures
   * - BUSY, ERROR, clk reset, clk to hclk
     - two-flop level synchronizers
     - status only

Clock gates (``spmv_clock_gate``, an ICG cell with its test enable on ``scan_en``) sit on each lane's pipeline and
on each reduction's tree stage. Their enables include the engine reset, so a synchronous reset always gets the
clock edges it needs. Release 1.2 adds gates for power in front of registers that hold most cycles: one for each
input FIFO entry and each output FIFO data entry, one for the x write data, one for the held index beat's columns
and block counts, and one for the counter snapshot. Each enable is the select of the hold multiplexer that the
gate replaces, so every register takes the same value in the same cycle as before. None of these registers has a
reset, so their enables need none. The snapshot gate stays closed during the clk reset, which keeps the holding
register whole as before.

Floorplan
---------

The outline is a 3:2 rectangle with west and east as the short edges, sized so that the scan-mapped standard
cells (every flop counted as SDFHx1) and the SRAMs fill 54% of the core at the floorplan. The plan's estimate was
7,700 um2 of cells and 2,810 um2 of SRAM, near 171 by 114 um of core; the floorplan script computes it from the
synthesized netlist.

The west band holds the capture registers next to the 261 stream pins, the input FIFO, the unpacker and the
window. Along a 114 um edge the stream pins get about 0.43 um each. The x store takes the middle: four SRAMs flush
with the north core edge and four with the south, upright (R0 or MY), in facing pairs that share a pin channel of
about 10 um, since every fakeram pin lies on one vertical edge on M4 and the channel needs room for hold buffers.
The crossbar, the bank address registers and the value delay sit between the north and south rows. The east band
holds the lanes, reductions, rounding and the output stage next to the ``m_axis`` pins. The clock, reset and scan
pins are on the north edge.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers, so the insertion delay cancels and each budget
is the period less the outside delay and the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - path
     - inside the block
     - what must fit
   * - ``s_axis`` input to capture register
     - 833 - 540 - 25 = 268 ps
     - input buffer, wire from the pin, setup
   * - ``s_axis_tready`` register to pin
     - 268 ps
     - clock-to-output, output buffer, wire
   * - ``m_axis`` in and out
     - 833 - 375 - 25 = 433 ps
     - as above, east edge
   * - AHB in and out
     - 1,667 - 800 - 50 = 817 ps
     - address decode before the read-data register
   * - ``rst_n`` to the reset synchronizer
     - 833 - 416.5 ps, less setup
     - input buffer, wire, setup

``rst_n`` is asynchronous, so signoff asks for a ``set_max_delay`` on it, of one clk period. The bound counts
both clock latencies, so that the input delay's reference register and the synchronizer's clock cancel as they
do for every other port. Until commit 6985454 it ignored the clock latencies, which kept the reference
register's insertion delay in the launch and dropped the capture's, so the path had 833 - 416.5 ps less the mean
insertion delay: about +0.5 ps in trial-1.2c and -23.1 ps at the clock tree stage of the next build, whose mean
arrival was 23 ps later.

Timing model accuracy
~~~~~~~~~~~~~~~~~~~~~

Chip integration times the block through its Liberty models at SS and FF, which ``write_timing_model`` writes
from the recovered database with its SPEF and the functional constraints. ``make check-liberty`` compares each
model with the routed netlist and its SPEF. Both views get the functional port budgets and the same port driver
and load, and each corner is timed in an OpenROAD session of its own. The model has no registers to take a mean
clock arrival from, so in both views the port delays count from the clock pin. The slacks are therefore not the
signed-off ones, and only the difference between the views is judged. For every port, the setup and hold slack
at an input and the late and early arrival at an output may differ by at most 8 ps.

The limit follows from how the model is used. An integrator who closes a boundary path on the model has only the
clock uncertainty left as margin against the netlist. The smallest at the boundary is the 8 ps hold uncertainty
of clk and hclk, so a larger model error could pass a hold check at the block's pins that the netlist fails.

``write_timing_model`` times the block without the constraints' derates, writes an output arc from the late
arrival alone, and counts a port load that ``set_load 0`` leaves as wire load twice. Each view is therefore
written from an SDF that has the derates in its delays, with no port load. The late model takes the early and
late derates, as flat timing does. The early model keeps the late model's input and clock arcs, and its output
arcs take the early delays. The clock pins see the BUFx4 driver's slew, not an ideal edge. The model's clock pin
is a lumped capacitance, on which the driver's edge came out up to 2.3 ps later than on the routed clk net at SS
(release-1), so every early clock arrival in the models is 4 ps earlier and every late one 4 ps later.
``make check-liberty`` judges setup slack and late arrival on the late model and hold slack and early arrival on
the early one, and also fails a difference on the optimistic side.

The models of run release-1, written this way afterwards, were within 4.4 ps of flat timing at every port and on
the pessimistic side, against up to 60.1 ps optimistic as first delivered. The check covers the 5 fF load only.

SRAM read and accumulator
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM read path runs from the SRAM clock (218 ps clock-to-output in the typical-only view, 240 ps with the
10% derate) through an 8-to-1 crossbar and up to about 60 um of wire into the lane's x register, about 520 ps of
the 808 ps available. The carry-save accumulator loop is two full-adder levels and a clear, about 340 ps in LVT.
Both are estimates from the plan, to be replaced by placed timing.

Power, clock tree and Vt
------------------------

There is one supply pair, VDD and VSS. M1 and M2 carry the rails, M5 and M6 the main straps, M7 sparse straps,
and M8 and M9 power-only straps with the block's supply pins on M9. The SRAMs join the grid through their M4 pins
by a macro grid. The drop is computed with each SRAM at its Liberty power plus 1.0 mW.

The clk tree starts at the north pin and takes the SRAM clock pins on the register tree. Registers on port paths
stay within 30 ps of the mean clock arrival. The cells that the clk and hclk ports drive are placed beside their
pins, so that the port's own wire is short and the root buffer drives the trunk.

The RTL has one clock gate per gather slot, lane and reduction, and 23 gates for power on registers that hold
most cycles. In release-1.1c, whose RTL had only the first 21, the standard cells drew 43.81 mW at TT on the
banded workload, and 2,800 registers that are clocked every cycle and hold their value most cycles drew 3.2 mW in
their clock pins and about 2 mW in their leaf buffers and nets. The gates for power go on the input FIFO (1,036
registers, 1.23 mW of clock pins), the output FIFO's data (1,024, 1.22 mW), the x write data (256, 0.31 mW), the
held index beat's columns and block counts (200, 0.25 mW) and the counter snapshot (144, 0.17 mW). The index
beat's end and empty bits stay on the free clock, since their paths into the window had 14 ps of setup slack at
SS and a gated branch may arrive later. The register block's counter mirrors stay on the free clock too, since
the tree stage balances every gate against the clk registers and would delay an hclk gate by about 80 ps. The
figures come from ``make power-breakdown`` on the release-1.1c database (run record Power breakdown of
release-1.1c). In layout a
gate that clocks at most 128
registers (the 16 slot gates, about 90 registers each) is split into copies that each clock one leaf cluster of
at most 16 registers, at the centre of those registers. They share the gate's enable and test enable. A slot
gate that drives its registers through two levels of its own tree has its clock pin about 190 ps ahead of the
registers that launch its enable, and its 13 to 23 levels of enable logic then missed setup at SS by 2.5 ps in
run release-1. With one level below each copy, the tree reaches the copies later, and the enable gains that
time. The lane and reduction gates keep one cell each, since their enables are a few levels from a register and
had 85 ps or more of slack.

The tree builder balances a gated branch only roughly. In release-1 the lane and reduction registers arrived 30
to 45 ps ahead of the ungated ones at SS, and the scan chain ends among them put port registers 39.8 ps off the
mean. After the tree is built, a gate whose registers arrive more than 12 ps ahead of the ungated clk registers
on estimated wires gets a BUFx4f ahead of its clock pin, one per round, until no gate does.
``make gate-enables`` tables every gate's worst enable path at SS, with its clock arrival, the launching
register's and the logic levels.

Every pin of both trees (buffers, clock gates, SRAM and register clock pins) is held to 80 ps of transition at
SS, in every mode, by ``set_max_transition -clock_path`` in both SDCs. A leaf of up to 16 registers inside 40 um
drives 11 fF on average and 23 fF at most, and its BUFx6f gives about 29 ps on average and 56 ps at worst at the
register clock pins at SS. The tree builder would take a BUFx12, which gives 22 and 40 ps for twice the internal
power. On release-1.1c's placed database the BUFx6f leaves took the tree cells from 12.7 to 11.0 mW at TT with
every clock at full rate, and the clk register skew at SS from 43 to 46 ps. The trunk and branches drive longer
wires and are allowed twice that, which is also about a tenth of the clk period. Between 40 and 80 ps of clock
transition an SDFHx1's clock-to-output at SS grows from 62 to 68 ps (the kit's table at a light load), so a
branch at the limit adds at most about 6 ps of spread to the registers below it, which the hold margin covers.
The tree stage moves every tree buffer to the centre of its loads, beside an SRAM where
the centre falls on one, and makes any tree buffer whose loads still see more than 70 ps a BUFx16f, which leaves
10 ps for routing. The tree builder's dummy loads, which only add capacitance for balance, are put beside their
driver and left out of the centre. In release-1.1c they stayed where the builder put them, up to 46 um from
their driver, and one of them (``clkload137``, on a lane's branch) read 68.3 ps at the tree stage and 76.1 ps
after the second routed repair had taken its branch from M6 down to M4 and M5. The clock-tree script measures every tree pin on the final layout at SS, TT and FF in both
modes, and ``make signoff`` fails where one is over.

Synthesis maps with LVT first and SLVT only where a stage needs it. The RVT floor comes mainly from flops, hold
buffers, the hclk domain, the FIFOs, the value delay and the rounding stages, whose paths have slack, because the
multipliers, arbiter and crossbar stay LVT or SLVT. The closed database is recovered by an ECO
(``flow/eco_vt.py``) that swaps LVT cells for their RVT twins by slack and reports TT leakage before and after.
An RVT cell has the same footprint and pins as its LVT twin, so the swap changes no placement and no wire, only
the threshold implant in the GDS. Clock-tree buffers, inverters and clock gates keep their flavour, so that the
tree's balance and the port budgets stay as built.

The ECO works in two passes on the closed database with its extracted parasitics, at SS for setup and FF for
hold. At SS an RVT cell is about 1.25 times as slow as its LVT twin, so every cell whose worst path has at least
250 ps of slack is swapped at once, since such a path keeps its margin even with every cell on it swapped. The
second pass takes the remaining cells one at a time, most slack first, and keeps a swap only if every path
through the cell still has 12 ps of setup slack and 5 ps of hold slack. It stops at 40% RVT, which leaves room
above the floor. On the route-2 database the first pass alone moved 30,822 cells, which gave 51.7% RVT, so the
second pass had nothing to do (run eco-1). Most of the TT leakage is the SRAMs' own (1.03 mW of the 1.11 mW in route-2), which no swap
changes, so the recovery is judged on the standard cells.

Timing closure
--------------

The flow's own timing sessions read the design as signoff does, one corner per session, with the routed wires
extracted by the kit's rules and the kit's SEQ Liberty read from a copy in which the clock gate's falling
CLK-to-GCLK arc has no ``when`` condition. With the condition, OpenSTA passes no clock through a gate whose SE is
held at 1, so in shift mode the 3,610 gated registers had no clock arrival, the mean arrival that the port
budgets count from moved, and our reports of release-1 read hold at the scan inputs 6.6 ps away from signoff's.
With the copy, ``flow/timing.tcl`` read the setup and hold WNS of release-1's recovered database in both modes at
SS, TT and FF within 0.01 ps of signoff's, so no margin is carried for the difference.

Repair runs at the clock tree stage (setup margin 10 ps, hold margin 12 ps), after global routing (5 ps and
8 ps), and on the routed database in rounds. Each round extracts the database, times setup at SS and hold at FF
in both modes, counts the slew and capacitance misses, and stops once every endpoint has 2 ps and no limit is
broken. Otherwise every signal wire is taken up, the design is routed globally, and the repair works on the
extracted parasitics of the nets that it leaves alone and on the global route of those that it changes. It
starts with an electrical repair with ``scan_en`` free, aiming 20% under the slew limit, since every other
repair passes over the scan enable nets that case analysis holds. It asks 15 ps of setup and 10 ps of hold,
since the nets that it changes carry only an estimate, and the placement is legalized with every unchanged cell
locked. Its session loads both corners, so the port budgets of both count from one register near the mean
arrival at SS and FF together, where a session of one corner takes its own. It reads the extraction before the
constraints, and then reads setup at SS up to 1.1 ps worse than a session of one corner on the routed databases
of run release-1.1c, and 1.2 ps worse on round 3's database of run release-1.2. The design is then routed in detail. The rounds stop after three repairs, and the stage fails if
any slack is then below zero. In release-1 a single repair of sizes only read its rerouted nets 9 ps better
than the final extraction did. A route of the changed nets alone stalled in a trial, with 829 markers left
after 64 iterations, and sizes alone left the unpacker's broadcast to the slot registers at -16.7 ps, where the
repair with the global route in hand reached +10.8 ps. The electrical repair and its count were added after
run release-1.1, whose routed design had 77 SE pins of clock gate copies up to 469 ps against the cell's 320 ps.
Without the margin, one round on that database left 14 pins up to 19 ps over. With the margin, run release-1.1b
met every limit after two rounds, and a third brought setup to +1.6 ps. Until commit d134ffa the repair session
held no parasitic estimate, so the resizer timed the nets that it made or changed with no wire (EST-0027) and
read its own result 14 to 24 ps better than the next extraction. The session now estimates every net on the
global route and reads the extraction back over the estimate, so that only the changed nets carry the estimate.
In run release-1.1c, the first with the estimate, one electrical repair met every limit, two repair rounds
brought setup to +4.9 ps, and signoff read +4.92 ps. In that run the session read the constraints before the
extraction, so the port budgets' register was chosen with no parasitics, and the session read round 2's database
5.3 ps better than the one-corner session.

Data nets with more than 24 loads get buffer trees by place at the placement stage, before the electrical
repair (``flow/fanout.tcl``). Their loads are cut in halves along the wider side of their box until no group has
more than 16, each group gets a BUFx4f at its centre, and where the driver still has more than 24 loads its
buffers are grouped the same way. The repairs that follow size the buffers. The electrical repair alone buffers
a net for slew and capacitance along its route, so its first buffer keeps most of the loads and drives the next:
in trial-1.2c the unpacker's slot select reached the gather slots through a BUFx10 with 55 loads driving another
with 70, over 221 and 154 um of wire, and read -50.1 ps once routed (97.7 ps of wire delay and 296 ps of slew at
the second buffer), where the global route's estimate had been within 23 ps; three routed repairs each chained
repeaters on it and did not close it. The repair's own fanout limit builds chains too: with ``set_max_fanout 24``,
trial-1.2f read -41.6 ps in round 1 with 297 slew and capacitance misses, and -10.8 ps on the slot select in
round 2. With the trees, 2,589 buffers on 465 nets, trial-1.2g read -14.2 ps in round 1 with no miss, and one
repair closed it. They cost 240 um2 at placement. 1,092 of the buffers are on the scan enable: its port buffer
takes the net off its port, so the trees see a data net with every SE pin on it. In a timing session on
trial-1.2g's global placement, the trees' first pass took 695 s: a run of insertions between about the 1,300th
and the 2,400th took 0.3 to 1.3 s each, and the others about a millisecond. Those slow insertions match the
scan enable's buffers in number and in order, though the session did not print their nets, and they are most
of the placement stage's 12 to 16 minutes. Their nets are named apart from their buffers (``fanout_net*``),
and the flow stops on any net named like a cell, after the trees and before each netlist is written: in
trial-1.2g one base name for both gave 2,583 such nets, and every signoff step that reads the netlist in Yosys
stopped on them.

The hold repairs at the clock tree stage and on the routed database read the port budgets with a minimum delay
of -10 ps in place of 0 at every input and output (``::port_hold_margin``), which asks 10 ps more of each port
path's hold. A port path then gets its hold margin from its own cells, not from its wires. Signoff and our
timing sessions read the budgets as written.

Scan
----

Sixteen chains are stitched after the clock tree is built, fifteen on clk and one on hclk, since a chain does not
mix clocks. The flops of each clock are taken in depth-first order of its tree, each leaf's own flops first in a
short tour and then its branches, nearest first, and cut into chains whose lengths differ by one at most. Two
consecutive flops of a chain then hang on one leaf buffer or on neighbouring leaves, so a shift path sees little
skew and needs few hold buffers. No chain ends on a synchronizer's first stage. The shift mode runs both clocks at 200 MHz with
``scan_en`` held at 1.

Verification
------------

The reference model (``model/spmv_model.py``) computes bit-exact results for any beat sequence, including the
malformed cases. The self-checking testbench (``tb/loden_spmv_tb.sv``) is written from the interface document,
compares every result beat with the model's vectors in ``tests/cases/`` (made by ``tests/gen_cases.py``), and
measures both throughput figures.

Clock gating is checked on every run of the testbench by ``make clock-gates``, which binds a monitor to each of
the 44 clock gates (16 slot, 3 lane and 2 reduction gates, and 23 gates for power) in a Verilator build. A gated clock must not rise in a
cycle in which its enable and ``scan_en`` are low, and must run while either is high. The registers run drives
``scan_en`` for 16 cycles while the engine is idle, and every gate must run then. The monitor needs the gates'
names, which the testbench itself may not use, so signoff's mutation run does not see it, and the mutant that
inverts a gate's test enable survives there.

Every source in the testbench drives its ports a tenth of a clk period after the clock edge, as a register's
clock-to-output would. A drive at the edge itself races the design's registers in a simulator without delays, and
the race can resolve one way in the RTL and the other in a netlist.

RTL freeze
----------

The RTL was frozen at commit 8e52131, and releases 1.0 and 1.1 were built from that RTL. The freeze was opened
once, for release 1.2's clock gates for power, whose reason is the power breakdown's figures in the clock tree
section above. Those gates and the packed FIFO arrays that they need came in commits 04e783c and 5aeb15b, the
last that changed ``rtl/``, where the RTL is frozen again. From here on an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it gives that reason. Leakage recovery leaves the RTL and the closed database's scripts as they are and
works as an ECO on the closed database.
