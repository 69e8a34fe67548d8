Clean runs
==========

A clean run is ``make signoff`` in a fresh clone of the repository with an
empty build folder: both levels from RTL to GDS, the change stage included,
``signoff`` on each level, and the project's own checks.

C1: commit 3a1520e, the flow of runs B5 and T25
-----------------------------------------------

C1 ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a clone of commit
3a1520e, from 20:39 to 00:32 (3 h 53 min), on a machine shared with three
other layout runs. The clone stood outside the project folder, so the lock
check had no locked copies to compare and was not applicable; CI runs it
in the project checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Notes
   * - tile, synthesis to GDS
     - 59 min
     - detailed routing 50 min of it
   * - top, synthesis to placement
     - 12 min
     -
   * - top, tree
     - 9 min
     -
   * - top, global routing
     - 9 min
     -
   * - top, detailed routing
     - 38 min
     - 8 threads
   * - top, the change and GDS
     - 22 min
     - extraction, repair, routing of the changed nets, antenna rounds
   * - tile views, top views, sign-off of both levels and own checks
     - 83 min
     - the hand-off rule of that commit

Sign-off::

    SIGNOFF PASS moment_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS grain_analyzer: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

With ``--record``, both sign-off runs wrote their figures to
``runs/signoff.csv``, and the file came out unchanged: every figure of the
clean run equals the committed one of B5 and T25.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B5 / T25
     - C1
     - Change
   * - tile setup, slow (ns)
     - +0.307741
     - +0.307741
     - none
   * - tile hold, fast (ns)
     - +0.075574
     - +0.075574
     - none
   * - top setup, slow (ns)
     - +0.30134
     - +0.30134
     - none
   * - top hold, fast (ns)
     - +0.03025
     - +0.03025
     - none
   * - top power (mW)
     - 65.2704
     - 65.2704
     - none
   * - top cell area (um2)
     - 851,376
     - 851,376
     - none
   * - top wire (um)
     - 3,962,210
     - 3,962,210
     - none

The own checks gave T25's results again: power ratio 14.24%, scan shift
through the tile's 4 and the top's 24 chains, four-state reset, tile row
and TopMetal2 spacing pass; flat hold at the fast corner misses by
0.005 ns at 2 endpoints, and the clock skew through the hierarchy is
0.822 ns at the slow corner (limit 0.6). The make target therefore ended
with status 2.

C1 shows that the committed flow rebuilds both levels from an empty build
folder to the same layout and figures at fixed thread counts. It is not
the closing run: the change of commit 53d07ac (clock branches, the kit's
Liberty in the change) came after it.
