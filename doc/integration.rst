Integration notes
=================

The grain analyzer is a hard macro, ``grain_analyzer``, of 2,774.40 x
1,931.58 um in IHP SG13G2. Its origin is the lower left corner of the die
(LEF ``FOREIGN grain_analyzer 0 0``, class ``BLOCK``). Four copies of the
hardened tile ``moment_tile`` stand in a row along the north edge, and the
six SRAMs and the top's own logic fill a band along the south edge. The
block runs on ``clk`` at 120 MHz and on ``clk_cfg`` at 60 MHz, which the
clock unit divides from ``clk``.

The chip places only ``grain_analyzer``. The tile's views are handed over
as well, because the top's views contain the tile and its timing rests on
them. Every figure below comes from clean run C2 (commit eedbc8a, release
1.0), which built and signed off both levels and wrote these views. The files with their sizes and checksums are in the hand-off record
(Hand-off views).

Views
-----

``make handoff`` writes each level's views to ``build/handoff/LEVEL`` after
the sign-off run of that level, whose extraction and figures they carry.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout. The top's GDS holds the tile's layout and the kit's SRAM
       layouts.
   * - ``LEVEL.lef``
     - Abstract: signal pins, supply pins and one obstruction a layer.
       The top's outline, pins and obstructed layers are held to the table
       of release 1.0 (``flow/grain_analyzer/pins_1.0.txt``), and
       ``make signoff`` fails on any difference.
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing models, library names ``LEVEL_slow`` and so on.
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Routed netlist without and with supply pins. Fill cells are left
       out and antenna diodes kept.
   * - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Sign-off's extraction.
   * - ``LEVEL_MODE_CORNER.sdc``
     - Constraints of ``func`` and ``shift`` at the slow and fast corners,
       standalone.
   * - ``timing/MODE_CORNER/``
     - ``summary.rpt`` (worst slack, total negative slack and failing
       endpoints for setup and hold, the worst endpoint of each path group,
       slew, capacitance and fanout violators), ``clocks.rpt`` (latency,
       skew and the paths between the two clocks), ``setup.rpt`` and
       ``hold.rpt`` (the five worst paths of each path group) and
       ``ports.rpt`` (each port's worst setup and hold slack and the worst
       port paths in full). Every report opens with its level, mode and
       corner and the SDC, Liberty, parasitics and netlist that it was timed
       on. Files of the hand-off are named from ``build/handoff``, and the
       Liberty of the platform and the kit from ``$FLOW_HOME`` and
       ``$PDK_ROOT``. The reports of run C2 predate these lines.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Corner
     - Conditions
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - typical
     - 1.20 V, 25 C
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
   * - fast
     - 1.32 V, -40 C
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

The standard-cell Liberty is the platform's copy in ``$FLOW_HOME``, as the
flow and sign-off read it, and the SRAM Liberty is the kit's.

How the views are made:

- The Liberty views are written by ORFS ``generate_abstract``, one corner a
  session, from the flow's constraints without the driving cell. The
  top's sessions read sign-off's extraction of their corner. The tile's
  views are the ones that the top's flow and sign-off read.
- The standalone SDC is written by OpenSTA's ``write_sdc`` after the
  project's SDC has been read on the routed database with sign-off's
  parasitics and propagated clocks. The project's SDC counts the port
  budgets from the mean clock arrival at the registers, through a helper
  of the sign-off tool that integration does not have. The written SDC
  holds the resolved values instead, as ``-reference_pin`` on the register
  nearest that mean. The register differs between corners, so each corner
  has its own file. Delays are in ns and loads in pF, the Liberty units.
- The reports come from a separate OpenSTA session that reads only the
  handed netlist, Liberty, SPEF and SDC.
- The platform has one set of OpenRCX rules, not one a corner. Sign-off
  extracts once with them and scales the capacitance by 1.12 at the slow
  corner and 0.88 at the fast one, and the SPEF files are those copies.

Footprint
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Box
     - Coordinates (um)
   * - Die
     - (0, 0) to (2,774.40, 1,931.58), 5,358,975 um2
   * - Core
     - (10.08, 11.34) to (2,764.32, 1,920.24)
   * - Tile k (inside)
     - lower left (10.08 + 625.92 k, 974.18), 596.325 x 946.06, R0

The margin outside the core holds no cells. The floorplan assumes the
block placed R0 with its west edge towards the sensor receiver and the
clock unit beside it (Floorplan and clocking, section Clock plan). Every
signal pin of both levels lies on the block's routing tracks, 0.48 um
apart in x and 0.42 um in y from the origin. The die is 5,780 track
pitches wide and 4,599 tall, so with the origin on such a grid the pins
stay on it in R0, MX, MY and R180. The repository gives no placement grid
for the chip.

