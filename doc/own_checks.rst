Hierarchy and layout checks
===========================

The grain analyzer is signed off one level at a time. The sign-off tool times
the top against the tile's Liberty abstract, so its slack leaves out the
paths inside the tiles, and it measures each level's clock tree on that
level's own registers. We therefore check these things ourselves, with short
OpenSTA, OpenROAD and KLayout scripts in ``tests/flow``:

- setup and hold on the flat design, both levels as netlists
- clock insertion delay and skew through the hierarchy
- the tile row of the floorplan (tile footprint, utilization, channels)
- the TopMetal2 spacing rule TM2.bR, in the power grid as well
- the antenna rule on the top's GDS, with a diode or driver counted only
  from the metal layer that joins it
- the classes of the top's own cells at each stage of the flow
- the top's LEF against the pin table of release 1.0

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
     - ``clock-tree-MODE-CORNER`` for the same modes and corners, insertion
       delay and skew of every clock of the mode
   * - ``tile-row``
     - tile footprint, tile utilization and channels
   * - ``tm2-spacing``
     - TM2.bR on the top's GDS, or on its database before the GDS exists
   * - ``cell-classes``
     - the top's cells by class at each stage, counts and area
   * - ``antenna-strict``
     - the antenna rule on the top's GDS, by the strict copy of the kit's
       deck; ``antenna-strict-tile`` on the tile's GDS alone
   * - ``antenna-strict-cases``
     - the same deck on three small layouts of its own, two of which must
       fail
   * - ``views``
     - netlists and placement parasitics of two placed databases, for trial
       runs before routing
   * - ``pin-table``
     - the outline, pins and obstructed layers of a LEF against the table
       of release 1.0
   * - ``pin-table-bad``
     - ``pin-table`` on six broken copies of the LEF, each of which must
       fail
   * - ``hold-buffers``
     - the top's hold buffers by the stage that put them in, and by the
       capture group and launch unit of their worst hold path at the fast
       corner, with the clock arrivals and the slack without them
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
   * - ``TOP_SPEF_SLOW``, ``TOP_SPEF_FAST``, ``TILE_SPEF_SLOW``,
       ``TILE_SPEF_FAST``
     - ``TOP_SPEF`` and ``TILE_SPEF``
   * - ``TILE_FLOORPLAN_ODB``
     - ``2_floorplan.odb`` of the tile, in the same folder
   * - ``TOP_STAGE_DIR``, ``TOP_STAGES``
     - the top's results folder above, and ``1_synth 3_place 4_cts
       5_3_fillcell 6_final``
   * - ``SDC_DIR``
     - ``flow/sdc``, which holds ``grain_analyzer_func.sdc`` and
       ``grain_analyzer_shift.sdc``
   * - ``CLOCKS``
     - ``propagated``
   * - ``LEF``, ``PIN_TABLE``
     - ``build/handoff/grain_analyzer/grain_analyzer.lef`` and
       ``flow/grain_analyzer/pins_1.0.txt``
   * - ``THREADS``, ``TIMEOUT``
     - 2 and 600 s

Relative paths count from the repository root. Logs are written to
``build/checks/NAME.log``, for example ``clock_tree_shift_fast.log``.

A flat-timing or clock-tree run at a corner reads that corner's SPEF of both
levels. Sign-off extracts each corner, and its files are given by corner
like this:

.. code-block:: sh

   make -k -C tests/flow clock-tree \
     TOP_NETLIST=build/signoff/grain_analyzer/layout/final.v \
     TILE_NETLIST=build/signoff/moment_tile/layout/final.v \
     TOP_SPEF_SLOW=build/signoff/grain_analyzer/parasitics/slow_1p08V_125C.spef \
     TOP_SPEF_FAST=build/signoff/grain_analyzer/parasitics/fast_1p32V_m40C.spef \
     TILE_SPEF_SLOW=build/signoff/moment_tile/parasitics/slow_1p08V_125C.spef \
     TILE_SPEF_FAST=build/signoff/moment_tile/parasitics/fast_1p32V_m40C.spef

