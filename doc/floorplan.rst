Floorplan and clocking
======================

The top is a rectangle of 2,774.4 x 1,931.6 um. The four tiles stand in a
row along the north edge from its west end, all R0, with their signal pins
on their south edges. Below them a band of 960 um, which reaches 280 um
further east than the tile row, holds the six SRAMs and the top's own
logic. The row buffer's four two-port SRAMs sit at the southwest next to
the pixel pins, and the LUT and the result buffer sit at the southeast next
to the result pins. The configuration pins come in from the north through
the channels between the tiles.

Both outlines are fixed coordinates in the flow configuration
(``DIE_AREA`` and ``CORE_AREA``), so that the footprint handed to
integration does not move with the netlist. They were derived as below at
RTL freeze. Every macro place and every blockage are computed by the flow
scripts from the macros' LEF sizes and a handful of settings in the flow
configuration (section Floorplan). The outline script derives the top's
outline again from the tile's abstract and those settings and stops the
flow if it differs from the fixed one.

Tile outline
------------

The tile's core was sized for 58% of the scan netlist's cell area at a
height of 1.6 widths, with a margin of 6.72 um on each side, a multiple of
both track pitches (0.48 and 0.42 um) so that the rows start on the tracks.
The floorplan rounds the core to whole sites and rows. Fixed as:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Box
     - Coordinates (um)
   * - Die
     - (0, 0) to (596.325, 946.06), 564,159 um2
   * - Core
     - (6.72, 7.56) to (589.44, 937.44), 582.72 x 929.88

The floorplan check (tests/flow/check_floorplan.tcl) compares both settings
and the placed database's die with these figures. The tile's cells fill
56.6% of the core at the floorplan and 60.1% after placement (run B5).

Outline
-------

Four tiles and three channels of at most 30 um set the width of the tile
row, 4 w + 3 c, with the tile step rounded down to whole sites (0.48 um) so
that no channel grows past 30 um. The core is ``TOP_BAND_EXTENSION`` wider
than the tile row, and as tall as the tile plus the band.

The band follows from the SRAM stacks and from the area of the top's own
cells:

- The row buffer's two rows take 2 x 219.77 um and the logic channel between
  them 140 um. The LUT and the result buffer take 2 x 191.34 um with the
  same channel. Halos of 20 um lie around every SRAM and under the tiles.
- The top's cells come to about 0.73 mm2 at global placement and
  0.84 mm2 after the tree, the hold buffers and the repair at global
  routing (run T14c), against 0.33 mm2 in the first sketch. The window
  queue alone holds several thousand flops.
- With a band of 880 um under the tile row alone, the free rows held the
  placed cells at 68% (run T9). The placer then filled the channels between
  the row buffer's rows with ellipse logic whose nets crossed the macros,
  where nothing runs upright, and global routing overflowed in 5,210 gcells.
- Widening the band by 280 um east of the tile row gives a middle column
  of 438 um between the row buffer and the LUT, and raising it to 960 um
  gives 340 um of rows above the row buffer and 399 um above the LUT. The
  global placer then has 1.43 mm2 of free rows for 0.73 mm2 of cells, a
  minimum density of 0.47 against a target of 0.60, and global routing
  converges without overflow (run T14c).

The outline is 1.44:1, near the 3:2 aimed at. The band height is a setting
of the flow and should come down again if the top's area does.

