Physical flow
=============

The tile ``moment_tile`` is a hard block of about 16,000 cells with all its
signal pins on the south edge and its supply pins on TopMetal1. We harden it
with OpenROAD-flow-scripts (ORFS) as installed, driven by the project's
configuration, constraints and hook scripts under ``flow/``. Every stage's
database stays under ``build/moment_tile``.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Result
     - Stages
   * - ``tile-synth``
     - ``1_synth.odb``
     - Yosys with the slang reader
   * - ``tile-floorplan``
     - ``2_floorplan.odb``
     - scan replacement, core size, tracks, pin constraints, power grid
   * - ``tile-global-place``
     - ``3_3_place_gp.odb``
     - global placement without pins, pin placement, global placement,
       chain stitching
   * - ``tile-place``
     - ``3_place.odb``
     - repair of slew, capacitance and fanout, detailed placement, place
       checks
   * - ``tile-check``
     - log only
     - floorplan and scan targets, run by CI after placement
   * - ``tile-image``
     - ``moment_tile_place.png``
     - picture of the placed tile
   * - ``tile-early``
     - sign-off report
     - ``signoff run --early`` on the placed database

ORFS tracks its own databases but not our hook scripts or our settings. Each
stage rule in ``flow/moment_tile.mk`` therefore depends on the scripts of its
stage and on a stamp that holds the settings of its sections of
``config.mk``, and it clears that stage before ORFS rebuilds it. An edited
placement setting or stitching script restarts from the saved floorplan, and
an edited power grid script from the saved synthesis.

The top's back end
------------------

The top follows the same scheme in ``flow/grain_analyzer.mk``, from
``top-synth`` to ``top-final``. It differs from the tile in these places:

- Wire parasitics. The platform's layer values put 0.086 fF/um on Metal5,
  where the sign-off extraction of the routed top found 0.245 fF/um, so
  repair before routing did not see the band's long wires: run T15 read
  +0.034 ns of setup at global routing and -0.510 ns at sign-off, with 238
  slew misses. ``flow/scripts/layer_rc_fit.py`` fits resistance and
  capacitance per layer and per via to that extraction at the slow
  corner's scale of 1.12 (11,658 nets; the capacitance fit explains 97.6%
  of the variance), and every top stage reads the result, ``flow/grain_analyzer/layer_rc.tcl``, through
  ``LAYER_PARASITICS_FILE``. Slew and capacitance repair keep 20% of margin
  and setup repair 0.1 ns.
- Clock tree. Tile and top build their trees with
  ``clock_tree_synthesis -no_insertion_delay``; the tree builder's latency
  balancing had put chains of ``sg13g2_buf_16`` delay buffers above the
  clock gates (47 in a tile, 71 to 93 at the top), which run while the
  design is stalled. ``clock_balance.tcl`` then gives each group of
  registers that arrives more than 0.15 ns before the median a chain of
  ``sg13g2_buf_2`` steps of its own. The top's own structure
  (``top_clock.tcl``) follows; it is described under Floorplan and clocking.
- Synthesized database. ORFS writes the macros' LEF masters into
  ``1_synth.odb``, and the floorplan takes them from there, so that
  database is written again from the netlist (``do-1_synth``) whenever the
  tile's LEF changes; run T18 was laid out with an older tile's
  obstructions and failed sign-off's macros check.
- Rebuffer chains. Setup repair strung up to 24 single-load ``rebuffer``
  cells on a path (T18). Every rebuffer cell that drives only another one
  is removed after the tree stage's timing repair
  (``top_post_cts.tcl``, on placement parasitics), and setup is repaired
  again (62 removed in run T23, worst setup +0.11 ns after with the flow's
  0.1 ns margin). After global routing, where T20 removed 53, the removal
  crashed the global router's incremental session in run T21 and stopped
  the next repair on EST-0104 in T22, so it no longer runs there.
