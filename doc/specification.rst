Grain analyzer specification
============================

The grain analyzer measures the scatter spots of a laser dot array on a
board. For every dot of a camera frame it returns the centroid, orientation,
elongation and calibrated grain angle of the spot, and a knot flag. It is a
hard macro in IHP SG13G2 that runs at 120 MHz at the slow corner
(1.08 V, 125 C) and takes one 16-pixel beat per cycle.

Ports, registers, the record format and the LUT entry are in the interface
document. The ellipse unit's fixed-point steps are in the ellipse algorithm.
This document gives the behaviour between them.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``pixel_input``
     - Tracks row and beat of the pixel stream, drops what the frame does not
       use and writes each beat into the row buffer.
   * - ``row_buffer``
     - Four ``RM_IHPSG13_2P_512x32_c2_bm_bist`` side by side, 128 bits by
       512 beats, which is 16 ring rows of 32 beats, with a 16-entry tag FIFO.
   * - ``feeder``
     - Reads one beat per cycle and broadcasts it with its tags to the tiles.
   * - ``param_loader``
     - Reads the dot LUT, applies the entry rules and loads each tile's
       pending parameter sets.
   * - ``dot_lut``
     - One ``RM_IHPSG13_1P_512x64_c2_bm_bist``, shared by the loader and the
       host.
   * - ``moment_tile``
     - Four copies. Each holds SLOTS window slots and accumulates their raw
       moments.
   * - ``window_queue``
     - Takes every closed window from the tiles in closing order.
   * - ``ellipse_unit``
     - Turns one window every 2 cycles into a record.
   * - ``result_buffer``
     - A FIFO in one ``RM_IHPSG13_1P_512x64_c2_bm_bist``, read out on
       ``res_*``.
   * - ``stall_ctrl``
     - Joins the two stall conditions and fans the stall out.
   * - ``axil_slave``, ``cfg_regs``
     - The AXI4-Lite slave on ``clk_cfg`` and the registers on ``clk``.
   * - ``reset_sync``
     - Reset synchronizers of both domains.

Frame input
-----------

``pixel_input`` registers the stream at the west edge. It counts rows and
beats as the interface document's pixel stream rules state, and writes beats
0 to 31 of rows 0 to ``LAST_ROW`` into the row buffer at ring row ``wr_ring``,
entry ``wr_ring * 32 + beat``.

At the end of each row that it keeps (``pix_tlast``, or a ``pix_tuser`` that
cuts the row short) it pushes a tag into the tag FIFO and advances
``wr_ring``. The tag holds the frame row (9 bits), the number of beats written
(1 to 32), a start-of-frame bit and an end-of-frame bit. The end-of-frame bit
is set on the tag of row ``LAST_ROW``, and on row 263.

The ring pointers run free and are never reset by ``pix_tuser``, so frames
follow each other without aliasing. The buffer is full when 16 ring rows are
written and not yet read, and then ``pix_tready`` falls. A row is readable
only once its tag is pushed.

Broadcast
---------

The feeder broadcasts every frame as exactly 264 rows of 32 beats, one beat a
cycle, so a frame takes 8,448 broadcast cycles.

- For a buffered row, beats below the tag's count are read from the row
  buffer. Higher beats are broadcast with zero data and ``bc_cut`` set.
- After a row whose tag has the end-of-frame bit, the remaining rows up to 263
  are broadcast as cut rows without reading the buffer.
- When the next tag has the start-of-frame bit before the current frame has
  had a tag with the end-of-frame bit, the frame was cut by an early
  ``pix_tuser``. The feeder broadcasts the missing rows as cut rows and sets
  ``STATUS.FRAME_CUT``.
- ``bc_sof`` is set on row 0, beat 0 of each frame. The feeder begins a row
  only when the loader has sent every window that the entry rules allow to
  open in that row or above it. Frames that follow each other are broadcast
  with no cycle between them.
- Between frames, and while waiting for a row, ``bc_valid`` is 0.

The SRAM output is registered at the macro pins and the broadcast register is
a separate stage, so the long wires to the tiles start from a flop. After the
last beat of row 263 the feeder sends a frame-end marker down a delay line in
the top. The line is longer than the tile pipeline, so the marker reaches the
window queue after every window of that frame.

Parameter loading
-----------------

The loader walks dot rows 0 to 39 of each frame in order. For dot row r it
waits until tile r % 4 reports ``prm_ready``, reads the SLOTS entries of the
row from the LUT in consecutive cycles, applies the entry rules of the
interface document, and sends each accepted entry as one ``prm_valid`` pulse.
Disabled and rejected entries are not sent. After dot row 39 it starts on the
next frame with the frame parity inverted. The parity of the first frame after
reset is 1. The loader starts on a frame only once the feeder has
started the frame before it, so it is never more than one frame ahead.
After a core reset it starts when ``CTRL.RUN`` is set, and ``pix_tready``
stays 0 until it has read the first frame in full or waits for a tile, so
that the first frame is not held up by the loader either.

