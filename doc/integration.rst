loden-spmv integration notes
============================

loden-spmv is delivered as one flat ASAP7 hard macro with its GDS, LEF, Liberty views at SS and FF, the
signed-off netlist, SPEF and SDC. These notes cover what the chip integration needs beyond the interface
document (doc/interface.rst).

Placement and pins
------------------

The macro's outline is a 3:2 rectangle with west and east as its short edges. The matrix stream pins are on the
west edge and face the memory controller's read-return path. The result stream pins are on the east edge and face
the solver's vector unit. The AHB-Lite pins are on the south edge, and ``clk``, ``rst_n`` and the scan pins on the
north edge. Signal pins are on M4 and M5, and the supply pins VDD and VSS are straps on M9. The macro uses M1 to M7
for signals and M8 and M9 for its grid, so the chip may route over it only on layers above M9.

Timing budgets
--------------

The block was closed with the budgets below, counted from the mean clock arrival at its port registers. An
integration that spends more outside the block must come back to the block owner.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - interface
     - outside the block
     - note
   * - matrix stream, all ports
     - 540 ps
     - the memory controller's read-return flops sit beyond the HBM PHY; its credit loop allows no added stage
   * - result stream, all ports
     - 375 ps
     -
   * - AHB-Lite
     - 800 ps
     - on hclk
   * - ``rst_n``
     - asynchronous
     - synchronized inside; minimum length in the interface document
   * - scan ports in shift mode
     - 2.0 ns
     - both clocks at 200 MHz

Every input was timed as driven by BUFx4_ASAP7_75t_R and every output as loading 5 fF.

Resets and clocks
-----------------

Both clocks must run while either reset is asserted, because every register resets synchronously. ``rst_n``
must stay low for at least 16 clk cycles and 8 hclk cycles, and ``hresetn`` for at least 4 hclk cycles.
``hresetn`` must be released synchronously to hclk, as the AHB rule requires.

After a reset of the engine alone, the memory controller must drop the rest of the interrupted pass, including
reads still in flight, and start the next pass with its first x beat. The vector unit must drop the partial
results of the interrupted pass, which end without ``m_axis_tlast``. The block cannot tell an interrupted
segment from a new one, so this rule is the integration's.

Power
-----

The block has one supply pair, VDD and VSS. Its static drop was computed with each SRAM at its Liberty power
plus 1.0 mW, against a limit of 2.5% per rail. The chip's own drop to the block's M9 pins comes on top of it.

Hand-off views
--------------

Every view comes from the recovered database in ``build/eco`` (``make eco-views``): GDS, LEF abstract, netlist,
SPEF, SDC and Liberty models ``loden_spmv_SS.lib`` and ``loden_spmv_FF.lib``. Each Liberty model is written in a
session with its own corner only, and with the port driver and load of the budgets taken off, because the
chip's timing supplies its own. The SRAM model has a typical view only, so its timing in every corner is an
estimate, derated by 10% in the block's constraints.
