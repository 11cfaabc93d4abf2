loden-spmv 1.2 release note
===========================

Release 1.2 of loden-spmv, the blocked sparse matrix-vector multiply engine, is one flat ASAP7 hard macro of
178.848 by 120.96 um with eight 256x32 SRAMs and 66,447 placed standard cells, clocked at 1.2 GHz (clk) and
600 MHz (hclk). It was built in run release-1.2 at commit 558dfb3, from an empty build folder, and the views for
integration are those that ``make handoff`` collected from its recovered database (``build/handoff``, with a
``MANIFEST`` of checksums that names the commit). The ports, registers, function and throughput are those of
release 1.1. What the ports and registers do is in the loden-spmv interface document, and what the chip needs
beyond the views is in the loden-spmv integration notes.

Release 1.2 is signed off. Every ``signoff run`` of run release-1.2, on the closed and on the recovered design,
with ``--record`` and with ``--release``, ended in SIGNOFF PASS, with the locked limits compared, and every check
that the project runs itself passed. Release 1.1 (run release-1.1c, commit 343578b) stays signed off and
buildable at its commit.

Changes from 1.1
----------------

Release 1.2 recovers dynamic power. The standard cells of the recovered design draw 38.86 mW at TT on the
banded workload, against 43.81 mW in release 1.1 and the goal of 39.4 mW, which ``signoff/loden_spmv_eco.toml``
holds as a ``[[goal]]``.

- 23 clock gates for power in the RTL, on registers that were clocked every cycle and held their value most
  cycles: the input FIFO's entries, the output FIFO's data entries, the x write data, the held index beat's
  columns and block counts, and the counter snapshot (2,660 registers). The function, the throughput and the
  gather latency do not change.
- BUFx6f leaf buffers in the clock tree in place of BUFx12, and the tree builder's dummy loads placed beside
  their drivers.
- Buffer trees by place ahead of the electrical repair for data nets with more than 24 loads. The repair had
  chained buffers along the unpacker's select into the gather slots, which no routed repair closed.
- ``rst_n``'s one-period bound inside the block counts both clock latencies. The integrator's budget for the
  port does not change.
- The routed repair's session reads the extraction before the constraints. Release-1.1c's session read its
  round 2 5.3 ps better than the one-corner session; in release-1.2 the two differed by at most 1.2 ps.
- The GDS carries no dates, and the ``MANIFEST`` gives the SPEF's checksum without its ``*DATE`` line as well as
  with it, so that a rebuild can be told from a change.
- The die is 178.848 by 120.96 um (21,633 um2), 4.3% smaller than release 1.1's, since the floorplan is sized
  from the cells after synthesis and synthesis gave fewer of them. The pins stay on the same edges; their positions
  are in the LEF and the integration notes.

Figures
-------

Power at TT on the banded workload, recovered designs (mW):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - standard cells (``power_mw - macro_power_mw``), goal at most 39.4
     - 43.81
     - 38.86
     - -11.3%
   * - clock network (signoff's ``clock_power_mw``)
     - 9.82
     - 7.39
     - -24.7%
   * - SRAMs (``macro_power_mw``), an estimate
     - 35.01
     - 34.98
     -
   * - total
     - 78.82
     - 73.84
     - -6.3%
   * - total for 64 instances (W)
     - 5.04
     - 4.73
     -
   * - random-column workload, total (reported, not judged)
     - 73.96
     - 68.87
     -

.. list-table:: recovered design, run release-1.2
   :header-rows: 1
   :widths: 45 55

   * - figure
     - value
   * - setup WNS at SS, func
     - +3.3 ps, on ``s_axis_tdata[204]`` to its capture register (1.1: +3.1 ps)
   * - hold WNS at FF, func and shift
     - +5.3 ps, on the data pin of bank 1's SRAM from its write data register (1.1: +10.3 ps)
   * - setup WNS at SS, shift (200 MHz)
     - +631 ps
   * - port registers from the mean arrival at SS
     - 20.2 ps (the specification's plan 30 ps)
   * - worst clock tree pin slew at SS
     - 62.1 ps of the 80 ps limit (1.1: 76.1 ps)
   * - worst clock gate enable at SS
     - +18.1 ps of 172 gates (1.1: +19.0 ps of 101)
   * - IR drop, ideal supplies at the M9 pins
     - 1.16% of the 2.5% limit, leaving 1.34% for the chip
   * - Vt mix of the standard cells
     - 50.0% RVT, 49.3% LVT, 0.7% SLVT
   * - standard-cell leakage at TT, before and after recovery
     - 0.0814 mW and 0.0526 mW; the SRAMs add 1.031 mW
   * - throughput, three lanes
     - 2.9994 blocks per cycle banded, 2.708 on random columns, as in 1.1
   * - Liberty models against flat timing
     - within 4.0 ps and on the safe side
   * - routing
     - M2 to M7 for signals, M8 and M9 for the grid, 0 DRC markers, LVS clean

Hold at FF has about half of release 1.1's margin, on top of the specification's 8 ps hold uncertainty.

Estimates
---------

The SRAM model has a typical view only, so the SRAM's timing at SS and FF (derated by 10%), its leakage and its
share of the power and IR figures are estimates. Its clock pin is charged on every edge whether or not it is
enabled, so the SRAMs' 34.98 mW is not part of the power goal. IR drop assumes ideal supplies at the block's
M9 straps.

Rebuild
-------

``make signoff SIGNOFF_ARGS=--record`` rebuilds everything from the checkout into ``build/`` and runs the
sign-off and the project's own checks. ``signoff run signoff/loden_spmv.toml --release`` and the same for
``signoff/loden_spmv_eco.toml`` then apply the release bars. ``make handoff`` collects the views. Release 1.1
stays buildable at commit 343578b.
