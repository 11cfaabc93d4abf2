loden-spmv interface
====================

loden-spmv takes a sparse matrix in blocked CSR form with 2x2 FP16 blocks and an FP16 vector segment on one
AXI4-Stream input, and returns one 64-bit beat of two FP32 sums for every block row on an AXI4-Stream output.
Software controls it and reads its counters over AHB-Lite. This document gives what is seen at the ports and
registers, fully enough to build a testbench from. The plan and its derivations are in the loden-spmv
specification (doc/spec.rst).

Ports
-----

Every port is synchronous to the clock named in its row. The stream ports follow the AMBA AXI4-Stream protocol
and the register ports the AMBA 3 AHB-Lite protocol.

The bounds in this document hold at the rated clocks, 1.2 GHz on clk and 600 MHz on hclk, at which the design is
timed and the testbench runs. Either clock may run slower as long as clk stays above three quarters of the hclk
frequency (450 MHz at 600 MHz hclk), which the clear handshake after ``hresetn`` needs. With a slower clk, the
bounds given in hclk cycles alone stretch, since part of each is spent in the clk domain. No other clock ratio
has been simulated.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     - clk
     - engine clock, 1.2 GHz (833 ps)
   * - ``rst_n``
     - in
     - async
     - engine reset, active low, sampled by a synchronizer
   * - ``s_axis_tdata[255:0]``
     - in
     - clk
     - matrix stream data
   * - ``s_axis_tuser[1:0]``
     - in
     - clk
     - beat type
   * - ``s_axis_tlast``
     - in
     - clk
     - last beat of a pass
   * - ``s_axis_tvalid``
     - in
     - clk
     - beat valid
   * - ``s_axis_tready``
     - out
     - clk
     - beat accepted, driven from a register
   * - ``m_axis_tdata[63:0]``
     - out
     - clk
     - result beat, y0 in [31:0] and y1 in [63:32]
   * - ``m_axis_tlast``
     - out
     - clk
     - last result of a pass
   * - ``m_axis_tvalid``
     - out
     - clk
     - result valid, driven from a register
   * - ``m_axis_tready``
     - in
     - clk
     - result accepted
   * - ``hclk``
     - in
     - hclk
     - register clock, 600 MHz (1,667 ps), asynchronous to clk
   * - ``hresetn``
     - in
     - hclk
     - register reset, active low, released synchronously to hclk
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - clk
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``
     - in
     - clk, hclk
     - scan chain inputs (chain 15 is on hclk)
   * - ``scan_out[15:0]``
     - out
     - clk, hclk
     - scan chain outputs, 0 in the RTL, connected when the chains are stitched in layout

Matrix stream
-------------

A transfer takes place on a rising edge of ``clk`` where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1.
The source must hold a beat stable while ``s_axis_tvalid`` is 1 and ``s_axis_tready`` is 0. ``s_axis_tready``
comes from a register and falls when the input buffer has no credit, when the engine is in reset, and between
passes while ENABLE is 0.

``s_axis_tuser`` gives the beat type:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - tuser
     - beat
     - content
   * - 0
     - x beat
     - sixteen FP16 x entries
   * - 1
     - index beat
     - sixteen 16-bit index entries
   * - 2
     - value beat
     - four 2x2 FP16 blocks
   * - 3
     - reserved
     - dropped, sets ERROR

A pass is one or more x beats, then groups of one index beat followed by exactly four value beats, with
``s_axis_tlast`` on the last beat of the pass.

x beats
~~~~~~~

The k-th x beat of a pass (k from 0) carries x entries 16k to 16k+15, entry 16k+j in bits [16j+15:16j]. A pass
can load up to 256 x beats, which is the whole segment of 4,096 entries. Entries 2c and 2c+1 form the x pair of
block column c. An x beat is written only once every block of the previous pass has read its x, so a pass
always computes with its own segment. Entries that the pass does not load keep the value that an earlier pass
wrote. Entries never written since power-up are undefined.

Index entries
~~~~~~~~~~~~~

Entry i of an index beat (i from 0 to 15) is bits [16i+15:16i]:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - [10:0]
     - column
     - block column c, 0 to 2,047
   * - [11]
     - end
     - this entry ends the current block row
   * - [12]
     - empty
     - no block: the entry's value slot is ignored
   * - [15:13]
     - reserved
     - must be 0; ignored, and a nonzero value sets ERROR

Entry i pairs with block slot i mod 4 of value beat i div 4 of the same group. An entry with the empty bit pads
a partial group. An empty entry with the end bit closes the row. A row that has no block gives +0.0 in both
halves (an empty row).