The core margin is 10 um, rounded up to whole sites in x and whole rows in
y, because rows and tracks count from the die's origin. With the tile's
fixed outline this gives the top's fixed outline, die (0, 0) to
(2,774.40, 1,931.58) or 5,358,975 um2, core (10.08, 11.34) to
(2,764.32, 1,920.24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value (um)
     - Rule
   * - Die
     - 2,774.40 x 1,931.58
     - core plus margins
   * - Core
     - 2,754.24 x 1,908.90
     - 4 w + 3 c + 280, and h + 960, on the site and row grid
   * - Tile step
     - 625.92
     - w + 30, rounded down to 0.48
   * - Tile channels
     - 29.59
     - step minus w
   * - Row buffer and southeast stack channels
     - 140 (100 of rows)
     - two 20 um halos inside
   * - Middle of the band
     - 438.03
     - between the SRAM groups' halos
   * - Free rows for the global placer
     - 1.432 mm2
     - outside hard and soft blockages, run T14c

The outline is checked by the macro script, which stops the flow if the
SRAMs do not fit under the tiles with their halos.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 36 10 32

   * - Part
     - Instances, found by master
     - Orient
     - Lower left (um)
   * - tile k
     - the four ``moment_tile``, in name order west to east
     - R0
     - (10.08 + 625.92 k, 974.18)
   * - row buffer, lower row
     - first two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in name order
     - MX
     - (50.40, 11.34), (816.00, 11.34)
   * - row buffer, upper row
     - last two ``RM_IHPSG13_2P_512x32_c2_bm_bist`` in name order
     - R0
     - (50.40, 374.22), (816.00, 374.22)
   * - result buffer
     - the ``RM_IHPSG13_1P_512x64_c2_bm_bist`` under ``*result*``
     - MX
     - (1,979.52, 11.34)
   * - LUT
     - the ``RM_IHPSG13_1P_512x64_c2_bm_bist`` under ``*lut*``
     - R0
     - (1,979.52, 343.98)

The places follow the data flow:

- Every IHP SRAM has all its signal pins on the bottom edge. The lower row
  of the row buffer is mirrored (MX), so the pins of all four face one
  channel between the rows. ``pixel_input`` writes all four from the west
  end of that channel, and the capture registers of the read data sit along
  the pins, as the 1.1 ns left after the SRAM's clock-to-output requires.
- The row buffer starts 40 um in from the west edge of the core. The column
  that this leaves (20 um of rows beside the halo) carries the clock and
  reset entry from the southwest corner up to the trunk.
- The result buffer is mirrored at the southeast corner and the LUT stands
  above it, so their pins face each other across the second channel. The
  result stream registers sit at the east end of that channel, next to
  ``res_*``. The LUT, which ``param_loader`` reads for the tiles, is the
  one nearer the tile row.
- The tiles stand from the core's west edge. Each tile's pins face the band
  top, where the broadcast, parameter and window registers of the top sit.
  The feeder and ``stall_ctrl`` belong under the middle of the tile row, so
  that the broadcast and the stall reach tiles 0 and 3 over equal distances.
  The window queue and the ellipse unit belong in the middle of the band
  between the feeder and the LUT. These units are not fenced. At placement
  the window queue lies along the band top, the ellipse unit in the middle
  and east of the band, and the feeder and the loader lean towards the row
  buffer and the LUT.
- The SRAMs lie on the site and row grid of the core (0.48 um by 3.78 um).
  The tiles lie on the site grid in x and flush with the core's north edge.
  Every place is on the manufacturing grid, which the script checks.

Blockages
---------

- Each SRAM has a hard placement blockage 20 um around it, so the placer
  keeps logic clear of the macro edges and the pins keep their access. The
  gap between the two SRAMs of a row, 80 um since run T9, serves as a
  routing channel up from the row buffer's channel into the band, and a
  soft blockage keeps the global placer out of its 40 um of rows.
- Each tile has a 20 um hard blockage under its south edge, in front of its
  pins.
- The three tile channels carry hard blockages and hold routing and
  repeaters only. With soft ones, legalization left 21 logic cells in them
  (run T1). Each channel has three slots of eight rows under soft
  blockages, because repair at global routing buffers the 950 um
  configuration wires, and a buffer inside a hard blockage more than 100
  rows from a free row cannot be legalized (run T10a). The uppermost slot
  lies under the ``cfg_*`` pins at the core's north edge and takes their
  port buffers and the diodes that the long wires into the output buffers
  need; the other two stand a third and two thirds of the way up from the
  tiles' lower edge. With slots of four rows at a quarter of the height
  apart, global routing's antenna diodes found no room beside the output
  buffers (DPL-0036, run T17), and the output buffers stood up to 456 um
  below their pins (run T17b). Logic that legalization puts into a slot is
  moved back to the band after placement, after global routing and in the
  engineering change (run T15 had six such cells).
- The core's northeast corner, east of the last tile, has a soft blockage.
  Logic placed there (run T10a) reached the band only around the tile, and
  its configuration nets crossed the tile in the global route.

The blockages are created after macro placement, because the stock macro
placer counts them as lost area and stops (MPL-0065) although all macros are
already fixed.

Capture registers
-----------------

A register that takes SRAM read data directly has about 1.1 ns for the wire
and its setup. The placer does not see that: in the first placement it put a
row buffer capture register 600 um from its pin, at 0.0 ns of slack with
ideal clocks. The script therefore places every register whose data input
is an SRAM output in the rows just beyond the halo on the SRAM's pin side,
before global placement, and holds them there (FIRM). It runs after the
tapcell step has cut the rows around the macros: placed before it, as up
to run T16, the registers kept six rows whole (``cut_rows`` leaves a row
with a placed cell uncut, ODB-0386), and those rows' rails and fill ran
into the neighbouring SRAMs' edges, which gave run T15's 2,358 Metal1
spacing violations and its LVS faults at the SRAM edges. Since run T9 it does
the same for every register that drives an SRAM input, because nothing runs
upright over the macros: left to the placer, the pixel input registers went
to the band, and every pixel bit crossed the upper row of the row buffer
twice (run T7). Each SRAM's registers are spread over as many rows as they
fill to three quarters, every n-th one to a row, and each row is packed
about the x of the pins.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SRAM
     - Capture and launch registers
     - Rows
   * - row buffer, bank 0
     - 73
     - 3
   * - row buffer, banks 1 to 3
     - 64 each
     - 3
   * - LUT
     - 170
     - 5
   * - result buffer
     - 256
     - 8

The placement regions of the global placer were tried first. It ignored
their members unless they formed groups, and with groups it diverged at
its first iteration (GPL-0304).

Pins
----

Since release 1.0 the pins are fixed. Each signal pin is placed at its
rectangle in release 1.0's pin table (``flow/grain_analyzer/pins_1.0.txt``)
just before pin placement, and a port that the table does not name stops the
flow. The table came from a layout whose pin regions were set from the placed
macros as below, with the placer ordering the pins within each region and one
pin a track where needed, since the data buses leave channels of 30 um.

.. list-table::
   :header-rows: 1
   :widths: 26 10 24 40

   * - Ports
     - Edge
     - Region (um)
     - Reason
   * - ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``
     - west
     - 11.34 to 31.34
     - the southwest corner, at the foot of the entry column
   * - ``pix_*``
     - west
     - 231.11 to 374.22
     - the mouth of the row buffer channel
   * - ``res_*``
     - east
     - 202.68 to 343.98
     - the mouth of the channel between result buffer and LUT
   * - ``cfg_aw*``, ``cfg_wstrb``, ``cfg_wvalid``, ``cfg_wready``, ``cfg_b*``
     - north
     - channel 0 to 1
     - write control
   * - ``cfg_wdata``, ``cfg_rdata``
     - north
     - channel 1 to 2
     - the data buses, straight above the configuration block
   * - ``cfg_ar*``, ``cfg_rresp``, ``cfg_rvalid``, ``cfg_rready``
     - north
     - channel 2 to 3
     - read control
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - between the SRAM groups
     - every chain starts and ends at the south edge

The middle channel takes 64 pins on Metal2 and Metal4 out of 124 tracks,
about half. The pins on the west and east edges use Metal3 and Metal5.

Signals route on Metal2 to Metal5, and Metal1 serves the cells' own pins.
Over an SRAM only Metal5 is free for signals, and it runs east and west, so
wires that go north or south pass beside the SRAM groups or through the
80 um gap of the row buffer.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 16 42

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - rows
     - rails under every row
   * - Metal5
     - horizontal
     - 2.0
     - 15.12 per pair
     - over the SRAMs only, crossing their Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0, 6.0 apart
     - tile step / 16 (39.12)
     - pairs over the band, one pair in the middle of each tile channel
   * - TopMetal2
     - horizontal
     - 10.0, 10.0 apart
     - 100 per pair
     - the block's supply pins, full die width, across the tiles too

Notes on the grid:

- The SRAMs' ``VDD!`` and ``VDDARRAY!`` go to VDD and ``VSS!`` to VSS.
  Their pins run upright on Metal4 over the whole macro (``VDD!`` over the
  periphery, ``VDDARRAY!`` over the array). The Metal5 straps of the SRAM
  grid cross them and rise to TopMetal1.
- In the logic area the rails go straight to TopMetal1. Metal5 runs parallel
  to the rails there and would add no path, so it is left to signals.
- The tiles' supply pins are their own TopMetal1 straps. The top's TopMetal2
  straps pass over the tiles and join them with TopVia2 only. The top puts
  no TopMetal1 over a tile.
- The TopMetal1 pitch divides the tile step, and the pairs are placed so
  that one pair lies in the middle of every tile channel. Each channel row
  then has both rails joined, and no strap ends on a tile's edge. Row
  segments narrower than the pitch (the gap between two SRAMs) get their
  straps from pdngen's channel repair. The grid passes
  ``check_power_grid`` on both nets after placement.
- The TopMetal2 pairs are offset so that the tiles' south edge falls
  halfway between two pairs.
- The kit's TM2.bR asks for 5 um between TopMetal2 lines when one is wider
  than 5 um and they run side by side for more than 50 um. Every TopMetal2
  line here is 10 um wide and at least 10 um from the next one. There is no
  ring.

IR budget
~~~~~~~~~

The requirement of 3% static drop per rail is split into 1.5% in the tile
and 1.5% at the top, because the drops add. The top's share covers the path
from its TopMetal2 pins to its own cells, to the SRAM pins and to the
tiles' TopMetal1 pins.

- The tiles draw their current through TopVia2 right under the top's
  TopMetal2 straps, which are the block pins, so the top adds almost
  nothing to a tile's own drop.
- In the band, the current passes from TopMetal2 down TopMetal1 (at most
  50 um) and through the via stacks to the rails, and along a rail at most
  half a TopMetal1 pitch.
- Estimate, on the placed top at the typical corner with the flow's
  default activity (80 mW for the top's own cells and SRAMs, the tiles not
  counted), from OpenROAD's static analysis fed over all TopMetal2 straps:
  6.9 mV (0.57%) worst on VDD and 3.4 mV (0.28%) on VSS. Sign-off, with the
  workload's activity, measured 0.065% at the top and 0.081% in the tile
  on clean run C2.
- With TopMetal1 pairs at twice the pitch (73.6 um) the same estimate on an
  earlier netlist (101 mW) was 1.84% on VDD and 2.45% on VSS, worst in the
  entry column and in the middle of the band, over the top's share. TopMetal2 pairs at 50 um in place of
  100 um changed nothing, so the drop is in the rails and via stacks and not
  in TopMetal2.

Clock plan
----------

Both clocks and both resets enter at the southwest corner from the clock
unit beside the sensor receiver.

- ``clk`` rises through the entry column west of the row buffer to the top
  edge of the band, and the trunk runs east along it under the tile row.
  Each tile gets one tap, at its clock pin in the middle of its south edge.
  The band's regions (the row buffer channel, the middle, the southeast
  channel) get taps of their own.
