Tile placement timing
=====================

Runs R1 to R3 took the tile through ORFS synthesis, floorplan, scan
replacement, global placement, chain stitching and detailed placement at 4
threads, OR_SEED 42.

R1, first tile RTL at 12 slots
------------------------------

Placement gave 18,664 cells at 62% and missed setup by 0.24 ns::

    detailed place report_wns
    wns max -0.24
    detailed place report_tns
    tns max -4.79

The two failing groups were RTL paths. The last beat's final sum was formed
in the cycle that loaded ``win_data`` (0.88 ns clock-to-output on a
high-fanout increment bit, then about 30 levels of carry), and the match
stage held the row compare, the OR of the matched slot's parameters and the
threshold and background subtract in one cycle.

R2, nine slots, same RTL
------------------------

With SLOTS = 9 the same RTL missed by more, because ABC's area recovery on
the flat tile stretched every stage towards the deepest one::

    wns max -0.57
    tns max -25.70

Fix
---

- A close register takes the last beat's sum on the slot's own edge, and
  ``win_*`` load from it one edge later, so the final add is out of the
  output path. The latency grew from 4 to 5 edges, and the top's marker
  delay from 7 to 8.
- The slot read select is registered once for each moment, each copy behind
  its own clock gates, which removed a six-buffer chain of 3.2 ns.
- The four stage modules keep their hierarchy in synthesis, so each is
  mapped at its own depth.
- y_l squared moved to the sum stage, and the window fields are selected by
  the last-beat hit.

R3, after the fix
-----------------

.. list-table::
   :header-rows: 1

   * -
     - R2
     - R3
   * - Synthesized cells
     - 14,274
     - 15,220
   * - Placed cells (buffers)
     - 16,635 (3,133)
     - 16,946 (2,431)
   * - Flops, clock gates
     - 3,056, 63
     - 3,277, 73
   * - Utilization
     - 62%
     - 60%
   * - WNS / TNS after global placement (ns)
     - -0.19 / -6.11
     - +0.17 / 0
   * - WNS / TNS after detailed placement (ns)
     - -0.57 / -25.70
     - +0.52 / 0
   * - Hold at the fast corner (ns)
     - +0.09
     - +0.09

Worst path of R3: ``in_col`` through the column compare, the hit, the
threshold select and the pixel compare into the match register, +0.52 ns.
The later change that clocks the tile's parameter and window words only by
their own pulses (commit b54f024) was not placed in R3.

R4, port words gated
--------------------

R4 is the tile of commit 9536657, as CI places it from a clean checkout
(10 minutes for the whole CI run). The gated port words cost 0.40 ns of the
margin, since the parameter word's gate enable now comes straight from the
``prm_valid`` pin::

    global place report_worst_slack
    worst slack max 0.15
    detailed place report_worst_slack
    worst slack max 0.12

Placed cells 16,215 (2,342 buffers), 3,277 flops, 324,716 um2, 60%. The
floorplan and scan check passes, with four chains of 819 and 820 flops. No
clock tree, routing or sign-off run has been made on the tile.