- Tie cells. The floorplan's tie repair gives every tied pin its own tie
  cell, 7,146 at the top in run C2 (5,703 of them hold the reset pin of a
  scan flop without a reset high, since the kit has no such scan flop).
  After detailed placement ``tie_share.tcl`` shares them: taken from west
  to east, the first open load picks the neighbour within 30 um (between
  pins) that reaches most open loads, that load's tie cell moves onto its
  pin and takes the nearest open loads within 30 um, 16 at most, and the
  other tie cells go. Ties on ports stay. No later stage splits tie nets:
  the stock repair runs only at the floorplan, the scan stitch runs before
  it, and the repairs of the tree, global routing, the change and its hold
  stage leave constant nets alone. Run T33 kept 933 of 7,146.
- Channel slots. Legalization ignores soft blockages, so after placement,
  after global routing and in the engineering change, any logic cell in a
  tile channel goes back to the band (``top_channel_cells.tcl``).
- Detailed routing runs on 8 threads, fixed in the make rule, because it
  takes most of the top's time (49 minutes in run T15). The nets from the
  clock ports to their first buffers lose the tree's double-spacing rule
  first, since their pins stand one track apart, and the antenna loop stops
  after two rounds.
- An engineering change on the routed database writes ``5_route.odb`` in
  place of the flow's copy of the filled database. OpenRCX extracts the
  routed wires in a session of its own (``eco_extract.tcl``), because the
  detailed router misreads wires that OpenRCX has read in its session, and
  writes one copy a corner with sign-off's capacitance scale (1.12 at the
  slow corner, 0.88 at the fast one). ``top_eco.tcl`` buffers
  ``test_mode`` (held by case analysis, so no repair touches it), splits
  clock nets whose registers lie more than 300 um apart or more than
  250 um from their driver, gives ``clk_cfg``'s early registers local
  step buffers until its port registers stand within 0.4 ns of its mean
  arrival (``top_port_balance.tcl``; sign-off's limit is 0.5 ns, and run
  T23 missed it by 0.019 ns), repairs slew and capacitance with 10% of
  margin, setup to 0.25 ns of margin on those copies (the flat check's
  Liberty is some 2% slower than the flow's) and hold to 0.03 ns
  (``TOP_HOLD_MARGIN``, which the hold stage repairs again),
  puts a delay cell in front of any hold endpoint that the repair gives up
  on, legalizes only new, resized and moved cells, routes only their nets
  again, and repairs antennas on them with a 20% ratio margin in at most
  three rounds (two rounds left one net in T23). Repairing slew and capacitance in
  the change made T15 worse (run T16), when the stages before routing had
  left 238 slew misses; since the wire estimates were fitted, a handful
  are left for it (six in T18). The placement estimate is made before the
  extraction is read again, so that the nets the repair creates have
  parasitics: with the extraction alone the resizer used wire load models
  for them, and in T20 it put ``sg13g2_buf_1`` cells in front of nets
  1.3 mm long, three of which sign-off found over the 300 fF limit.
- Clock branches in the change. Every clock gate of ``clk`` that no other
  gate drives, every SRAM's clock buffer and every ungated register (166,
  each stepped at its own clock pin, run T31) heads a branch, and the
  change brings each branch's sinks into a window of 0.4 ns that ends at
  the latest sink and holds the tiles' registers
  (``top_branch_balance.tcl``, run T30). Early branches get
  ``sg13g2_buf_2`` steps in front of their heads, and late ones are left
  alone. Latencies are read on the extraction at the slow corner, midway
  between early and late. A net edited in the change keeps the
  extraction's network of its old pins, which times a new pin as if it sat
  on the driver, so each step is carried into a copy of the extraction
  before it is read again: the step takes over the node of the pin that it
  drives, since it stands at that pin. Moving late gates one level up the
  tree instead (run T29) read well in the change but came out later once
  routed, and the same balance at the tree stage, on the placement
  estimate, left the routed branches spread over 0.74 ns (run T28).
- Liberty in the change. The change times the standard cells with the
  kit's own Liberty (revision 0.1.4), which the flat check reads, in place
  of the platform's copy (0.1.3) that the stages before and sign-off read;
  its delays are some 2% longer. Repaired on the platform's copy, run T25
  missed flat hold by 0.005 ns at 2 endpoints.