Pins
----

Every signal pin is a rectangle at the die edge, 0.2 x 0.72 um at the
north and south edges (Metal2, two pins on Metal4) and 0.72 x 0.2 um on
Metal3 at the west and east edges. The flow allows Metal2 and Metal4 on the
north and south edges and Metal3 and Metal5 on the west and east edges
(``IO_PLACER_V`` and ``IO_PLACER_H``). Positions are the pin centres along
the edge in run C2's LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - west
     - ``clk``, ``rst_cfg_n``, ``rst_n``, ``clk_cfg``
     - Metal3
     - y 29.82, 30.24, 30.66, 31.08
   * - west
     - ``pix_tdata[127:0]``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``,
       ``pix_tready``
     - Metal3
     - y 246.12 to 359.10
   * - east
     - ``res_tdata[63:0]``, ``res_tvalid``, ``res_tlast``, ``res_tready``
     - Metal3
     - y 236.04 to 277.20
   * - north
     - ``cfg_awaddr``, ``cfg_awvalid``, ``cfg_awready``, ``cfg_wstrb``,
       ``cfg_wvalid``, ``cfg_wready``, ``cfg_bresp``, ``cfg_bvalid``,
       ``cfg_bready``
     - Metal2
     - x 606.72 to 636.00
   * - north
     - ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - Metal2, ``cfg_wdata[9:8]`` on Metal4
     - x 1,232.64 to 1,261.92
   * - north
     - ``cfg_araddr``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_rresp``,
       ``cfg_rvalid``, ``cfg_rready``
     - Metal2
     - x 1,858.56 to 1,887.84
   * - south
     - ``scan_in[23:0]``, ``scan_out[23:0]``, ``scan_en``, ``test_mode``
     - Metal2
     - x 1,521.60 to 1,959.36

The reasons for each group's place are in Floorplan and clocking, section
Pins, and the ports' function in the interface document, section Top-level
ports. The tile's 391 signal pins are all on its south edge, on Metal2 and
Metal4, with ``clk`` at x 293.28 (physical flow document, section Pins).

Keep-outs and layers
--------------------

The top's LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
and TopMetal2 over the whole die. Signals route inside on Metal2 to Metal5
and the grid uses Metal5 over the SRAMs, TopMetal1 and TopMetal2, so the
block leaves no layer of the kit free above it, and chip wires must pass
around it. The repository gives no keep-out for chip cells around the
block, and the pins at the edge are reached from outside on their own
layer.

The tile's LEF obstructs Metal1 to TopMetal1 over (0.335, 0) to
(593.905, 938.07) and leaves TopMetal2 free, where the top's straps pass.

Clocks
------

Both clocks enter on the west edge at the southwest corner, ``clk`` at
y 29.82 um and ``clk_cfg`` at y 31.08 um, and rise through the entry column
west of the row buffer to the trunk under the tile row (Floorplan and
clocking, section Clock plan).

What the block assumes of the clock unit:

- ``clk_cfg`` is ``clk`` divided by two, and its rising edges coincide with
  every second rising edge of ``clk`` at the pins. The SDC makes
  ``clk_cfg`` a generated clock on its own port with no source latency, so
  the two are timed as one domain and must arrive aligned.
- In shift mode both clocks run at 25 MHz and rise together (``clk_cfg`` is
  ``clk`` divided by 1).
- Both clocks run while a reset is asserted.
- The SDC drives each clock pin from a ``sg13g2_buf_2``, as every other
  input. The uncertainty is 0.25 ns for setup and 0.05 ns for hold,
  and the repository does not split it between the clock unit's jitter
  and margin. Every register and SRAM samples on the rising edge. No duty
  cycle is given beyond the SDC's 50% waveform, on which sign-off checks
  the minimum pulse width.

The slack of the paths between the two clocks bounds their misalignment at
the pins. From the hand-off reports of run C2 (``clocks.rpt``), the
smaller figure of the two corners:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Paths
     - Setup slack (ns)
     - Hold slack (ns)
     - Limits
   * - ``clk`` to ``clk_cfg``
     - 1.053 (slow)
     - 0.318 (fast)
     - ``clk_cfg`` at most 0.31 ns late
   * - ``clk_cfg`` to ``clk``
     - 1.502 (slow)
     - 0.114 (fast)
     - ``clk_cfg`` at most 0.11 ns early

These limits are derived from the slacks and were not timed with an
offset.

