Stalled-to-full-load power ratio
================================

The requirements limit the standard-cell power while the pipeline is stalled
to 18% of the power at full load, measured with testbench activity (the
requirements, section Requirements, item 4, and exit criterion 3). The
sign-off tool reports the power of one workload but not this ratio, so we
measure it ourselves in ``tests/power``. The check simulates the workload run
of the top-level testbench on the gate-level netlists, writes the switching
activity of two time windows, and computes the power of each window in
OpenSTA at the typical corner.

The two windows are those that the workload run prints (the testbench
document, section Figures):

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Window
     - Printed as
     - Span
   * - full load
     - ``FIGURE load_start_ns``, ``load_end_ns``
     - 1,024 to 8,192 cycles after the first beat of frame 0, which runs
       without backpressure
   * - stalled
     - ``FIGURE stall_start_ns``, ``stall_end_ns``
     - 3,000 cycles, from 32 cycles after the pixel stream froze under a held
       result stream, with no host access

Standard-cell power is the power of every instance that is not an SRAM
macro, in the top and inside the four tiles. Clock gates, tie cells and clock
tree buffers are standard cells.

How it works
------------

#. ``cell_models.py`` writes zero-delay Verilog models of the standard cells
   from the typical Liberty file (``function``, ``ff`` and ``latch`` groups)
   into ``build/power/cells.v``. Fill, decap and antenna cells become empty
   shells. The clock gates ``sg13g2_slgcp_1`` and ``sg13g2_lgcp_1`` have
   hand-written models in ``clock_gate_cells.v`` (a latch that is
   transparent while ``CLK`` is low, and an AND), because the kit's model
   clocks its latch from delayed copies of its inputs that only a timing
   simulator drives.
#. Verilator builds the testbench with both netlists, the kit's behavioural
   SRAM models (``FUNCTIONAL`` defined), the cell models and our own main
   loop ``power_main.cpp``, with SAIF tracing compiled in.
#. The first run is the whole workload run (``+test=workload``, the testbench
   and case unchanged). It must end with ``BENCH PASS``, so a netlist that
   gets a record wrong fails here. ``windows.py`` reads the four window
   figures from its log.
#. The windows are printed only after they end, so a second run of the same
   model writes them. ``power_main.cpp`` opens a SAIF file at the start of
   each window and closes it at the end, and stops the run 20 us after the
   stalled window. The second run must print the same four figures.
#. ``saif_window.py`` prepares each file for OpenSTA (see Workarounds).
#. OpenSTA reads the typical Liberty files of the cells and the two SRAMs,
   the tile netlist, the top netlist, the functional constraints and, when
   given, the SPEF of each level, the tile's once for each tile instance
   with ``-path``. It reads the window with
   ``read_saif -scope grain_analyzer_tb/dut`` and reports the power of the
   whole design and of the SRAM instances.
#. ``ratio.py`` takes the SRAMs from the total and prints both powers, the
   ratio and the verdict.

The check fails on any of these:

- a missing tool or input file, a build or run error, or a run longer than
  its time limit (900 s for the build and for OpenSTA, 600 s for each run)
- a workload run without ``BENCH PASS``, a missing or repeated window
  figure, windows out of order, or a second run that prints other windows
- a SAIF file that does not match its probe line by line
- fewer than 95% of the pins with activity from the workload
- an SRAM count other than six, or a Macro group in OpenSTA that is not the
  sum of the SRAMs
- with SPEF given, more drivers without parasitics than 1% of the pin count
- a report line that cannot be read
- a ratio above 0.18

The last line is ``POWER RATIO PASS`` or ``POWER RATIO FAIL`` with the
figures.

Running
-------

::

  make -C tests/power ratio

The defaults are the final netlists and SPEF files of both levels. Until
they exist, ``snapshot-ratio`` writes netlists and placement-estimated SPEF
files of the placed trial databases into ``build/power/snapshot`` and runs
the check on them::

  make -C tests/power snapshot-ratio

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Default
   * - ``TOP_NETLIST``, ``TOP_SPEF``
     - ``6_final.v`` and ``6_final.spef`` in
       ``build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base``
   * - ``TILE_NETLIST``, ``TILE_SPEF``
     - ``6_final.v`` and ``6_final.spef`` in
       ``build/moment_tile/results/ihp-sg13g2/moment_tile/base``
   * - ``SDC``
     - ``flow/sdc/grain_analyzer_func.sdc``
   * - ``WORK``
     - ``build/power/final``, the folder of the model, logs and reports
   * - ``SIM_SECONDS``, ``BUILD_SECONDS``, ``STA_SECONDS``
     - 600, 900 and 900

