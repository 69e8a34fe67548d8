Top-level units
===============

The top's own units carry the pixel stream from the west pins to the tiles
and the records from the ellipse unit to the east pins. They also load the
tiles' window parameters from the dot LUT and raise the global stall. The
behaviour they implement is in the specification (sections Frame input,
Broadcast, Parameter loading, Window queue and records, Stall) and in the
interface document. This section gives their pipelines, the sizes that the
stall depends on, and the figures that verification needs.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Contents
   * - ``pixel_input``
     - Pin registers of ``pix_*``, the registered ``pix_tready``, row and
       beat counts and the row buffer write.
   * - ``row_buffer``
     - Four ``sram_2p_512x32`` with their capture registers, the ring
       pointers and the 16-entry tag FIFO.
   * - ``feeder``
     - Read sequencer, capture stage, broadcast register and the frame-end
       delay line.
   * - ``param_loader``
     - LUT read sequencer, entry rules and the ``prm_*`` registers.
   * - ``dot_lut``
     - One ``sram_1p_512x64``, the port arbitration and two capture
       registers.
   * - ``window_queue``
     - One ``window_fifo`` per tile and an order FIFO.
   * - ``result_buffer``
     - One ``sram_1p_512x64`` as a record FIFO, the frame-end FIFO, the
       output FIFO and the result stream registers.
   * - ``stall_ctrl``
     - The edge-1 stall register.
   * - ``grain_analyzer``
     - Instances, scan wiring and the freeze assertions.

Frame input
-----------

``pixel_input`` captures ``pix_tdata``, ``pix_tuser`` and ``pix_tlast`` in
registers at the pins when a beat is taken (``pix_tvalid`` and ``pix_tready``).
``pix_tready`` is itself a register, loaded with ``CTRL.RUN``, the row
buffer's room signal and the loader's ``first_ready``, and cleared by the
core reset. In the next cycle the
write stage works on the captured beat:

- It counts rows and beats as the interface document states. Beats before
  the first start of frame, beats 32 and later, and rows past ``LAST_ROW``
  are dropped.
- A kept beat is written at ``{ring row, beat}``.
- ``pix_tlast`` pushes the row's tag and advances the ring row.
- A ``pix_tuser`` on a beat other than beat 0 of a row pushes the open row's
  tag and writes the new beat into the next ring row in the same cycle. If
  that beat also has ``pix_tlast``, a second tag is pushed, so the tag FIFO
  takes up to two pushes a cycle.
- ``LAST_ROW`` is taken at each start of frame and held for that frame.

.. list-table:: Row tag
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Value
   * - 8:0
     - row
     - Frame row, 0 to 263.
   * - 13:9
     - count
     - Beats written, minus 1.
   * - 14
     - start of frame
     - The row is row 0.
   * - 15
     - end of frame
     - The row is row ``LAST_ROW``.

The row field is checked against the feeder's own row count by an assertion
and drives no logic, so synthesis removes it.

Row buffer
----------

The four macros share one address, ``{ring row, beat}``. Port A writes and
port B reads. Each macro's read data goes into a 32-bit capture register
beside it, with no logic in between. The ring pointers have 5 bits, so the
level ``wr_ptr - rd_ptr`` runs from 0 to 16 without ambiguity, and the tag
entry of a ring row sits at the same index as the ring row.

``room`` is 1 while the next-state level is at most 13. Because
``pix_tready`` is registered, a beat can still be taken in the cycle after
``room`` falls, and the beat before it may push one or two tags by then. A
mid-row ``pix_tuser`` pushes the open row and writes into the next ring row,
so the level must be at most 14 before its push. If the beat before it pushed
two tags, that beat ended with ``pix_tlast``, and the late beat starts a new
row and needs no second ring row. The worst case is then 13 + 1 + 1 = 15
unread rows and the open row, which fits. With 14, two mid-row starts of
frame in consecutive beats would write into a row that is still to be read.
In steady state about one row waits, so the buffer absorbs about 13 rows
(416 cycles) of stall before ``pix_tready`` falls.