Insertion delay inside the block, from the pin to the registers, for the
chip's tree to balance against:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - slow
     - typical
     - fast
   * - ``clk``, mean over the top's registers (sign-off, C2)
     - 2.366 ns
     - 1.579 ns
     - 1.117 ns
   * - ``clk_cfg``, mean over its registers (sign-off, C2)
     - 2.133 ns
     - 1.334 ns
     - 0.877 ns

Through the hierarchy at the slow corner (the project's clock check on
C5), ``clk`` reaches the SRAM clock pins at 2.293 to 2.393 ns, the top's
registers at 2.212 to 2.694 ns and the tiles' registers at 2.241 to
2.674 ns, which is 2.694 ns of insertion and 0.482 ns of skew against
limits of 4.6 ns and 0.6 ns (Floorplan and clocking, section Clock plan).
At the fast corner the figures are 1.275 ns and 0.306 ns. ``clk_cfg``
reaches 2.265 ns with 0.407 ns of skew. The Liberty views carry these
latencies in their arcs.

Resets
------

``rst_n`` resets the core (``clk``) domain and ``rst_cfg_n`` the AXI4-Lite
(``clk_cfg``) domain. Both are active low, assert asynchronously and are
released through two-stage synchronizers inside the block, so the release
needs no timing from the chip.

- Each reset must stay low for at least 4 ``clk`` cycles, which is 2
  ``clk_cfg`` cycles, with both clocks running. At power-up the length
  counts from the start of both clocks (Configuration access and resets,
  section Minimum reset length).
- No order is required. Either reset may be asserted alone or both
  together, also in the middle of a transfer.
- The core domain leaves reset on the second ``clk`` edge after ``rst_n``
  rises.
- The SDC bounds the path from each reset pin to the synchronizers at
  8.0 ns in func and to every reset pin at 20 ns in shift, and checks no
  hold on release. The slack of that bound is 6.734 ns (func, slow, C2).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Ports
     - While ``rst_n`` is low
     - While ``rst_cfg_n`` is low
   * - ``pix_tready``
     - 0
     - unchanged
   * - ``res_tvalid``, ``res_tlast``
     - 0 at once, so a record on offer is withdrawn. ``res_tdata`` has no
       defined value while ``res_tvalid`` is 0.
     - unchanged
   * - ``cfg_awready``, ``cfg_arready``
     - 0 from the second or third ``clk_cfg`` edge after the pin falls
       until the fourth or fifth after ``rst_n`` rises, by the phase of
       ``clk_cfg``. An address taken before they fall is answered with
       SLVERR and not performed.
     - 0 at once, back at the fifth ``clk_cfg`` edge after ``rst_cfg_n``
       rises
   * - ``cfg_wready``, ``cfg_bvalid``, ``cfg_rvalid``
     - The slave keeps running. A transfer taken before the fall ends with
       OKAY if the core performed it and with SLVERR if not.
     - 0 at once, and the transfer in progress gets no response

The outcome of an access at each point of a reset is given in
Configuration access and resets, section Resets. In shift mode
``test_mode`` takes both resets straight to the flops, and the tester must
hold them high while it shifts.

Start-up
--------

The dot LUT is an SRAM without a reset value. Setting ``CTRL.RUN`` after a
core reset starts the loader's reads of LUT entries 0 to 40 x SLOTS - 1
(0 to 359), so the host must write those entries, with unused ones
disabled, before it sets ``RUN``. Over an unwritten LUT the records,
``STATUS`` and ``REJECT_COUNT`` are undefined.

Port budgets
------------

Every input is driven by a ``sg13g2_buf_2``, the clocks too, and every
output drives 20 fF. Delays count from the mean clock arrival at the
block's registers, so an input of 3.3 ns must be valid 3.3 ns after the
clock edge reaches those registers, and the minimum of 0 means that it
must not change before that edge.

.. list-table::
   :header-rows: 1
   :widths: 32 14 27 27

   * - Ports
     - Clock
     - func, max / min (ns)
     - shift, max / min (ns)
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast`` in
     - ``clk``
     - 3.3 / 0
     - 10 / 0
   * - ``pix_tready`` out
     - ``clk``
     - 3.3 / 0
     - 10 / 0
   * - ``res_tdata``, ``res_tvalid``, ``res_tlast`` out
     - ``clk``
     - 3.8 / 0
     - 10 / 0
   * - ``res_tready`` in
     - ``clk``
     - 3.8 / 0
     - 10 / 0
   * - ``cfg_*`` in and out
     - ``clk_cfg``
     - 8.3 / 0
     - 10 / 0
   * - ``scan_in``, ``scan_out``
     - ``clk``, bit 23 ``clk_cfg`` in shift
     - 2.0 / 0
     - 10 / 0
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - held at 1
   * - ``rst_n``, ``rst_cfg_n``
     -
     - max delay 8.0, no hold
     - max delay 20, no hold

