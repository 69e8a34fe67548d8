Testbench
=========

The top-level testbench, ``grain_analyzer_tb`` in ``tb/grain_analyzer_tb.sv``,
drives the grain analyzer at its ports and checks what comes back against the
specification, the interface document, the configuration and reset document
and the test cases that the reference model writes into ``tests/cases/``. It
holds the design once, as ``dut``, overrides no parameter and looks at no
internal signal. The bench does not compute records itself. Every record is
compared with ``expect.hex`` of its case.

Verilator builds the bench with ``--binary --timing``. Each run is one entry
of the bench's plusargs, started from the project root with
``+period_ns=8.333`` added last. A run passes when its last line is
``BENCH PASS``. Every failure prints one line that starts with
``BENCH FAIL``, and a run stops after ten of them.

Stimulus and sampling
---------------------

- ``clk`` has the period of ``+period_ns``. ``clk_cfg`` toggles on every
  rising edge of ``clk``, so it has twice the period and rises on every
  second rising edge of ``clk``.
- Inputs change one eighth of a ``clk`` period after a rising edge. Outputs
  are sampled at the falling edge of ``clk`` before the edge that takes them.
  For the ``clk_cfg`` domain that is the falling edge of ``clk`` while
  ``clk_cfg`` is low.
- ``scan_en``, ``test_mode`` and ``scan_in`` are held at 0.
- Random numbers come from the bench's own generator, seeded by ``+seed``,
  so a run makes the same choices on RTL and on a netlist.
- The AXI4-Lite master serves the write channels and the read channel from
  one process each. A write and a read can therefore be presented in the same
  cycle. With random timing on, AW, W and the ready signals get delays of up
  to three cycles. Valid signals are held until ready.
- The pixel driver sends the beats of ``stream.hex`` in order and, where a
  run asks for it, inserts random gaps. The result sink drives ``res_tready``
  as always 1, random, held low, one pulse every N cycles or in bursts.

Start of a run
--------------

Both resets are low from time 0 and are released together after 16 ``clk``
cycles, or after 4 in ``reset_lengths``. The checks start after the first two
``clk`` edges, so nothing is judged before the resets have acted on a netlist
that starts from a random state.

The case's files are read with ``$readmemh``. The bench puts a marker into
the last line that each file must fill and fails when a file is missing, is
shorter than ``meta.hex`` says, or gives frame counts that do not add up. It
also fails when ``res_tlast`` in ``expect.hex`` is not exactly on the last
record of each frame.

The host then writes the LUT entries below 40 x SLOTS (SLOTS from
``meta.hex``), ``LAST_ROW`` and ``KNOT_THRESHOLD``, reads the configuration
back and sets ``CTRL.RUN``. An enabled entry is written as ``LO`` and then
``HI``. A disabled entry is written as ``HI`` alone, because its enable bit is
in the upper word.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Rule
   * - Records
     - Every record taken equals the next line of ``expect.hex``, with
       ``res_tlast``. A record past the last line fails. After the last
       record and the final ``FRAME_COUNT``, 1,000 more cycles must pass
       without a record.
   * - Result stream hold
     - Once ``res_tvalid`` is 1 and ``res_tready`` is 0, ``res_tvalid``,
       ``res_tlast`` and ``res_tdata`` stay unchanged until the record is
       taken.
   * - Core reset
     - No record is taken while ``rst_n`` is asserted.
   * - ``pix_tready``
     - 0 while ``rst_n`` is asserted, and while ``CTRL.RUN`` is 0. The bench
       counts ``RUN`` as 0 from a core reset until a write of 1 is issued,
       and from the answer to a write of 0.
   * - AXI4-Lite responses
     - ``cfg_bvalid`` with ``cfg_bresp``, and ``cfg_rvalid`` with
       ``cfg_rresp`` and ``cfg_rdata``, hold until taken. No response comes
       without an outstanding request. A read answered SLVERR returns 0.
       Each access is answered as the interface document states, within
       1,000 ``clk_cfg`` cycles.
   * - AXI4-Lite in reset
     - ``cfg_awready`` and ``cfg_arready`` are 0 while either reset is
       asserted. A write whose address or data was taken while ``rst_n`` was
       asserted ends with SLVERR.
   * - End of the case
     - ``FRAME_COUNT``, ``REJECT_COUNT`` and ``STATUS`` bits 0 to 2 as
       ``meta.hex`` gives them, and ``CTRL``, ``LAST_ROW``,
       ``KNOT_THRESHOLD`` and ``ID`` as written.
   * - Watchdog
     - A cycle limit from the size of the case, and 30,000 cycles without a
       record while records are due once the stream has been taken.

Holds and the freeze
~~~~~~~~~~~~~~~~~~~~

A long hold of ``res_tready`` must raise the result buffer's stall, which
freezes the feeder, so the row buffer fills and ``pix_tready`` falls. A low
``pix_tready`` alone does not show a stall. A frame with ``LAST_ROW`` below
263 is padded with cut rows while the next frame fills the row buffer, and
the window queue's stall clears by itself.