Writes go only to the open ring row and reads only to rows with a pushed
tag. A read and a write could meet on one address only at a level of 0, when
nothing is read, or at 16, which the room threshold prevents.

Broadcast
---------

The feeder has three register stages after its sequencer. Every stage
advances only at an edge that is not frozen (``go``, the inverse of the
feeder's edge-2 stall copy).

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Register
     - Work in the cycle before the edge
   * - n
     - read token
     - The sequencer chooses the beat (row, beat, read or cut) and issues
       the port B read, which the macros take at this edge.
   * - n + 1
     - capture
     - The macros put the data out, and the capture registers beside them
       take it.
   * - n + 2
     - broadcast
     - ``bc_*`` are loaded. Cut beats get zero data and ``bc_cut``.

A frame starts when the head tag has its start-of-frame bit and the loader
reports the frame's row 0 loaded (``head_ready``). The start cycle issues
row 0, beat 0: row and beat read as 0 from the core reset until the first
issued beat, and return to 0 at the end of row 263, so a frame that waits
behind the one before starts in the cycle after its last beat. The row and
beat registers themselves have no reset. The sequencer issues 264 rows of 32 beats and decides each row at its
beat 0:

- A row that the loader does not yet report loaded (``load_all``,
  ``load_row``) waits, and so does its beat 0.

- After an end-of-frame tag, or after an early start of frame, the row is
  cut and the buffer is not read.
- With no tag waiting, the sequencer waits (``bc_valid`` is 0).
- A tag with the start-of-frame bit at a row other than 0 ends the frame
  early. The feeder pulses ``frame_cut_pulse`` and cuts the remaining rows.
- Otherwise the row is buffered. Beats up to the tag's count are read, the
  rest are cut, and beat 31 pops the tag.

A read is issued only in a cycle whose stage advances, and the capture
registers load only when the stage advances. When a freeze leaves a read
uncaptured, the macro holds its output, since no other read uses port B, and
the capture registers take it on the first edge after the release.

When the broadcast register takes the last beat of row 263, the feeder
pulses ``frame_done_pulse`` (``FRAME_COUNT``) and puts the frame-end marker
into a delay line of 8 stages that advances with ``go``. The tile takes 6
advancing edges from the broadcast register to ``win_valid`` (the moment tile
document, section Latency), and the window FIFO captures one edge later, so
the marker enters the order FIFO one edge after the frame's last window. As
the line freezes with the tiles, the order holds under any stall.

Parameter loading
-----------------

The loader walks dot rows 0 to 39 and reads the SLOTS entries of each dot
row in consecutive cycles. Its reads have priority at the LUT port. A dot
row does not begin while a host access waits, so the host waits at most
SLOTS cycles even when dot rows follow each other without a gap.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Stage
     - Work in the cycle before the edge
   * - n
     - read token
     - The sequencer starts dot row r when the registered ``prm_ready`` of
       tile r mod 4 is 1, then reads one entry a cycle. It is paced by the
       edge-1 stall.
   * - n + 1
     - entry
     - The macro puts the entry out, and the loader capture register beside
       it takes the fields that the loader uses.
   * - n + 2
     - rule
     - The four entry rules are applied. An accepted entry loads
       ``prm_slot`` and ``prm_data`` and pulses ``prm_valid`` of its tile. An
       enabled entry that breaks a rule pulses ``lut_reject_pulse``.

The entry and rule stages advance with the loader's edge-2 copy, like the
feeder. The sequencer instead stops on the edge-1 stall, one edge earlier,
and restarts one edge earlier. A read taken at edge n therefore always has
its capture at edge n + 1 unfrozen, and no loader read waits at the macro
output during a freeze. Host reads can then use the port during a stall
without overwriting loader data. The sequencer still misses the same
number of edges as the other stages, so the loader keeps its place against
the broadcast.

``prm_valid`` is cleared in every cycle in which the rule stage does not
load, so a freeze never stretches the pulse. ``prm_slot`` and ``prm_data``
hold until the next load.

The rules keep these values, each origin row held as {valid, row} with 0 for
none so that a plain maximum merges them:

- the origin column of the previous accepted entry of the dot row (rule 2),
- the largest accepted origin row of the current dot row,
- the largest accepted origin rows of the previous seven dot rows,
- the largest accepted origin row of dot rows r - 4 and earlier (rule 3),
- the largest accepted origin row of dot rows r - 8 and earlier (rule 4).

At the first entry of a dot row the two running maxima take in dot rows
r - 4 and r - 8 from the history, and the history shifts. The first entry of
dot row 0 clears everything, so the rule state needs no reset.

After a core reset the loader starts when ``CTRL.RUN`` is set, so the host
writes the LUT before it sets ``RUN``. From then on it begins dot row 0 of a
frame only when the feeder has started the frame before it, so the loader
runs at most one frame ahead. Without this limit, a LUT with few enabled
entries lets the loader run through several frames while the feeder waits,
and the frame-start handshake loses count. The frame parity starts at 1 and
inverts after dot row 39.

The rule stage tells the feeder how far a frame is loaded. Once the last
entry of dot row r has passed it, rules 3 and 4 keep every window of dot
rows r + 1 and later at or below a bound, the larger of the largest accepted
origin row of dot rows r - 3 and earlier plus 24 and that of dot rows r - 7
and earlier plus 27 (0 when there is none). Rows above the bound can be
broadcast. The bound is ``load_row`` for the frame in broadcast, and
``load_all`` is set after dot row 39. Entries of a frame that the feeder has
not yet started update a second pair, which moves into the first when the
frame starts. ``head_ready`` is set when that pair allows row 0.

A dot row r >= 4 may open at row 0 when dot rows 0 to r - 4 have no accepted
entry, so after a core reset the first frame may need the whole LUT read
before row 0. ``first_ready`` is therefore set once the loader has read the
first frame in full, or waits for a tile with ``head_ready`` set, and
``pix_tready`` waits for it. A tile that holds a pending set of the frame
has an active window above every window still to come by at least 24 rows,
so from there on the loader keeps ahead of the broadcast and the feeder does
not wait for it. With the workload's LUT the loader waits for tile 0 after
dot row 7, 72 reads after ``RUN``. A LUT that has to be read in full takes
360 reads.

The loader returns to a tile only after the reads of the three other tiles'
dot rows, at least 3 x SLOTS cycles later (27 with SLOTS = 9), so the
registered ``prm_ready`` has long reflected the previous loads (the tile
needs three edges). The top holds its own copy of SLOTS for the loader,
because it never overrides the tiles' parameter, and an assertion checks
that the two agree.

``dot_lut`` grants the host (``lut_gnt``) in any cycle without a loader read.
A host read is captured at the macro one edge later and ``lut_rvalid`` follows
one edge after that, 2 cycles after the grant. The loader keeps only the 42
entry bits that it uses in its own capture register.

Window queue
------------

Each tile has a ``window_fifo`` of 3 entries of 166 bits (cut, origin column,
origin row, offset and moments). The entries capture the tile's ``win_*``
pins directly, so the hand-off from the tile's output register has no logic
on its data path. The dot index is not kept, because the ellipse unit does
not use it.

An order FIFO of 13 entries keeps the closing order. Each cycle with pushes
writes one entry: a bit for each tile that pushed and a bit for a frame-end
marker. The reader serves the tiles of the head entry in index order and the
marker after them, one item for each ellipse acceptance, and pops the entry
after its last item. Each ``window_fifo`` masks its head unless selected, so
the queue merges the four heads with a plain OR.

Results
-------

``result_buffer`` writes the records at consecutive addresses of its SRAM,
straight from the ellipse unit's output registers. Writes take the port
whenever they come, because the ellipse unit is never held, and reads use the
other cycles.

- A marker from a frame that wrote records pushes the address of that
  frame's last record into the frame-end FIFO. A frame without records
  pushes nothing.
- The record at the read pointer is read when a later record is stored or
  when it is the head of the frame-end FIFO. ``res_tlast`` is set when it is
  the head, and the head is then popped.
- Reads are issued only while the output FIFO has room for every read in
  flight. The output FIFO entries are the capture registers of the macro.
- ``res_tdata``, ``res_tvalid`` and ``res_tlast`` are registers, loaded from
  the output FIFO when they are empty or taken.

The output FIFO has 3 entries. A record holds its credit from the read
through its capture until it moves on to the result registers, so 3 credits
let the buffer deliver one record a cycle when no write takes the port.
After a long hold the smoke test sees 191 records taken in the first 200
cycles, the other cycles going to writes.

Stall
-----

``stall_ctrl`` registers the OR of the two condition registers (edge 1). Its
output goes to the tiles' ``stall`` pins, to ``STATUS.STALLED``, to the
loader's read issue, and to the edge-2 copies.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event, for a condition register set at edge 0
   * - 1
     - ``stall`` is set. The loader issues no read at edge 2.
   * - 2
     - The edge-2 copies are set: the feeder (with the row buffer read side
       and the delay line), the loader, and the ``stall`` input register of
       each tile.
   * - 3
     - Every gated stage of the feeder, the loader and the tiles holds.

The release follows the same edges. The window queue, the ellipse unit and
the result buffer keep running.

Window queue condition
~~~~~~~~~~~~~~~~~~~~~~

The condition register is loaded at edge 0 with "some FIFO's count after
edge 0 exceeds 3 - R". The count after edge 0 includes every window whose
``win_valid`` was set at edge -1 or earlier, since the FIFO captures the
pins one edge after the tile sets them. The tile sets ``win_valid`` at an
edge at which its last stage advances, so the windows still to come are
those whose ``win_valid`` is set at edges 0, 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Edge
     - Tile
     - Window FIFO
     - Counted in the condition
   * - -1
     - ``win_valid`` set
     - captures at edge 0
     - yes
   * - 0
     - ``win_valid`` set
     - captures at edge 1
     - no
   * - 1
     - ``win_valid`` set
     - captures at edge 2
     - no
   * - 2
     - ``win_valid`` set (last advancing edge)
     - captures at edge 3
     - no
   * - 3
     - frozen
     - none
     - none

A tile's pushes are at least two advancing edges apart (the moment tile
document, section Latency), so at most two of edges 0, 1 and 2 carry a push
of one tile. Hence R = 2 and the condition is "count after edge 0 is at
least 2" for any tile. Each FIFO then holds at most 3 windows.