``TOP_SPEF`` and ``TILE_SPEF`` still set both corners at once, which suits
a single target or the flow's own ``6_final.spef``.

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
- With the defaults the flow's one SPEF per level serves both corners, and
  the figures can then differ from sign-off's by the corners' RC spread.
  The per-corner variables remove that difference.
- ``CLOCKS=ideal`` leaves the clocks ideal. The check then always fails,
  since an ideal clock gives no sign-off figure, but the log still shows the
  data paths, which helps before the tree exists.

Clock tree through the hierarchy
--------------------------------

``clock-tree-MODE-CORNER`` sets up the same flat session in one mode at one
corner, and ``clock-tree`` runs all four. The requirements limit the clock insertion delay to 4.6 ns and the skew to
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
- Both limits apply to every clock that the mode's SDC defines, and an SDC
  without a clock fails. Both SDC files define ``clk`` on port ``clk`` and
  ``clk_cfg`` as a clock generated from it on port ``clk_cfg`` (8.333 and
  16.666 ns in func mode, 40 ns each in shift mode).

The log lists the clocks of the SDC, gives the latency range of the top's
registers, of each tile and of the SRAMs, and names the earliest and the
latest sink at the run's mode and corner.

We ran all four on run T25 with sign-off's netlists and its SPEF of each
corner. ``clk`` misses the skew limit at the slow corner in both modes.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - Mode, corner
     - Clock
     - Insertion (ns)
     - Skew (ns)
     - Result, earliest and latest sink
   * - func, slow
     - ``clk``
     - 2.724
     - 0.822
     - FAIL, SRAM ``u_row_buffer.g_bank[1]`` ``A_CLK`` at 1.902 ns,
       ``u_feeder.bc_data[107]`` at 2.724 ns
   * - func, slow
     - ``clk_cfg``
     - 2.432
     - 0.406
     - PASS
   * - func, fast
     - ``clk``
     - 1.348
     - 0.444
     - PASS, the same SRAM at 0.904 ns, ``u_pixel_input.wr_data[127]`` at
       1.348 ns
   * - func, fast
     - ``clk_cfg``
     - 1.096
     - 0.286
     - PASS
   * - shift, slow
     - ``clk``
     - 2.724
     - 0.822
     - FAIL, as func at the slow corner
   * - shift, slow
     - ``clk_cfg``
     - 2.432
     - 0.406
     - PASS
   * - shift, fast
     - ``clk``
     - 1.348
     - 0.444
     - PASS
   * - shift, fast
     - ``clk_cfg``
     - 1.096
     - 0.286
     - PASS

The two modes give the same latencies at each corner. Their SDC files
define the clocks on the same ports and differ in the periods and in the
case analysis of ``scan_en`` and ``test_mode``. At the slow corner the top's
registers spread from 1.976 to 2.724 ns, the tiles' from 2.229 to 2.586 ns
and the SRAMs' clock pins from 1.902 to 2.157 ns. Both ends of the skew are
therefore in the top level.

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

Antenna rule on the GDS
-----------------------

The antenna rule (the kit's Ant.b, a cumulative ratio of metal area to
gate area of 200 on each metal layer) must hold in the top's GDS, where a
tile input joins the top's wire to the tile's own wire and its gates, and
an SRAM input joins the top's wire to the macro's own. The flow's
``check_antennas`` sees neither: the tile's abstract carries no antenna
values, the tile's own run does not see the top's wire, and an SRAM's LEF
gives its inner wire only as a partial area. The kit's KLayout deck
``antenna.drc`` counts a net with any diode or driver under the rule with a
diode, whose limit of 20,000 nothing reaches, even where the diode joins
the gate only on a higher metal layer than the wire that charges it.

