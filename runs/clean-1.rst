clean-1: make signoff from an empty build folder
================================================

The earlier whole runs (route-2, eco-1) found synthesis, the floorplan and the power grid already built, and
skipped them by content key. To show that the committed files alone rebuild the signed-off design, commit
e8d7424 was cloned into a new folder with an empty ``build/`` and ``make signoff NUM_CORES=8`` was run there.
It took 99 minutes on this machine and exited with 0.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - synthesis, floorplan, power grid
     - 2
   * - global and detailed placement, scan stitching
     - 10
   * - clock tree
     - 13
   * - global route
     - 10
   * - detailed route, final stage
     - 27
   * - recovery ECO, its final stage and Liberty views
     - 7
   * - ``signoff run`` on the closed design
     - 12
   * - ``signoff run`` on the recovered design
     - 13
   * - own checks
     - 5

The synthesized netlist and every database from the floorplan to the routed one came out byte for byte equal to
those of route-2, except the global-route database. Its bytes differ, but a comparison of its cells, their
locations and every net's connections found no difference, and the route guides and the detailed route made from
it were equal. The SPEF differs only in its date line. The recovered database is equal to eco-1's. The Liberty
views differ from eco-1's, because commit e8d7424 writes them without the port driver (``flow/views.tcl``).

From the log::

    SIGNOFF PASS loden_spmv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS loden_spmv_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    scan_shift: 8970 flops in 16 chains, 1198 shift edges, 192 s
    own check scan_shift: pass
    own check reset_x: pass
    own check floorplan: pass
    own check clock_tree: pass
    own check vt_mix: pass

The record check compared 21 figures of each configuration with ``runs/signoff.csv`` and passed. The figures
in both reports are those of route-2 and eco-1: setup +13.1 ps and +12.7 ps at SS, hold +1.5 ps and +2.5 ps at
FF, 78.8 mW and 77.8 mW at TT, and 1.19% and 1.18% of IR drop.

The lock check, which compares the limits file with its locked copy, found no locked copy beside the clone and
was not applicable in this run. In the whole run at commit 589a076, made in the project's own checkout, it passed
for both configurations (``0 of 1 locked files are missing or changed``).