A marker goes only to the order FIFO. At most one marker is between the
delay line and the result buffer at any time, because markers are 8,448
advancing cycles apart, while the queue and the ellipse unit, which are
never held, pass a marker on within 26 + L cycles (12 windows ahead of it at
one every 2 cycles, and the ellipse latency L). The order FIFO needs one
entry for each window held (at most 12) and one for the marker, so 13.

Result buffer condition
~~~~~~~~~~~~~~~~~~~~~~~

The condition register is loaded at edge 0 with "record count after edge 0
is above 512 - R, or frame-end count after edge 0 is at least 4". R counts
every record that can still be written after edge 0:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Source
     - Bound
     - Records
   * - Windows held in the window queue
     - 4 x 3
     - 12
   * - Windows still closing in the tiles (edges 0, 1 and 2, as above)
     - 4 x 2
     - 8
   * - Entries in the ellipse unit, one every 2 cycles over its latency L
     - (L + 1) / 2
     - 16 for L up to 32
   * - Total R
     -
     - 36

The feeder and the tiles freeze from edge 3, so no window beyond these can
close while the condition holds. The ellipse unit sets ``out_valid`` 28 edges
after it takes an entry. The top's ``ELLIPSE_LATENCY`` of 32 bounds this with
room for changes, and an assertion checks that the ellipse unit never holds
more than 16 entries, so that a longer ellipse pipeline shows up in
simulation before it can overflow the buffer.

