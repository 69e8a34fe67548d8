Reference model
===============

The reference model describes the whole grain analyzer at frame level in
Python (``model/grain_model.py``, entry point ``run_model``). It takes the
pixel stream as a list of beats, the LUT and the configuration, and returns
every record in output order with its ``res_tlast`` bit, together with the
status that the host reads after the frames. It has no notion of cycles. It
covers exactly what the interface document makes independent of
backpressure: which beats are kept, how each frame is broadcast, which LUT
entries the loader accepts, the moments of each window, the order of the
records and the frame ends. The record fields come from the integer function
of the ellipse algorithm (``model/ellipse.py``), which the model calls once
for each closed window.

Inputs and outputs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Input
     - Meaning
   * - ``stream``
     - Beats of the pixel stream (``Beat`` with ``tdata`` holding 16 pixels,
       ``tuser``, ``tlast``), either flat or as a list of frames.
   * - ``lut``
     - 512 entries of 64 bits as the host writes them before it sets ``CTRL.RUN``.
   * - ``last_row``
     - The ``LAST_ROW`` register value (default 263).
   * - ``knot_threshold``
     - The ``KNOT_THRESHOLD`` register value (default 0x180).
   * - ``slots``
     - SLOTS, 1 to 12 (default 9, as in ``moment_tile``).
   * - ``lut_by_frame``
     - Optional LUTs that the loader reads from a given frame on, for host
       writes during a case.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Result
     - Meaning
   * - ``records``
     - One per accepted dot and frame in output order, with the frame, dot,
       tile, closing row and beat, moments, cut mark, 64-bit record and
       ``res_tlast``.
   * - ``reject_count``
     - ``REJECT_COUNT`` after the stream, saturating at 0xFFFF.
   * - ``frame_count``
     - ``FRAME_COUNT``, the frames of the stream.
   * - ``frame_cut``
     - ``STATUS.FRAME_CUT``, set when some frame ended at an early ``tuser``.
   * - ``frame_records``, ``frame_beats``
     - Records and stream beats of each frame.
   * - ``rejects``, ``reads``
     - Every rejected entry with the rule that it broke, and the broadcast
       position of every dot row read by the loader.

How the model works
-------------------

- Frame input. The stream is split into frames as the interface document,
  section Pixel stream rules, states. Beats before the first ``tuser``,
  beats 32 and later of a row, and rows past ``LAST_ROW`` and row 263 are
  dropped. A ``tuser`` that is not on the first beat of a row ends that row
  short.
- Broadcast. Each frame is replayed as 264 rows of 32 beats. A beat that the
  stream did not deliver has zero data and is cut.
- Parameter loading. The loader walks dot rows 0 to 39 of each frame and
  applies rules 1 to 4 in slot order. It waits while the tile of the next dot
  row holds a pending set, as ``prm_ready`` does. An accepted entry goes to
  the active set of its slot, or to the pending set while the slot's window
  is still open. The loader takes no time, so each read happens at the
  earliest point that the hardware allows.
- Tiles. Each beat is matched against the active windows of the four tiles
  by frame parity, rows and beats, as in the specification, section Tile
  operation. The matching window adds the beat's sums. On its last beat the
  window closes, the pending set of its slot moves in and the window gives a
  record.
- Records. Windows that close on one beat follow in order of tile index. The
  last record of each frame carries ``res_tlast``, and a frame with no
  record has none.

The model checks its own state as it runs. It raises ``ModelError`` when a
window becomes active after its first beat, when two slots of a tile match
one beat, when a window closes with other than 48 beats, when a window takes
a beat of another frame, when a moment overflows its width, or when a flagged
window gives a record other than bit 63 alone. Entries that meet the rules
never cause these errors, and the tests show that the checks fire when the
rules are bypassed.

Decisions
---------

The specification leaves these points open, and the model settles them as
follows:

- The loader starts dot row 0 of frame N + 1 only after the feeder has
  started frame N. Without this limit, a frame with no accepted entry lets
  the loader run several frames ahead, so that ``REJECT_COUNT`` runs away and
  a window of a later frame with the same parity can take beats of an
  earlier frame. The loader in the top-level units document, section
  Parameter loading, has the same limit.
- After the last frame the loader reads on into the next frame until a tile
  with a pending set stops it, normally after dot row 7. Rejected entries of
  that read-ahead count in ``REJECT_COUNT``. The model lists them apart
  (``read_ahead_rejects``).
- A stream must end with a complete frame, which is one that reaches
  ``LAST_ROW`` or is ended by a ``tuser``. The model refuses a stream that
  stops inside a frame, because the hardware would hold back that frame's
  records.
- Beats before the first ``tuser`` count with frame 0 in the beat counts.
- SLOTS is limited to 12, the most that the requirements accept, although
  ``prm_slot`` could address 16 slots.

Running
-------

The tests need pytest (Debian package ``python3-pytest``) and take about
12 s, most of it in building the cases, once to compare them with the
committed files and once more for the checks of their contents::

    python3 -m pytest tests/model
    python3 tests/cases/gen_cases.py           # writes every case folder
    python3 tests/cases/gen_cases.py --check   # compares, writes nothing