- Hold stage of the change. The change repairs hold on the extraction of
  the routed flow, into which its clock steps are carried by edits; the
  steps and the nets that it routes again get wires of their own only
  afterwards, and on run T31 the flat check read hold at -0.002 ns on an
  endpoint that the change had read at +0.1 ns or more. The routed change
  is therefore extracted again (``eco_extract.tcl`` with
  ``ECO_EXTRACT_DB=5_route``, sign-off's capacitance scale a corner), and
  ``top_hold.tcl`` first removes chains of rebuffer cells, as the tree
  stage does (in run C3 the change's setup repair had strung 59 of them,
  4.5 ns of ``buf_1`` cells, on the paths into
  ``u_ellipse.u_ratio.u_block_2``, and the stage read -1.215 ns of setup
  there), turns clock steps (``buf_1``, ``buf_2``) whose clock pins see
  more than 0.18 ns of slew at the slow corner into ``buf_4``, then repairs
  slew and capacitance with 20% of margin, setup to 0.2 ns
  (``TOP_SETUP_MARGIN``) and hold to 0.1 ns (``TOP_HOLD_MARGIN``) at every
  corner on the kit's Liberty (``kit_liberty.tcl``, shared with the
  change), keeps the setup margin where the hold repair adds delay,
  legalizes only its new cells and routes only their nets. Setup joined
  the stage after run T33, where a fanout buffer that the change had sized
  on a placement estimate drove 0.22 pF of routed wire and sign-off read
  -0.262 ns of setup in the feeder. On T31's database (run T32)
  its extraction read -0.002 ns and 12 register endpoints under 0.03 ns,
  as the flat check had, and 11 delay cells (``sg13g2_dlygate4sd3_1``) brought the worst to
  +0.038 ns.
- Hold margins. The repairs after the tree and after global routing fix
  hold to 0.08 ns (``HOLD_SLACK_MARGIN``), and the change to
  ``TOP_HOLD_MARGIN``, 0.1 ns. Without margin after the tree and global
  routing (run T35) the flat check of the fast corner missed hold by up to
  0.038 ns at 13 endpoints, although 816 of C2's 2,011 hold buffers sit in
  chains that keep 0.03 ns of hold at sign-off without them (``make -C
  tests/flow hold-buffers``). The tile's fast view is written on the flow's
  nominal extraction, and after the change's repair to 0.03 ns run C3's
  flat check read the paths from the tiles into the window queue up to
  0.077 ns below sign-off.
- Skew and slew in the change. The window of the clock branches is 0.4 ns,
  because C3's change reached 0.498 ns in a window of 0.5 ns and the flat
  check read 0.628 ns of skew at the slow corner. The hold stage keeps 20%
  of the slew limits, because C3's sign-off read 0.625 ns at two SRAM
  enables (limit 0.595 ns) that the stage had left within a 10% margin, and
  153.5 ps at the typical corner (limit 150 ps) behind a ``buf_2`` clock
  step.
- Skew on the routed result. The branch window holds on the change's
  extraction, but the routed result drifts: run C4's sign-off read 0.641 ns
  of ``clk`` skew at the slow corner. Its latest sinks were four registers
  behind a split buffer of the change some 900 um from its driver, whose
  wire gave the buffer 0.36 ns of input slew, and its earliest five leaves
  of one gated branch whose own latest sinks came 0.43 ns later, so that no
  step at the gate could move them. The last step (``top_eco_skew.tcl``,
  step 5_8) works on the extraction of the routed result: a late leaf
  whose driver stands more than ``TOP_SKEW_FAR`` (250 um) from its own
  driver hands its registers to the nearest earlier leaf of the same gated
  clock within ``TOP_SKEW_REACH`` (60 um), and its driver is removed; a
  leaf that ends more than ``TOP_SKEW_WINDOW`` (0.5 ns) before the latest
  sink gets a ``buf_2`` step in front of its driver. On C4's routed result
  (run C5) it moved the four registers to a leaf 29 um away and stepped
  five leaves, and the extraction of the routed step read 0.481 ns.