At most one marker is in flight (see above), so the frame-end FIFO of 4
entries is full only when 4 frame ends wait.

Depths
~~~~~~

- Window FIFOs, 3 each. Two entries are the reserve above. The third lets a
  single tile push at its full rate, one window every 2 cycles as with
  adjacent windows, without a stall, because the ellipse unit also takes one
  every 2 cycles and the count stays at 1. Bursts from several tiles at once
  stall the broadcast whatever the depth, since the ellipse unit is then the
  limit. A fourth entry would cost 664 flops.
- Order FIFO, 13 (above).
- Frame-end FIFO, 4. One marker can be in flight, so 2 is the least depth
  that lets a frame end arrive while the previous frame's last record waits.
  With 4, the frame-end FIFO stalls the block only when the receiver holds
  off for about three frames that have few records each. It costs 36 flops.
- Output FIFO, 3 (above).

Frame latency
-------------

The table follows a full frame of 512 x 264 pixels with no backpressure on
either stream and no stall. Edge a takes the first beat.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - before a
     - The loader has read ahead of the frame, since ``pix_tready`` waits
       for it after a core reset.
   * - a
     - Row 0, beat 0 in the pin registers.
   * - a + 1
     - Beat written.
   * - a + 32
     - Row 0's tag is pushed.
   * - a + 33 to a + 8,480
     - 8,448 reads, one a cycle. The first is issued in the cycle that
       starts the frame.
   * - a + 8,482
     - Last beat in the broadcast register, the marker enters the delay line
       of ``MARKER_DELAY`` stages, which the top sets to ``TILE_LATENCY`` + 2,
       8.
   * - a + 8,490
     - The marker enters the order FIFO.
   * - a + 8,491
     - The ellipse unit takes the marker (a + 8,492 if ``in_ready`` is low).
   * - a + 8,491 + L
     - ``out_valid`` of the marker is set.
   * - a + 8,492 + L
     - The frame-end FIFO holds the address of the last record.
   * - a + 8,493 + L
     - The last record is read.
   * - a + 8,494 + L
     - It is in the output FIFO.
   * - a + 8,495 + L
     - It is in the result registers.
   * - a + 8,496 + L
     - The receiver takes it.