The hand-worked tests in ``tests/model`` cover one window with a few pixels
whose moments are summed by hand, the threshold and background rule, the
largest moments, short rows that cut a window's last beat, long rows, beats
before the first ``tuser``, rows past ``LAST_ROW``, an early ``tuser`` at a
row start and in mid-row, a ``tuser`` in mid-row of row ``LAST_ROW``, every
LUT rule with an entry that just passes and one that just fails, the
loader's read-ahead, the mapping of dots to dot rows and tiles for SLOTS of
8, 9 and 12, ties in record order, three frames back to back, frame parity,
the one-frame limit of the loader, ``res_tlast`` with an empty frame
between, and frames with no enabled dot.

Further tests hold the cases to their purpose: every dot in both workload
frames, adjacent windows closing 2 cycles apart, 36 windows within 17 beats
in each group of ``stall_sweep``, the rejected and the just accepted entries
of ``lut_rules``, and the update point of ``lut_update``.

Test cases
----------

``tests/cases/gen_cases.py`` builds every case, runs the model on it and
writes the folder. It also writes a README beside the folders with the file
formats and a summary table. Every hex file begins with one ``//`` line that
says it is generated, which Verilator and Icarus both accept in
``$readmemh``.

Each case draws from its own random generator, seeded with its name. An image
is noise of 8 to 30 with an elliptical Gaussian spot at the centre of every
enabled window (standard deviations of 2.5 to 5 and 1 to 2.5 pixels, peak 80
to 115, any orientation). Knots are round spots with a peak of 400, clipped
at 255, and their entries have a threshold of 200, well above the ordinary
spots. The random cases add stray spots, and long rows carry random beats
past beat 31. The output is the same under Python 3.11 and 3.13.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 10 52

   * - Case
     - Frames
     - ``LAST_ROW``
     - Records
     - Contents
   * - ``workload``
     - 2
     - 263
     - 720
     - 360 dots, dot row q at row 6q, 9 windows a dot row at beats 0, 4, 8,
       11, 15, 19, 22, 26 and 30, about one knot in ten.
   * - ``backpressure``
     - 3
     - 100
     - 900
     - Random valid LUT and random spots, for gaps on both streams.
   * - ``adjacent_windows``
     - 1
     - 263
     - 360
     - Windows at beats 0, 2, ..., 16 in even dot rows and 14, 16, ..., 30 in
       odd ones, so that the windows of a dot row close 2 cycles apart.
   * - ``frames_rows``
     - 3
     - 80
     - 351
     - 40 beats before the first ``tuser``, short and long rows, row 23 ending
       at beat 10, frame 1 cut at row 50.
   * - ``stall_sweep``
     - 1
     - 239
     - 360
     - Dot rows 4g to 4g + 3 at row 24g with 9 adjacent windows, starting at
       a different beat in each group, so that 36 windows close within 17
       beats.
   * - ``early_tuser``
     - 2
     - 200
     - 720
     - 360 dots. Frame 0 is cut on beat 9 of row 100, and frame 1 ends at
       ``LAST_ROW`` with four dropped rows after it.
   * - ``lut_rules``
     - 2
     - 150
     - 638
     - Five rejected entries a frame, so ``REJECT_COUNT`` is 10.
   * - ``lut_update``
     - 2
     - 150
     - 718
     - 36 entries of dot rows 0 to 3 rewritten during frame 0.
   * - ``resets``
     - 3
     - 60
     - 270
     - Short frames with per-frame counts for reset runs.
   * - ``random``
     - 2
     - 231
     - 562
     - Random LUT with four rejected entries, random short and long rows,
       ``KNOT_THRESHOLD`` 0x240.

The generator refuses a case in three situations:

- a rejected entry falls in the loader's read-ahead, so that ``REJECT_COUNT``
  would depend on when the host reads it,
- a frame gives no record,
- a LUT update is not settled with 64 rows of margin.

For this reason rule-breaking entries go only to dot rows 8 and later, and
every ``REJECT_COUNT`` is the rejects of one frame times the frames.

In ``lut_rules`` the entries at the edge of each rule are:

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Rule
     - Fails
     - Just passes
     - Setting
   * - 1
     - dot 98 (beat 31), dot 351 (row 241)
     - dot 352 (row 240)
     - Slot 8 of the other dot rows is at beat 30 and passes.
   * - 2
     - dot 85 (beat 12)
     - dot 86 (beat 13)
     - The previous accepted entry, dot 84, is at beat 11.
   * - 3
     - dot 111 (row 71)
     - every dot row at 6q
     - Dot row 8 is at row 48.
   * - 4
     - dot 216 (row 122)
     - dot 217 (row 123)
     - Dot rows 17 to 20 are disabled, so dot rows up to 20 reach row 96.

Entries 360 to 511 are enabled and out of range, but they are never loaded
and so never counted.

In ``lut_update`` the host rewrites dot rows 0 to 3 after record 71, the last
of dot row 7, which closes at row 65 of frame 0. The loader reads these
entries again for frame 1 at row 216 of frame 0 at the earliest, so the
update must land between those rows. The result stream must therefore not
be held back in that case. Dot 26 is enabled only in the new entries and dot
35 only in the old ones, so each frame gives 359 records.

Limits
------

- The model has no timing. It says nothing about the stall, latency,
  throughput or host access order.
- The cases assume SLOTS of 9, which line 4 of each ``meta.hex`` gives.
  Only the dot mapping test also runs with 8 and 12.
- The ellipse fields are those of the ellipse algorithm's function. The
  model only checks that a flagged window gives bit 63 alone.
- The records of every case have been matched once against the top's RTL
  through the top's smoke test, with all frames of each case (frame 0 only
  for ``lut_update``, since the smoke test applies no LUT updates). The
  lasting comparison is the self-checking testbench.
