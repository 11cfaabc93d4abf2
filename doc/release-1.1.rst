loden-spmv 1.1 release note
===========================

Release 1.1 of loden-spmv, the blocked sparse matrix-vector multiply engine, is one flat ASAP7 hard macro of
183.6 by 123.12 um with eight 256x32 SRAMs and 68,083 placed standard cells, clocked at 1.2 GHz (clk) and
600 MHz (hclk). It was built in run release-1.1c at commit 343578b, from an empty build folder, and the views for
integration are those that ``make handoff`` collected from its recovered database (``build/handoff``, with a
``MANIFEST`` of checksums that names the commit). What the ports and registers do is in the loden-spmv interface
document, and what the chip needs beyond the views is in the loden-spmv integration notes.

Release 1.1 is signed off. Every ``signoff run`` of run release-1.1c, on the closed and on the recovered design,
with ``--record`` and with ``--release``, ended in SIGNOFF PASS, and every check that the project runs itself
passed. Two earlier builds did not sign off. In run release-1.1 (commit 9543479), 77 SE pins of the slot clock
gate copies saw up to 469 ps of slew at SS, against the cell's limit of 320 ps. The routed repair now repairs
those nets too, and run release-1.1b (commit 8b624c0) met every slew and capacitance limit, but its verdicts
failed on the ``signoff/pending`` row for the slew, which no miss matched any more. The row is gone since commit
79bf133, and the repair estimates the nets that it changes on the global route since commit d134ffa.

Changes from 1.0
----------------

- The enable of gather slot 11's clock gate missed setup by 2.2 ps in 1.0. Each slot gate is now split in layout
  into six copies of at most 16 registers, which the tree reaches later, and the worst of the 101 gate enables
  has 19.0 ps.
- The gated branches are balanced against the ungated registers, and the clock roots stand beside their pins.
  Port registers are within 20.6 ps of the mean arrival (39.8 ps in 1.0), and the worst tree pin reads 76.1 ps of
  slew at SS (78.4 ps in 1.0, at the root buffer's input).
- The Liberty models are delivered as a late and an early model per corner, with the derates in their arcs. They
  are within 8 ps of flat timing at every port and on the safe side. The 1.0 models read up to 60 ps optimistic.
- The routed repair works in rounds on extracted wires and routes the whole design again after each repair.
- The hold repairs give every port path 10 ps of its own hold margin.
- The routed repair repairs slew and capacitance with the scan enable free, and estimates the nets that it
  changes on the global route.

Figures
-------

.. list-table:: recovered design, run release-1.1c
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - setup WNS at SS, func
     - +3.1 ps, on ``s_axis_tdata[213]`` to its capture register
   * - hold WNS at FF, func and shift
     - +10.3 ps, on a scan connection in the stream input
   * - setup WNS at SS, shift (200 MHz)
     - +610 ps
   * - port registers from the mean arrival at SS
     - 20.6 ps (the specification's plan 30 ps)
   * - worst clock gate enable at SS
     - +19.0 ps of 101 gates (1.0: -2.2 ps)
   * - power at TT on the banded workload
     - 78.82 mW, of it 1.08 mW leakage (5.04 W for 64 instances)
   * - IR drop, ideal supplies at the M9 pins
     - 1.20% of the 2.5% limit, leaving 1.30% for the chip
   * - Vt mix of the standard cells
     - 48.6% RVT, 50.8% LVT, 0.6% SLVT
   * - standard-cell leakage at TT, before and after recovery
     - 0.0760 mW and 0.0506 mW; the SRAMs add 1.031 mW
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