- Each tile's clock pin is reached earlier than the top's flops by the
  tile's own insertion delay, so that registers of both levels see the same
  latency.
- Each SRAM's clock pin hangs on the same leaf branch as its capture
  registers and arrives no later than they do.
- ``clk_cfg`` follows the same entry, and its tree gets a delay at the root
  that matches ``clk`` at the registers where the two meet, in the
  configuration block under the middle channel.

The budget at the slow corner, an estimate until the trees are built:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Budget (ns)
     - Limit (ns)
   * - tile internal insertion
     - 1.5
     -
   * - top root to tile clock pin
     - 2.5
     -
   * - top root to top registers
     - 4.0
     -
   * - total insertion, either level
     - 4.0
     - 4.6
   * - skew through the hierarchy
     -
     - 0.6

The trunk from the corner to tile 3 is about 3 mm, which the 2.5 ns covers
with repeaters every few hundred microns.

As built (``flow/scripts/top_clock.tcl``, after the tree builder and the
step buffers of ``clock_balance.tcl``):

- A strong buffer first takes the tree builder's root off the ``clk`` port.
  The port's assumed driver is a ``sg13g2_buf_2``; while it also drove the
  tree's root, the trunk started on a slow edge and the tiles' clock pins
  read 2.72 ns during the script against 1.36 ns in the saved database
  (run T17), and 1,905 hold buffers followed.