We therefore take a stall as lasting once ``STATUS.STALLED`` has read 1 on
every poll, 32 cycles apart, for 1,000 cycles with ``res_tready`` low. Only
the result buffer's condition holds that long, and it cannot fall before
``res_tready`` rises. From then on:

- ``pix_tready`` must fall within 3,000 cycles unless the stream has run
  out, and the stream counts as frozen after 64 cycles of a beat waiting,
- no beat may be taken while it is frozen and ``res_tready`` stays low,
- a hold that starts with more than 800 records still to come must give a
  lasting stall. The design cannot hold that many records without one,
  because the result buffer holds 512 and the window queue is made of flops.

No beat lost or repeated shows as exact records after the hold.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - What it does and checks
     - Covers
   * - ``+test=workload``
     - Frame 0 with no gaps and ``res_tready`` at 1, which gives
       ``frame_cycles``. Then ``res_tready`` is held low until the stall
       lasts and the pixel stream has frozen, and stays low for 3,000 more
       cycles without host access. The last frame is played once more so
       that the held records fill the result buffer.
     - throughput, activity for the power ratio (design review, cases 6
       and 9)
   * - ``+test=backpressure +seed=1``
     - Random gaps on the pixel stream, random ``res_tready`` and random
       AXI4-Lite timing, with a first hold that must stall and freeze and
       further random holds. Every record exact.
     - freeze at the ports, cases 2 and 3
   * - ``+test=adjacent_windows``
     - Adjacent windows in every dot row, both streams at full rate.
     - case 1
   * - ``+test=frames_rows``
     - Three frames back to back with short and long rows, a frame cut by
       ``pix_tuser`` and beats before the first start of frame, under random
       gaps and holds.
     - cases 2 and 11
   * - ``+test=stall_sweep``
     - The case stalls the window queue at ten beat phases. The frame is
       played twice, a hold fills the result buffer, and then ``res_tready``
       pulses every 24 to 56 cycles, or comes in bursts, while the stream is
       taken. The result stall then rises and falls near each window push
       and parameter load.
     - cases 3 and 9
   * - ``+test=early_tuser``
     - A frame cut by an early ``pix_tuser`` under random gaps and
       ``res_tready``. ``STATUS.FRAME_CUT`` is set, and a write of 1 clears
       it and leaves ``LUT_REJECT``.
     - cases 5 and 12
   * - ``+test=lut_rules``
     - Entries that break and just meet each rule. ``REJECT_COUNT`` and
       ``STATUS.LUT_REJECT`` as given, and a write of 1 to
       ``LUT_REJECT`` clears both and leaves ``FRAME_CUT``.
     - case 5
   * - ``+test=lut_update``
     - After the record that ``meta.hex`` names, the host rewrites the
       listed LUT entries during the frame, with neither stream held back.
       The entries are read back at the end.
     - cases 7 and 13
   * - ``+test=resets``
     - ``rst_cfg_n`` alone in mid-traffic, once cutting a LUT read and once a
       LUT write, and ``rst_n`` alone in mid-traffic cutting a LUT write
       while a read waits. An access follows in the first cycle after each
       reset. Every register and every LUT word written is read back, and
       the records of the frames after the core reset are exact.
     - cases 4 and 10
   * - ``+test=reset_lengths``
     - Power-up with both resets at the 4-cycle minimum, then at every
       ``clk`` offset across a LUT access: ``rst_cfg_n`` alone with a write
       and with a read, ``rst_n`` alone with a write and with a read, and
       both with a write, each at its minimum length. Then the case runs with
       exact records.
     - cases 4 and 10
   * - ``+test=random +seed=2``
     - Random gaps, random changes of ``res_tready`` including holds, and
       host reads of ``STATUS``, the configuration and LUT entries that
       meet the loader at the LUT.
     - all of the above together
   * - ``+test=registers``
     - Reset values, read and write, byte strobes, address bits 1:0
       ignored, ``STATUS`` write-one-to-clear with nothing set, writes to
       read-only registers, ``ID``, unused offsets reading 0 with OKAY, the
       whole LUT written and read back, the strobe rule with SLVERR, the
       holding register shared by all entries, ``LO`` reads from the SRAM,
       and a write and a read presented together.
     - interface document, section Registers

The cut access of the reset runs goes to LUT entry 40 x SLOTS, which the
loader never reads, so the records do not depend on its outcome. The
outcomes are judged by the configuration and reset document, section
Resets:

- ``rst_cfg_n``, alone or with ``rst_n``: no response, and the entry reads
  either its old value or the whole new one. An OKAY answered before the
  reset means the new one.
- ``rst_n`` alone: OKAY means the access was performed, SLVERR that it was
  not. A write taken after the reset uses the LUT holding register, which
  is 0 after either reset.
