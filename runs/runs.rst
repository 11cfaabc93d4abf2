Runs
====

One row per run that decided something. Setup is at SS and hold at FF, in ps, from the stage's own report
(ideal clocks before the clock tree). Cells are placed standard cells without taps, area is the standard-cell
area in um2. A dash means the stage did not produce the figure.
``runs/signoff.csv`` holds the recorded sign-off figures of each configuration, as ``signoff run --record``
writes them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - cells
   * - synth-lanes4 (:doc:`synth-lanes`)
     - before db1ddd6
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 12,101
     - 76,979
   * - synth-lanes3 (:doc:`synth-lanes`)
     - db1ddd6
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 11,151
     - 69,880
   * - place-1 (:doc:`place-1`)
     - 24053d1
     - detailed placement
     - +9.5
     - 0
     - -14.8
     - -
     - -
     - 11,652
     - 64,484
   * - route-1 (:doc:`route-1`)
     - 1eaa42b
     - final, whole sign-off
     - +13.1
     - 0
     - +1.5
     - 0
     - 0
     - 9,353
     - 71,186
   * - route-2 (:doc:`route-2`)
     - 437e6d5
     - final, whole sign-off, SIGNOFF PASS
     - +13.1
     - 0
     - +1.5
     - 0
     - 0
     - 9,353
     - 71,186
   * - eco-1 (:doc:`eco-1`)
     - db888f0
     - leakage recovery ECO, whole sign-off, SIGNOFF PASS
     - +12.7
     - 0
     - +2.5
     - 0
     - 0
     - 9,353
     - 71,186
   * - clean-1 (:doc:`clean-1`)
     - e8d7424
     - empty build folder to GDS, ECO, both sign-offs, SIGNOFF PASS
     - +12.7
     - 0
     - +2.5
     - 0
     - 0
     - 9,353
     - 71,186
   * - tree-1 (:doc:`tree-1`)
     - 3d1c892
     - clock tree, judged there; routed and trial repair
     - +3.1
     - 0
     - +10.6
     - 0
     - 0
     - 9,087
     - 67,643
   * - release-1 (:doc:`release-1`)
     - 9c6f1c8
     - empty build folder to GDS, ECO, hand-off, both sign-offs, SIGNOFF FAIL on one setup endpoint
     - -2.2
     - -2.2
     - +0.05
     - 0
     - 0
     - 9,099
     - 67,702
   * - release-1.1 (:doc:`release-1.1`)
     - 9543479
     - empty build folder to GDS, ECO, hand-off, both sign-offs, SIGNOFF FAIL on electrical (77 SE pins)
     - +3.1
     - 0
     - +9.6
     - 0
     - 0
     - 9,190
     - 68,085
   * - release-1.1b (:doc:`release-1.1b`)
     - 8b624c0
     - empty build folder to GDS, ECO, hand-off, both sign-offs, SIGNOFF FAIL on a pending row that matched no miss
     - +1.8
     - 0
     - +6.8
     - 0
     - 0
     - 9,194
     - 68,090
   * - release-1.1c (:doc:`release-1.1c`)
     - 343578b
     - empty build folder to GDS, ECO, hand-off, both sign-offs with record and release, SIGNOFF PASS
     - +3.1
     - 0
     - +10.3
     - 0
     - 0
     - 9,193
     - 68,083
   * - trial-1.2a (:doc:`trial-1.2`)
     - 8296d6c
     - synthesis, stopped by its check on two unmapped FIFO memories
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial-1.2a again (:doc:`trial-1.2`)
     - 5aeb15b
     - global route, stopped for trial-1.2b
     - -22.5
     - -715
     - +6.8
     - 0
     - -
     - -
     - -
   * - trial-1.2b (:doc:`trial-1.2`)
     - 9fedc8d
     - routed repair, stopped after round 3 read -35.1 ps
     - -35.1
     - -
     - +5.1
     - 0
     - 0
     - -
     - -
   * - trial-1.2c (:doc:`trial-1.2`)
     - c4f8453
     - routed repair, failed after three repairs
     - -4.5
     - -19.8
     - +7.3
     - 0
     - 0
     - 8,856
     - 63,926
   * - trial-1.2d (:doc:`trial-1.2`)
     - d461575
     - global route, stopped on the ``rst_n`` bound
     - -32.0
     - -32.0
     - +8.0
     - 0
     - -
     - -
     - -
   * - trial-1.2e (:doc:`trial-1.2`)
     - cc72bca
     - clock tree, stopped on the ``rst_n`` bound
     - -22.8
     - -22.8
     - +10.6
     - -
     - -
     - -
     - -
   * - trial-1.2f (:doc:`trial-1.2`)
     - 5dbcd3e
     - routed repair, stopped after round 2 read -10.8 ps
     - -10.8
     - -
     - -0.5
     - 0
     - 0
     - -
     - -
   * - trial-1.2g (:doc:`trial-1.2`)
     - 6985454
     - whole sign-off, SIGNOFF FAIL on net names
     - +3.6
     - 0
     - +3.3
     - 0
     - 0
     - 9,099
     - 66,411
   * - release-1.2 (:doc:`release-1.2`)
     - 558dfb3
     - empty build folder to GDS, ECO, hand-off, both sign-offs with record and release, SIGNOFF PASS
     - +3.3
     - 0
     - +5.3
     - 0
     - 0
     - 9,102
     - 66,447