- Clock leaves whose registers span more than 300 um, or reach more than
  250 um (Manhattan) from the leaf's driver, are split into squares of
  150 um, each behind a ``sg13g2_buf_4`` (66 leaves, 171 buffers in run
  T23; T20 split 36 leaves by span alone). One leaf of
  ``u_cfg.u_slave.data_clk`` in T18 served registers 550 um apart with
  464 ps of clock-pin slew; in T20 one served four registers 35 um apart
  but 520 um from its buffer, with 312 ps.
- The trunk has a ``sg13g2_buf_16`` every 600 um and a tap in front of each
  tile's clock pin. The earlier tiles get ``sg13g2_buf_2`` steps in front of
  their taps until all four pins agree within 0.04 ns.
- The top's registers must arrive at the tile pins' arrival plus the
  tile's own insertion delay, the mean register arrival of the tile's
  routed database at the slow corner without the clock port's driver
  (1.100 ns for tile B5). The later side gets steps: the tree's root when
  the top's registers are early, the trunk's head when the tiles are.
- Each SRAM's clock hangs one level or more above the leaf of its capture
  registers, until it is no later than they are and at least 0.1 ns ahead
  of the registers that launch its inputs, and then gets ``sg13g2_buf_2``
  steps while it stays that early, since a level is a coarse step. With a
  lead of 0.3 ns and no steps (T18) the SRAM clock pins stood up to 0.8 ns
  before the top's registers at sign-off. Every SRAM's clock is the
  ungated ``clk`` in the RTL, so its source first climbs past every clock
  gate on the way to the root: in run T20 three row buffer banks stopped
  inside a gated branch, and sign-off's gate-level runs, equivalence and
  RTL checks failed.