- After ``rst_n`` every core register reads its reset value and the LUT keeps
  its contents.

Figures
-------

The workload run prints these lines:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Line
     - Meaning
   * - ``FIGURE frame_cycles``
     - Cycles from the edge that takes the first beat to the edge that takes
       frame 0's last record. The limit is 8,704.
   * - ``FIGURE load_start_ns``, ``load_end_ns``
     - Full-load window, 1,024 to 8,192 cycles after the first beat.
   * - ``FIGURE stall_start_ns``, ``stall_end_ns``
     - Stalled window of 3,000 cycles, starting 32 cycles after the pixel
       stream froze.

Decisions
---------

These points are not settled by the specification, and the bench takes them
as follows:

- The workload and stall sweep runs play the case's last frame a second
  time. A frame gives 360 records at nine slots, which do not fill the
  512-entry result buffer, so a hold within one frame cannot raise the
  result stall. The replayed frame expects the same records, since records
  depend on the frame and the LUT alone.
- Disabled LUT entries are written as ``HI`` only, and entries at and above
  40 x SLOTS are not written except in ``registers`` and the reset runs.
- After a core reset in mid-frame, the records of every frame not yet taken
  in full are lost. Records are expected again from the first frame whose
  first beat comes after the reset. The rest of the frame in progress is
  still sent and must be dropped, and ``FRAME_COUNT`` counts from the reset.
- Reserved register bits are not checked, because the interface document
  gives no value for them. Each read is compared under the mask of its
  fields.
- A read presented together with a write of the same register must return
  the new value and must not be answered before the write.
- A record taken while ``rst_n`` is asserted is a failure, because every
  register of the core takes its reset value at once.

What the bench does not check
-----------------------------

- The record fields themselves. They rest on ``expect.hex`` from the
  reference model.
- The freeze within 3 cycles, and which stages freeze on which edge. Only
  the consequences at the ports are checked.
- That a stall really meets every phase of a parameter load and a window
  push. The bench makes the stall rise and fall often, but cannot see the
  phases.
- Metastability, and a reset edge inside the setup and hold window of a
  clock edge. Zero-delay simulation cannot show them.
- Scan shift and test mode, which are held at 0.
- Unknown values, since Verilator has two states.
- Reserved register bits, the wrap of ``FRAME_COUNT``, the saturation of
  ``REJECT_COUNT``, a ``LAST_ROW`` above 263 acting on a frame, and a core
  event in the same cycle as a clearing write to ``STATUS``.
- The host's wait behind the loader at the LUT, beyond the timeout.

Status
------

On the RTL of this revision, built with the kit's SRAM models and a
behavioural model of ``sg13g2_slgcp_1``, all twelve runs pass in about 8 s
together, and ``frame_cycles`` is 8,533 with the ellipse latency of 28
edges. To show that the checks can fail, we
ran the bench on ten copies of the RTL, each with one fault (the result or
queue stall ignored, ``res_tlast`` held at 0, the ``FRAME_CUT`` clear on the
wrong bit, partial LUT strobes accepted, short rows not cut, zero ``m00`` not
flagged, the loader's frame parity stuck, the count of a long row off by one,
and ``cfg_awready`` not held by the core reset), with assertions switched
off. Every fault failed at least one run. A truncated ``expect.hex`` and a
wrong expected record failed too. The gate-level runs have not been tried
with this bench.

Mutant survivors
----------------

The sign-off tool's mutant check draws 30 mutants over all modules and 20
more in control logic, and passed at both levels on this bench (top: 388 s at
6 cores, tile: 96 s at 4 cores). These mutants survived and still need a
better test:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Level
     - Mutant
     - Why the bench misses it
   * - tile
     - Slot moment registers never reset (``tile_register`` in
       ``u_accumulator``), twice
     - A window's first beat loads the moments, so the reset value is never
       read. The bench has no run that reads a slot before its first beat.
   * - tile
     - The clock of one accumulator gate inverted at a pending-set gate
     - Not analysed yet.
   * - tile
     - Bit 4 of a column offset stuck at 0 in the column compare of slot 8
     - Only origin columns above 15 in slot 8 reach it, and no case puts
       slot 8 there with a beat that tells the difference.
   * - tile
     - ``prm_valid_q`` never reset
     - A random start leaves one stray parameter write, which the next load
       of that slot overwrites before use.
   * - top
     - A slot moment register of tile 2 never reset
     - As for the tile.
   * - top
     - A constant bit of the centroid quotient's saturation value
     - Saturation needs moments that no legal window gives.
   * - top
     - The W-phase cut in the AXI4-Lite slave stuck at 0, the LUT read
       capture flag, a tag load of the row buffer, ``cfg_rvalid`` and the
       feeder's hold flag never reset
     - Not analysed yet. Each needs a run that starts a W phase, a LUT read
       or a frame from a state that a reset leaves.
