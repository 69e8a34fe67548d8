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
     - ``cfg_awready`` and ``cfg_arready`` are 0 while ``rst_cfg_n`` is
       asserted, and from the fourth ``clk_cfg`` edge after ``rst_n`` falls
       while ``rst_n`` stays asserted. ``cfg_wready``, ``cfg_bvalid`` and
       ``cfg_rvalid`` are 0 while ``rst_cfg_n`` is asserted. A write whose
       address or data was taken at a ``clk_cfg`` edge with ``rst_n`` low,
       and a read whose address was, end with SLVERR.
   * - Configuration port timing
     - ``cfg_awready``, ``cfg_arready``, ``cfg_wready``, ``cfg_bvalid``,
       ``cfg_bresp``, ``cfg_rvalid``, ``cfg_rresp`` and ``cfg_rdata`` change
       only in the time step of a rising ``clk_cfg`` edge, except while
       ``rst_cfg_n`` is asserted. A monitor sees every change of them.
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
     - Frames 0 to 4 back to back with no gaps and ``res_tready`` at 1.
       Frame 0 gives ``frame_cycles``. Every record of frames 1 to 4 must
       come at the same cycle against its frame's first beat as the record
       of frame 0 in the same place, and ``pix_tready`` must stay 1 from
       the first beat of frame 1. Then ``res_tready`` is held low until the
       stall lasts and the pixel stream has frozen, and stays low for 3,000
       more cycles without host access. After the hold both streams run at
       full rate with the row buffer full, and ``pix_tready`` must stay 1
       from the first frame that starts after ``res_tready`` rises.
     - throughput, frames with no gap, activity for the power ratio
       (design review, cases 6 and 9)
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
       the records of the frames after the core reset are exact. Then both
       resets at their minimum length and the ``first_frames`` case. Its
       frame 0 has dot row 5 alone, at origin row 0 behind the empty dot
       rows 0 to 4. After ``rst_n`` alone the host rewrites the LUT for
       frame 1, in which dot rows 32 to 35 open at origin row 0 behind 32
       empty dot rows and dot rows 36 to 39 close in row 263. Both frames
       are the first after a core reset, their records must be exact, and
       each frame's last record must come within 8,704 cycles of its first
       beat.
     - cases 4 and 10, first frame after a core reset
   * - ``+test=reset_lengths``
     - Power-up with both resets at the 4-cycle minimum, then at every
       ``clk`` offset across a LUT access: ``rst_cfg_n`` alone with a write
       and with a read, ``rst_n`` alone with a write and with a read, and
       both with a write, each at its minimum length. Then the
       ``backlog_cuts`` case runs with exact records. Its frames 1 and 2
       end with the next ``pix_tuser`` inside row 60, which is
       ``LAST_ROW``, while the row buffer is full.
     - cases 4 and 10, row buffer tags
   * - ``+test=random +seed=2``
     - Random gaps, random changes of ``res_tready`` including holds, and
       host reads of ``STATUS``, the configuration and LUT entries that
       meet the loader at the LUT.
     - all of the above together
   * - ``+test=registers``
     - Reset values, the LUT entries that the loader reads written as
       disabled before ``CTRL.RUN`` is set, read and write, byte strobes,
       address bits 1:0 ignored, ``STATUS`` write-one-to-clear with nothing
       set, writes to read-only registers, ``ID``, unused offsets reading 0
       with OKAY, the whole LUT written and read back, the strobe rule with
       SLVERR, the holding register shared by all entries, ``LO`` reads
       from the SRAM, and a write and a read presented together. Then a
       read and a write whose responses wait for their ready when
       ``rst_cfg_n`` falls, and a write whose data come only after a core
       reset between its address and its data, which must end with SLVERR.
       Last, register and LUT writes and reads whose address meets a fall
       of ``rst_n`` alone (see below).
     - interface document, section Registers, and the configuration and
       reset document, section Resets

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

The last part of ``registers`` plays a host that takes each ready into its
own register 8.3 ns before the ``clk_cfg`` edge, as the port budget
allows. The host presents AW and W together, or AR, just after an edge.
In the cycle in which it sees the address ready, ``rst_n`` alone falls
0.5, 2, 5 or 8 ns before the edge and rises 4 ``clk`` cycles later. The
host then counts the address as taken. Every access must end with a
response within 64 ``clk_cfg`` cycles. ``KNOT_THRESHOLD`` must read its
reset value after a write answered SLVERR, and the reset value or 0x5A5
after one answered OKAY. A LUT entry must keep its old value after SLVERR
and carry the new upper word after OKAY. A read answered OKAY returns the
value before or after the reset. Without a response the bench fails and
frees the slave with ``rst_cfg_n``.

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
   * - ``frame N: records A to B cycles after its first beat``
     - First and last record of frames 0 to 4, and their mean, counted as
       ``frame_cycles`` is.

