Moment tile
===========

The moment tile, ``moment_tile``, accumulates the six raw moments of the
windows of one dot row at a time. The top places four copies and loads each
with the dot rows that it owns. A tile holds SLOTS window slots (12 unless
the top overrides it, 16 at most because ``prm_slot`` has 4 bits). Each slot
has an active parameter set, a pending parameter set and its moments. The
behaviour is set out in the specification, section Tile operation, and the
ports in the interface document, section Tile ports.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Contents
   * - ``moment_tile``
     - Port registers (``stall``, ``prm_*``, ``win_*``, ``prm_ready``), the
       broadcast input register and the push.
   * - ``tile_slot_match``
     - Pending and active sets, frame parity, the match stage with the
       threshold and background subtraction.
   * - ``tile_beat_sums``
     - The sum stage.
   * - ``tile_increments``
     - The increment stage.
   * - ``tile_accumulator``
     - Slot moments and their read-modify-write.
   * - ``tile_register``
     - A register bank behind its own clock gates, split into groups of at
       most 64 flops.

Pipeline
--------

A beat passes five register stages. In the table, the beat is sampled from
the ``bc_*`` pins at edge n, and no stall occurs.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - n
     - input
     - None. The ``bc_*`` pins are registered as they arrive.
   * - n + 1
     - match
     - Each slot compares the beat with its active set: frame row minus
       ``origin_row`` in 0 to 23, beat minus ``origin_col`` in 0 to 1, and
       equal frame parity. The hit gives the one-hot slot, y_l, xb (0 or 16),
       the first and last beat marks and the slot's threshold and background,
       which turn the 16 pixels into values v(i). Pending sets move to the
       active sets at this edge.
   * - n + 2
     - sum
     - A = sum v(i), B = sum i v(i) and C = sum i^2 v(i) for i = 0 to 15.
       Groups of four pixels are summed first and then combined with their
       offsets. C is kept as two halves (pixels 0 to 7 and 8 to 15).
   * - n + 3
     - increment
     - m00 += A, m10 += xb A + B, m01 += y_l A, m20 += xb^2 A + 2 xb B + C,
       m02 += y_l^2 A, m11 += y_l (xb A + B). The two halves of C are added
       here.
   * - n + 4
     - slot moments, ``win_*``
     - The slot's moments are selected by the one-hot slot and added to the
       increments, or replaced by them on the first beat. The sum is written
       back to the slot. On the last beat the sum, ``win_cut`` and the
       window's dot, origin and offset are loaded into the ``win_*``
       registers and ``win_valid`` is set for one cycle.

The accumulate is a true one-cycle loop. The two beats of a window row come
in consecutive cycles, and the second one reads the moments written by the
first at the edge between them, so no bypass is needed.

The window's dot, origin and offset are taken from the active set in the
match stage on the last beat and travel down the pipeline in their own
registers, which load only on a last beat. A record therefore uses exactly
the set that its window was loaded with, even though the next set of that
slot becomes active on the same edge.

Latency
-------

The top's frame-end delay line and stall thresholds depend on these figures.
They count only edges at which the tile is not frozen.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Latency
   * - Edge that samples a window's last beat from ``bc_*`` to the edge that
       sets ``win_valid``
     - 4 edges
   * - Last beat on the ``bc_*`` pins to ``win_valid`` on the pins
     - 5 cycles
   * - Edge that launches a beat from the feeder's broadcast register to the
       edge that sets ``win_valid``
     - 5 edges
   * - ``prm_valid`` sampled at edge e to the pending set written
     - edge e + 1
   * - ``prm_valid`` sampled at edge e to ``prm_ready`` low on the pins
     - after edge e + 2
   * - Move of the last pending set at edge m to ``prm_ready`` high
     - after edge m + 1

Pushes of one tile are at least two unfrozen edges apart, because the entry
rules keep the last beats of a tile's windows at least two beats apart.

Parameter sets
--------------

``prm_valid`` writes ``prm_data`` into the pending set of ``prm_slot`` and
sets that slot's pending bit. The write is never held by the stall, so a load
that is in flight when the tile freezes still lands. A ``prm_slot`` at or
above SLOTS writes nothing.