- Input hold. The flow's constraints give every data input a minimum input
  delay of -0.15 ns instead of the budget's 0. The flat check counts the
  port budgets from a mean clock arrival that takes in the tiles' registers,
  which differs from sign-off's at the fast corner: with -0.1 ns, run C3's
  flat check read ``pix_tdata[50]`` at -0.044 ns and sign-off at +0.088 ns.
- Diodes at the macro edges. Before global routing
  (``top_route_prepare.tcl``, which sources ``top_tile_antennas.tcl``) a
  diode goes just outside the halo in front of each tile input pin and each
  SRAM input pin, on the edge that holds the pin, and beside each gate that
  a tile output drives. The tile's abstract carries no antenna values, and
  an SRAM's own wire behind an input takes up to 41% of the rule's limit,
  so the flow's antenna check cannot judge these nets; only the GDS shows
  them (Hierarchy and layout checks, section Antenna rule on the GDS). Each
  diode is set in room made by pushing the row's cells into their gaps
  (``diode_sites.tcl``), within ``TOP_DIODE_REACH`` (40 um) of its spot and
  with no cell moved further than ``TOP_DIODE_PUSH`` (10 um) in all; where
  no such room exists, legalization places it. Without that limit the SRAM
  pin diodes, some three hundred along a macro edge, push cells up to
  516 um along their rows (a trial on run C6's tile before routing).
- The hold stage again (step 5_9). Once the antenna, buffer, SRAM-pin and
  skew steps are routed, the result is extracted again and
  ``top_hold.tcl`` runs a second time, so that setup, hold, slew and
  capacitance keep the stage's margins after those steps as well. On run
  C7, where the hold stage ran once, its own figure was +0.175 ns of setup
  at the slow corner and the flat check of the finished top read
  -0.216 ns. The SRAM-pin and skew steps print setup and hold on their
  extraction before they start, so the log shows what each step costs.
- Diodes at the macro edges again, as the change's last step
  (``top_eco_diodes.tcl``, step 5_10). The repairs after global routing and
  the change's steps put buffers between a spot and its diode: on run C6's
  routed result (a trial of the step) 29 spots had no diode of their net
  within 40 um, and 15 SRAM inputs, two tile inputs and three gates behind
  tile outputs none at all. The step gives each spot without a diode of its
  net within ``TOP_DIODE_REACH`` a new one, in room made along the rows,
  and routes the changed nets again.
- Antenna limit of the last step. The rule on the GDS counts each gate's
  own Metal1, which ``check_antennas`` leaves out: up to 3.9 of the limit
  of 200 at a cell input (``sg13g2_dlygate4sd3_1``) and up to 1.3 more at a
  port's pin. ``repair_antennas -ratio_margin`` tightens only the partial
  ratios, and the technology LEF gives the metals a cumulative ratio alone,
  so a margin given that way changes nothing. The last step therefore
  lowers the cumulative ratio of every metal to ``TOP_ANTENNA_LIMIT``
  (190) for its repair (``antenna_limit.tcl``), repairs and routes again
  until nothing is over it, and puts the limit back before the database is
  written. Run C7's top, repaired at the limit itself, held two gates over
  it in the GDS: ``hold24024`` at 202.54 and ``clock_structure_271`` at
  200.34 on Metal3, 3.87 and 0.69 above their reading in
  ``check_antennas``.
- Setup on the routed result (step 5_11). The hold stage times the nets
  that it routes on the placement estimate, which on run C8 read 0.2 to
  0.3 ns better than their extraction, and the skew step moved leaves after
  it (-0.039 to -0.204 ns). ``top_eco_setup.tcl`` therefore repairs setup
  to 0.1 ns on the extraction of the diodes' result by sizing and pin
  swaps alone, so that the wires and their extraction stay, routes the
  nets of the resized cells again and repairs antennas at the lowered
  limit.
- Timing of the change (step 5_12). The result of the last step is extracted and
  timed at the slow and fast corners with the project's func and shift
  constraints and the kit's Liberty (``top_eco_timing.tcl``, one session
  each), and the stage fails on any setup or hold miss or any slew or
  capacitance violation. With the tile's clock cut to 7.8 ns the check
  failed on the tile's routed database (setup -0.167 ns at 32 endpoints).