The slack left at the ports after these budgets, worst over each group,
from the hand-off reports of run C2 (``ports.rpt``, func):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - pixel inputs
     - 2.252
     - 0.628
     - 0.123
   * - ``pix_tready``
     - 3.950
     - 0.656
     - 0.242
   * - result outputs
     - 3.022
     - 0.504
     - 0.150
   * - ``res_tready``
     - 1.345
     - 0.827
     - 0.266
   * - configuration inputs
     - 1.290
     - 0.865
     - 0.322
   * - configuration outputs
     - 5.028
     - 0.791
     - 0.298
   * - ``scan_in``
     - 3.088
     - 0.448
     - 0.129
   * - ``scan_out``
     - 3.573
     - 0.764
     - 0.238

Setup at the fast corner is at least 3.17 ns on every port. In shift mode
every port has at least 6.08 ns of setup slack, and the hold figures lie
within 1 ps of those of func. The tile's budgets are 4.0 ns each way on
every port in both modes, against which its ports keep at least 0.314 ns
of setup (``rst_n``) and 0.082 ns of hold (fast), from the hand-off
reports of run C2.

In the tile both modes time the same hold paths. The platform's
standard-cell Liberty puts no condition on the hold checks of the D and
SCD pins of a scan flop, so each mode checks both pins, and the tile does
not use ``test_mode``. ``scan_en`` reaches only the SCE pins of the scan
flops and clock gates. It selects between the flops' two clock-to-Q
tables, which moves the tile's worst hold path at the fast corner by 3 fs
(0.075577 ns in func, 0.075574 ns in shift, C2). The tile's two fast
``hold.rpt`` files of C2 are therefore identical at four decimals.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Pin
     - Layer
     - Shapes (run C2's LEF)
   * - ``VDD``
     - TopMetal2
     - 20 straps, 10 um wide, across the full die width, lower edges at
       y 9.18 to 1,909.18 um every 100 um
   * - ``VSS``
     - TopMetal2
     - 19 straps, 10 um wide, across the full die width, lower edges at
       y 29.18 to 1,829.18 um every 100 um

The block has one supply at 1.2 V. The SRAMs' ``VDD!`` and ``VDDARRAY!``
are joined to ``VDD`` and ``VSS!`` to ``VSS`` inside, and there is no ring.
The chip grid must connect every strap. TopMetal2 is the kit's top metal
and the LEF blocks it over the die, so the straps can be reached only at
their ends on the west and east edges, and chip shapes beside them must
keep the kit's TopMetal2 spacing (TM2.bR). The tile's supply pins are its
own TopMetal1 straps (7 of ``VDD``, 8 of ``VSS``, 2.2 um), which the top's
TopMetal2 straps join with TopVia2.

The block may lose 3% of the supply per rail in static drop. Because the
drops of the two levels add, the 3% is split into 1.5% for the tile and
1.5% for the top (Floorplan and clocking, section IR budget). Sign-off
measured 0.065% (0.78 mV) at the top on run C2, with the workload's
66.48 mW, and 0.081% (0.97 mV) in the tile, so the block uses 0.146% of
the 3% where the two worst places meet.

Sign-off's drop analysis feeds the top over the full length of every
strap. Fed at the two ends only, a strap adds its own drop. For 55.4 mA
(66.48 mW at 1.2 V) shared by 20 straps and drawn evenly along them, with
0.0145 ohm per square (the platform's technology LEF) over 277 squares,
the midpoint lies about 1.4 mV (0.11%) lower. This is an estimate, not a
run, and it falls to the chip's share of the drop, which the block's
figures leave out.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Chains
     - Ports
     - Clock
     - Flops (run C2)
   * - tile chains, 4 a tile
     - ``scan_in`` and ``scan_out`` bits 4k+3 to 4k for tile k (15:0)
     - ``clk``
     - 819 or 820 each
   * - top chains
     - bits 22:16
     - ``clk``
     - 852 or 853 each
   * - ``clk_cfg`` chain
     - bit 23
     - ``clk_cfg``
     - 100

The 24 chains hold 19,174 scan flops, and the longest takes 853 shift
cycles. Every chain starts and ends at the south edge. The project's scan
shift simulation passes on run C2 (24 chains, every bit delivered).

- Shift runs at 25 MHz on both clocks, rising together, with ``scan_en``
  and ``test_mode`` at 1. ``scan_en`` selects the scan input of every flop
  and opens every clock gate through its test enable. ``test_mode``
  bypasses the reset synchronizers.
- In functional mode both must be held at 0.
- The repository gives no capture-mode constraints and no test patterns.
- The SRAMs are not on the chains and their BIST ports are tied off, so the
  arrays have no test access from the block's pins.

SRAMs
-----

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Macro
     - Use
     - Tie-offs
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 4
     - row buffer, port A writes, port B reads
     - ``A_REN`` 0, ``B_WEN`` 0, ``B_DIN`` 0, ``A_BM`` all 1, ``B_BM`` 0,
       ``A_DLY`` and ``B_DLY`` 1, every ``*_BIST_*`` input 0, ``A_DOUT``
       open
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 2
     - dot LUT and result buffer
     - ``A_BM`` all 1, ``A_DLY`` 1, every ``A_BIST_*`` input 0

``DLY`` is tied high as the SRAM datasheet recommends. The wrappers are
``rtl/sram_2p_512x32.sv`` and ``rtl/sram_1p_512x64.sv``.

Checking the views
------------------

``make -C tests/flow handoff-agree`` holds the hand-off folder to the run
that made it and fails on any difference:

- the tile's LEF and Liberty in the hand-off must be, by SHA-256, the ones
  that the top's flow read (``build/grain_analyzer/tile_abstract``) and
  that the top's sign-off read,
- the top's netlist must hold four ``moment_tile`` instances that connect
  the ports of the handed tile LEF, and each level's LEF, three Liberty
  views and netlist must agree on their ports,
- the GDS, both netlists and the three SPEF files must be the ones that
  sign-off read or wrote,
- no SDC may source the sign-off helper or call its procs,
- the worst setup and hold slack of each mode and corner must lie within
  5 ps (``SLACK_TOLERANCE``) of sign-off's figure, and the worst of all
  within 5 ps of the level's row in ``runs/signoff.csv``.

On the views of run C2 it passes, and every slack agrees within 5 ps. It was seen to fail on each of these inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Result
   * - ``runs/signoff.csv`` with the top's setup slack 20 ps higher (on the
       views of run T25)
     - the top's worst setup slack 0.3013 ns against 0.3213 ns, difference
       -20.0 ps
   * - the tile LEF with its height changed
     - its checksum differs from the top's flow's copy and from the one
       sign-off read
   * - a ``summary.rpt`` without its hold line
     - cannot check the hand-off
   * - an SDC that sources the sign-off helper
     - the line is not standalone
   * - a missing SPEF
     - one hand-off file missing

The timing script itself fails when a loaded net has no parasitics (a tile
SPEF without one net), when a cell has no Liberty view or when it is given
a corner without views.

Open items and estimates
------------------------

- No item is open. Flat timing of both levels as netlists, with the kit's
  newer standard-cell Liberty, keeps +0.011 ns of hold at the fast corner
  (C2), where sign-off with the platform's copy reads +0.047 ns.
- The kit has no SRAM view at -40 C, so the fast corner times the SRAMs
  with their -55 C view. Fast-corner figures of paths through an SRAM are
  estimates.
- The tile's LEF and Liberty come from the flow's own extraction, which has
  one capacitance for every corner, because the top's flow and sign-off
  read these same views. A trial abstract of tile B5 from sign-off's slow
  extraction moved the slow arcs by 0.019 ns on average and by up to
  0.165 ns (the setup of ``rst_n``). The top's own views read sign-off's
  extraction. With the flow's extraction, the top's slow view of run T25
  was up to 0.36 ns off.
- The Liberty views list ``VDD`` and ``VSS`` as plain input pins without
  ``pg_pin`` groups, as ORFS's ``write_timing_model`` writes them. A tool
  that expects supply pins in the Liberty must be told.
- The Liberty views model the flow's constraints, with functional clocks
  and ``scan_en`` left free. The top holds ``test_mode`` at 0 and the tile
  leaves it free. There is no shift-mode model.
- The hand-off reports cover the slow and fast corners. Sign-off timed the
  typical corner as well (C2: setup +2.534 ns, hold +0.093 ns).
- OpenSTA's fanout report names ``clkbuf_4_3__f_clk/X`` with 11 loads and
  ``load_slew23877/X`` with 9 against the Liberty's 8 at every corner (C2).
  Four and five of those loads are antenna diodes, which sign-off's fanout
  check leaves aside.
- The drop along the TopMetal2 straps when they are fed from their ends is
  the estimate above.