The ``resets`` run prints ``first frame after a core reset, frame N of
first_frames: C cycles from the first beat to the last record`` for both
frames of the case. C is counted as ``frame_cycles`` is, and the run fails
above 8,704.

Decisions
---------

These points are not settled by the specification, and the bench takes them
as follows:

- The stall sweep run plays the case's last frame a second time. A frame
  gives 360 records at nine slots, which do not fill the 512-entry result
  buffer, so a hold within one frame cannot raise the result stall. The
  workload run plays its two frames in turn up to eight frames. A replayed
  frame expects the same records, since records depend on the frame and
  the LUT alone.
- A frame of 8,448 beats at full rate keeps every phase of the design, so
  the records of frames 1 to 4 of the workload run must come at exactly
  the times of frame 0, counted from each frame's first beat.
- The full-rate rule on ``pix_tready`` leaves out frame 0, in which the
  design may hold ``pix_tready`` low until the loader is ready for the
  first frame. After the stall it starts with the first frame that begins
  after ``res_tready`` rises, because the stall must first drain.
- Disabled LUT entries are written as ``HI`` only, and entries at and above
  40 x SLOTS are not written except in ``registers`` and the reset runs.
- The LUT has no reset value (the interface document, section Registers),
  so ``STATUS`` and ``REJECT_COUNT`` are not defined when ``CTRL.RUN`` is
  set over entries that were never written. They depend on the power-up
  contents. Every run therefore writes the entries below 40 x SLOTS before
  it sets ``RUN``. The ``registers`` run has no case and writes entries 0
  to 479 (40 x 12, the largest slot count that the bench takes) as
  disabled.
- After a core reset in mid-frame, the records of every frame not yet taken
  in full are lost. Records are expected again from the first frame whose
  first beat comes after the reset. The rest of the frame in progress is
  still sent and must be dropped, and ``FRAME_COUNT`` counts from the reset.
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
- The delay of the configuration port's outputs after a ``clk_cfg`` edge.
  The monitor takes a change in the time step of the edge as a change at
  the edge.
- Scan shift and test mode, which are held at 0.
- Unknown values, since Verilator has two states.
- Register bits outside the fields (each read is compared under the mask
  of its fields), the wrap of ``FRAME_COUNT``, the saturation of
  ``REJECT_COUNT``, a ``LAST_ROW`` above 263 acting on a frame, and a core
  event in the same cycle as a clearing write to ``STATUS``.
- The host's wait behind the loader at the LUT, beyond the timeout.

Status
------

On the RTL of this revision, built with the kit's SRAM models and a
behavioural model of ``sg13g2_slgcp_1``, all twelve runs pass with 22.3 s
of simulation together in the sign-off bench check (``--only
design,bench``), and ``frame_cycles`` is 8,524 with the ellipse latency of
28 edges. The two first frames of ``first_frames`` take 8,525 and 8,599
cycles. The second is longer because its 36 last windows close in row 263
and queue for the ellipse unit. The checks of the first frames, of frames
back to back and of the configuration port fail on the RTL of commit
c6987ab, before the loader, the feeder and the address readies were
changed. To show that the checks can fail, the bench
was run on ten copies of the RTL, each with one fault (the result or
queue stall ignored, ``res_tlast`` held at 0, the ``FRAME_CUT`` clear on the
wrong bit, partial LUT strobes accepted, short rows not cut, zero ``m00`` not
flagged, the loader's frame parity stuck, the count of a long row off by one,
and ``cfg_awready`` not held by the core reset), with assertions switched
off. Every fault failed at least one run. A truncated ``expect.hex`` and a
wrong expected record failed too. The checks added for the mutant
survivors failed on the mutants that they kill.

The sign-off tool's gatesim check passed with the bench before these
checks at both levels, every run from three random starts and from all ones
on the synthesized and the final netlist of the built databases (top 24 of
24 items, tile 4 of 4). It has not been run with this bench, because no
netlist of the changed RTL has been built.

Mutant survivors
----------------

