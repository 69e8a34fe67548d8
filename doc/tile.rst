Moment tile
===========

The moment tile, ``moment_tile``, accumulates the six raw moments of the
windows of one dot row at a time. The top places four copies and loads each
with the dot rows that it owns. A tile holds SLOTS window slots (9 unless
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
     - The sum stage and the square of y_l.
   * - ``tile_increments``
     - The increment stage, with one copy of the slot read select for each
       moment.
   * - ``tile_accumulator``
     - Slot moments, their read-modify-write and the close register.
   * - ``tile_register``
     - A register bank behind its own clock gates, split into groups of at
       most 64 flops.

Pipeline
--------

A beat passes six register stages. In the table, the beat is sampled from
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
       which turn the 16 pixels into values v(i). The window fields are
       selected by the last-beat hit. Pending sets move to the active sets at
       this edge.
   * - n + 2
     - sum
     - A = sum v(i), B = sum i v(i) and C = sum i^2 v(i) for i = 0 to 15,
       and y_l^2. Groups of four pixels are summed first and then combined
       with their offsets. C is kept as two halves (pixels 0 to 7 and 8 to
       15).
   * - n + 3
     - increment
     - m00 += A, m10 += xb A + B, m01 += y_l A, m20 += xb^2 A + 2 xb B + C,
       m02 += y_l^2 A, m11 += y_l (xb A + B). The two halves of C are added
       here. The slot read select is the one-hot slot, or zero on a first
       beat, and is registered once for each moment.
   * - n + 4
     - slot moments, close
     - The slot's moments are selected by the read select and added to the
       increments. The sum is written back to the slot. On a last beat the
       sum, ``win_cut`` and the window's dot, origin and offset are also
       loaded into the close register.
   * - n + 5
     - ``win_*``
     - The ``win_*`` registers load from the close register, and
       ``win_valid`` is set for one cycle.

The accumulate is a true one-cycle loop. The two beats of a window row come
in consecutive cycles, and the second one reads the moments written by the
first at the edge between them, so no bypass is needed. A first beat reads no
slot, so its increments are added to zero and a slot needs no clearing.

The close register takes the last beat's sum on the same edge as the slot.
The ``win_*`` registers therefore load from a register, and the final add is
not in the path to the tile's outputs. The close register is a gated stage
like the others, so a push that a freeze delays waits there.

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
     - 5 edges
   * - Last beat on the ``bc_*`` pins to ``win_valid`` on the pins
     - 6 cycles
   * - Edge that launches a beat from the feeder's broadcast register to the
       edge that sets ``win_valid``
     - 6 edges
   * - ``prm_valid`` sampled at edge e to the pending set written
     - edge e + 1
   * - ``prm_valid`` sampled at edge e to ``prm_ready`` low on the pins
     - after edge e + 2
   * - Move of the last pending set at edge m to ``prm_ready`` high
     - after edge m + 1

With the top's frame-end delay line of 7 edges from the broadcast register, a
window that closes on the last beat of a frame reaches the window queue in
the same cycle as the frame-end marker when no freeze falls in between, and
one cycle earlier otherwise. The queue takes the windows of a cycle ahead of
its marker, so the order holds, with no edge to spare.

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

The tile also relies on these rules at its ports, which the top keeps:

- ``rst_n`` stays low across at least one rising edge of a running ``clk``
  (the configuration and reset document, section Resets, gives the minimum
  length), and ``prm_valid`` is low at every edge while ``rst_n`` is low.
- A window's origin column is 0 to 30, so that its last beat, column
  ``origin_col + 1``, lies within the row. The loader's range rule rejects
  column 31.
- A second ``prm_valid`` to a slot whose first set is still pending is
  legal and replaces that set.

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
- A push requires ``advance`` and a window in the close register, so
  ``win_valid`` is set only at an unfrozen edge and is a one-cycle pulse
  even when a freeze follows.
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
     - SLOTS + 137
     - 3
     - ``advance`` and a hit
   * - sum beat, increment beat
     - SLOTS + 81, SLOTS + 114
     - 2, 2
     - ``advance`` and the previous stage's valid bit
   * - slot read select, six copies
     - SLOTS each
     - 1 each
     - ``advance`` and the sum stage's valid bit
   * - window fields, three stages
     - 34 each
     - 1 each
     - ``advance``, valid and last beat
   * - close register
     - 175
     - 3
     - ``advance``, increment valid and last beat
   * - stage valid bits (four), frame parity
     - 1 each
     - 1 each
     - ``advance`` (parity also on a valid ``bc_sof``)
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

With SLOTS = 9 this is 3,279 flops and 73 clock gates. Synthesis keeps 3,277
flops, because bit 0 of y_l^2 is bit 0 of y_l and bit 1 is always 0.

The six copies of the read select each drive one moment's share of the slot
read (18 to 27 bits of each slot) instead of all 141 bits. Each copy has its
own clock gates, which keeps synthesis from merging them.

All flops have an asynchronous reset from ``rst_n``, data included. The IHP
flops all have a reset pin, so this costs only the reset buffer tree and
avoids one tie cell per flop. It also leaves every output defined after
reset.

The scan ports are declared and ``scan_out`` is tied to 0 in the RTL. The
flow stitches the four chains after global placement.

Size and timing
---------------

The figures below come from ``make tile-place`` with SLOTS = 9 (ORFS
synthesis, floorplan and placement on four threads), read from the reports
after global and detailed placement and from OpenSTA on the placed database.
Placement is timed at the slow corner (1.08 V, 125 C) with scan flops and
clock gates in, an ideal clock, 0.25 ns setup uncertainty and the 5% derate.
ORFS runs no timing repair before the clock tree, so these are the figures of
the netlist as synthesized and buffered for fanout and slew. Hold is timed at
the fast corner (1.32 V, -40 C). We ran the previous RTL through the same flow
for comparison.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Result
     - Previous RTL
     - RTL of run R3
   * - Synthesized cells
     - 14,274
     - 15,220
   * - Placed cells (of them buffers)
     - 16,635 (3,133)
     - 16,946 (2,431)
   * - Flops, clock gates
     - 3,056, 63
     - 3,277, 73
   * - Placed cell area, utilization
     - 317,747 um2, 62%
     - 332,719 um2, 60%
   * - WNS, TNS after global placement
     - -0.19 ns, -6.11 ns
     - +0.17 ns, 0
   * - WNS, TNS after detailed placement
     - -0.57 ns, -25.70 ns
     - +0.52 ns, 0
   * - Worst hold slack, fast corner
     - +0.09 ns
     - +0.09 ns

Worst setup slack by endpoint group after detailed placement:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Endpoints
     - Previous RTL (ns)
     - RTL of run R3 (ns)
   * - match stage
     - -0.57
     - +0.52
   * - sum stage
     - +0.19
     - +0.87
   * - increment stage
     - +0.70
     - +1.32
   * - slot moments (the accumulate loop)
     - -0.36
     - +1.34
   * - close register
     - none
     - +1.54
   * - ``win_*``
     - -0.25
     - +3.92
   * - clock gate enables
     - +1.13
     - +1.27
   * - scan enable pins (from ``scan_en``)
     - +0.98
     - +0.95
   * - reset recovery
     - +0.81
     - +0.73

The worst path runs from ``in_col`` through the column compare, the hit, the
threshold select and the pixel compare into the match register. Most of its
delay is in small gates that drive long nets, which timing repair after the
clock tree can resize. After global placement the worst path is ``scan_en``
to the scan enable of a ``win_data`` flop (+0.17 ns), which repair of fanout
and slew brings to +0.95 ns by detailed placement. The worst hold path is an
input port into the input register (+0.09 ns). Registered paths hold by at
least +0.17 ns.

Cause of the previous failures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow maps the tile flat, and ABC's area recovery then relaxes every path
to the depth of the deepest one. We synthesized each stage module alone with
the flow's script and timed it without wires, with its inputs 0.45 ns after
the clock:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Arrival (ns)
   * - match, with threshold and background
     - 4.27
   * - match, without them
     - 2.75
   * - sum
     - 5.52
   * - sum, with threshold and background
     - 7.27
   * - increment
     - 4.96
   * - slot moments loop
     - 3.98

The sum stage is the deepest. In the flat netlist the shorter stages come out
near its depth, and the stages whose nets have many loads then fail after
placement. The previous RTL failed in the match stage, whose hit and
threshold nets fan out widely, in the loop, whose slot select drove 141 loads
from one flop, and at ``win_data``, which took the loop's final sum through
its load multiplexer.

- The close register takes the last beat's sum beside the slot, and the
  ``win_*`` registers load from it one edge later. This adds one edge of
  latency.
- The four stage modules carry ``keep_hierarchy``, so that ABC maps each
  stage alone and its area recovery stops at that stage's own depth. On an
  intermediate version of this RTL the worst slack after detailed placement
  was +0.26 ns flat and +0.41 ns with the stages kept apart, for 208 more
  placed cells.
- The slot read select has one copy for each moment. With one copy,
  placement buffered the select as a chain of six buffers (3.2 ns), and the
  loop closed with +0.64 ns. Six copies raised that to +2.10 ns on the same
  version. In the current RTL, where the close register also loads the sum,
  the loop closes with +1.34 ns.
- The threshold and background subtraction stay in the match stage. Moved
  into the sum stage, with the slot's levels registered in the match stage,
  they made the sum stage the deepest by far, and detailed placement failed
  there by 1.42 ns.
- y_l^2 is formed in the sum stage, and the window fields are selected by
  the last-beat hit, which takes 34 loads a slot off the hit nets.

Unit test
---------

The unit test is in ``tests/tile``. ``gen_tile_case.py`` draws random windows
for one tile under the entry rules and random beats, and writes the case to
``tests/cases/tile_random`` with the expected pushes in closing order. The
testbench ``tile_tb.sv`` (Icarus) plays the feeder, the loader and the stall.
Its feeder and loader freeze on their own copy of the stall, as the top's do.

The case is written for SLOTS = 9 with seed 3. It has three frames (264, 72
and 144 rows, 15,939 lines with idle cycles, 98 windows of which 28 are cut).
It contains dot rows of up to 9 windows with some of them two beats apart,
empty dot rows, short rows, cut beats, a short row that cuts a window's last
beat, a frame with every pixel at 255 and no threshold (the largest moments),
and a frame whose rows from 100 on are cut as after an early frame end. With
seed 3 the loader also writes a slot in the cycle of that slot's move, and a
set of the next frame is active under beats of the current one.

For every ``win_valid`` the testbench checks:

- the moments, ``win_cut``, ``win_dot``, ``win_row``, ``win_col`` and
  ``win_offset`` against the next expected push,
- that exactly 5 unfrozen edges have passed since the edge that sampled the
  window's last beat,
- that ``win_valid`` is never high in two consecutive cycles and that no
  control output is unknown.

At the end it checks that every beat, load and push was seen and that
``prm_ready`` is high. ``make test`` runs random stall bursts. ``make sweep``
adds runs with no stall, with periodic stalls of 1 in 7, 3 in 11 and 4 in 5
cycles, and with denser random bursts, so that the freeze falls on every
phase of a load and a push. ``make case`` writes the case again.

A second case, ``tests/cases/tile_reload`` (``gen_tile_case.py --reload``,
seed 1, three frames of 72, 72 and 96 rows), writes a slot's next set right
behind its first one, so that a set is replaced while it is still pending
and a slot is written in the cycle of its move. Its load lines may wait for
a given number of feeder lines and mark a pair, and the testbench holds the
stall low between the two loads of a pair. ``make test`` runs it as well,
and the tile's sign-off runs both cases as an extra bench (Testbench,
section Mutant survivors). The testbench ends with ``BENCH PASS`` or
``BENCH FAIL``.