Here SLOTS is 9 and L is the ellipse unit's latency, 28 edges from taking an
entry to setting ``out_valid``. Counted from the edge that takes the first
beat to the edge that takes the frame's last record, both edges included, a
frame takes 8,497 + L = 8,525 cycles, or one more when the marker meets a
low ``in_ready``. The limit of 8,704 allows L up to 207. The testbench's
``frame_cycles`` is the difference of those two edges, one end counted, so
it reads 8,496 + L = 8,524, or one more: the bench's workload run measured
8,524 in run C4's sign-off. This is the first frame's latency after a core
reset. Its start at a + 33 holds for every LUT, since the loader is
ahead of the first row, and only windows that close in the last rows make
the last record later: the bench's ``first_frames`` case, whose last 36
windows close in row 263 and queue for the ellipse unit, takes 8,599 cycles
in its second frame, again the first after a core reset. Frames
that follow each other start with no gap, since the loader reads the next
frame during the current one and the next frame's row 0, beat 0 is issued in
the cycle after row 263, beat 31.

Size
----

We ran a trial synthesis of each unit and of the top with Yosys (``synth``,
``dfflibmap`` and ``abc`` with the slow liberty, 1.08 V and 125 C). The
tiles, the ellipse unit and the SRAMs were black boxes in the top. The
figures are rough counts for the placed design. In the top, the row field of
the tag FIFO has no load and is removed, so the row buffer has 250 flops
there.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Unit
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
   * - ``pixel_input``
     - 341
     - 157
     - 3
     - 9,397
   * - ``row_buffer``
     - 919
     - 394
     - 20
     - 28,907
   * - ``feeder``
     - 467
     - 212
     - 6
     - 12,880
   * - ``param_loader``
     - 697
     - 225
     - 4
     - 15,374
   * - ``dot_lut``
     - 127
     - 108
     - 3
     - 5,601
   * - ``window_queue``
     - 4,099
     - 2,102
     - 37
     - 123,932
   * - ``result_buffer``
     - 878
     - 333
     - 9
     - 21,875
   * - ``stall_ctrl``
     - 2
     - 1
     - 0
     - 58
   * - ``cfg_block``
     - 797
     - 236
     - 8
     - 17,092
   * - top without tiles and ellipse unit
     - 7,812
     - 3,622
     - 90
     - 222,591