The sign-off tool's mutant check draws 30 mutants over all modules and 20
more in control logic. The tile's draw is simulated in ``u_tile0`` under
this bench, with the runs ``workload`` and ``stall_sweep``. The tile's
sign-off configuration also names the tile's unit testbench
(``tests/tile/tile_tb.sv``) as an extra bench, with three runs: the
``tile_reload`` case with random stall bursts and with no stall, and the
``tile_random`` case. The unit testbench drives the tile's ports directly,
so it can give the tile input sequences that the top never produces. The
tool uses an extra bench for the mutant and coverage checks only, not for
the bench and gatesim checks.

The check of the default draw was run at both levels (``--only
bench,mutants``, 3 cores) before and after the top-level tests of this
section, and then at the tile with the unit testbench (runs
``tile_extra_2`` and ``tile_extra_5``, ``--only
lock,design,bench,mutants``, 3 cores, the second on the final files with
the same verdicts). The tool
replaces a mutant that it proves equivalent or sets aside with another draw,
and the table counts those apart. Apart from such replacements, all runs
draw the same mutants.

.. list-table::
   :header-rows: 1
   :widths: 10 10 21 21 20 18

   * - Level
     - Draw
     - Before
     - Top-level tests
     - Unit testbench
     - Left
   * - tile
     - all
     - 26 of 30, 1 proved
     - 26 of 30, 1 proved
     - 27 of 30
     - 3 survivors
   * - tile
     - control
     - 19 of 20, 2 proved
     - 19 of 20, 2 proved
     - 19 of 20, 2 proved
     - 1 survivor
   * - top
     - all
     - 28 of 30, 2 set aside
     - 28 of 30, 2 set aside
     - not used
     - 2 survivors
   * - top
     - control
     - 15 of 20, 2 proved, 1 set aside
     - 18 of 20, 2 proved, 1 set aside
     - not used
     - 2 survivors

The unit testbench kills mutant 18 and also catches mutant 17, which the
earlier runs had proved equivalent and replaced with mutant 30. Mutant 17
is therefore counted, and mutant 30 is no longer drawn. The tool counts an
extra bench toward the bars but not at a release, and for run
``tile_extra_5`` it reports the tile's all draw as 25 of 30 (83.3%) by the
top-level bench alone, under the 85% bar.

The mutant check took 128 s before and 174 s after the top-level tests at
the tile, 174 s and 145 s with the unit testbench (runs ``tile_extra_2``
and ``tile_extra_5``), and
729 s and 717 s at the top, on a machine shared with layout runs. The
top's twelve runs took 17.1 s and then 19.5 s of simulation in all (the
bench check's ``rtl_simulation_s``). The unit testbench's three runs take
0.07 s, 0.09 s and 0.20 s in the tool's Verilator build, against about
2.3 s for each of the two top-level runs of the tile's check. The tile's
gatesim check still passes 4 of 4 items with the extra bench configured
(run ``tile_gatesim_1``, 152 s), and coverage stays at 59 of 59 lines and
24 of 24 branches (run ``tile_extra_4``).

Killed by the new tests
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant (top)
     - Run
     - How it fails
   * - ``state == DATA`` stuck at 0 as the condition of the cut update in
       ``axil_slave``
     - ``registers``
     - A core reset falls between the address and the data of a write, and
       the data come after ``link_block`` has fallen. The mutant forgets the
       block and launches the write with the cleared holding registers, and
       the write ends with OKAY instead of SLVERR.
   * - ``cfg_rvalid`` never reset
     - ``registers``
     - ``rst_cfg_n`` falls just after a ``clk_cfg`` edge while a read
       response waits for ``cfg_rready``. The mutant holds ``cfg_rvalid``
       until the next ``clk_cfg`` edge, and the monitor samples it in
       between.
   * - ``wr_ptr[3:0] == i`` stuck at 1 in ``load_cut`` of tag 7 in
       ``row_buffer``
     - ``reset_lengths``
     - Every mid-row cut tag is also written into ring row 7. Each frame
       of ``backlog_cuts`` pushes 61 tags, and the input stops at 13
       waiting rows, so rows 47 to 59 of frame 1 are in the buffer when its
       cut is pushed into ring row 9, and row 58 sits in ring row 7. Its
       tag then carries the end-of-frame bit, the feeder cuts the rest of
       the frame, and the records of dot row 6 come back flagged.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Mutant (tile)
     - Run
     - How it fails
   * - Clock inverted at the gate of pending set 5 (mutant 18, the clock
       pin of ``u_match.pending[5].u_set``'s gate, named after an
       accumulator gate on the same net)
     - ``tile_reload``, no stall
     - Slot 5's second set is written in the cycle in which its first set
       moves. The mutant's pending set takes the second set half a cycle
       early, so the active set gets it in place of the first. The window of
       dot 23 is never pushed, the later pushes come one place early, and
       the run times out with ``prm_ready`` low.
   * - ``~rst_n`` stuck at 0 in the enable of the gate of slot 8's active
       set (mutant 17)
     - ``tile_reload``, no stall
     - The unit testbench holds ``rst_n`` low from time 0, with no falling
       edge, and the tool starts each run from random values. With its gate
       closed in reset, slot 8's active set keeps its start value, and the
       first window of slot 8 (dot 26) is lost. This is the case for which
       the gate is open in reset (the configuration and reset document,
       section Clock gating).