``antenna-deck`` writes a copy of the kit's deck into ``build/checks`` at
run time with three changes (``sed`` in ``tests/flow/Makefile``): each
layer's ratio is counted as zero only where a diode or driver of more than
0.16 um2 is joined to the gate by that layer or one below it, the flag that
selects the rule with a diode is always zero, so that Ant.b applies to
every gate, and the deck's own folder is named, so that it finds the kit's
rule values. The target fails if the kit's deck no longer takes any of the
three changes. ``antenna-strict`` runs the copy in KLayout on the top's
GDS (``TOP_GDS``, top cell ``grain_analyzer``, ``ANTENNA_THREADS`` threads,
a time-out of 90 minutes) and ``antenna_strict.py`` reads its report: each
gate over a limit is listed once with the first rule that it breaks and
its worst cumulative ratio, and any such gate fails the check. A report
that is missing, cannot be read, lacks the deck's last rules or holds a
value that the script does not understand fails as well.
``antenna-strict-tile`` runs it on the tile's GDS alone, which shows the
tile's inner wires without the top's.

``antenna-strict-cases`` draws three layouts (``tests/cases/antenna/
gen_antenna_cases.py``): a gate of 0.2 um2 with 50 um2 of Metal1 (ratio
250), the same with a diode joined on Metal1, and the same with the diode
joined only through Metal2. The check must fail on the first and third and
pass on the second; the kit's own deck passes the third.

Cell classes
------------

