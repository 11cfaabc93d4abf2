loden-spmv 1.0 release note
===========================

Release 1.0 of loden-spmv, the blocked sparse matrix-vector multiply engine, is one flat ASAP7 hard macro of
183.6 by 123.12 um with eight 256x32 SRAMs and 67,702 placed standard cells, clocked at 1.2 GHz (clk) and
600 MHz (hclk). It was built in run release-1 at commit 9c6f1c8, from an empty build folder, and the views for
integration are those that ``make handoff`` collected from its recovered database (``build/handoff``, with a
``MANIFEST`` of checksums). What the ports and registers do is in the loden-spmv interface document, and what
the chip needs beyond the views is in the loden-spmv integration notes.

Release 1.0 is not signed off on two items, which stand in ``signoff/pending``:

- Setup at SS misses by 2.2 ps on one of 18,297 endpoints, the enable of gather slot 11's clock gate. Every
  other setup and hold check is met at SS, TT and FF in both modes.
- The Liberty models are up to 60 ps more optimistic than flat timing of the routed block at SS, against the
  specification's 8 ps. Boundary paths must be closed on the delivered netlist and SPEF.

Figures
-------

.. list-table:: recovered design, run release-1
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - setup WNS at SS, func
     - -2.2 ps (one endpoint)
   * - hold WNS at FF, func and shift
     - +0.05 ps, on ``scan_in[7]`` to the first flop of chain 7
   * - setup WNS at SS, shift (200 MHz)
     - +609 ps
   * - clock insertion at SS, clk and hclk (mean)
     - 319.5 ps and 89.3 ps from the clock pins
   * - port registers from the mean arrival at SS
     - 39.8 ps (signoff's limit 41.65 ps, the specification's plan 30 ps)
   * - power at TT on the banded workload
     - 77.86 mW, of it 1.08 mW leakage (4.98 W for 64 instances)
   * - IR drop, ideal supplies at the M9 pins
     - 1.20% of the 2.5% limit, leaving 1.30% for the chip
   * - Vt mix of the standard cells
     - 47.8% RVT, 51.6% LVT, 0.6% SLVT
   * - standard-cell leakage at TT, before and after recovery
     - 0.0751 mW and 0.0502 mW; the SRAMs add 1.031 mW
   * - throughput, three lanes
     - 2.9994 blocks per cycle banded, 2.708 on random columns
   * - routing
     - M2 to M7 for signals, M8 and M9 for the grid, 0 DRC markers, LVS clean

Estimates
---------

The SRAM model has a typical view only, so the SRAM's timing at SS and FF (derated by 10%), its leakage and its
share of the power and IR figures are estimates. IR drop assumes ideal supplies at the block's M9 straps.

Rebuild
-------

``make signoff SIGNOFF_ARGS=--record`` rebuilds everything from the checkout into ``build/`` and runs the
sign-off and the project's own checks. ``signoff run signoff/loden_spmv.toml --release`` and the same for
``signoff/loden_spmv_eco.toml`` then apply the release bars. ``make handoff`` collects the views.