The match stage moves a slot's pending set to its active set in either of
two cases:

- the slot's active window has its last beat in the match stage, or
- the slot has no active window and its pending bit is set.

After a last beat with no pending set, the slot has no active window. A move
happens only at an edge at which the tile is not frozen, and the pending bit
is cleared only by such a move. If ``prm_valid`` writes a slot in the cycle
of that slot's move, the new set stays pending, and the old one moves.

A set written at edge e + 1 can move at edge e + 2 at the earliest, so the
first beat of its window must be sampled no earlier than edge e + 2. The entry
rules leave the loader far more time than that.

The loader must start a dot row only on a ``prm_ready`` that it has sampled
at least three edges after its previous ``prm_valid`` pulse to the same tile,
because ``prm_ready`` is registered and reflects a write only from then on.
The loader's reads of the three other tiles' dot rows take far longer.

Slots are not cleared at ``bc_sof``. Every frame is broadcast as 264 full
rows and origins stop at row 240, so every window has its last beat within
its frame. A set that is loaded for the next frame can become active during
the current frame, and its frame parity keeps it from matching the current
frame's beats.

Stall
-----

The ``stall`` input register is the tile's copy of the global stall (edge 2
in the specification, section Stall). Its inverse, ``advance``, enables every
clock gate of the pipeline, so every gated stage holds from the edge after
the register is set, which is the edge on which the feeder and the loader
freeze. The beat that the feeder holds on ``bc_*`` is sampled once, at the
first edge after the release.

- The ``stall``, ``prm_*``, ``win_*`` and ``prm_ready`` registers and the
  pending bits run on the ungated clock, so the tile sees the stall fall and
  the pending sets take every load.
- A push requires ``advance``, so ``win_valid`` is set only at an unfrozen
  edge and is a one-cycle pulse even when a freeze follows.
- Beats in the frozen stages stay there and continue in order after the
  release.

Clock gating
------------

Every gated register goes through ``clock_gate`` with ``scan_en`` on the test
enable. Stage data registers are also gated on their own valid bit, and the
window fields on the last beat, to save power while beats do not hit a slot.
The pending sets are gated by their own write strobe instead of running on
the free clock with a load enable. They are still never held by the stall,
and this saves about 600 multiplexers and their clock power while stalled.
``test_mode`` is not used in the tile.

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 40

   * - Register
     - Flops
     - Gates
     - Enable
   * - input beat, input valid
     - 144, 1
     - 3, 1
     - ``advance``
   * - match beat
     - SLOTS + 147
     - 3
     - ``advance`` and a hit
   * - sum beat, increment beat
     - SLOTS + 81, SLOTS + 115
     - 2, 2
     - ``advance`` and the previous stage's valid bit
   * - window fields, three stages
     - 34 each
     - 1 each
     - ``advance``, valid and last beat
   * - stage valid bits, frame parity
     - 1 each
     - 1 each
     - ``advance`` (parity also on ``bc_sof``)
   * - active set, per slot
     - 52
     - 1
     - ``advance`` and a move
   * - pending set, per slot
     - 51
     - 1
     - write to that slot
   * - slot moments and cut, per slot
     - 141
     - 3
     - ``advance``, increment valid and that slot
   * - port registers, pending bits
     - 234 + SLOTS
     - none
     - ungated

All flops have an asynchronous reset from ``rst_n``, data included. The IHP
flops all have a reset pin, so this costs only the reset buffer tree and
avoids one tie cell per flop. It also leaves every output defined after
reset.

The scan ports are declared and ``scan_out`` is tied to 0 in the RTL. The
flow stitches the four chains after global placement.

Size and timing
---------------

We ran a trial synthesis with Yosys mapped to the slow liberty
(1.08 V, 125 C): ``synth -flatten`` with the Kogge-Stone carry map that the
flow uses, ``dfflibmap`` and ``abc -D 8333``, once with the default ABC script
and once with the flow's speed script, which buffers and resizes. OpenSTA then
timed the netlist at 8.333 ns with 0.25 ns setup uncertainty and a 5% late
derate, without wires and with an ideal clock. The figures are estimates for
the placed design.