``cell-classes`` reads the top's database of each stage in ``TOP_STAGES``
with OpenROAD, without writing to it, and puts every instance of the top in
one class. The tiles count as macros, and their own cells are not read.
Cell functions come from the kit's standard-cell Liberty at the slow corner,
and areas are the LEF sizes held in each database.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Class
     - Cells
   * - logic
     - combinational standard cells with a name from the netlist, either the
       synthesis tool's numbered name (``_30687_``) or an RTL instance path
       (``u_...``)
   * - flops
     - standard cells whose Liberty has a register clock pin
   * - clock gates
     - ``sg13g2_lgcp*`` and ``sg13g2_slgcp*``
   * - clock buffers and inverters
     - buffers and inverters with an input on a clock net
   * - hold buffers
     - buffers named ``hold*`` (``repair_timing`` for hold) or
       ``eco_hold_*`` (the change's delay cells)
   * - repair buffers
     - buffers and inverters with one of the repair names below
   * - diodes
     - LEF class ``CORE ANTENNACELL``
   * - ties
     - ``sg13g2_tiehi`` and ``sg13g2_tielo``
   * - macros
     - LEF class ``BLOCK``, the six SRAMs and the four tiles
   * - taps and fill
     - LEF classes ``CORE SPACER`` (fill and decap), ``CORE WELLTAP`` and
       ``ENDCAP``. The kit has no tap cells.

The clock nets are found in the database itself. From the clock pins of the
registers and clock gates the script walks back through buffers, inverters
and clock gates to the ports, and from those ports forward through the same
cells. Every T25 database gives ``clk`` and ``clk_cfg`` as the ports. The
forward walk also reaches the dummy loads, whose outputs are open.

Every rule is tried on every cell. A cell that fits no class or two classes
fails the check, and the log names up to ten of them. A buffer from a new
step of the flow, or a repair buffer on a clock net, therefore stops the
check until the class list is extended. The total row is the placed cells
without fill. Taps and fill follow it in their own row, and the last row,
which counts every instance, must match the database.

The log also splits four classes by the names that each step gives its
cells:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Class
     - Names
     - Made by
   * - clock
     - ``clkbuf_*``, ``clkload*``
     - the tree builder, buffers and dummy loads
   * - clock
     - ``clock_structure_*``, ``clock_split_*``, ``clock_balance_*``
     - ``top_clock.tcl``, ``clock_fanout.tcl``, ``clock_balance.tcl``
   * - clock
     - ``port_balance_*``, ``eco_clock_*``
     - the change (``top_port_balance.tcl``, ``top_eco.tcl``)
   * - hold
     - ``hold*``, ``eco_hold_*``
     - ``repair_timing``, ``top_eco.tcl``
   * - repair
     - ``place*``
     - timing-driven global placement
   * - repair
     - ``input*``, ``output*``, ``scan_in_buffer_*``, ``scan_out_buffer_*``
     - port buffering, ``scan_stitch.tcl``
   * - repair
     - ``wire*``, ``max_length*``, ``max_cap*``, ``fanout*``,
       ``load_slew*``
     - ``repair_design``
   * - repair
     - ``rebuffer*``, ``split*``
     - ``repair_timing`` for setup
   * - repair
     - ``test_mode_root``, ``test_mode_u_tile*``
     - the change's ``test_mode`` tree (``top_eco.tcl``)
   * - diodes
     - ``ANTENNA_*``, ``tile_edge_diode_*``, ``sram_pin_diode_*``
     - the router's antenna repair, ``top_tile_antennas.tcl``,
       ``top_eco_diodes.tcl``

A clock buffer whose name is in none of these rows is listed as ``other``.

Last, each hold buffer of the last database is followed through buffers and
inverters off the clock tree to the cells that it leads to. A register or a
macro is named by the first part of its instance name (``u_window_queue``),
an output port as ``output ports`` and any other cell as ``logic``. A
buffer that leads to more than one of these is listed as ``several``.

The change writes ``5_route.odb`` in this flow, so the routed database
before the change is ``5_3_fillcell.odb``, and the default stage list takes
that one. On run T25 ``5_route.odb`` and ``6_final.odb`` give the same
figures in every row.

Results on run T25
~~~~~~~~~~~~~~~~~~

Counts by stage, and the area at the final stage:

.. list-table::
   :header-rows: 1
   :widths: 25 11 11 11 13 11 18

   * - Class
     - 1_synth
     - 3_place
     - 4_cts
     - 5_3_fillcell
     - 6_final
     - Area (um2)
   * - logic
     - 32,091
     - 25,173
     - 25,173
     - 25,173
     - 25,173
     - 232,220
   * - flops
     - 6,066
     - 6,066
     - 6,066
     - 6,066
     - 6,066
     - 385,702
   * - clock gates
     - 156
     - 156
     - 156
     - 156
     - 156
     - 4,812
   * - clock buffers and inverters
     - 0
     - 0
     - 2,543
     - 2,543
     - 2,671
     - 86,255
   * - hold buffers
     - 0
     - 0
     - 1,091
     - 1,322
     - 1,537
     - 25,099
   * - repair buffers
     - 0
     - 5,329
     - 5,337
     - 5,506
     - 5,525
     - 51,803
   * - diodes
     - 0
     - 0
     - 0
     - 2,491
     - 2,503
     - 13,624
   * - ties
     - 2
     - 7,146
     - 7,146
     - 7,146
     - 7,146
     - 51,863
   * - macros
     - 10
     - 10
     - 10
     - 10
     - 10
     - 3,159,442
   * - total without fill
     - 38,325
     - 43,880
     - 47,522
     - 50,413
     - 50,787
     - 4,010,819
   * - taps and fill
     - 0
     - 0
     - 0
     - 90,901
     - 90,634
     - 924,128
   * - all instances
     - 38,325
     - 43,880
     - 47,522
     - 141,314
     - 141,421
     - 4,934,947

What the stages add, from the names:

- The floorplan step removes the synthesis tool's 6,912 buffers and 6 delay
  cells, which count as logic in ``1_synth``, and gives every tied pin its
  own tie cell (2 ties in ``1_synth``, 7,146 in ``3_place``, of which 5,972
  are ``sg13g2_tiehi``).
- Timing-driven placement adds 4,684 buffers, the largest group of repair
  buffers. Port buffering adds 335, ``scan_stitch.tcl`` 16 and
  ``repair_design`` 294.
- The tree adds 1,649 buffers of the tree builder, 352 dummy loads and 542
  buffers of our own clock scripts (212 structure, 28 split, 302 balance).
  The change adds 90 port balance buffers and 38 leaf buffers.
- Hold repair adds 1,091 buffers after the tree, 231 at routing and 215 in
  the change.
- Diodes are 2,286 at the tile edges and 217 from the router.

The 1,537 hold buffers of ``6_final.odb`` lead to these instances:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Leads to
     - Hold buffers
     - Share
   * - ``u_window_queue``
     - 533
     - 34.7%
   * - ``u_pixel_input``
     - 179
     - 11.6%
   * - ``u_dot_lut``
     - 176
     - 11.5%
   * - ``u_row_buffer`` (registers and SRAM inputs)
     - 174
     - 11.3%
   * - ``u_ellipse``
     - 130
     - 8.5%
   * - ``u_result_buffer``
     - 129
     - 8.4%
   * - logic
     - 73
     - 4.7%
   * - ``u_feeder``
     - 64
     - 4.2%
   * - several, each with logic
     - 45
     - 2.9%
   * - output ports
     - 21
     - 1.4%
   * - ``u_param_loader`` and ``u_cfg``
     - 13
     - 0.8%

Hold buffers
------------

``hold-buffers`` tells where the top's hold buffers came from and what
needs them. ``hold_origin.tcl`` names each buffer (``hold*`` and
``eco_hold_*``) by the first stage database that holds it: ``4_cts``
(tree), ``5_1_grt`` (global routing), ``5_3_fillcell`` (detailed routing),
``5_4_eco`` (the change) and ``5_route`` (the hold stage). A build without
``5_4_eco.odb`` counts the change and the hold stage together.

``hold_buffers.tcl`` then opens the flat session of the fast corner in
``func`` mode on sign-off's netlists and parasitics. A chain starts at a
buffer whose input is not driven by another hold buffer. For each chain
the worst hold path through its first input is found, and the row gives:

- the capture group, that is the capturing unit and the kind of pin
  (``D``, ``SCD``, an SRAM input, a tile input or an output port)
- the launching unit (``tiles`` for any tile, ``port`` for an input port)
- the hold buffers of the chain on that path and the stage of the chain
- the slack with the chain and without it, the latter adding back the
  delay of every hold buffer on the path
- the launch clock (the path's arrival at the start register's clock pin)
  and the capture clock (the late arrival at the end register's clock
  pin), both with the SDC's derates

The table groups the chains by capture group and launch unit. Spare cells
sit in chains that keep 0.03 ns of hold without them. The slack without a
chain leaves out the change of load that its removal would bring, and a
chain on several hold paths is judged by the worst one. With one path
search a chain, the check takes about ten minutes on the top with two
threads. OpenSTA crashed (status 139) when the launch clock was read as
the start pin's arrival property, so it is read from the path.

Pin table of release 1.0
------------------------

Every later release must keep the footprint that release 1.0 handed over,
so that the chip can place the block without change. The table
``flow/grain_analyzer/pins_1.0.txt`` holds that footprint. It was written
by ``flow/scripts/pin_table.py`` from the hand-off LEF of clean run C2
(commit eedbc8a):

.. code-block:: sh

   python3 flow/scripts/pin_table.py build/handoff/grain_analyzer/grain_analyzer.lef \
     --source "the hand-off LEF of release 1.0, clean run C2, commit eedbc8a" \
     --output flow/grain_analyzer/pins_1.0.txt

The table has one row for the macro (class, size, origin and symmetry), one
row for every pin rectangle (pin, direction, use, layer and corners in um)
and one row for every layer that carries an obstruction. A LEF without
``ORIGIN`` gives 0 0, the LEF default. The obstruction shapes are not
listed, because the chip only needs to know which layers the block leaves
free.

``pin-table`` writes the same table from ``LEF`` to
``build/checks/pin_table.txt`` and compares the two. Each difference is
printed and fails the check:

- another class, size, origin or symmetry
- a pin added or removed, or another direction or use
- a pin rectangle moved, resized or put on another layer
- a layer obstructed in one and free in the other

The script also fails on a missing LEF or table, on a statement in the
macro's ``SIZE``, ``ORIGIN``, ``PIN``, ``PORT``, ``LAYER``, ``RECT`` or
``OBS`` that it cannot parse (a ``POLYGON`` or ``VIA`` in a pin among
them), on a pin without a rectangle and on a macro without pins.
``make signoff`` runs the check after the hand-off agreement.

On C2's LEF it passes with 2,774.4 x 1,931.58 um, 363 pins with 478
rectangles and 7 obstructed layers (Metal1 to TopMetal2).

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

On run T30 with tile B5 (same record, section T30) every own check passes
but the clock skew through the hierarchy at the slow corner (0.635 ns in
both modes; 0.392 ns at the fast corner). Flat timing is met at every mode
and corner (func slow setup +0.068 ns, func fast hold +0.007 ns), the power
ratio is 14.96%, and scan shift, four-state reset, the tile row and
TopMetal2 spacing pass. On run T31 the skew through the hierarchy passes
at every mode and corner (0.507 ns at the slow corner), the power ratio is
15.58%, and flat hold at the fast corner misses by 0.002 ns at one
endpoint; every other own check passes.

On clean run C2 (``runs/clean_run.rst``), the final layout of both levels,
every own check passes: flat timing at every mode and corner (func slow
setup +0.068 ns, fast hold +0.011 ns), the clock skew through the
hierarchy (``clk`` 0.506 ns slow and 0.391 ns fast, ``clk_cfg`` 0.409 and
0.281 ns, in both modes), the power ratio (15.58%), scan shift through the
tile's 4 and the top's 24 chains, four-state reset, the tile row and
channels, and TopMetal2 spacing. The results above, run by run, are the
history that led there.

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
     - ``CLOCKS=ideal``: no latency to measure. A missing SPEF of one
       corner (``TOP_SPEF_FAST``): cannot read. An SDC without a clock: the
       SDC defines no clock, and no buffer is on a clock net.
   * - cell classes
     - T25's ``3_place.odb`` with a ``sg13g2_nand2_1`` named ``clone_1`` and
       a ``sg13g2_buf_1`` named ``place_on_clock`` on ``clk``, written to a
       scratch folder: one cell in no class, one in two classes (clock,
       repair). A missing stage database: cannot read.
   * - tile row
     - a missing floorplan database: cannot read
   * - TopMetal2 spacing
     - a GDS with a 6 um line 4 um from a 10 um line over 100 um: one place
       at 4.00 um. A shapes file with a line that is not a rectangle, and a
       missing database: fail.
   * - pin table
     - ``pin-table-bad`` on C2's LEF. ``res_tvalid`` one track north:
       moved by (0, 0.42) um. The die 0.48 um wider: size 2774.4 1931.58
       in the table, 2774.88 1931.58 in the LEF. The TopMetal2 obstruction
       left out: no obstruction on TopMetal2. Every pin left out: no pins.
       A ``RECT`` with three numbers: line 17 is not four numbers. A
       missing LEF: cannot read.
   * - hold buffers
     - a stage folder that holds only C2's ``5_1_grt.odb``: cannot read
       ``4_cts.odb``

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
- Without per-corner files the same SPEF of a level serves both corners.
- The clock limits hold for every clock of the mode's SDC.
- A clock buffer is known by its place on a clock net, the other buffer
  classes by their names. Fill is counted apart from the total.
- The routing column of the cell classes is ``5_3_fillcell.odb``, because
  ``5_route.odb`` already holds the change.

Not covered
-----------

- Corner-specific extraction when only ``TOP_SPEF`` and ``TILE_SPEF`` are
  given. Sign-off extracts each corner.
- The alignment of ``clk_cfg`` with ``clk`` at the registers where the two
  meet. Each clock is held to its own limits only.
- Latency of falling-edge sinks, which the design does not have.
- The pin capacitance of antenna diodes that the SPEF names but the netlist
  leaves out. The script reports the SPEF reader's warnings and goes on.
- TopMetal2 signal wires in the database, and the inductor marker layer that
  the kit's deck takes out of TM2.bR. The GDS check sees every drawn shape.
- Clock-path slew, which no SDC limits.
- The tiles' own cells in the cell classes. The tile is a macro there.
- In the pin table, the obstruction shapes, the grouping of a pin's
  rectangles into ports, the antenna figures, ``FOREIGN`` and ``SITE`` of
  the top's LEF, and the tile's LEF as a whole.
