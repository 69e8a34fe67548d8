Hierarchy and layout checks
===========================

The grain analyzer is signed off one level at a time. The sign-off tool times
the top against the tile's Liberty abstract, so its slack leaves out the
paths inside the tiles, and it measures each level's clock tree on that
level's own registers. We therefore check four things ourselves, with short
OpenSTA, OpenROAD and KLayout scripts in ``tests/flow``:

- setup and hold on the flat design, both levels as netlists
- clock insertion delay and skew through the hierarchy
- the tile row of the floorplan (tile footprint, utilization, channels)
- the TopMetal2 spacing rule TM2.bR, in the power grid as well

Each check is a make target. It prints its figure on a line that starts
with ``PASS`` or ``FAIL`` and exits with a non-zero status on a failure. A
missing input file or tool, a crash, a log that cannot be parsed and a run
that takes longer than ``TIMEOUT`` (600 s) all fail.

Running the checks
------------------

.. code-block:: sh

   make -k -C tests/flow all
   make -C tests/flow flat-timing-func-slow TOP_SPEF= TILE_SPEF=

With ``-k`` every check runs even after one has failed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``flat-timing``
     - ``flat-timing-MODE-CORNER`` for the modes ``func`` and ``shift`` and
       the corners ``slow`` and ``fast``, one OpenSTA session each
   * - ``clock-tree``
     - insertion delay and skew of ``clk`` and ``clk_cfg``, func mode, slow
       corner
   * - ``tile-row``
     - tile footprint, tile utilization and channels
   * - ``tm2-spacing``
     - TM2.bR on the top's GDS, or on its database before the GDS exists
   * - ``views``
     - netlists and placement parasitics of two placed databases, for trial
       runs before routing
   * - ``all``
     - the first four

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Default
   * - ``TOP_NETLIST``, ``TOP_SPEF``, ``TOP_ODB``, ``TOP_GDS``
     - ``6_final.v``, ``.spef``, ``.odb`` and ``.gds`` in
       ``build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base``
   * - ``TILE_NETLIST``, ``TILE_SPEF``, ``TILE_ODB``
     - ``6_final.v``, ``.spef`` and ``.odb`` in
       ``build/moment_tile/results/ihp-sg13g2/moment_tile/base``
   * - ``TILE_FLOORPLAN_ODB``
     - ``2_floorplan.odb`` of the tile, in the same folder
   * - ``SDC_DIR``
     - ``flow/sdc``, which holds ``grain_analyzer_func.sdc`` and
       ``grain_analyzer_shift.sdc``
   * - ``CLOCKS``
     - ``propagated``
   * - ``THREADS``, ``TIMEOUT``
     - 2 and 600 s

Relative paths count from the repository root. Logs are written to
``build/checks/NAME.log``.

Flat timing
-----------

Each session reads the standard-cell Liberty and the two SRAMs' Liberty of
one corner, then the tile's netlist and the top's netlist, and links the top.
The Liberty files are the kit's own (``libs.ref``). The flow and sign-off
read the platform's copy of the standard cells, an older revision (0.1.3
against the kit's 0.1.4 at the slow corner) whose delays are some 2%
shorter: on one path of run T23 the data took 7.400 ns here and 7.241 ns
with the platform's copy. The flat check is therefore the stricter of the
two, and its misses on T23 came from that difference.
Every ``moment_tile`` instance is then a copy of the tile's netlist, never its
abstract. The top's SPEF is read, followed by the tile's SPEF once for every
tile instance (``read_spef -path u_tile0`` and so on, with the instances
found in the netlist). The mode's SDC follows, and every clock is propagated.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``

The check passes when no setup or hold endpoint fails in either mode at
either corner. The requirements ask this of sign-off (exit criteria, item
1), and the sign-off tool does not time the levels flat. Recovery and
removal count with setup and hold. The log holds the worst path of each path group
and the ten worst endpoints of each group, for setup and for hold.

Details of the session:

- Every net with a load must carry parasitics. The script reads
  ``report_parasitic_annotation -report_unannotated`` and fails on any
  unannotated driver whose net reaches a load, and on any driver whose net is
  annotated only in part. Drivers with no load are counted and left out,
  because no delay depends on them. These are the row buffer's unused
  ``A_DOUT`` outputs, bits 1 and 0 of ``cfg_araddr`` and ``cfg_awaddr``, and
  the clock tree's dummy loads.