.. list-table::
   :header-rows: 1
   :widths: 16 20 14 10 10 14 16

   * - SLOTS
     - ABC script
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - Worst clk slack (ns)
   * - 12
     - speed
     - 17,278
     - 3,800
     - 78
     - 324,026
     - +1.36
   * - 12
     - default
     - 12,765
     - 3,800
     - 78
     - 280,775
     - -4.33
   * - 8
     - speed
     - 14,729
     - 2,808
     - 58
     - 257,816
     - +1.11
   * - 8
     - default
     - 10,901
     - 2,808
     - 58
     - 222,460
     - -1.41

The default script leaves high-fanout nets unbuffered (the one-hot slot and
hit nets drive about 140 loads each), which is where its negative slack comes
from. The speed run is the closer estimate of the placed design.

Worst slack by stage in the speed run with SLOTS = 12:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Stage
     - Slack (ns)
   * - input to match
     - +1.78
   * - active sets to match
     - +1.81
   * - match to sum
     - +1.36
   * - sum to increment
     - +1.50
   * - increment to accumulate
     - +2.26
   * - slot moments loop
     - +2.56

The reset input drives every flop without buffers in the trial, so its
recovery checks fail there. The flow buffers the reset net. Wires, the clock
tree and scan flops were not part of the trial.

Unit test
---------

The unit test is in ``tests/tile``. ``gen_tile_case.py`` draws random windows
for one tile under the entry rules and random beats, and writes the case to
``tests/cases/tile_random`` with the expected pushes in closing order. The
testbench ``tile_tb.sv`` (Icarus) plays the feeder, the loader and the stall.
Its feeder and loader freeze on their own copy of the stall, as the top's do.

The case has three frames (264, 72 and 144 rows, 15,947 lines with idle
cycles, 96 windows). It contains full dot rows of 12 adjacent windows, empty
dot rows, short rows, cut beats, a short row that cuts a window's last beat,
a frame with every pixel at 255 and no threshold (the largest moments), and a
frame whose rows from 100 on are cut as after an early frame end.

For every ``win_valid`` the testbench checks:

- the moments, ``win_cut``, ``win_dot``, ``win_row``, ``win_col`` and
  ``win_offset`` against the next expected push,
- that exactly 4 unfrozen edges have passed since the edge that sampled the
  window's last beat,
- that ``win_valid`` is never high in two consecutive cycles and that no
  control output is unknown.

At the end it checks that every beat, load and push was seen and that
``prm_ready`` is high. ``make test`` runs random stall bursts. ``make sweep``
adds runs with no stall, with periodic stalls of 1 in 7, 3 in 11 and 4 in 5
cycles, and with denser random bursts, so that the freeze falls on every
phase of a load and a push. ``make case`` writes the case again.

Results of the current RTL, with 96 pushes checked in every run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Cycles
     - Frozen cycles
   * - ``make test``, random bursts
     - 26,425
     - 10,426
   * - no stall
     - 16,011
     - 0
   * - stall 1 in 7 cycles
     - 18,668
     - 2,667
   * - stall 3 in 11 cycles
     - 21,990
     - 5,997
   * - stall 4 in 5 cycles
     - 79,787
     - 63,828
   * - dense random bursts
     - 69,929
     - 53,956

``make slots8`` builds the testbench with SLOTS = 8 and runs it on a case that
it writes to the build folder with the same generator (seed 5, 79 pushes,
26,371 cycles, 10,419 frozen).

Every run passes. The testbench fails on a corrupted expected push, and each
of these one-line changes to a copy of the RTL makes the random run fail:

- a pending set that moves before the active window's last beat,
- a pending bit that is cleared while the tile is frozen,
- a push that is not held by the stall,
- an input register that is not held by the stall,
- a match that ignores the frame parity,
- a move that wins over a write in the same cycle.

A loader that trusts ``prm_ready`` two edges after its last pulse, instead of
three, also makes the test fail.

The unit test does not cover scan shift, reset in mid-traffic, or a gate-level
netlist.
