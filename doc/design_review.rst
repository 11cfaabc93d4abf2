loden-spmv design review
========================

The plan was reviewed before design work by readers who had only the requirements and the plan, and who worked
concrete cases through it. A second reading of the plan found four more cases (R11 to R14). The clock gates for
power of release 1.2 were reviewed the same way before their RTL, by a reader who had no part in them (G1 to G3). Each row gives the
failing case, its severity, the fix that the specification now carries, and the bench run or flow run that covers
it. Bench runs are named by their ``+test`` argument in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 31 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An empty row after a nonzero row returns the previous row's sum, because nothing clears the accumulator,
       and empty rows take no output credit, so 16 of them under back-pressure overflow the output FIFO.
     - high
     - Every end entry is an in-order close with one output credit. A close hands the accumulator and its flags
       to rounding and clears both in the same cycle.
     - ``test=review``: empty rows after a nonzero row and after a NaN row, and 16 empty rows while the sink
       holds TREADY low
   * - R2
     - Blocks of a row issue out of order, so closing on the end-flagged block drops a block granted later
       (entries on banks 4, 4, 4, 5, 6, 7, 0, 1 with the end on the last).
     - high
     - The row closes in the cycle whose grants leave none of its requests in the window, once its end entry is
       there. The close travels with that cycle's lane group.
     - ``test=review``: that case; ``test=random_columns``: every beat against the model
   * - R3
     - TLAST cannot be put on the pass's last row when the pass ends in pads and the TLAST beat comes late.
     - high
     - The output stage holds its newest result until the next result or the pass-end marker arrives.
     - ``test=review``: pass ending in pads with TVALID paused before the TLAST beat
   * - R4
     - Toggle crossings for ENABLE and clear break when one domain alone is reset.
     - high
     - ENABLE crosses as a level, CLEAR as a four-phase handshake whose idle state is either side's reset state.
     - ``test=registers``: each reset alone after odd and even numbers of ENABLE and of CLEAR writes;
       ``test=crossings``: resets in each phase of the ENABLE and clear crossings
   * - R5
     - The first AHB access after ``hresetn`` is lost behind a reset synchronizer.
     - high
     - ``hresetn`` is the hclk domain's synchronous reset directly, as the AHB rule allows.
     - ``test=resets`` and ``test=crossings``: a CTRL write in the first hclk cycle after ``hresetn`` rises,
       read back
   * - R6
     - A stream handshake completes on the edge after ``rst_n`` falls, while the engine behind it resets.
     - medium
     - Superseded by R11: ``s_axis_tready`` and ``m_axis_tvalid`` are reset one cycle before the engine, from the
       synchronized reset.
     - ``test=resets``: ``rst_n`` in every phase of a transfer
   * - R7
     - Counter mirrors are stale after ``rst_n`` or a clear, and a reset during a capture can tear a value.
     - medium
     - The holding register has no reset. Mirrors read zero while the clk reset is seen and after a clear, and a
       snapshot taken before the clear is dropped.
     - ``test=registers``: zero reads right behind a clear; ``test=resets``: STATUS and counters while the clk
       domain is in reset; ``test=crossings``: each reset during a snapshot in flight
   * - R8
     - The outline was sized from the netlist before the scan swap, so the floorplan starts near 58%.
     - medium
     - Starting utilization counts every flop as SDFHx1.
     - floorplan script and the floorplan check in CI
   * - R9
     - A window refilled a cycle late gives under 2.7 blocks per cycle on random columns with 8 entries.
     - medium
     - A 16-entry window, with the cycle model using the RTL's own refill timing.
     - ``model/cycle_model.py`` (3.107 at four lanes); ``test=random_columns`` prints the figure
   * - R10
     - The multiply stage and the arbiter loop are tight at the slow corner.
     - medium
     - Two multiply stages, and no slot compaction in the grant loop.
     - placed timing at SS, recorded in runs/
   * - R11
     - Asynchronous reset gates move ``s_axis_tready`` and ``m_axis_tvalid`` inside the neighbours' setup
       window when ``rst_n`` falls between clk edges, so one neighbour flop counts a beat that another does not.
     - high
     - ``rst_n`` is synchronized on assertion as well as release. The port registers reset first and the engine
       one cycle later, and there is no asynchronous gate.
     - ``test=resets``: ``rst_n`` in each phase of a stream transfer, with a monitor that both outputs change
       only right after clk edges and that no handshake completes once the reset has begun
   * - R12
     - After ``rst_n`` alone the rest of an interrupted x segment is taken as a new pass and loads x at the wrong
       addresses, with no error.
     - medium
     - The interface requires the source to drop the interrupted pass and start again from its first x beat,
       and the sink to drop the partial results. The block cannot detect the case.
     - ``test=resets``: ``rst_n`` in the middle of a full x segment, then a new pass from x beat 0
   * - R13
     - Closed clock gates keep the synchronous reset from clearing the accumulator when ``rst_n`` comes during an
       input pause, so the next row adds to the old partial sum.
     - high
     - Every clock gate's enable includes the engine reset, and the minimum reset length covers the gate's
       enable latency.
     - ``test=resets``: ``rst_n`` while the stream pauses in the middle of a row with a NaN in it, then a new
       pass
   * - R14
     - Clearing ENABLE in mid-pass blocks the input, so the held last result never leaves.
     - medium
     - ENABLE low acts only at a pass boundary, after the pass's TLAST beat has been taken.
     - ``test=registers``: ENABLE cleared after a row-ending beat in mid-pass; the pass drains with its TLAST
   * - G1
     - A gate for power on the hclk counter mirrors is balanced against the clk registers' mean arrival (about
       360 ps, against 94 ps for hclk), so the tree stage delays it in all four rounds, by about 80 ps, and moves
       the hclk mean by about 48 ps, past the 30 ps plan for the AHB port registers.
     - high
     - The mirrors keep the hold multiplexer on the free hclk clock. Every gate for power is on clk.
     - ``make clock-gates`` counts the gates (44); ``make clock-tree`` measures the port registers
   * - G2
     - ``make clock-gates`` samples ``scan_en`` at the falling edge of the gate's own clock, which holds only for
       clk gates. On an hclk gate the registers run passes or fails on the parity of the cycle in which its scan
       phase starts.
     - medium
     - No gate on hclk (G1).
     - ``make clock-gates``, ``+test=registers``
   * - G3
     - The rule that every gate's enable includes the engine reset no longer holds: no enable of a gate for power
       has it, and the snapshot gate's enable holds the inverse. A reset added later to a gated register would be
       skipped while the gate is closed.
     - low
     - The rule now applies where a register behind the gate has a synchronous reset, and none of the gated
       registers has one. No check of that was added.
     - ``test=resets``, ``make reset-x``