The ``tile_reload`` case is written by ``tests/tile/gen_tile_case.py
--reload``. Each frame has two dot rows of the tile. Each slot that has a
window in both gets its two sets in consecutive loads, and each pair waits
until the slot's previous window has closed. Unless the loader is frozen
between the two loads, the first set then moves at the edge that ends the
second write. Every slot is paired in the first frame.
The testbench's stall source stays low from the first load of a pair to
the second, because a freeze between them would hold the first set back
and let the second one overwrite it. The case has 3 frames (72, 72 and 96
rows, 7,964 lines) and 37 pushes, 8 of them cut. It runs for 8,028 cycles
with no stall and 13,431 with random bursts, and every slot sees at least
one second write in the cycle of its move in the run with no stall (slot
5 sees two). Those writes were counted by a monitor of the tile's internal
signals in Icarus, which is not part of the testbench.

The three runs pass on the RTL in Icarus and in the tool's Verilator
build, and ``tile_random`` gives the same figures as before (98 pushes,
26,415 cycles). A corrupted expected push fails the
reload case, and so does a stall source that ignores the pair mark, which
lets slot 4's second set overwrite its first.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

The six arguments below cover the eight survivors that remain, four at
each level. None of them can change an output under any input sequence
that the specification allows. The arguments come from reading the RTL,
and no tool has proved them. Several rest on the rule of the configuration
and reset document, section Minimum reset length: both clocks run while a
reset is asserted, for at least 4 ``clk`` cycles. Every ``clk`` unit of the
core therefore sees ``clk`` edges while ``core_rst_n`` is low.

At the tile's own ports the same arguments need rules of the tile's input
sequences, which the top meets by construction and the unit testbench
keeps as well:

- ``rst_n`` is low across at least one rising edge of a running ``clk``.
  The top's reset synchronizer releases ``core_rst_n`` on the second ``clk``
  edge after the pin rises, and the unit testbench holds ``rst_n`` low for
  four edges.
- ``prm_valid`` is low at every ``clk`` edge at which ``rst_n`` is low. At
  the top the loader is reset by the same ``core_rst_n``.
- Every set written on ``prm_data`` has an ``origin_col`` of at most 30 and
  an ``origin_row`` of at most 240, as LUT entries have (the interface
  document, section LUT entries).

The bullets below name the rule that each survivor needs.

- **Slot moment banks never reset** (group 0 of slot 3 and group 1 of slot
  2 in the tile, group 1 of slot 5 in the top's ``u_tile2``). The bank's gate
  is open while the reset is low, and the bank's input ``total`` is 0 then,
  because the read copies, the increments and the cut flag that feed the
  add are held at 0 by the same reset. The bank therefore loads 0 on the
  first ``clk`` edge of every reset and holds the design's reset value from
  then on. Before that edge it may keep an old value, but it is read only
  through ``inc_read``, which the reset holds at 0, so no slot, close
  register or output sees it. At the tile's ports this needs the first
  rule, a clock edge in every reset.
- **prm_valid_q never reset** (tile). Its input is the loader's
  ``prm_valid``, which ``core_rst_n`` clears at the same time, so the flop
  loads 0 on the first ``clk`` edge of every reset. Until that edge a stale
  1 raises ``pending_write`` of one slot, but the pending sets and pending
  bits are held by their asynchronous reset and take nothing. At the tile's
  ports this needs the first two rules. A ``prm_valid`` that is high at the
  last edge of a reset would show the mutant as a write of zeros into slot
  0 after the release.
- **Bit 5 of slot 8's column offset stuck at 0 in the column compare**
  (tile). ``col_offset`` is the 6-bit difference of ``in_col`` and the
  origin column. With bit 5 ignored, the compare also matches differences
  of -32 and -31. The first cannot occur with 5-bit columns, and the second
  needs origin column 31 with ``in_col`` 0. Rule 1 of the loader rejects
  origin columns above 30, and an active set holds either an accepted entry
  or the reset value, so slot 8 never has origin column 31. Origin column
  31 is outside the tile's range as well, which is the third rule above. A
  window's last beat is beat ``origin_col + 1`` (the specification, section
  Tile operation), ``bc_col`` ends at 31 (the interface document, section
  Tile ports), and the tile document, section Parameter sets, relies on
  every window having its last beat within its frame. A window at column
  31 would never close, with or without the mutant, so the unit testbench
  has no expected result to check it against.