The window queue is half of the top's own logic: 12 entries of 166 bits and
the read multiplexer behind them. Its read path (order FIFO head, tile
select, entry select) feeds the ellipse unit's input and is the longest path
of the top's units. The trial netlist leaves its select nets, with a fanout
of 167, unbuffered, and the path should come to about 3.5 ns once they are
buffered.

Power while stalled
-------------------

This is an estimate from trial synthesis flop counts and the gating of each
unit, with SLOTS = 9. It counts the clock events of flops and clock gates
per cycle, averaged over the workload frame: 360 windows and records in
8,448 cycles, so one in 4.3% of the cycles, and 56% of the beats hitting a
slot in each tile. In the stalled state the row buffer has filled, the
ellipse unit has drained and the result stream is held.

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 14 14 26

   * - Unit
     - Flops
     - Gates
     - Clocked, full load
     - Clocked, stalled
     - Ungated flops
   * - ``pixel_input``
     - 157
     - 3
     - 157
     - 3
     - ``pix_tready``, input valid, framing
   * - ``row_buffer``
     - 250
     - 20
     - 138
     - 10
     - ring pointers
   * - ``feeder``
     - 212
     - 6
     - 212
     - 13
     - stall copy, valid bits, delay line
   * - ``param_loader``
     - 225
     - 4
     - 44
     - 36
     - sequencer, ready inputs, pulses
   * - ``dot_lut``
     - 108
     - 3
     - 4
     - 2
     - host read valid bits
   * - ``window_queue``
     - 2,102
     - 37
     - 52
     - 45
     - pointers and counts
   * - ``result_buffer``
     - 333
     - 9
     - 43
     - 37
     - pointers, valid bits, condition
   * - ``stall_ctrl``
     - 1
     - 0
     - 1
     - 1
     - stall
   * - ``cfg_block``
     - 236
     - 8
     - 26
     - 26
     - handshake, synchronizers
   * - ``moment_tile`` x 4
     - 12,464
     - 264
     - 2,708
     - 972
     - port registers, pending bits
   * - ``ellipse_unit``
     - 2,146
     - 52
     - 135
     - 3
     - ``in_ready``, ``out_valid``, ``out_marker``

We take 0.052 pJ for each clock event of a flop or a clock gate at 1.2 V.
This is the clock pin's internal energy in the typical liberty (about
0.03 pJ a cycle), the pin and local net (about 6 fF), and 30% for the clock
tree above them. Full load adds the data activity, which we put at 76 pJ a
cycle: 26 pJ of tile logic (15% of about 8,700 logic cells a tile toggling
at 5 fJ), 12 pJ of tile flop outputs, 28 pJ for the 128-bit broadcast bus
(half the bits toggling on about 0.6 pF each) and 10 pJ for the top's other
logic and the ellipse unit.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - Full load (pJ)
     - Stalled (pJ)
     - Ratio
   * - First RTL (3,520 and 1,148 flops, 414 gates)
     - 281
     - 81
     - 29%
   * - As built, tile port registers gated on their own load (2,600 and
       228 flops, 430 gates)
     - 234
     - 34
     - 15%