- ``clock_tree_built`` is set before the SDC is read, so that the port
  budgets count from the mean clock arrival at the registers, as in
  sign-off.
- The SPEF is read before the SDC, so that the mean arrival includes the
  wires, and once more after it, because OpenSTA times a later ``set_load``
  wrongly until the SPEF is read again. A second read before any timing
  update adds the wire capacitance twice (a tile path went from -0.07 ns to
  -3.92 ns that way), so the script updates the timing between the reads.
- With ``TOP_SPEF=`` and ``TILE_SPEF=`` the netlists are timed with pin
  loads and the SDC's ``set_load`` only, and the result line says so. Giving
  the parasitics of one level alone is an error.
- One SPEF per level serves both corners. Sign-off extracts each corner
  afresh, so our figures can differ from its figures by the corners' RC
  spread.
- ``CLOCKS=ideal`` leaves the clocks ideal. The check then always fails,
  since an ideal clock gives no sign-off figure, but the log still shows the
  data paths, which helps before the tree exists.

Clock tree through the hierarchy
--------------------------------

``clock-tree`` sets up the same flat session in func mode at the slow corner.
The requirements limit the clock insertion delay to 4.6 ns and the skew to
0.6 ns through the hierarchy (Clocks and modes, and exit criterion 4). The
budget behind these limits is in the floorplan and clocking document,
section Clock plan.

- The sinks of a clock are the clock pins of every register and SRAM that it
  reaches (``all_registers -clock_pins``), in the top and in the four tiles.
  For ``clk`` these are the flops of both levels and the ``A_CLK`` and
  ``B_CLK`` pins of the SRAMs. Clock gates are part of the tree and are not
  sinks.
- A sink's latency is the arrival of the rising clock edge at the pin, taken
  midway between its early and its late arrival. The 5% derates of the SDC
  then cancel, and the figure is the delay of the tree itself from the clock
  port and its driving cell. Every register and SRAM of the design samples on
  the rising edge.
- The insertion delay of a clock is the largest latency among its sinks.
- The skew of a clock is its largest latency minus its smallest, over all of
  its sinks together. The requirement gives one figure for the whole
  hierarchy, and the tile ports, the broadcast and the stall join registers
  of every tile to registers of the top, so any two sinks can meet on a
  path. The global spread is therefore the figure that we hold to the limit.
- Each level (the top and each tile instance) must have at least one buffer
  or inverter on its clock nets. A level without a tree fails here, and
  ideal clocks fail at once.

The log gives the latency range of the top's registers, of each tile and of
the SRAMs, and names the earliest and the latest sink.

Tile row
--------

``tile-row`` reads the top's database and two databases of the tile, its
floorplan and its final layout.

- Footprint. Every ``moment_tile`` instance in the top must have the size of
  the tile database's die. Otherwise the top was placed against another
  abstract and its channels mean nothing.
- Utilization. The requirements set a starting utilization of 58% in the
  tiles (Clocks and modes). We hold the tile's floorplan to it within 2
  points, as the flow's floorplan check does (the physical flow document,
  section Checks). Utilization is the area of the LEF class ``CORE`` cells
  over the core area. Fill and decap cells are ``CORE SPACER`` and are not
  counted. The final database's figure is printed as well, and its core must
  be the floorplan's.
- Channels. The tiles are taken in order from west to east. The gap between
  two neighbours must be more than 0 and at most 30 um (the requirements,
  Clocks and modes). The requirements also ask for plain channels, which the
  floorplan and clocking document describes as routing, repeaters and port
  buffers only (section Blockages). A cell that overlaps the channel over
  the two tiles' common height must therefore be a buffer or an inverter by
  its Liberty function, or a fill, decap or antenna cell.

TopMetal2 spacing
-----------------

The requirements ask for 5 um between TopMetal2 lines where one of them is
wider than 5 um and the two run side by side for more than 50 um (the kit's
TM2.bR), in power straps and rings too. ``tm2-spacing`` measures it on the
top's GDS when ``TOP_GDS`` exists and on the top's database otherwise, and
the result line names the source.

