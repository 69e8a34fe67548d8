Tile size trial: choice of SLOTS
================================

The requirements plan 12 window slots a tile and accept 8 to 12 after trial
synthesis, choosing the count that comes nearest 16,000 cells a tile as
placed. We took the tile RTL as it stood and ran it through ORFS synthesis,
floorplan and placement three times, changing only the default of ``SLOTS``.
All three runs used the tile flow settings of the time (slow and fast
corners, ABC speed script, 58% starting utilization, scan flops in, 4
threads, OR_SEED 42).

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Synthesized cells
     - Cell area (um2)
     - Placed cells
     - Flops
     - Placed utilization
     - WNS after placement (ns)
     - TNS (ns)
   * - 8
     - 13,257
     - 237,553
     - 15,455
     - 2,808
     - 62%
     - -0.23
     - -5.84
   * - 9
     - 14,274
     - 255,010
     - 16,511
     - 3,056
     - 61%
     - -0.38
     - -9.06
   * - 12
     - 15,872
     - 300,614
     - 18,545
     - 3,800
     - 62%
     - -0.20
     - -2.22

Placed cells exclude fill and tap cells and include the 2,900 to 3,500
buffers that placement adds. The SLOTS = 12 row comes from an earlier copy of
the tile RTL, before the beat sums were regrouped, so its synthesized count
is lower than the trial synthesis of the later RTL (17,278 with Yosys alone).

Decision. Nine slots give 16,511 placed cells, 511 above the plan's 16,000,
and eight give 15,455, 545 below it. We set ``SLOTS = 9``, so a frame holds
40 x 9 = 360 dots. Throughput does not change, since the tiles take one beat
a cycle whatever the slot count.

Unchecked here: the clock tree and timing repair add cells after placement,
so the final count will be higher for every choice. Worst slack after
placement was within the 0.42 ns (5% of the period) that the plan allows at
this stage for all three.