Value beats
~~~~~~~~~~~

Block slot s of a value beat is bits [64s+63:64s], which hold a00 in [15:0], a01 in [31:16], a10 in [47:32] and
a11 in [63:48]. A block in column c adds to its row:

- y0 += a00 * x[2c] + a01 * x[2c+1]
- y1 += a10 * x[2c] + a11 * x[2c+1]

Results
-------

Every index entry with the end bit gives one result beat, in the order of the entries, with y0 in
``m_axis_tdata[31:0]`` and y1 in ``m_axis_tdata[63:32]``. ``m_axis_tlast`` is 1 on the last result beat of a
pass. A pass with no end entry and no block gives no result beat. The engine holds ``m_axis_tdata`` and ``m_axis_tlast``
stable while ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0, and ``m_axis_tready`` may stay low for any time
without loss. Back-pressure reaches ``s_axis_tready`` once the engine's buffers fill.

A result can only be sent once the engine knows whether it ends the pass, so the newest result is held until the
next result is ready or the pass's TLAST beat has been taken. The next row's result is computed only after the
engine has taken the value beat that pairs the row's end entry, or the beat that leaves that entry unpaired, even
when the end entry is empty. A pass's last result leaves only after its TLAST beat, and the sink sees no result
of a pass earlier than these rules allow.

The figures below hold with the sink ready, no bank conflict and no earlier block waiting to issue, and while the
engine keeps up with the stream, that is, while it takes each beat at the clk edge after the edge that takes the
beat at ``s_axis``. They count clk edges from the edge that takes the releasing beat at ``s_axis`` to the edge at
which the sink takes the result.

- A value beat releases the held result at the 16th edge.
- A TLAST beat after which no group is short of value beats and no row is open releases the pass's last result
  at the 17th edge.
- After an index beat that finds its group short of value beats, or after a TLAST beat, the engine writes in
  steps, one at each edge from the second edge after the beat: the group's unpaired entries, four to a step, and
  after TLAST the close of a row left open and then the end of the pass. A result that the nth step releases
  leaves at the (16 + n)th edge. TLAST on an index beat thus releases the pass's last result at the 21st edge, or
  at the 22nd if a row is still open after its entries, and the close of a row left open releases the held result
  one edge before the closed row's result. The engine takes no beat until it has written the steps and, after an
  index beat, taken that beat.

The engine falls behind the stream by one edge for each edge at which a beat waits and it takes none: the edges
of the steps above and of an index beat that cuts a group short, and those at which an x beat waits for the blocks
of earlier passes or a beat waits for room in the issue window. A beat taken at ``s_axis`` meanwhile waits in the
input buffer, and the figures for it are later by the edges that it waits there. The engine catches up only at
edges that take no beat at ``s_axis``. A source that sends passes back to back, with no free cycle after each
TLAST beat, thus sees the figures for every pass after the first one edge later or more, and runs of passes of a
few beats each put the engine further behind.

Arithmetic
~~~~~~~~~~

Values and x are IEEE 754 binary16, subnormals included. Each y entry is the exact sum of its products, rounded
once to binary32 with round-to-nearest-even. The order of the products within a row therefore never changes a
result.

- If any operand of a y entry is a NaN or an infinity, the entry is 0x7FC00000. The operands of y0 are a00, a01,
  x[2c] and x[2c+1] of every block in the row, and those of y1 are a10, a11, x[2c] and x[2c+1].
- A sum that is zero, whatever the signs of its products, gives +0.0 (0x00000000). So does an empty row.
- A row holds at most 2,048 blocks. The sum is then below 2^44 in magnitude and a multiple of 2^-48, so it
  always rounds to a normal binary32 number or zero, and binary32 overflow cannot occur.
- A longer row is malformed. Its exact sum is taken modulo 2^93 as a two's-complement number with its LSB at
  2^-48, and that value is rounded.

Malformed passes
~~~~~~~~~~~~~~~~

The engine never hangs on any beat sequence. Each case below sets the sticky ERROR bit and is handled as shown.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - handling
   * - beat with tuser 3
     - dropped
   * - x beat after the pass's first index beat
     - dropped
   * - x beat beyond the 256th of a pass
     - dropped
   * - value beat with no index beat waiting (a fifth value beat, or one before any index beat)
     - dropped
   * - index beat, or TLAST, while the group holds fewer than four value beats
     - the unpaired entries are taken as empty; their end bits still close rows
   * - TLAST while a row is open (a block after the last end entry)
     - the row is closed as if its last entry had the end bit, and gives a result beat
   * - index entry with a nonzero reserved field
     - the reserved bits are ignored