- ``clk_cfg`` gets steps at its root until its registers reach the mean
  arrival of ``clk`` at the configuration block's registers. Its registers
  that arrive more than 0.15 ns before its median then get
  ``sg13g2_buf_2`` steps, grouped by clock net and by square of 150 um so
  that each step stays beside its registers (run T23: 10 groups, 43
  steps).

In run T18 (placement parasitics, slow corner) the tiles' clock pins came
to 1.41 ns and the top's registers to 2.50 ns after two root steps;
``clk_cfg`` needed no root steps (2.57 ns against 2.33 ns for ``clk`` in
the configuration block). The sign-off parasitics give lower latencies
than these placement estimates (T18: the top's registers at 1.89 to
2.60 ns). Run T20 also moved late clock gates up the tree and gave
``clk_cfg`` step buffers of its own; at sign-off its top registers spread
over 0.83 ns (T18: 0.71), setup missed by 0.66 ns where a moved gate
clocked a capture register early, and ``clk_cfg``'s port skew rose to
0.94 ns, so both were taken out again. ``clk_cfg``'s steps came back in
the local form above: T20's steps were grouped by net alone, and one of
them drove registers 1.8 mm apart.

On run T25 at sign-off (slow corner, extracted) the SRAM clock pins come
at 1.902 to 2.157 ns, the top's registers at 1.976 to 2.724 ns and the
tiles' registers at 2.229 to 2.586 ns: 0.822 ns of skew through the
hierarchy against the 0.6 ns of the requirements. The late end is the
large gated branches (the feeder's pixel registers, the pixel input's and
the window queue's), which sit one clock gate and two or three tree levels
below the leaves of the ungated registers; the early end is the SRAM
clocks and the ungated registers. ``clk_cfg``'s port registers are
balanced in the engineering change, on the extraction
(``top_port_balance.tcl``), and its skew is 0.406 ns.

The engineering change now steps every early branch of ``clk`` (each clock
gate that no other gate drives, each SRAM clock buffer and each ungated
register) into a window of 0.4 ns that ends at the latest sink
(``top_branch_balance.tcl``, physical flow document). That window holds on
the change's own extraction, but the routed result drifts from it: run C4's
sign-off read 0.641 ns of skew through the hierarchy at the slow corner. A
last step on the extraction of the routed result (``top_eco_skew.tcl``)
hands a late leaf behind a long wire to a nearby earlier leaf of the same
gated clock and steps leaves that end more than 0.5 ns before the latest
sink. On run C5 the SRAM clock pins come at 2.293 to 2.393 ns, the top's
registers at 2.212 to 2.694 ns and the tiles' registers at 2.241 to
2.674 ns: 0.482 ns of skew through the hierarchy at the slow corner (own
check on sign-off's parasitics). ``clk_cfg``'s skew is 0.407 ns.

Constraints
-----------

The constraints come in three files. The two mode files are for sign-off.
The flow file is the functional one without case analysis on ``scan_en``,
so that the flow times the shift paths and the scan enable at the
functional period and repairs their hold.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - func
     - shift
     - flow
   * - ``clk``
     - 8.333 ns on ``clk``
     - 40 ns
     - 8.333 ns
   * - ``clk_cfg``
     - generated, ``clk`` / 2
     - generated, ``clk`` / 1
     - generated, ``clk`` / 2
   * - ``scan_en``
     - 0 by case analysis
     - 1 by case analysis
     - free, no input delay
   * - ``test_mode``
     - 0 by case analysis
     - 1 by case analysis
     - 0 by case analysis
   * - ``pix_*``, ``res_*``, ``cfg_*``
     - 3.3, 3.8 and 8.3 ns each way
     - 10 ns each way
     - as func
   * - ``scan_in``, ``scan_out``
     - 2.0 ns each way on ``clk``
     - 10 ns, bit 23 on ``clk_cfg``
     - as func
   * - ``rst_n``, ``rst_cfg_n``
     - max delay 8.0 ns, no hold
     - max delay 20 ns, no hold
     - max delay 8.0 ns, no hold

All port delays count from the mean clock arrival at the registers, drivers
are ``sg13g2_buf_2`` and loads 20 fF. Uncertainty is 0.25 ns for setup and
0.05 ns for hold, and the derates are 5% early and late on cells and nets.

Decisions
---------

These settle points that the specification leaves open:

- ``clk_cfg`` is a generated clock on its own port, with ``clk`` as the
  source. OpenSTA warns that no path joins the two ports (STA-1062) and
  takes no source latency, which matches the clocks' alignment at the pins.
- In shift mode both clocks are taken to rise together, so ``clk_cfg`` is
  ``clk`` divided by 1 there.
- The scan ports get a quarter of the period each way in every mode (2.0 ns
  in func, 10 ns in shift), so that the paths into and out of the tiles and
  the top's chain ends stay constrained. In shift mode the functional ports
  get 10 ns too, because their flops still check setup and hold on D.
- The resets are bounded by one core period in func (the synchronizers'
  first stages) and by half a shift period in shift, where ``test_mode``
  takes them to every reset pin.
- In the flow file ``scan_en`` gets no input delay. It changes only between
  modes, and with 2 ns its tree across the die missed the period by 0.8 ns
  at placement.
- The flow file holds ``test_mode`` at 0. Left free, it and the resets
  reached ``cfg_awready``, ``cfg_arready`` and the AXI4-Lite slave's
  registers through the synchronizer bypass at functional budgets that no
  layout meets (missed by up to 3.7 ns). Those paths exist only in shift
  mode, where the shift constraints time them (7.6 ns of slack at
  placement), and the reset tree behind the bypass is the functional one.
- The locked limits give budgets for ``pix_*``, ``res_*`` and ``cfg_*`` in
  func only. The top's sign-off configuration therefore lists the scan ports
  in func, every port in shift and the drivers of the clock, reset and test
  inputs, with the values above.
- The band is 960 um and not 730 um, for the area measured above.
- The scan chains are stitched after global placement with the pins placed,
  because each chain starts and ends at its own scan port on the south edge.
  The chains may not end on the first stage of the two reset synchronizers
  or of the link's level synchronizer, and the database escapes the
  brackets of the register names, which the patterns allow for.
- The tile's abstract comes from its routed database (the CI's early check
  uses the placed one), one session a corner, from its constraints with the
  drivers removed, so the top is timed with the tile's own clock tree.
