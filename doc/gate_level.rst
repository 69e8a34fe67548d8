Gate-level checks
=================

Two simulations of the netlists cover what sign-off does not run. The scan
shift check sends a random bit stream through every scan chain of the tile
and of the top. The four-state check starts the top from unknown flops and
watches its control outputs after reset. Both run in Icarus on the netlists
with the kit's cell and SRAM models, and both live in ``tests/gatesim``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - Check
   * - ``scan-tile``
     - The four chains of the ``moment_tile`` netlist.
   * - ``scan-top``
     - The 24 chains of the ``grain_analyzer`` netlist, with the tile netlist
       under its four tile instances.
   * - ``reset-top``
     - The ``grain_analyzer`` netlist from unknown flops through both resets,
       an ``ID`` read and an idle period.
   * - ``bad-inputs``
     - Each of the three checks on broken inputs, which must fail.

Running
-------

The netlists are make variables. Their defaults are the final netlists of
both levels::

  make -C tests/gatesim scan-tile scan-top reset-top

A relative path is taken from the project root. Until routed netlists exist,
``snapshot-netlists`` writes the netlists of the placed trial databases into
``build/gatesim`` with ``write_verilog``, and the checks are pointed at them::

  make -C tests/gatesim snapshot-netlists
  make -C tests/gatesim scan-tile scan-top reset-top \
    TILE_NETLIST=build/gatesim/moment_tile_3_place.v \
    TOP_NETLIST=build/gatesim/grain_analyzer_3_place.v

Each check ends with one line that starts with ``PASS`` or ``FAIL`` and
exits non-zero on a failure. A missing tool or input file, a compile error,
a trace that cannot follow a chain, a chain table that cannot be read and a
run longer than ``TIME_LIMIT`` (600 s) all fail. Each simulation runs on one
core.

Scan shift
----------

The chain lengths are taken from the netlist under test, never from a fixed
table. ``trace_chains.py`` follows each chain backwards from ``scan_out[k]``:
through buffers, inverters and assigns, from the Q pin of a scan flop to its
SCD pin, and through a tile instance from its ``scan_out[j]`` to its
``scan_in[j]``. Buffers and inverters are recognized by their Liberty
function, so hold buffers count as buffers. The chain must end at
``scan_in[k]``. The trace fails when a chain reaches another port, an
undriven net or any other cell, when a flop is met twice, and when a flop of
the netlist is on no chain. At the top, chains 0 to 15 must each pass through
exactly one tile chain, chain 4t + j through chain j of tile t, with the
tiles taken in order of instance name (``u_tile0`` to ``u_tile3``). Chains 16
to 23 must pass through none.

The bench then holds ``test_mode`` and ``scan_en`` at 1, both resets
inactive and every functional input at 0. Both clocks run at 40 ns and rise
together, as in the shift constraints. At every falling edge of ``clk`` the
bench samples ``scan_out`` and drives a new random bit into every
``scan_in``, a separate stream for each chain. The run lasts 256 cycles
longer than the longest chain. From cycle L of a chain of L flops onwards,
its output must equal the bit driven L cycles before, inverted if the trace
found an odd number of inversions. One wrong or unknown bit fails the chain.

A chain that is broken or crossed fails the trace. A flop on the chain that
does not shift (scan enable stuck, clock gate closed, reset held) fails the
simulation, and so does a chain that is shorter or longer than its trace.

The pass rule is that every bit arrives, exactly on time, on every chain. The
chain ports and their clocks are those of the interface document, section
Clocks, resets and test, and the specification, section Test. The shift
period, both clock phases and the values of ``test_mode`` and ``scan_en`` come
from the shift constraints of both levels.

Results on the placed trial databases, run R4 for the tile and run T1 for
the top, both with the tile netlist of run R4:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Flops each
     - Note
   * - tile 0, 1, 2
     - 819
     -
   * - tile 3
     - 820
     -
   * - top 0 to 15
     - 819 or 820
     - Tile chain 4t + j is chain j of tile t, and no top flop lies on it.
   * - top 16
     - 823
     -
   * - top 17 to 22
     - 824
     -
   * - top 23
     - 100
     - The ``clk_cfg`` chain.

The tile has 3,277 scan flops and the top 5,867 of its own, 18,975 in all,
and every one is on a chain. ``scan-tile`` passed, with 1,076 shift cycles
and no wrong bit (about 10 s). ``scan-top`` passed, with 1,080 shift cycles
and no wrong bit (about 2 minutes). No chain has an inversion.

Four-state start
----------------

The bench starts with every flop, latch and SRAM word unknown, in functional
mode (``test_mode`` and ``scan_en`` at 0) with every input idle. ``res_tready``
and ``cfg_bready`` are 1 and every valid input is 0. Both resets are low from
time 0 for their minimum length, 4 ``clk`` cycles, which is 2 ``clk_cfg``
cycles (the configuration and reset document, section Minimum reset length).
They are released together on a falling edge of ``clk``, so no rising edge
meets the release. ``clk`` runs at 8.333 ns and ``clk_cfg`` toggles on every
rising edge of ``clk``.

From the first ``clk`` cycle after the release the outputs are sampled at
every falling edge of ``clk``, for about 360 cycles:

- ``pix_tready``, ``res_tvalid``, ``res_tlast``, ``cfg_awready``,
  ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready`` and ``cfg_rvalid`` must be
  known in every sample.
- ``res_tdata``, ``cfg_bresp``, ``cfg_rdata`` and ``cfg_rresp`` must be known
  while their valid is 1. Outside it they are counted and printed only,
  because the interface document gives them no value then.
- No record may appear, ``pix_tready`` must stay 0 (``CTRL.RUN`` is 0 after
  reset) and no write response may appear.

After 100 idle cycles the bench reads ``ID`` (offset 0x01C). The answer must
come within 64 ``clk_cfg`` cycles with data 0x47524131 and OKAY (the
interface document, section Registers). A further 250 idle cycles follow.

Result on the placed trial database of run T1 with the tile netlist of run
R4: ``reset-top`` **fails**.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Seen in 364 samples
   * - ``res_tlast``
     - Unknown in all 364.
   * - other control outputs
     - Known in all 364.
   * - ``res_tdata``
     - Unknown in all 364, with ``res_tvalid`` at 0 in all of them.
   * - ``cfg_bresp``, ``cfg_rdata``, ``cfg_rresp``
     - Known in all 364.
   * - ``ID`` read
     - 0x47524131 with OKAY, answered on the sixth ``clk_cfg`` edge.

``res_tlast`` is loaded only with a record into the result stream register
and has no reset, the same as ``res_tdata``, so it stays unknown until the
first record is taken. The RTL of the result buffer shows the same, so this is
not a gate-level artefact. It needs a reset on that flop, or ``res_tlast``
qualified by ``res_tvalid`` at the port. The result buffer now resets that
flop, and the check stands failed until it has passed on a netlist that
holds the fix. It passes on the sign-off netlists of clean run C2: all 8
control outputs are known in all 364 cycles, and ``ID`` reads 0x47524131
with OKAY. Scan shift passes there too, through the tile's 4 chains
(longest 820 flops, 1,076 shift cycles) and the top's 24 (19,174 flops,
longest 853, 1,109 shift cycles).

Simulation models
-----------------

- The kit's flop models have zero delay. Behind a clock gate or a clock tree
  buffer a flop sees its clock a few simulation steps later than its
  neighbours and can capture a value that changed on the same edge. The
  Makefile therefore simulates with a copy of the kit's cell models in the
  build folder in which the Q and Q_N outputs of every flop model have
  100 ps. It fails if any flop model is left without the delay. The tile
  netlist of run R4 also shifts correctly with the unchanged models, because
  it has no clock tree yet.
- The SRAM models are compiled with ``FUNCTIONAL`` defined, which selects the
  kit's behavioural core without timing checks.
- The monitor of ``reset-top`` tests each output on its own, because Icarus 13
  reports a known concatenation of two vectors as unknown in some cases.

Failing on bad inputs
---------------------

``make -C tests/gatesim bad-inputs`` (with the same netlist variables) writes
broken copies of the netlists into ``build/gatesim/bad`` and runs each check
on them. It passes only if every run fails with the expected line. On the
placed trial databases:

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - Check
     - Broken input
     - Line
   * - ``scan-tile``
     - SCE of one tile flop tied to 0
     - ``FAIL scan-tile: 1 of 4 chains wrong``
   * - ``scan-top``
     - ``scan_in[16]`` and ``scan_in[17]`` crossed at their buffers
     - ``FAIL trace grain_analyzer: chain 16 starts at scan_in[17], not
       scan_in[16]``
   * - ``scan-top``
     - SCE of one ``clk_cfg`` flop of the AXI4-Lite slave tied to 0
     - ``FAIL scan-top: 1 of 24 chains wrong``
   * - ``reset-top``
     - D pin of the ``pix_tready`` flop left open
     - ``pix_tready unknown in 362 of 364 cycles``
   * - ``reset-top``
     - ID expected as 0x47524130
     - ``ID read: expected data 0x47524130 with OKAY``
   * - ``scan-tile``
     - Tile netlist missing
     - ``FAIL scan-tile: no file ...``

Decisions
---------

- The payload outputs are judged only while their valid is 1, because the
  interface document defines their value only with a transfer.
- ``res_tlast`` is judged as a control output in every cycle, because the
  interface document gives it no exception.
- The tile chains at the top are matched to tiles by instance name order.
- In shift mode both clocks have one waveform, as the shift constraints of
  the top declare.

Not covered
-----------

- Timing. Both checks run in zero delay with the 100 ps flop delay above, and
  no SDF is read. Hold on the scan paths is the subject of the shift-mode
  timing in sign-off.
- Capture. Only shifting is simulated. No capture cycle with ``scan_en`` at 0
  is run, and nothing of the test patterns themselves.
- The routed netlists. Every figure here comes from the netlists of the
  placed trial databases. The checks have not yet run on the final netlists.
- Resets at other lengths or alone, a random start state other than all
  unknown, and traffic during the reset. The configuration block's own
  testbench and the top-level testbench cover those.
- The scan outputs in functional mode, which follow internal flops and are
  not a control output.