Relative paths are taken from the repository root. An empty ``TOP_SPEF`` or
``TILE_SPEF`` leaves that level with pin loads only and the output loads of
the constraints. The model is rebuilt when the content of a netlist changes.
The build takes about 7 minutes on two cores, most of it in the C++ compiler.
Each run and each OpenSTA session takes under a minute.

Results on the placed trial databases
-------------------------------------

Run T1 for the top and run R4 for the tile, each level with the SPEF that
OpenROAD estimates from placement with the kit platform's layer resistance
and capacitance. The workload run passed on the netlists and printed
``frame_cycles`` 8,530. Every one of the 373,615 pins got activity, and 132
drivers (unconnected SRAM outputs and address bits) have no parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells
     - Full load (mW)
     - Stalled (mW)
     - Ratio
   * - with placement parasitics
     - 47.724
     - 2.065
     - 4.3%
   * - pin loads only
     - 38.309
     - 2.062
     - 5.4%

The check passes with both. With placement parasitics the groups of OpenSTA
split as follows:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Full load (mW)
     - Stalled (mW)
   * - Sequential
     - 27.95
     - 1.22
   * - Combinational
     - 15.87
     - 0.01
   * - Clock (clock gates)
     - 3.91
     - 0.83
   * - SRAM macros, not counted
     - 38.21
     - 0.002

In the stalled window 238 of the 18,975 flops and all 452 clock gates still
see a running clock. The estimate in the top-level units document (section
Power while stalled) assumes 228 flops and 430 gates and puts the ratio at
15%. The measured ratio is lower because the placed databases have no clock
tree. The ``clk`` net of the whole hierarchy is driven by its port and
carries about 6.0 pF with the estimated wires, and ``clk_cfg`` about 0.7 pF.
At 1.2 V that is about 1.1 mW in both windows, which OpenSTA gives to no
cell. Added to both it makes 6.5%.

The clock tree changes the picture. We also ran the check with the routed
tile of run B3 (its ``6_final.v`` and ``6_final.spef``) under the top of
run T1 with its placement parasitics. The workload run passed there
too, with every one of 383,231 pins annotated:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Standard cells
     - Full load (mW)
     - Stalled (mW)
     - Ratio
   * - routed tile, placed top
     - 65.110
     - 9.424
     - 14.5%

The stalled figure grows from 2.1 mW to 9.4 mW. Each tile's clock tree holds
41 ``sg13g2_buf_16`` delay buffers (``delaybuf_*``) in chains from the root
and from leaf nets, on branches that no clock gate stops, so they run while
the pipeline is stalled. In the stalled window the 164 delay buffers take
3.6 mW and the ``clkbuf_*`` buffers 3.5 mW, against 0.8 mW for the 452 clock
gates. The top's own clock tree will add to both windows, so the margin to
18% on the final netlists is small, and the tile's delay buffers are the
first place to look if the check fails there.

With the top's own clock tree the check fails. On the top of run T7 after
its clock tree and repair (netlist and placement parasitics written from
``4_cts.odb``) and the routed tile of run B4::

    POWER RATIO FAIL: stalled 16.328 mW / full load 76.481 mW = 0.2135 (limit 0.18)

The top's tree, its trunk and root steps and the tiles' trees stay clocked
in a stall, because only the leaves behind clock gates stop. A design
change is needed: gating the branches that feed only stalled registers
above the leaves, or fewer delay buffers on the ungated branches.

On the routed top of run T15 with its SPEF from the flow's final report
and the routed tile B4, every one of the 387,689 pins got activity and
1,276 drivers had no parasitics::

    POWER RATIO FAIL: stalled 16.971 mW / full load 77.997 mW = 0.2176 (limit 0.18)

