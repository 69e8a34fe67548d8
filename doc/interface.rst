Interface
=========

The grain analyzer has two levels. The top, ``grain_analyzer``, is seen by
chip integration. The tile, ``moment_tile``, is a hardened block placed four
times inside it, and its ports are listed here because the top's testbench and
the tile's own sign-off depend on them.

Every signal of the ``clk`` domain is sampled on the rising edge of ``clk``.
Every AXI4-Lite signal is sampled on the rising edge of ``clk_cfg``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz (8.333 ns).
   * - ``clk_cfg``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` divided by 2 outside the block. Its rising
       edges coincide with every second rising edge of ``clk`` at the pins.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion.
   * - ``rst_cfg_n``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate through its test enable and bypasses the reset
       synchronizers. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 24
     - Scan chain inputs. Bits 15:0 are the tile chains (tile k owns bits
       4k+3 to 4k), bits 22:16 are the top's ``clk`` chains and bit 23 is the
       top's ``clk_cfg`` chain.
   * - ``scan_out``
     - out
     - 24
     - Scan chain outputs, numbered as ``scan_in``.

Pixel stream (AXI4-Stream slave, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``pix_tdata``
     - in
     - 128
     - Sixteen 8-bit pixels. Pixel 0 of the beat, the leftmost, is in bits
       7:0, and pixel i in bits 8i+7 to 8i.
   * - ``pix_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``pix_tuser``
     - in
     - 1
     - Start of frame. Marks the first beat of row 0.
   * - ``pix_tlast``
     - in
     - 1
     - End of row. Marks the last beat of each row.
   * - ``pix_tready``
     - out
     - 1
     - Beat accepted when ``pix_tvalid`` and ``pix_tready`` are both 1.

Result stream (AXI4-Stream master, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``res_tdata``
     - out
     - 64
     - One dot record (see the record format below).
   * - ``res_tvalid``
     - out
     - 1
     - Record valid. Once raised, ``res_tvalid`` and ``res_tdata`` hold until
       the record is taken.
   * - ``res_tlast``
     - out
     - 1
     - Marks the last record of a frame.
   * - ``res_tready``
     - in
     - 1
     - Record taken when ``res_tvalid`` and ``res_tready`` are both 1.

Configuration (AXI4-Lite slave, ``clk_cfg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The usual AXI4-Lite channels, 13-bit byte addresses and 32-bit data. AxPROT
has no port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``
     - in, in, out
     - 13, 1, 1
     - Write address channel.
   * - ``cfg_wdata``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - Write data channel.
   * - ``cfg_bresp``, ``cfg_bvalid``, ``cfg_bready``
     - out, out, in
     - 2, 1, 1
     - Write response channel. OKAY is 0, SLVERR is 2.
   * - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``
     - in, in, out
     - 13, 1, 1
     - Read address channel.
   * - ``cfg_rdata``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - Read data channel.

Pixel stream rules
------------------

- A frame starts at a beat with ``pix_tuser`` set. Beats that arrive before the
  first start of frame after a core reset are accepted and dropped.
- Rows are counted from 0 at the start of frame and advance after each beat
  with ``pix_tlast``. Beats are counted from 0 within a row.
- Beats 32 and later of a row are accepted and dropped. A row with fewer than
  32 beats is a short row, and its missing beats are treated as cut.
- Rows past ``LAST_ROW``, and past row 263, are accepted and dropped.
- The frame ends after the ``pix_tlast`` of row ``LAST_ROW``, or at a beat with
  ``pix_tuser`` before that row, whichever comes first. The rows that the
  frame did not deliver up to row 263 are treated as cut.
- A ``pix_tuser`` on a beat that is not the first of a row ends the current row
  as a short row before it starts the new frame.
- A ``pix_tuser`` on the first beat of row ``LAST_ROW`` ends the frame early
  and sets ``FRAME_CUT``. One later in that row ends the row short and the
  frame normally.
- ``pix_tready`` is 0 while the core domain is in reset, while the row
  buffer is full, after ``CTRL.RUN`` is cleared and, after a core reset, for
  a while after it is first set (see ``CTRL`` under Registers).

Result stream rules
-------------------

- Every frame gives exactly one record for each enabled dot, and
  ``res_tlast`` is set on the frame's last record. A frame with no enabled
  dot gives no record.
- Records come in the order in which their windows close. A window closes at
  its last beat, which is row ``origin_row + 23``, beat ``origin_col + 1``.
  Windows that close on the same beat come in order of tile index. Within a
  tile, at most one window closes on any beat.
- The order and contents of the records depend on the frame and the LUT
  alone, never on backpressure on either stream.

Record format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Format
   * - 12:0
     - centroid x
     - Unsigned 9.4 fixed point in frame pixels, truncated.
   * - 25:13
     - centroid y
     - Unsigned 9.4 fixed point in frame rows, truncated.
   * - 37:26
     - orientation
     - 12-bit binary fraction of 180 degrees. It is the ellipse algorithm's
       angle, rounded to nearest, and within 1 LSB of the exact orientation.
   * - 49:38
     - elongation
     - Ratio of the larger to the smaller second-moment eigenvalue, unsigned
       4.8. It is the ellipse algorithm's ratio, truncated and saturated at
       0xFFF. Below 0xFFF it is within 1 LSB of the truncated exact
       ratio.
   * - 61:50
     - grain angle
     - Orientation plus the dot's calibration offset, modulo 180 degrees.
   * - 62
     - knot
     - 1 when elongation is below ``KNOT_THRESHOLD``.
   * - 63
     - flag
     - 1 when m00 is zero or any beat of the window was cut. All other fields
       are then zero.

The fixed-point steps behind each field are in the ellipse algorithm.

Registers
---------

The 8 KB AXI4-Lite space holds the control and status registers at 0x0000 to
0x0FFF and the dot LUT at 0x1000 to 0x1FFF. Addresses are byte addresses and
the two low bits are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - Bit 0 ``RUN``. ``pix_tready`` is 0 from the first ``clk`` edge after
       ``RUN`` is cleared. The first setting after a core reset also starts
       the loader, which reads the first frame's entries from then on, and
       ``pix_tready`` rises only once the loader is ahead of that frame,
       after at most the 360 entry reads of a whole frame.
   * - 0x004
     - ``LAST_ROW``
     - RW
     - 0x107
     - Bits 8:0, the last frame row (0 to 263). A value above 263 acts as 263.
   * - 0x008
     - ``KNOT_THRESHOLD``
     - RW
     - 0x180
     - Bits 11:0, unsigned 4.8 (reset value 1.5).
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0x0
     - Bit 0 ``LUT_REJECT``, set when the loader treats an enabled entry as
       disabled. Bit 1 ``FRAME_CUT``, set when a frame ends at an early
       ``pix_tuser``. Bit 2 ``STALLED`` (read only), the global stall. Writing
       1 clears bits 0 and 1.
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0x0
     - Bits 15:0, frames whose last beat has been broadcast to the tiles,
       wrapping.
   * - 0x014
     - ``REJECT_COUNT``
     - RO
     - 0x0
     - Bits 15:0, entries rejected by the loader, saturating. Cleared with
       ``STATUS.LUT_REJECT``.
   * - 0x01C
     - ``ID``
     - RO
     - 0x47524131
     - Block identifier.
   * - 0x1000 + 8d
     - ``LUT[d].LO``
     - RW
     - none
     - Bits 31:0 of LUT entry d (0 to 511).
   * - 0x1004 + 8d
     - ``LUT[d].HI``
     - RW
     - none
     - Bits 63:32 of LUT entry d.

Bits outside the fields read as 0 and ignore writes. Other offsets read as 0
and ignore writes, with an OKAY response. Writes to registers honour
``cfg_wstrb`` byte by byte.

LUT entries
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``origin_col``
     - Beat of the window's left half, 0 to 30.
   * - 12:5
     - ``origin_row``
     - Frame row of the window's top row, 0 to 240.
   * - 20:13
     - ``threshold``
     - Pixels below this value count as zero.
   * - 28:21
     - ``background``
     - Subtracted from pixels at or above the threshold, saturating at zero.
   * - 31:29
     - reserved
     - Stored and read back as written. Not used by the loader.
   * - 43:32
     - ``offset``
     - Grain-angle calibration offset, 12-bit fraction of 180 degrees.
   * - 62:44
     - reserved
     - Stored and read back as written. Not used by the loader.
   * - 63
     - ``enable``
     - 1 when the dot is in use.

Dot d belongs to dot row d / SLOTS and window slot d % SLOTS, and dot row r
belongs to tile r % 4. Entries at and above 40 x SLOTS are never loaded.

A write to ``LUT[d].LO`` goes into a holding register. A write to
``LUT[d].HI`` writes the holding register and the new upper word to the SRAM
in one write, so the loader never reads half an entry. The holding register
is not tied to an entry: a ``HI`` write uses whatever ``LO`` word was written
last. A LUT write with any ``cfg_wstrb`` bit at 0 is not performed and ends
with SLVERR. A read of ``LUT[d].LO`` or ``LUT[d].HI`` returns that half of the
entry as stored in the SRAM, not the holding register.

Rules for an enabled entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The loader checks each enabled entry as it reads it. An entry that breaks a
rule is treated as disabled, gives no record, sets ``STATUS.LUT_REJECT`` and
counts in ``REJECT_COUNT``.

1. ``origin_col`` is at most 30 and ``origin_row`` at most 240.
2. ``origin_col`` is at least 2 greater than the ``origin_col`` of the
   previous accepted entry of the same dot row, so windows of one dot row never
   share a beat and close in slot order.
3. ``origin_row`` is at least 24 greater than every accepted ``origin_row`` of
   dot rows r - 4 and earlier in the frame, so the windows of one tile never
   share a beat and a slot's previous window has closed before its next one
   opens.
4. ``origin_row`` is at least 27 greater than every accepted ``origin_row`` of
   dot rows r - 8 and earlier in the frame. This leaves the loader three rows
   to bring in the parameters when the dot rows between are empty.

Disabled and rejected entries are never sent to a tile. The rules start afresh
at every frame.

Host access against the block's own use
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - Host LUT access and loader read in one cycle
     - The loader's read goes first and the host access waits one cycle. The
       loader reads a dot row's entries in consecutive cycles, so a host
       access waits at most SLOTS cycles.
   * - Host LUT write during a frame
     - Each dot uses the entry as the loader read it. The loader reads dot row
       r while dot row r - 4 is still open, so a write to an entry of a dot row
       that has been loaded takes effect in the next frame.
   * - AXI4-Lite write and read presented together
     - The slave takes the write first. It handles one access at a time.
   * - Register write and the core's own update of ``STATUS`` in one cycle
     - A bit set by the core in that cycle stays set.
   * - Result buffer write and read in one cycle
     - The write goes first. Reads use the free cycles, and an output FIFO in
       front of ``res_tdata`` keeps the stream going.
   * - Row buffer write and read
     - Write and read never address the same entry in one cycle, because full
       and empty come from the ring pointers.
   * - Two tiles closing windows in one cycle
     - Both windows are queued in one cycle, the lower tile index first.

Tile ports
----------

All signal pins of ``moment_tile`` are on its south edge. Every port is
registered inside the tile. Inputs arrive 4.0 ns after the clock and outputs
are due 4.0 ns before it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Core reset, already synchronized by the top.
   * - ``bc_valid``
     - in
     - 1
     - A beat is broadcast. The other ``bc_*`` pins are ignored while it
       is 0.
   * - ``bc_sof``
     - in
     - 1
     - The beat is row 0, beat 0 of a new frame.
   * - ``bc_cut``
     - in
     - 1
     - The beat was not delivered by the pixel stream. Its data are zero.
   * - ``bc_row``
     - in
     - 9
     - Frame row of the beat, 0 to 263.
   * - ``bc_col``
     - in
     - 5
     - Beat index within the row, 0 to 31.
   * - ``bc_data``
     - in
     - 128
     - The beat's pixels, packed as ``pix_tdata``.
   * - ``prm_valid``
     - in
     - 1
     - One-cycle pulse that writes ``prm_data`` into the pending parameter set
       of slot ``prm_slot``. ``prm_slot`` and ``prm_data`` are ignored while
       it is 0.
   * - ``prm_slot``
     - in
     - 4
     - Slot index, 0 to SLOTS - 1.
   * - ``prm_data``
     - in
     - 51
     - Bits 4:0 ``origin_col``, 12:5 ``origin_row``, 20:13 ``threshold``,
       28:21 ``background``, 40:29 ``offset``, 49:41 dot index, 50 frame
       parity.
   * - ``prm_ready``
     - out
     - 1
     - 1 when no slot of the tile holds a pending parameter set.
   * - ``stall``
     - in
     - 1
     - Global stall copy. The tile's gated stages hold from the second edge
       after it is driven.
   * - ``win_valid``
     - out
     - 1
     - One-cycle pulse, a window has closed.
   * - ``win_dot``
     - out
     - 9
     - Dot index of the closed window.
   * - ``win_cut``
     - out
     - 1
     - Some beat of the window was cut.
   * - ``win_col``
     - out
     - 5
     - The window's ``origin_col``.
   * - ``win_row``
     - out
     - 8
     - The window's ``origin_row``.
   * - ``win_offset``
     - out
     - 12
     - The window's calibration offset.
   * - ``win_data``
     - out
     - 140
     - Moments, bits 17:0 m00, 39:18 m10, 61:40 m01, 87:62 m20, 113:88 m02,
       139:114 m11.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - The tile's four scan chains.