A row of more than 2,048 blocks is not detected and does not set ERROR. Its sum wraps as stated above.
A dropped beat that carries TLAST still ends the pass, and PASS counts it. An index beat that carries TLAST
leaves all sixteen of its entries unpaired, so they are taken as empty. A reserved field sets ERROR on any entry
of a taken index beat, paired or not. A pass without an x beat is not an error. It computes with the entries
that earlier passes left.

Registers
---------

The block decodes a 4 KB window from ``haddr[11:0]``. Every register is 32 bits wide, the block ignores
``haddr[1:0]`` and ``hsize`` and takes every access as a word access. ``hreadyout`` is always 1 and ``hresp``
is always OKAY. Reads of unmapped addresses return 0 and writes to them, or to read-only registers, are
ignored. Bits that the table does not name read 0. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are 1.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 16 52

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ID
     - RO
     - 0x01100800 + LANES
     - [7:0] LANES, [15:8] banks (8), [23:16] window entries (16), [31:24] revision (1)
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - [0] ENABLE. [1] CLEAR: writing 1 clears the counters and ERROR, and reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000002 while clk is in reset, with CLEAR_PENDING as it stands
     - [0] BUSY, [1] CLK_RESET, [2] ERROR, [3] CLEAR_PENDING
   * - 0x010
     - PASS_LO
     - RO
     - 0
     - passes taken, bits [31:0]
   * - 0x014
     - PASS_HI
     - RO
     - 0
     - passes taken, bits [47:32], from the last PASS_LO read
   * - 0x018
     - BLOCK_LO
     - RO
     - 0
     - blocks issued, bits [31:0]
   * - 0x01C
     - BLOCK_HI
     - RO
     - 0
     - blocks issued, bits [47:32], from the last BLOCK_LO read
   * - 0x020
     - STALL_LO
     - RO
     - 0
     - conflict-stall cycles, bits [31:0]
   * - 0x024
     - STALL_HI
     - RO
     - 0
     - conflict-stall cycles, bits [47:32], from the last STALL_LO read

Control
~~~~~~~

ENABLE is 0 after ``hresetn``. While it is 0 the engine takes no beat of a new pass. Clearing ENABLE during a
pass takes effect after that pass's TLAST beat has been taken, so a started pass always completes and drains.
Until then ``s_axis_tready`` is 1 at most every other cycle, because ``s_axis_tready`` comes from a register and
the engine cannot know in advance which beat carries TLAST.
Setting it lets ``s_axis_tready`` rise within 8 clk cycles after the write's data phase, when the engine has
credit and is out of reset. Clearing it while no pass is open holds ``s_axis_tready`` low within the same
8 clk cycles.

Writing CLEAR with 1 starts a clear. The counters and ERROR are zeroed in the clk domain in one clk cycle. An
event in that cycle is not counted. CLEAR_PENDING is 1 from the write until the clear has been done and its
acknowledgement has returned. It falls within 32 hclk cycles of the write, or of the rising edge of ``rst_n`` if
that comes later. Once it has fallen, ERROR reads 0 unless the engine has reached a malformed beat since the
clear. The counter registers read 0 from the write until a snapshot taken after the clear has arrived.

A CLEAR written while one is pending is merged with it and adds no clear of its own, so the counters can keep
events that came between the earlier clear and the later write. Software that needs the counters to start after a
given point waits for CLEAR_PENDING to read 0 before it writes CLEAR.

Status
~~~~~~

BUSY is 1 while a pass is open at the input or any beat, block or result is inside the engine, including a
held result. It reads 1 within 8 hclk cycles after a beat is taken, and falls within 16 hclk cycles after the last
result has been taken at ``m_axis``. After a pass that gives no result, it falls within 64 clk and 16 hclk cycles
of that pass's TLAST beat, or of the taking of the last result of the earlier passes if that comes later.

CLK_RESET is 1 while the clk domain is in reset, and follows either edge of ``rst_n`` within 6 clk and 8 hclk
cycles. ERROR is the sticky error flag of the clk domain and is cleared by CLEAR or by ``rst_n``. It reads 1
within 32 hclk cycles after the engine reaches a malformed beat. The engine reaches beats in stream order, each
before any later one. BUSY, CLK_RESET and ERROR cross on synchronizers of their own, so a single read can show
them one hclk cycle apart.

Counters
~~~~~~~~

The counters are 48 bits wide, count in the clk domain and wrap. Their values reach the registers as
snapshots, taken continuously. A counter event is seen in the registers within 32 hclk cycles. A read of a
``_LO`` register returns bits [31:0] of the newest snapshot and copies bits [47:32] of the same snapshot into
the matching ``_HI`` register, so LO then HI reads one consistent value. A read in the same cycle as a new
snapshot returns the older one.