The loader's reads have priority over host accesses at the LUT. The loader is
frozen by the stall together with the feeder, so its progress against the
broadcast stream does not depend on backpressure.

Tile operation
--------------

Each slot has an active and a pending parameter set. ``prm_valid`` writes the
pending set and is never held by the stall. A slot's pending set moves to the
active set when the slot's active window has had its last beat, or at once
when the slot has no active window. The move happens in the tile's match
stage, so the next beat already sees the new window.

A beat with frame row y and beat c belongs to slot s when all of these hold:

- slot s has an active window whose frame parity is the beat's frame parity
  (the tile inverts its parity at each valid ``bc_sof``, and the first frame
  after reset has parity 1),
- ``origin_row <= y <= origin_row + 23``,
- ``c`` is ``origin_col`` or ``origin_col + 1``.

The rules on LUT entries make at most one slot match any beat. For a matched
beat the 16 pixels p(i), i = 0 to 15, become values

    v(i) = p(i) - background when p(i) >= threshold and p(i) > background,
    else 0,

at window-local coordinates x = 16 (c - origin_col) + i (0 to 31) and
y_l = y - origin_row (0 to 23). The beat's sums are added to the slot's six
moments, exactly:

.. list-table::
   :header-rows: 1
   :widths: 15 45 15

   * - Moment
     - Sum over the window
     - Width
   * - m00
     - v
     - 18
   * - m10
     - v x
     - 22
   * - m01
     - v y_l
     - 22
   * - m20
     - v x^2
     - 26
   * - m02
     - v y_l^2
     - 26
   * - m11
     - v x y_l
     - 26

The first beat of a window (row ``origin_row``, beat ``origin_col``) loads the
moments instead of adding to them. The last beat (row ``origin_row + 23``,
beat ``origin_col + 1``) closes the window. The tile then sends the moments,
the dot index, the origin, the offset and ``win_cut`` (some beat of the window
had ``bc_cut``) as a one-cycle ``win_valid`` pulse. A window closes only in a
cycle that is not frozen, so each push happens once.

Window queue and records
------------------------

The window queue takes every push, up to four in one cycle, in order of tile
index. It holds frame-end markers in the same order. The ellipse unit takes
one entry every 2 cycles and turns each window into a record. A window with
``win_cut`` set, or with m00 equal to zero, gives a record with only bit 63
set.

The result buffer writes records into its SRAM FIFO. The write port has
priority, and reads use the free cycles. ``res_tlast`` is decided by the
frame-end marker. The buffer keeps, in a small FIFO of flops, the address of
the last record of each frame whose marker has arrived, and a record is read
out only when a later record is in the buffer or its frame's end is known. A
frame with no record leaves no entry.

Stall
-----

Two conditions raise the global stall. The result buffer condition is set
when the records and frame ends held or still able to arrive could overflow
the buffer or its frame-end FIFO. The queue condition is set when the windows
still able to arrive could overflow the window queue. Each condition is a
register at its source, computed from the next-state count, and is edge 0.

``stall_ctrl`` registers the OR of the two once (edge 1). Each consumer
registers that once more (edge 2): the feeder and the row buffer's read side,
the loader, the frame-end delay line, and the ``stall`` input register of each
tile. Every gated stage holds from edge 3. The feeder, the loader and all tiles
therefore freeze on the same edge, and no beat is lost or repeated. The
ellipse unit and the result buffer's write side keep running and drain.

Size
----

Window slots a tile move the area most. We placed the tile with 8, 9 and 12
slots and took the count nearest the plan's 16,000 cells a tile as placed:

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Synthesized cells
     - Placed cells
   * - 8
     - 13,257
     - 15,455
   * - 9
     - 14,274
     - 16,511
   * - 12
     - 15,872
     - 18,545

``SLOTS`` is 9, so a frame holds 40 x 9 = 360 dots and LUT entries 360 to
511 are never loaded. The figures come from the runs of the tile size trial.
Throughput does not depend on the slot count.

Clocks and resets
-----------------

``clk`` runs the whole block but the AXI4-Lite slave, which runs on
``clk_cfg``. The two are a synchronous pair, so the configuration path has no
synchronizers. Requests pass from ``clk_cfg`` to ``clk`` as a toggle with an
acknowledge toggle back, which needs no knowledge of the clock phase.

``rst_n`` resets the core domain and ``rst_cfg_n`` the AXI4-Lite domain. Each
can be asserted alone, asserts asynchronously and releases through a
two-stage ``reset_sync``.

Test
----

Every flop is replaced by a scan flop and stitched into chains by location
after global placement. Each tile has four chains behind its own scan ports.
At the top the tile chains run to top-level scan ports, and the top's own
flops get seven ``clk`` chains and one ``clk_cfg`` chain. In shift mode both
clocks run at 25 MHz, ``scan_en`` and ``test_mode`` are 1, every clock gate is
open through its test enable, and the reset synchronizers are bypassed. No
chain ends on a synchronizer's first stage.