- Saved steps. Each step of the change loads ``5_route.odb`` and writes it
  back, and make keeps its result under the step's name (``5_4_hold`` to
  ``5_11_setup``) with a content stamp of the scripts that it reads, so
  that a changed step starts from the result of the one before.
- SRAM registers released. The capture and launch registers in front of
  the SRAM pins stay FIRM through placement and the tree and become
  PLACED when the global-route stage begins (``top_route_prepare.tcl``),
  since its repairs resize them: in run C3 a row-buffer pointer register
  grew onto its FIRM neighbour and the placement check failed (DPL-0033).
- A full global route after the repairs. When the incremental route at the
  end of the global-route stage leaves overflow, the design is routed
  again in full and its antennas repaired again (``top_route_repair.tcl``).
  On run T34 the incremental route after the antenna repair had left 1,161
  overflows over the LUT's SRAM, where no vertical track exists.
- The change's legalization moves resized capture registers in front of
  the SRAM pins, which are otherwise FIRM: in run T28 one such register
  grew onto a hold buffer and the placement check failed.
- A net that still breaks the antenna rule after the change's three rounds
  gets a diode beside every gate input and is routed alone
  (``top_eco_antennas.tcl``): ``net19730``, 690 um of Metal2 from its
  buffer down to eight gates, kept a ratio of 485 (limit 200) in runs T23
  and T29.
- A buffer whose input still breaks the rule beside its diode is replaced
  by ``sg13g2_buf_8``, whose gate area is 3.4 times as large, and its nets
  are routed again (``top_eco_buffers.tcl``). In run C3 the input of a
  ``buf_2`` on ``net7164`` kept a Metal2 ratio of 243 beside its diode,
  because the route joined the diode only above the long wire.
- The GDS takes the tile's routed layout and the kit's SRAM layouts.

Constraints
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - File
     - Mode
     - Period
     - ``scan_en``, ``test_mode``
   * - ``moment_tile_func.sdc``
     - func
     - 8.333 ns
     - 0 and 0 by case analysis
   * - ``moment_tile_shift.sdc``
     - shift
     - 40 ns
     - 1 and 1 by case analysis
   * - ``moment_tile_flow.sdc``
     - ORFS
     - 8.333 ns
     - free

All three have the same uncertainty (0.25 ns setup, 0.05 ns hold), derates
of 0.95 early and 1.05 late on cells and nets, ``sg13g2_buf_2`` driving every
input (the clock too) and 20 fF on every output. The flow's file leaves
``scan_en`` and ``test_mode`` free, so that ORFS times the shift paths and
the scan enable at the functional period and repairs their hold. Sign-off
holds them by case analysis in each mode.

Port budgets
~~~~~~~~~~~~

Every tile port is registered inside the tile, and the path to or from the
top is one cycle from register to register with no logic on the way. The
period less the setup uncertainty leaves 8.08 ns, which we split in about
half:

- An input arrives 4.0 ns after the clock. The tile keeps 4.08 ns from the
  pin through its port buffer to the input register, whose setup with the
  scan mux is about 0.4 ns. The top has 4.0 ns for its register's
  clock-to-output (0.46 ns at the slow corner) and up to 1.5 mm of buffered
  wire to the farthest tile.
- An output is due 4.0 ns before the clock. The tile keeps 4.08 ns from its
  output register to the pin, and the top has 4.0 ns from the pin to its
  register.
- Both minimum delays are 0. The top's registers see the same clock latency
  as the tile's, and their clock-to-output is positive, so data never change
  before the edge, and the tile holds its input registers without help.