The tiles' 243 ungated flops each (``win_*`` with a load enable, ``prm_*``
and the stall input) made up most of the stalled figure of the first RTL,
which was above the 18% limit. The tile now clocks its ``win_*`` registers
only on a push and its ``prm_*`` registers only on ``prm_valid``, through
gates that the stall does not close, which is the second row and about 15%.
The top's own units clock 147 flops and 90 gates while stalled, about 12 pJ.
The estimate rests on an assumed data activity, and the figure that counts is
the one measured from the workload activity.

Assertions
----------

The RTL holds these assertions, in forms that Verilator 5 accepts. Each was
seen to fail once on a deliberately broken copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Check
   * - ``a_feeder_frozen``
     - At the third edge after either condition register rises, and at
       every edge while it stays set, the feeder does not advance and
       issues no read.
   * - ``a_broadcast_held``
     - ``bc_*`` do not change at those edges.
   * - ``a_loader_reads_frozen``
     - The loader issues no read from the second edge on.
   * - ``a_loader_frozen``, ``a_loads_frozen``
     - The loader's rule stage does not advance from the third edge on, and
       ``prm_valid`` stays 0.
   * - ``a_marker_frozen``
     - The delay line emits no marker from the third edge on.
   * - ``a_no_overflow`` (``window_fifo``), ``a_order_room``
     - No window push or order entry meets a full FIFO.
   * - ``a_no_overflow``, ``a_end_room``, ``a_out_room`` (``result_buffer``)
     - No record write, frame end or read meets a full buffer.
   * - ``a_no_conflict``, ``a_write_free_row``
     - The row buffer never reads and writes one address in one cycle, and
       never writes a ring row that is still to be read.
   * - ``a_row_in_order``, ``a_frame_starts_at_sof``
     - Buffered rows reach the feeder in frame order.
   * - ``a_hold_until_taken``
     - The result stream holds a record until it is taken.
   * - ``a_ellipse_entries``
     - The ellipse unit never holds more entries than the result buffer's
       reserve allows for.
   * - ``a_slots_match``
     - The loader's SLOTS equals the tiles' SLOTS.

Decisions
---------

These points are not settled by the specification and were decided here:

- ``LAST_ROW`` is taken at each start of frame, so a write during a frame
  takes effect at the next one.
- The loader starts after a core reset when ``CTRL.RUN`` is set, and
  ``pix_tready`` waits until it is ahead of the first frame. It then runs at
  most one frame ahead of the feeder.
- ``pix_tready`` falls when 14 rows wait, not 16, to leave room for the beat
  taken behind the registered ready.
- The loader's read issue stops one edge before its other stages.
- A dot row does not begin while a host LUT access waits.
- The top keeps its own SLOTS for the loader, equal to the tile's default.
- ``frame_done_pulse`` and the marker start when the broadcast register takes
  the last beat of row 263, and ``frame_cut_pulse`` when the feeder finds the
  early start of frame.
- ``STATUS.STALLED`` shows the edge-1 stall.
- The result buffer has no input register, because the ellipse unit's
  outputs come from registers. An ellipse unit with logic after its last
  register would need one again.
- A marker that reaches the order FIFO in the cycle of a window push is
  served after that window. The delay line prevents this case.

Test
----

``tests/top_smoke/run.sh`` builds the whole top in Verilator with the kit's
SRAM and cell models and runs one frame of a test case, ``stall_sweep``
unless ``+case=NAME`` says otherwise. It checks the record count,
``res_tlast`` on each record, the records themselves against ``expect.hex``,
that ``res_tdata`` holds while ``res_tready`` is low, ``FRAME_COUNT``, and,
when every frame of the case runs, ``REJECT_COUNT`` and
``STATUS.FRAME_CUT``. By default it adds random gaps to the pixel stream and
holds the result stream for 9,000 cycles from the first record, so that both
stall conditions are raised. While the stream runs, the host reads LUT
entries back and rewrites them with the same values, which puts host
accesses against the loader's reads. The last line is "N passed, N failed",
and the script fails unless no check failed. The self-checking testbench of
the block is separate and is described in the testbench document.
