eco-1: leakage recovery on the closed design
============================================

The recovery ECO (``make eco-views``, ``flow/eco_vt.py``) ran on the closed database of route-2 with its extracted
parasitics, at NUM_CORES = 8. It swaps LVT cells for their RVT twins in place. Clock-tree buffers, inverters and
clock gates (921 cells) keep their flavour. Every LVT cell whose worst path had at least 250 ps of setup slack at
SS was swapped in one pass. That gave 51.7% RVT, above the pass's 40% stop, so the second pass, which takes the
rest one cell at a time, had nothing to do. No swap had to be undone. From the ECO's report::

    before: 71186 cells, RVT 8.4% LVT 91.0% SLVT 0.6%, setup WNS 13.1 ps at SS, hold WNS 1.5 ps at FF
    before: TT leakage 0.0756 mW in standard cells, 1.0312 mW in the SRAMs
    bulk: 30822 cells with at least 250 ps of slack moved to RVT, 0 put back
    after: 71186 cells, RVT 51.7% LVT 47.7% SLVT 0.6%, setup WNS 12.7 ps at SS, hold WNS 2.5 ps at FF
    after: TT leakage 0.0497 mW in standard cells, 1.0312 mW in the SRAMs

The standard cells' leakage at TT fell by 34%, and at SS from 0.721 to 0.478 mW. The SRAMs' typical Liberty
leakage (1.03 mW for the eight) is most of the block's total and no swap changes it.

The final stage then wrote the GDS, netlist, SDC, SPEF and LEF of the recovered database, and ``flow/views.tcl``
wrote the Liberty models at SS and FF, each in a session of its own. The first attempt at the views stopped
because this OpenROAD's ``write_timing_model`` has no ``-corner`` flag. With one corner loaded it needs none.

The second pass was then run once on a scratch copy of the closed database, with ``--target-rvt 53`` so that the
bulk pass stops short of the target (commit a1d358f, NUM_CORES = 4). It moved another 911 cells to RVT in 114 s,
about 0.13 s a swap, and stopped at the target with the margins held::

    swap: 31733 cells moved to RVT in 114 s
    after: 71186 cells, RVT 53.0% LVT 46.4% SLVT 0.6%, setup WNS 12.7 ps at SS, hold WNS 2.5 ps at FF
    after: TT leakage 0.0489 mW in standard cells, 1.0312 mW in the SRAMs

The count on the swap line includes the bulk pass's cells. That database was not signed off or used further.

Sign-off
--------

``signoff run signoff/loden_spmv_eco.toml --record`` took 13 minutes with ``-j 8``::

    SIGNOFF PASS loden_spmv_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table held the ports, the netlist's connections, the placement, the clock tree, the pins, the
outline and the wires and vias on every layer to route-2. frozen passed with 30,822 cells resized and none added,
moved or removed, and no net rerouted.

.. list-table::
   :header-rows: 1

   * - figure
     - route-2
     - eco-1
   * - setup at SS, func
     - +13.1 ps
     - +12.7 ps
   * - hold at FF, func and shift
     - +1.5 ps
     - +2.5 ps
   * - setup at SS, shift
     - +668 ps
     - +605 ps
   * - power at TT, banded workload
     - 78.8 mW
     - 77.8 mW
   * - leakage at TT, signoff
     - 1.111 mW
     - 1.083 mW
   * - IR drop
     - 1.19%
     - 1.18%
   * - clock skew, port skew, clock-pin slew
     - 53 ps, 21.5 ps, 41 ps
     - 54 ps, 21.6 ps, 41 ps
   * - RVT, LVT, SLVT by cell count
     - 8.4%, 91.0%, 0.6%
     - 51.7%, 47.7%, 0.6%

The project's own checks passed on the recovered database: the scan shift simulation (16 chains, 0
mismatches), the floorplan check, the clock-tree measurement and the Vt count (51.7% RVT and 0.6% SLVT, 47.9%
and 0.7% of the cell area). These were first run one by one on that database. A whole ``make signoff`` at commit
589a076, with the ECO in it, then took 32 minutes on the same build and ended with every check passing::

    SIGNOFF PASS loden_spmv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS loden_spmv_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own check scan_shift: pass
    own check reset_x: pass
    own check floorplan: pass
    own check clock_tree: pass
    own check vt_mix: pass

Its stages were all up to date by content, so no stage was rebuilt in that run.

The clock-tree measurement finds no clock arrival at 3,629 clk sinks in shift mode, the registers behind clock
gates. OpenSTA passes no edge through an ICG whose SE is held at 1, so our script leaves them out of insertion
and skew in that mode. signoff's clocks check times them.