Results of the current RTL, with 98 pushes checked in every run:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Cycles
     - Frozen cycles
   * - ``make test``, random bursts
     - 26,415
     - 10,426
   * - no stall
     - 16,003
     - 0
   * - stall 1 in 7 cycles
     - 18,659
     - 2,665
   * - stall 3 in 11 cycles
     - 21,979
     - 5,994
   * - stall 4 in 5 cycles
     - 79,747
     - 63,796
   * - dense random bursts
     - 69,912
     - 53,949

``make slots8`` builds the testbench with SLOTS = 8 and runs it on a case that
it writes to the build folder with the same generator (seed 5, 79 pushes,
26,371 cycles, 10,419 frozen).

Every run passes. The testbench fails on a corrupted expected push, and each
of these one-line changes to a copy of the RTL makes the random run fail:

- a pending set that moves before the active window's last beat,
- a pending bit that is cleared while the tile is frozen,
- a push that is not held by the stall,
- an input register that is not held by the stall,
- a close register that is not held by the stall,
- a first beat that reads its slot instead of zero,
- a match that ignores the frame parity,
- a move that wins over a write in the same cycle.

A loader that trusts ``prm_ready`` two edges after its last pulse, instead of
three, also makes the test fail. With seed 1 the last two RTL changes pass,
which is why the case uses seed 3.

The unit test does not cover scan shift, reset in mid-traffic, or a gate-level
netlist.

Decisions
---------

The specification leaves these open, and we settled them as follows:

- A window's last beat sampled at edge n gives ``win_valid`` at edge n + 5,
  six edges after the feeder's broadcast register launches it.
- The threshold and background subtraction stay in the match stage, because
  the sum stage is the deepest stage without them (see Size and timing).
- Each stage module is synthesized as its own module.
- The closed window is held in a close register of 175 flops. Reading it
  back from the slot registers one edge later needs a 141-bit, 9-way
  multiplexer, and that version synthesized to 1,122 more cells.
- The slot read select of the loop is registered six times, once for each
  moment.

Not run here: the clock tree, timing repair, routing and sign-off of the
tile. The top-level smoke test (``tests/top_smoke``) passes with this tile
(482 checks, 360 records).