- The delays count from the mean clock arrival at the tile's registers
  (``at_mean_arrival clk`` from the sign-off tool's ``sdc.tcl``). Before the
  tree that is the clock edge. After it, the tile's insertion delay is taken
  out of the budget, which is what the top balances its tap against.
- ``rst_n`` and the scan ports carry the same budgets, and shift mode keeps
  them at 40 ns, so the top works with one figure for every tile port.

The budgets are the project's and are not in the locked limits. The tile's
sign-off configuration must state them in a ``[[timing.port]]`` entry
(``input_ns = [0.0, 4.0]``, ``output_ns = [0.0, 4.0]``, ``sg13g2_buf_2``,
20 fF), because the sdc check fails a port budget that no entry gives.

Synthesis
---------

- The RTL is read by slang. The clock gates are the RTL's ``clock_gate``
  instances of ``sg13g2_slgcp_1`` and stay as they are. The flow infers no
  clock gates, and the kit's list of cells not to use keeps the resizer from
  adding any.
- Yosys maps against the slow corner, where the clock has to close.
- ABC runs its area script (``ABC_AREA = 1``), which maps for delay. On the
  tile the speed script gave a worst setup slack of -0.32 ns after detailed
  placement against -0.24 ns, with 4% more cell area.
- The buffers that ABC inserts are removed at the floorplan
  (``REMOVE_ABC_BUFFERS``), and repair adds back what placement needs.

Floorplan
---------

The core is sized from the scan netlist at 58%, with the tile row's aspect of
1.6 (the top reserves about 600 x 950 um a tile). The first synthesis, at 12
slots, gave 15,872 cells with 3,800 flops, and a die of 632.6 x 1004.1 um.
With 9 slots and the RTL of run R4 the tile had 3,277 flops, 16,215
cells as placed and 60% placed utilization; the frozen RTL, routed on clean
run C2, has 3,277 flops and 17,627 cells at 67.5% of the core. Each scan flop takes 63.5 um2
against 49.0 um2 for a plain one. The ABC buffers are removed before the
floorplan, so it starts a little under 58%.

- The core margin of 6.72 um is a multiple of both track pitches (14 sites,
  16 tracks of 0.42 um), and the core's bottom snaps to 7.56 um, two rows, so
  that the rows start on the tracks.
- Every routing layer gets tracks at 0.48 um in x and 0.42 um in y, the site
  width and a ninth of the row height. The kit's own track script swaps the
  two pitches.
- Signals route on Metal2 to Metal4, with Metal1 for pin access. Global
  routing keeps 35% of Metal2 (adjustment 0.65) for pin access and reduces
  Metal3 and Metal4 by 0.15, since the tile has no Metal5 to take overflow.
- Global placement aims at a density of 0.65.

Pins
----

- Every signal pin is on the south edge, on Metal2 or Metal4. The 391 pins
  took about 610 um of the first outline's 633 um edge, and fit the fixed
  outline's 596.3 um edge.
- ``clk`` sits within 5 um of the middle of the south edge, where the top's
  clock tap meets the root of the tile's tree.
- ``scan_in[k]`` takes the west half and ``scan_out[k]`` the east half of the
  k-th quarter of the edge, below the stripe of chain k.
- The pin placer puts the other pins next to the cells they connect to, after
  a first global placement without pins.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Layer
     - Use
     - Width
     - Pitch
   * - Metal1
     - rails along every row
     - 0.44 um
     - 3.78 um, power and ground alternating
   * - Metal5
     - horizontal straps along the middle of a row
     - 2.0 um
     - 75.6 um (20 rows), power and ground 37.8 um apart
   * - TopMetal1
     - vertical straps, the tile's supply pins
     - 2.2 um
     - 76.8 um (160 tracks), power and ground 38.4 um apart

Stacked vias join every rail to the TopMetal1 strap of its net, and the
Metal5 straps join the TopMetal1 straps. The tile has no ring. The top's
TopMetal2 straps cross the TopMetal1 straps and land on them.

The Metal5 straps keep 0.67 um from the rails, because the Metal5 pads of the
stacked vias at the rails would otherwise touch the strap of the other net,
and the grid generator then stops with unrepaired channels (PDN-0179).

The static drop inside the tile is an estimate. ``report_power`` on the
placed tile at the typical corner, with an input activity of 0.2 and no clock
tree, gives 22 mW. We allow 25 mW, which is 21 mA at 1.2 V over 0.61 mm2 of
core.

- A rail carries 0.26 uA per um (one rail of each net every 7.56 um). With
  0.307 ohm per um (0.135 ohm per square at 0.44 um) and feeds 76.8 um apart,
  the drop midway is 0.06 mV.
- Each rail crossing feeds 76.8 um of rail, 20 uA, through four via levels of
  five cuts and two TopVia1 cuts, about 18 ohm, for 0.36 mV.
- Each of the eight TopMetal1 straps of a net carries 2.6 mA over 987 um at
  0.0095 ohm per um. Fed by the top's TopMetal2 every 100 um, the drop along
  it is 0.03 mV. Fed only at the tile's two ends, it would be 3.0 mV.

The tile's share of the drop is therefore below 0.5 mV (0.04%) by this
estimate on the first outline, which sign-off's 0.97 mV (0.081%, clean run
C2) exceeds, and about 3.5 mV (0.3%) in the worst feeding, against the 18 mV (1.5% of 1.2 V) that
the tile may use. The strap pitch is set by routing rather than by drop. Each
TopMetal1 strap and its stacked vias block about 5 of the 160 vertical tracks
of a pitch on Metal2 and Metal4, 6% for both nets.

