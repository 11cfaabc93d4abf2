route-2: whole sign-off run of the closed design
================================================

The design was rebuilt with ``make signoff SIGNOFF_ARGS=--record`` at commit 437e6d5, with the sign-off
configuration already split into the shared part that the next commit holds. The constraints had changed
since route-1 (the rst_n bound in shift mode), so every stage from global placement on was run again at
NUM_CORES = 8. Functional timing was unchanged, and global placement came out as before, so the later stages
reproduced route-1. The routed layout picture is identical to route-1's, and so are every figure below.

The gate simulation failure of route-1 was in the testbench. The matrix source and the shortest hresetn drove
their ports with nonblocking assignments inside tasks. Verilator runs those as blocking assignments, so the drive
raced the design's registers at the clock edge. A register-by-register comparison of the synthesized and final
netlists under ``+test=arith`` showed the first difference at ``u_stream_in.capture_tvalid_q``. On the final
netlist the register took ``s_axis_tvalid`` a cycle after the bench's monitor did, and every result after that
was wrong. The sources now drive a tenth of a clk period after the edge, and every bench run passes on both
netlists.

Sign-off
--------

The whole run took 15 minutes with ``-j 8``, and the rebuild with it 85 minutes. Its last line::

    SIGNOFF PASS loden_spmv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

antenna is not applicable because the ASAP7 technology LEF has no antenna rules. frozen and rebuilt apply only to
an ECO, and levels and faults have no entries. The figures are recorded in ``runs/signoff.csv`` by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - figure
     - route-1
     - route-2
   * - setup at SS, func
     - +13.1 ps
     - +13.1 ps
   * - hold at FF, func and shift
     - +1.5 ps
     - +1.5 ps
   * - setup at SS, shift
     - +668 ps
     - +668 ps
   * - gatesim
     - every run fails on the final netlist
     - 22 of 22 pass
   * - power, TT, banded workload
     - not measured
     - 78.8 mW (1.11 mW leakage)
   * - IR drop
     - not measured
     - 1.19% (VSS), 1.17% (VDD)
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
   * - placed cells
     - 71,186
     - 71,186

The drop is computed with the supplies held ideal at the 17 pin shapes of each rail on M9, as signoff does
without a bump map, so it leaves out the package and bump resistance.

The project's own checks passed on the routed database: scan shift through all 16 chains (8,970 flops, 0
mismatches), the four-state reset simulation, the floorplan check and the clock-tree measurement. The Vt count
stands at 8.4% RVT, 91.0% LVT and 0.6% SLVT, which is below the 30% RVT floor until the leakage recovery ECO
runs. It is listed in ``signoff/pending``.
