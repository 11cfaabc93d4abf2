route-1: first routed design and the first whole sign-off run
=============================================================

The back end ran on the placed database of place-1. It stitched sixteen scan chains, built the clock trees, routed
globally and in detail, and wrote the GDS, netlist, SDC, SPEF and LEF (``make flow-final``). The clock tree and
global route ran at NUM_CORES = 4 in a second build folder, and detailed route and the final stage ran at 8.
``signoff run signoff/loden_spmv.toml`` was then run whole on the result, at commit 1eaa42b with the constraints
of that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - setup at SS (ps)
     - hold at FF (ps)
     - note
   * - stitch
     - 4 s
     - +9.5
     - -14.8
     - chains 0 to 14 on clk (581 or 582 flops), chain 15 on hclk (242)
   * - cts
     - 1,287 s
     - +10.9
     - -0.9
     - SRAM clock pins on the register tree, each through its own BUFx8
   * - grt
     - 807 s
     - -32.4, then +4.8
     - -7.3, then +8.0
     - overflow 0; one round of repair
   * - drt
     - 1,216 s
     - 
     - 
     - 0 violations; 92,117 fill and decap cells
   * - final
     - 58 s
     - +11.3
     - +1.5
     - extracted parasitics

The first detailed route reached 0 violations but was lost when fill insertion stopped with
``[ERROR DPL-0050] No fillers found for LVTN``: the fill step offered RVT fillers only, and LVT rows need LVT ones.
The stage now writes the routed database before fill and offers the fill and decap cells of all three flavours.
The first clock tree hung the SRAM clock pins (25 fF each) on leaf nets, which took some register clock pins to
90 ps of slew and two port registers to 41 ps from the mean arrival. Each SRAM now has a buffer of its own fed
like the nearest leaf buffer, and the clock gates are upsized to ICGx4 before the tree is built.

Sign-off
--------

The whole run took 9 minutes with ``-j 12``. Every check but four passed once the pending rows written for an
unrouted design were taken out::

    setup_slack_func_SS_ns 0.013107
    hold_slack_func_FF_ns 0.001457
    setup_slack_shift_SS_ns 0.66813
    clock_skew_ns 0.0534   clock_slew_ps 41.044   port_skew_ns 0.0215
    router_violations 0    drc_violations 0
    placed_cells 71186     utilisation_pct 57.72

crossings and structure failed on names only. The crossing entries named module pins, which flattening
removes, and ``hreadyout`` and ``hresp`` had no entry as constant outputs. Both passed on a rerun with the final
netlist's names and an allowance. These were the failures that remain:

- gatesim: every run fails on the final netlist from all four starts, from its first result::

      fail final/test=arith: fails from seed1, seed2, seed3, ones: BENCH FAIL: pass 0 result 0:
      got 7fc000007fc00000 last 0, expected 400000007fc00000 last 0 (75.387 ns, clk cycle 91)

  The synthesized netlist passes every run, and equiv proves the final netlist equal to it with
  ``scan_en`` = 0, so the netlist's logic is right. The difference lies in how the simulation schedules it.
  Candidates are the clock-tree buffers in front of the flops and SRAMs, which have no delay in this simulation,
  and the ICGx4 cells, which are inlined as latches. Signoff's flattened netlist ties every flop and SRAM of
  the free tree to the clk port itself, so the free tree's buffers cannot cause a race. In a copy of that
  netlist the 21 inlined latches were replaced with instances of the ICGx1 model, and test=arith failed with the
  same first result, so the inlined latches are not the cause either. In test=review an empty row came out with
  the same nonzero value in both halves (``c21bf000c21bf000``, expected 0), which points at the accumulators or
  their close rather than the x store. The cause has not been found yet.
- power and ir: both take their activity from the same workload on the final netlist, so they have no figure.
- record: no ``runs/signoff.csv`` until a whole run passes.

The own checks gave these results on the routed database. The scan shift simulation passed on all 16 chains of
``6_final.odb``, and the four-state reset simulation passed. The floorplan check passed on the routed database.
The clock-tree script measured 42.5 ps of worst register clock-pin slew at TT and 60.1 ps at SS. The Vt count
failed the RVT floor, as it must before the recovery ECO::

    RVT 8.4%, LVT 91.0%, SLVT 0.6%

Weak points
-----------

- The hold margin at FF is only 1.5 ps.
- 3,551 of the 5,715 hold buffers sit on scan shift paths, because the chains were stitched before the tree and
  cross leaf clusters. Reordering the chains by leaf after the tree should remove most of them.
- The clock trees behind the lanes' gates see up to 136 ps of slew at their leaf buffers' inputs. The SDC sets no
  clock-path slew limit, so no check fails on it.
- The shift-mode SDC gave ``rst_n`` the tester's 2 ns while the crossing bound held it to 833 ps. The bound now
  follows the mode's clk period. The back end has not been rerun with the new SDC: the SDC is part of the keys
  of its stages, so ``make flow-final`` will rebuild from the clock tree, and the threads are part of them too.