- From the GDS, the script takes every shape on layer 134/0 (TopMetal2 drawing
  in the kit's layer map) below the top cell, flattened, with the tiles'
  own shapes.
- From the database, ``tm2_shapes.tcl`` writes out the TopMetal2 shapes of
  the special wires (grid and rings), the TopMetal2 pads of their vias, the
  block pins, and the pins and obstructions of every macro whose LEF has
  TopMetal2, placed by the instance's orientation. The tile abstract and the
  SRAMs have no TopMetal2 today. Signal wires are not read, because the top
  routes signals on Metal5 and below.

The check merges the shapes, shrinks and grows them by 2.5 um to keep the
parts wider than 5 um, and runs a separation check between all shapes and
these wide parts. It counts each pair closer than 5 um whose parallel run
(Euclidean projection) exceeds 50 um, once. Shielding is off, because a wide
part lies on its own line and would hide it. The line also gives the closest
such pair within 20 um.

Clock-path slew
---------------

The requirements ask us to measure the slew at each pin of the clock tree,
at each corner and mode, where our SDC limits the slew on clock paths
(``set_max_transition -clock_path``). None of the SDC files in ``flow/sdc``
sets such a limit, so the check does not apply and has no script. It
becomes due when a limit is added.

Results on the routed top
-------------------------

Run T15 is the first routed top. Its results, with the sign-off run's
netlists and parasitics of both levels, are in the run record of the top's
routing (section T15): scan shift, four-state reset and TopMetal2 spacing
pass; the tile channels, the clock skew through the hierarchy (1.636 ns),
flat timing and the power ratio (21.8%) fail.

On run T18 with tile B5 (same record, section T18) the power ratio
(14.1%), the tile channels and TopMetal2 spacing pass, flat timing misses
by 0.182 ns at one endpoint and the skew through the hierarchy is
1.132 ns. On run T20 scan shift and four-state reset pass, flat timing
misses by 0.861 ns at 8 endpoints, the skew is 0.918 ns, and the power
check stops because its gate-level workload run fails (section T20); the
tile's scan shift passes on B5 (4 chains, longest 820 flops).

Results on the placed trial databases
-------------------------------------

We ran every check on the placed trial databases of run T1 for the top and
run R4 for the tile. The top database holds 45,443 cells with 723,405 um2
and places the tiles with the footprint of the R1 abstract (632.62 x
1004.13 um), so the two databases do not belong together. ``make views``
wrote both netlists and their placement parasitics (``estimate_parasitics
-placement`` with the platform's layer RC), which are estimates. Neither
level has a clock tree, so the timing and clock checks fail as they must.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Flat timing
     - Setup WNS, TNS (ns)
     - Hold WNS, TNS (ns)
     - Failing endpoints
   * - func, slow
     - -23.559, -34,758
     - -58.627, -246,084
     - 8,735 and 44,507
   * - func, fast
     - -13.754, -10,641
     - -44.192, -233,216
     - 2,487 and 44,923
   * - shift, slow
     - +4.563, 0
     - -58.627, -121,096
     - 0 and 31,173
   * - shift, fast
     - +7.115, 0
     - -44.192, -114,828
     - 0 and 31,508

With propagated clocks and no tree, ``clk`` reaches 18,885 sinks straight
from its port, so the latency differences dominate every figure. With
``CLOCKS=ideal`` the same sessions show the data paths:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Ideal clocks
     - Setup WNS, TNS (ns)
     - Hold WNS, TNS (ns)
     - Failing endpoints
   * - func, slow
     - -0.900, -28.97
     - -0.595, -51.49
     - 97 and 182
   * - func, fast
     - +3.356, 0
     - -0.248, -17.86
     - 0 and 160
   * - shift, slow
     - +4.562, 0
     - -0.595, -51.50
     - 0 and 182
   * - shift, fast
     - +7.115, 0
     - -0.248, -17.86
     - 0 and 160

Of the 97 setup endpoints that fail in func at the slow corner, 92 are in
the ellipse unit (worst ``u_ellipse.u_cordic.block[0].u_side.q[23]`` at
-0.900 ns). One is the AXI4-Lite holding register
``u_cfg.u_slave.hold_addr[3]`` (-0.465 ns), and one in each tile is
``u_match/u_match_beat.group[1].bits[95]`` (-0.070 ns), on a path inside the
tile. The worst hold paths end at the SRAMs' ``A_DIN`` pins, whose hold time
is about 0.9 ns at the slow corner, because hold is not repaired before the
clock tree. Without parasitics, func at the slow corner gives -3.883 ns of
setup with propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Check
     - Figure
     - Result
   * - clock tree
     - no buffer or inverter on the clock nets of either level
     - FAIL
   * - ``clk``
     - insertion 28.734 ns, skew 19.718 ns over 18,885 sinks
     - FAIL
   * - ``clk_cfg``
     - insertion 4.943 ns, skew 3.779 ns over 100 sinks
     - FAIL
   * - tile footprint
     - 632.62 x 1004.13 um in the top, 596.49 x 946.33 um in the tile
       database
     - FAIL
   * - tile utilization
     - 59.9%
     - PASS
   * - tile channels
     - 29.78 um each, 21 logic cells in them (``sg13g2_o21ai_1``,
       ``sg13g2_a21oi_1``, ``sg13g2_a21oi_2``, ``sg13g2_tielo``)
     - FAIL
   * - TopMetal2 spacing
     - 38 lines, all 10 um wide, closest 10.00 um, from the database
     - PASS

The floorplan database of R4 is not kept, so ``tile-row`` was given R4's
placed database as both floorplan and final database. The 59.9% is therefore
the placed utilization.

Two more runs used copies of the tile's databases from a later flow run,
which is not in the run table, in place of R4:

- ``clock-tree`` with the tile's clock-tree database (placement parasitics).
  Each tile's 3,277 registers spread over 0.23 ns, and the check still
  failed on the top, which has no tree.
- ``flat-timing-func-slow`` with the tile's routed ``6_final.v`` and
  ``6_final.spef``. The check stopped on 10 top drivers whose nets are only
  partly annotated. In that SPEF the tile's input ports that feed a hold
  buffer directly (``prm_slot[2]`` to ``hold6228``, for example) have the
  buffer's pin in the net but no resistor to it. The SPEF also names the
  antenna diodes, which ``6_final.v`` leaves out, so their pin capacitance
  is lost (OpenSTA warnings 1648 and 1650).

Every check was also seen to fail on a bad input:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input and result
   * - flat timing
     - tile SPEF without one net: loaded nets without parasitics from 4
       drivers. A tile netlist with an unknown cell: 4 leaf instances
       without a Liberty cell. A missing netlist: cannot read.
       ``TIMEOUT=5``: stopped after 5 s.
   * - clock tree
     - ``CLOCKS=ideal``: no latency to measure
   * - tile row
     - a missing floorplan database: cannot read
   * - TopMetal2 spacing
     - a GDS with a 6 um line 4 um from a 10 um line over 100 um: one place
       at 4.00 um. A shapes file with a line that is not a rectangle, and a
       missing database: fail.

Decisions
---------

The specification and the requirements leave these open, and we settled
them as follows:

- Skew is the spread of the latency over all sinks of a clock, across both
  levels, and latency is taken midway between early and late arrival.
- SRAM clock pins are sinks. Clock gates are not.
- The tile's starting utilization is held to 58% within 2 points, on the
  tile's floorplan database. The final figure is printed, with no limit.
- A plain channel holds only buffers, inverters, fill, decap and antenna
  cells.
- Drivers without a load need no parasitics.
- The same SPEF of a level serves both corners.

Not covered
-----------

- Corner-specific extraction and coupling capacitance. Sign-off extracts
  each corner.
- The alignment of ``clk_cfg`` with ``clk`` at the registers where the two
  meet. Each clock is held to its own limits only.
- Latency of falling-edge sinks, which the design does not have.
- The pin capacitance of antenna diodes that the SPEF names but the netlist
  leaves out. The script reports the SPEF reader's warnings and goes on.
- TopMetal2 signal wires in the database, and the inductor marker layer that
  the kit's deck takes out of TM2.bR. The GDS check sees every drawn shape.
- Clock-path slew, which no SDC limits.