Scan
----

``scan_replace.tcl`` runs before the core is sized (``PRE_FLOORPLAN_TCL``).
It calls OpenROAD's ``scan_replace``, which swaps each flop for its scan twin
(``sg13g2_dfrbpq_1`` for ``sg13g2_sdfrbpq_1``), and joins every SCE pin to
``scan_en``. A sequential cell without a scan twin stops it, clock gates
aside. Run before the floorplan, it sizes the core for the scan netlist, which
is 18% larger, and it runs before the power grid exists, since OpenROAD's scan
replacement crashes on this kit once the grid is built.

``scan_stitch.tcl`` runs after the final global placement
(``POST_GLOBAL_PLACE_TCL``) and stitches by location:

- A flop's clock is the SDC clock that reaches its clock pin. A flop with no
  clock or two, a flop on the falling edge and a clock without chains stop
  the script.
- The flops of each clock are split into stripes of equal count from west to
  east, one for each of that clock's chains. A chain runs up the west half of
  its stripe and down the east half, band by band in alternate directions, so
  both its ends lie at the south edge. For n flops in a box of w by h the band
  height is sqrt(3 w h / n), which about minimizes the wire.
- The scan input feeds the first flop's SCD pin, each Q feeds the next SCD,
  and the last Q drives the scan output in place of the constant that the RTL
  ties it to. The script buffers both scan ports itself, because ORFS buffers
  the ports before global placement, when a scan input drives nothing and a
  scan output is a constant.
