release-1.1b: the scan enable slew, repaired
=============================================

This run tried the routed repair's electrical repair of commit 0f6166c, the fix for the one check that run
release-1.1 failed: 77 SE pins of the slot clock gate copies at up to 469 ps of slew at SS, against 320 ps.
Both designs came out with every slew and capacitance limit met at every corner in both modes. The verdicts
still read SIGNOFF FAIL, on one item: the pending row for the SE slew matched no miss any more, and signoff
asks for such a row to be removed. The row left ``signoff/pending`` in commit 79bf133, and run release-1.1c
is the release run at that commit.

How it ran
----------

``make signoff SIGNOFF_ARGS=--record JOBS=7 NUM_CORES=8`` ran once, uninterrupted, in a clean clone of commit
8b624c0 with ``build`` pointing at an empty folder. It took 3 h 08 min, of it 85 minutes in the routed
repair's three rounds. No ``--release`` run was made, since the record runs already failed on the pending row.

Routed repair
-------------

::

    fix: round 1: setup func SS -24.6 ps, hold func FF -3.6 ps, hold shift FF -3.6 ps, 90 slew and capacitance misses
    fix: round 1: fix-repaired: setup at SS, WNS 15.8 ps, TNS 0.0 ps
    fix: round 2: setup func SS -7.9 ps, hold func FF +6.3 ps, hold shift FF +6.3 ps, 6 slew and capacitance misses
    fix: round 2: fix-repaired: setup at SS, WNS 15.7 ps, TNS 0.0 ps
    fix: round 3: setup func SS -2.7 ps, hold func FF +8.8 ps, hold shift FF +8.8 ps, 0 slew and capacitance misses
    fix: round 3: fix-repaired: setup at SS, WNS 15.1 ps, TNS 0.0 ps
    fix: round 4: setup func SS +1.6 ps, hold func FF +6.9 ps, hold shift FF +6.9 ps, 0 slew and capacitance misses
    fix: under the margins after 3 rounds, but not below zero

The routed database was the same as release-1.1's (the same file, byte for byte), so round 1 read the same
-24.6 ps. Its electrical repair, with ``scan_en`` free and a 20% margin, buffered 13 nets; six SE pins were
still 6 to 8 ps over after routing, and round 2 mended them. Each round's repair session read its own result
14 to 24 ps better than the next extraction.

The cause was found in a trial of round 1 on the same routed database: the repair session had no parasitic
estimate, so the resizer timed every net that it made or changed on wire load models (EST-0027), that is with no
wire at all. With ``estimate_parasitics -global_routing`` and the SPEF read back over it, the resizer's own
estimate of the worst SE pin was 260 ps after the electrical repair, against the 256 ps that it aimed for, and
the slack of the untouched nets stayed as extracted. Commit d134ffa makes that change; run release-1.1c is the
first run with it.

Sign-off
--------

Each configuration ran once with ``--record`` (``-j 7``)::

    SIGNOFF FAIL loden_spmv (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL loden_spmv_eco (not signed off): 27 passed; failed: electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The one failing item in each, as signoff wrote it::

    pending/slew/* nothing fails under the pending row loden_spmv*:electrical:slew/*: remove the row

Every other item of ``electrical`` passed: slew and capacitance at SS, TT and FF in both modes, and the port
buffers. Every own check passed (hand-off, scan shift, reset, clock gate monitor, floorplan, clock tree, Vt
count, Liberty and LEF), and ``make signoff`` ended with ``make signoff: failed: signoff signoff_eco``.

Figures
-------

From signoff's records, in ps unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - closed
     - recovered
   * - setup WNS at SS, func
     - +1.57, ``u_unpack.index_empty_q[2]`` to ``u_gather.g_slot[10].value_q[46]``
     - +1.80, the same path
   * - hold WNS at FF, func and shift
     - +6.93, ``lane_value[94]`` to a lane 1 product register
     - +6.79, the same path
   * - setup WNS at SS, shift
     - +665.8
     - +607.6
   * - port skew, clock skew (signoff)
     - 23.0, 62.3
     - 23.1, 62.6
   * - placed cells, cell area
     - 68,090, 9,193.8 um2
     - the same
   * - power at TT, of it leakage
     - 79.72 mW, 1.11 mW
     - 78.82 mW, 1.08 mW

The clock-tree measurement on the recovered database read 23.1 ps for the port registers against the plan's 30
ps, 66.5 ps of register skew and 64.9 ps at the worst tree pin (limit 80 ps), all at SS. The Vt count read 48.7%
RVT and 0.6% SLVT after recovery. The worst clock gate enable had +13.0 ps at SS (``make gate-enables``), of
101 gates.

What did not pass or was not run
--------------------------------

- Both record runs fail on the pending row, which is a fault of the checkout, not of the design.
- No release run was made at this commit.
- Setup at SS ended at +1.6 ps, under the rounds' 2 ps margin, after the last of three rounds.