- **Bit 2 of the centroid quotient's saturation value** (top, ``9'h1FF`` in
  ``ellipse_centroid``). The value is used only when ``saturate`` is 1 for
  a window that enters the divider, which needs m10 or m01 of at least 32
  times m00 with m00 above 0. Windows that are cut or have m00 at 0 are
  flagged and skip the arithmetic. Every pixel of a window lies at most 31
  columns and 23 rows from its origin, and the tile sums exactly, so m10 is
  at most 31 m00 and m01 at most 23 m00. The same branch is the one that
  coverage reports as not taken.
- **~lut_start stuck at 1 in read_captured** (top, ``cfg_regs``). For a LUT
  read the mutant also loads the response register at EXEC, with the
  register decode's 0 and no error. The LUT word overwrites it in the
  cycle of ``lut_rvalid``, before ``ack_toggle`` flips. The slave copies
  the response only once the toggles match after that flip, or answers
  SLVERR with data 0 when ``link_block`` cuts the access, and ``link_clear``
  clears the register after a reset of either domain. The extra load is
  never copied.
- **The feeder's hold flag never reset** (top). Its input is the global
  stall, which ``stall_ctrl`` clears with the same ``core_rst_n``, so the
  flop loads 0 on the first ``clk`` edge of every reset. Until then a stale
  1 only lowers ``go``. Every feeder output that ``go`` gates is also held
  at 0 by a reset register of the feeder or the loader in that interval,
  and the ``go`` output drives only assertions.

Second write to a pending slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 18 was argued equivalent under the top's use, because the loader
writes each slot once in a dot row and starts a dot row only on
``prm_ready``. At the tile's own ports the input that shows it is legal.
The tile document, section Parameter sets, states that ``prm_valid``
writes ``prm_data`` into the pending set of ``prm_slot`` and sets that
slot's pending bit, and that if ``prm_valid`` writes a slot in the cycle of
that slot's move, the new set stays pending and the old one moves. Its only
rule on the order of writes is that a dot row starts on a ``prm_ready``
sampled at least three edges after the previous pulse. Nothing forbids a
second write to a slot whose set is still pending, and the outcome of one
in the cycle of the move is specified.

With its clock pin inverted, the latch of ``sg13g2_slgcp_1`` is transparent
while ``clk`` is high and closes on the falling edge, and ``GCLK`` is the
inverted clock ANDed with the latch. In RTL simulation the gate passes one
pulse in each cycle in which ``pending_write[5]`` is high, from the falling
edge of ``clk`` to the next rising edge. The 51 flops of the pending set
thus load ``prm_data_q`` half a cycle early. This is seen only by slot 5's
active set, and only when it loads at the edge that ends the write, that
is, for a second write to slot 5 in the cycle in which its first set
moves. In a netlist the inverted clock would also be a half-cycle timing
path, which zero-delay simulation cannot show.

Weaknesses
~~~~~~~~~~

- The tool does not count the unit testbench at a release. By the
  top-level bench alone, the tile's all draw of run ``tile_extra_5`` gives
  25 of 30 (83.3%), under the 85% bar, because mutant 17 is caught and no
  longer replaced. The release run of the tile on clean run C2
  (``runs/clean_run.rst``) passed its mutant check with the draw that the
  tool made then, so the bar held on that draw; another draw may not.
- Mutant 17 is caught only through the simulator's start state, with a
  reset that is low from time 0. A flop with an asynchronous reset takes it
  without a clock edge in silicon.
- The reload case gives a second write only to an idle slot, where the
  first set moves on the next edge. A second write in the cycle of a move
  at a window's last beat, with a set already pending, and a second write
  that overwrites a set still waiting behind an active window are not
  driven.
- The three tile-level rules of Equivalent mutants are not stated in the
  tile document. The tile's unit testbench keeps them, and the top meets
  them by construction.
- ``backlog_cuts`` relies on the row buffer filling during the padding of
  frame 0 and staying full at the full input rate. A change of the buffer's
  room threshold, of the frame lengths or of the run's input gaps moves the
  rows that wait at each cut.
- The equivalence arguments hold only while resets keep to the minimum
  length with both clocks running, which both benches do.