- PASS counts the TLAST beats taken at ``s_axis``.
- BLOCK counts the blocks issued to the lanes: every entry without the empty bit that was paired with a value
  beat and not dropped, whatever its operands.
- STALL counts the clk cycles in which the oldest open row had a block in the issue window that could not issue
  because an older block of the same row took its bank, while a lane was free and the output had credit.

The output has credit while fewer than 17 rows that have closed in the engine are still to be taken at
``m_axis``, 16 for the output buffer and one for the ``m_axis`` register. A row closes when its end entry and
its last block have issued. A result taken at a clk edge returns its credit at the next edge.

Resets
------

Both resets are active low and synchronous in their effect. Both clocks must run while either reset is
asserted.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 16 clk cycles and 8 hclk cycles
     - Empties the engine: input buffer, unpacker, window, lanes, accumulators, output stage. The counters and
       ERROR are zeroed. The x store keeps what was written to it. An x beat waits in the input buffer until
       every block of the earlier passes has read its x, and is lost if the reset comes first, so the entries
       that an interrupted pass loads are undefined until a later pass loads them again. The register block
       keeps ENABLE, and its counter registers read 0 while CLK_RESET is 1. A clear in progress completes
       after the reset.
   * - ``hresetn`` alone
     - 4 hclk cycles
     - Resets the register block: ENABLE to 0, no clear pending, shadows and counter registers to 0. The engine
       keeps running, finishes the open pass and then takes no new pass. The counters keep counting and read
       again from the first snapshot after the reset, within 32 hclk cycles. The status synchronizers are
       outside this reset, so STATUS shows BUSY, CLK_RESET and ERROR from the first hclk cycle after it.
   * - both
     - the longer of the two
     - Both of the above.

``rst_n`` is sampled by a two-stage synchronizer, so its assertion and its release each take effect two to
three clk edges after the pin changes. ``s_axis_tready`` and ``m_axis_tvalid`` fall at the first of those edges
and the rest of the engine is reset one cycle later, so both outputs change only on a clk edge and no handshake
completes once the engine's reset has begun. A beat taken before that edge is lost with the rest of the
engine's state. After release, ``s_axis_tready`` rises no earlier than the second clk edge after the engine
leaves reset.

The source must not resume an interrupted pass after ``rst_n``. It drops the remaining beats of that pass,
including reads still in flight, and starts the next pass with its first x beat. The sink must drop the
partial results of the interrupted pass, which end without ``m_axis_tlast``.

``hresetn`` follows the AHB rule and is released synchronously to hclk. It is the register block's synchronous
reset, with no synchronizer, so a transfer in the first hclk cycle after it rises is taken. ``hreadyout`` is 1
during reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two blocks of a row on one bank in one cycle
     - the older issues first; the order within a row is free and changes no result
   * - an x write and a read of the previous pass on one bank
     - the write waits until every read of the previous pass has issued, so the read sees the old x
   * - a clear and a counter event in one clk cycle
     - the clear wins and the event is not counted
   * - a CLEAR write and a snapshot arriving in one hclk cycle
     - the snapshot is dropped and the counters read 0
   * - a ``_LO`` read and a snapshot arriving in one hclk cycle
     - the read and the ``_HI`` copy take the older snapshot
   * - an ENABLE write and a pass in progress
     - the pass completes; ENABLE acts at the next pass boundary
   * - ``rst_n`` and a clear in progress
     - the clear completes after the reset
   * - ``hresetn`` and a snapshot in progress
     - the snapshot is taken again after the reset
   * - a write and a read of one register in consecutive transfers
     - the read returns the value after the write

Throughput
----------

The stream carries at most 16 blocks every 5 cycles (3.2 blocks per cycle). With LANES = 4 the engine sustains
that rate on banded matrices of 12-block rows with consecutive columns, and at least 2.5 blocks per cycle on
12-block rows with uniformly random columns, with the source always valid and the sink always ready. Below four
lanes both figures scale by LANES/4. Each figure is counted at ``s_axis`` over a whole number of 5-beat groups
in steady state. On banded rows every row of 12 blocks spreads over all eight banks, so the engine issues LANES
blocks in every cycle that the stream allows, and the banded figure is min(LANES, 3.2) to within 1%.

Scan
----

``scan_en`` is 0 in functional mode. The scan chains are stitched in layout, sixteen of them, fifteen on clk
and one on hclk. In the RTL ``scan_in`` is unused and ``scan_out`` is 0.