In the stalled window of T7 the tree builder's delay buffers took 6.4 mW
(188 in the tiles, 93 at the top, every one a ``sg13g2_buf_16``) and the
other clock buffers 5.5 mW at the top and 3.5 mW in the tiles. The delay
buffers come from the tree builder's latency balancing between gated and
free branches, which no option of this OpenROAD turns off
(``-delay_buffer_derate 0`` still gave 44 on the tile's placement).

The tile's SPEF of that build names antenna diodes (``ANTENNA_*``) that its
netlist leaves out. OpenSTA warns about each and leaves their pin
capacitance out.

``clock_tree_synthesis -no_insertion_delay`` does turn the balancing off
(no CTS-0033 line, no delay buffer), and the project's step buffers
(``flow/scripts/clock_balance.tcl``) then bring the early registers up
with ``sg13g2_buf_2`` cells: 107 in the tile (run B5) in place of 47
``sg13g2_buf_16``, and 259 at the top in place of 71 to 93. On the routed
top of run T18 with the flow's final SPEF and the routed tile B5 the check
passes::

    POWER RATIO PASS: stalled 10.103 mW / full load 71.696 mW = 0.1409 (limit 0.18)

On the sign-off netlists of clean run C2, the final layout, it passes
with less margin, since the change's clock steps run in both windows::

    POWER RATIO PASS: stalled 11.454 mW / full load 73.508 mW = 0.1558 (limit 0.18)

Failing on bad inputs
---------------------

Each of these was run once and failed with the line shown:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - default paths, before the final netlists exist
     - ``md5sum`` finds no ``6_final.v``, then ``POWER RATIO FAIL: a step
       before the ratio failed``
   * - top netlist cut off in the middle of a cell
     - Verilator syntax error, then the same line
   * - top netlist with the D pin of the ``res_tdata[0]`` register tied
       high
     - ten ``BENCH FAIL`` lines on the records, ``windows: the workload run
       ... did not end with BENCH PASS``, then the same line
   * - ``SIM_SECONDS=1``
     - ``workload run failed or ran over 1 s``, then the same line
   * - workload log without the stalled window figures, given to
       ``windows.py`` alone
     - ``windows: ... has no FIGURE stall_start_ns, stall_end_ns``
   * - ``SCOPE=grain_analyzer_tb/missing``
     - ``POWER RATIO FAIL: ... 0 of 373615 pins (0.0%) have activity from
       the workload, 95% needed``
   * - ``LIMIT=0.04``
     - ``POWER RATIO FAIL: stalled 2.065 mW / full load 47.724 mW = 0.0433
       (limit 0.04)``

Workarounds
-----------

- Verilator's SAIF writer counts a transition for every bit that is 1 when
  the file opens, and it counts time from zero. ``power_main.cpp`` therefore
  passes times relative to the window start, and opens a probe file at the
  window start and closes it at once. The probe holds exactly the false
  transitions, and ``saif_window.py`` subtracts them net by net. On the
  trial run this removed about 245,000 of them in each window.
- Verilator leaves names that begin with an underscore out of a trace, and
  most cell instances of a netlist have such names, so the model is built
  with ``--trace-underscore``.
- OpenSTA stores an escaped Verilog name with a backslash before ``/``,
  ``[`` and ``]``, and its SAIF reader takes a name with ``/`` only as a
  quoted string. ``saif_window.py`` writes every instance whose name is not
  a plain identifier in the quoted form with those escapes. Nets of
  hierarchical scopes with ``/`` in their name are left out. They name no
  cell pin, and the cell pins carry the activity.
- Verilator's default ``-Os`` ran the model about four times slower than
  ``-O1``, so the model is compiled with ``-O1`` and the trace declarations
  with ``-O0``.

Decisions
---------

These points are not settled by the specification and were decided here:

- The windows are taken from the testbench as it is, and the workload is
  simulated twice rather than traced whole, which keeps the trace to the
  two windows.
- The tile is analysed as its netlist under each tile instance, not as its
  Liberty abstract, so that its cells count as standard cells one by one.
- The analysis uses the typical corner (1.2 V, 25 C) and the functional
  constraints.
- The share of pins that must get activity is 95%, and with SPEF the share
  of drivers without parasitics may be at most 1% of the pin count.

What it does not cover
----------------------

- SRAM power, by definition of the limit.
- Glitches. The simulation has zero delay, so every net toggles at most once
  per edge.
- Unknown values. Verilator simulates two states.
- The clock tree of the placed databases, and any net driven by a port (see
  the results above).
- Other corners, other workloads, and the stall raised by the window queue.
  The stalled window is a result-buffer stall with the ellipse unit drained.