- The last flop of a chain drives a port, which a synchronizer's first stage
  must not do. A flop that matches ``SCAN_END_EXCLUDE`` is moved off the end,
  and the nearest allowed flop takes its place.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Variable
     - Meaning
     - Tile (top)
   * - ``SCAN_ENABLE_PORT``
     - scan enable port
     - ``scan_en``
   * - ``SCAN_IN_PORT``, ``SCAN_OUT_PORT``
     - scan port buses
     - ``scan_in``, ``scan_out``
   * - ``SCAN_CHAINS``
     - for each clock: SDC clock name, first port bit, chain count
     - ``clk 0 4`` (``clk 16 7 clk_cfg 23 1``)
   * - ``SCAN_END_EXCLUDE``
     - instance patterns that may not end a chain
     - empty (the reset synchronizers' first stages)

The tile's 3,277 flops make four chains of 819 or 820.

Diodes behind the inputs
------------------------

In the top's GDS the top's wire to a tile input and the tile's own wire
behind the pin form one antenna, whose gates lie inside the tile. The
tile's run does not see the top's wire, and the top's run sees no gate
behind the tile's pin. The rule counts a diode only from the metal layer
that joins it to the gate, so a diode at the top beside the pin protects
nothing below the layer on which the tile's wire reaches the pin. Every
gate that a tile input drives therefore has a diode of that input within
``TILE_DIODE_REACH`` (20 um) in the routed tile (``tile_port_antennas.tcl``).
The script runs twice in the global-route stage:

- Before global routing (``PRE_GLOBAL_ROUTE_TCL``) it gives each such gate
  its diode. After the tree these gates are the hold delay cells of 173
  inputs, the port buffers of 35 and the clock's root buffer
  (``test_mode`` drives no gate in the tile).
- After the stage's repairs (``POST_GLOBAL_ROUTE_TCL``), on the incremental
  route, it runs again. The hold repair there puts new delay cells right
  behind the pins and the design repair adds and removes buffers, so a
  diode that no longer stands within reach of a gate of its input is
  removed, and each gate without a diode within reach gets one. A later
  diode's push can move an earlier diode or its gate away, so the gates
  are gone over again, three rounds at most. The stage fails if a gate is
  left without a diode within reach.

The rows along the south edge are 85 to 95% full after the tree. Set on
their gates and left to legalization, the diodes of run C6's tree land up
to 172 um away, and their wires overflow the global route (171
overflows). ``diode_sites.tcl`` makes room instead: it pushes the row's
cells into the gaps nearest to the gate, no cell further than
``TILE_DIODE_PUSH`` (40 um) in a pass, and sets the diode as near to the
gate as the reach allows. On run C7 the first pass placed 209 diodes, the
farthest 16.56 um from its gate, and pushed 5,504 cells by up to
39.84 um; the second removed 72 diodes and placed 70, the farthest
3.78 um from its gate, and pushed 2,218 cells by up to 17.28 um.

After detailed routing the tile repairs every net over a cumulative
antenna ratio of ``TILE_ANTENNA_LIMIT`` (190), as the top's last change
step does (``tile_route_antennas.tcl``, ``antenna_limit.tcl``). Run C8's
tile was routed before this step and repaired at the limit of 200;
``check_antennas`` with every metal's cumulative ratio lowered to 190
finds no net of it over that.

Checks
------

``tile_place_checks.tcl`` runs after detailed placement. It reads the SDC
again and fails on a name that matches nothing, requires ``check_setup`` to be
clean (no unconstrained endpoint and no port without a delay), joins the
supply pins of the cells that repair added, and requires every supply pin on
its net and ``check_power_grid`` clean on VDD and VSS. A failure writes
``3_5_place_dp-failed.odb`` and stops the stage.

``tests/flow/check_floorplan.tcl`` (``tile-check``) holds the databases and
the settings as ORFS resolves them to the floorplan and scan targets:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Target
     - Held to
   * - outline
     - ``DIE_AREA`` and ``CORE_AREA`` are the fixed outline, so is the placed
       die, and the floorplan starts within 2 points of 58%
   * - pins
     - every signal pin on the south edge, none above Metal4
   * - routing layers
     - ``MAX_ROUTING_LAYER`` is Metal4, and so is the database's top routing
       layer
   * - supply pins
     - VDD and VSS pins on TopMetal1 only, grid up to TopMetal1
   * - scan
     - every flop a scan flop, every SCE pin of a flop or a clock gate driven
       from ``scan_en``, four chains from ``scan_in[k]`` to ``scan_out[k]``,
       every scan flop on exactly one chain, lengths within one flop

It fails when it cannot read a database or a setting. ``CHECK_FLOORPLAN_ODB``
and ``CHECK_PLACE_ODB`` point it at other databases.

Decisions
---------

The specification leaves these open, and we settled them as follows:

- Scan flops replace the flops before the core is sized, so that 58% holds
  for the scan netlist.
- Chains are stitched after the final global placement, not after the
  placement without pins, because the flops move between the two. Ordered on
  the placement without pins, the distances between consecutive flops of the
  tile's chains added up to 53 mm there and 118 mm after detailed placement.
  Ordered after the final global placement, they add up to 50 mm there and
  54 mm after detailed placement.
- The tile's aspect ratio is 1.6, from the tile row of the top.
- ``clk`` is at the middle of the south edge, and each chain's ports lie
  below its stripe.
- The minimum input and output delays are 0, and ``rst_n`` and the scan ports
  share the functional budgets in both modes.
- The Metal5 and TopMetal1 pitches follow from routing, since the drop is far
  below its share.

Status
------

Both levels are built to GDS from an empty build folder by ``make
signoff`` and sign off on clean run C2 (commit eedbc8a), the engineering
change and its hold stage included; the project's own checks pass on it
(``runs/clean_run.rst``).
