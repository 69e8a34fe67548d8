Top clock tree and routing
==========================

Runs T5 to T7 took the top from placement towards routing at 4 threads,
OR_SEED 42, each on the routed tile of run B4 except T5. T5 placed the top
on the tile of run B3 and was overtaken by the RTL fixes of commit 6471645
before its clock tree; it is not recorded further.

Clock structure
---------------

The tree builder alone (trial on the placement of T4) put the top's
registers at 2.36 to 2.92 ns at the slow corner, a spread of 0.57 ns, and it
balances neither the tiles nor the SRAMs. The project's clock structure
takes the tiles and SRAMs off the clock before the tree and adds, after it:

- A trunk from the ``clk`` port up the free column west of the row buffer
  and east under the tile row, with a ``sg13g2_buf_16`` every 600 um and a
  tap in front of each tile's clock pin. With 300 um between buffers the
  trunk reached the far tile at 2.35 ns; the trunk's delay is mostly its
  buffers' own.
- Steps in front of the earlier taps until all four tiles meet, then steps
  at the tree builder's root until the top's registers see the tiles'
  arrival plus the tile's own insertion delay (1.467 ns, measured on B4).
- Each SRAM clocked from the tree above its capture registers.
- Steps at the ``clk_cfg`` root until its registers meet ``clk`` at the
  configuration block's registers.

On T6 this gave::

    top_clock: tiles at 2.027 ns with 1.467 ns inside, top registers at 3.499 ns after 7 root steps
    top_clock: clk at 136 configuration registers 3.508 ns, clk_cfg at 100 registers 3.533 ns after 13 root steps

With each SRAM one level above its capture registers, the repair after the
tree needed 972 hold buffers, most for the row buffer's data inputs
(-0.86 ns against a macro hold time of about 0.4 ns at the fast corner),
and legalization then failed on 14 pixel input registers in the crowded
channel between the macros (DPL-0036). Each SRAM's clock now also leads
the registers that launch its inputs by 0.6 ns at the slow corner, which
took it three to six levels up the tree. The next repair needed 1,363 hold
buffers, 1,600 of whose loads are window queue registers that take the
tiles' ``win_*`` outputs straight from the tiles' output registers, and
ended at +0.04 ns setup and +0.08 ns hold with every cell placed.

Global routing of T6
--------------------

The first global route of T6 did not converge. After 15 of its 30 extra
iterations about 16,000 gcells still overflowed, almost all of them on the
upright layers and in two places: over the LUT (whose area has no upright
capacity, so nets between the band and the channel in front of the LUT and
result buffer pins have to pass the LUT's west end) and above the west end
of the row buffer. The run was stopped there.

For T7 the channels in front of the SRAM pins grow from 100 to 140 um, and
global routing gets 60% of Metal2 and 70% of Metal3 instead of a third and a
half (the settings that halved a flat block's detailed routing elsewhere
leave too little here).

T7
--

T7 rebuilt the top from its floorplan with the wider channels and the new
global-route capacities. Placement and the clock tree gave::

    top_clock: tiles at 2.015 ns with 1.467 ns inside, top registers at 3.526 ns after 8 root steps
    top_clock: clk at 136 configuration registers 3.507 ns, clk_cfg at 100 registers 3.556 ns after 13 root steps
    clock_fanout: 20 buffers added
    [INFO RSZ-0032] Inserted 1373 hold buffers.
    worst slack max 0.05
    worst slack min 0.08

Each SRAM's clock led its launch registers by 0.6 to 1.0 ns, four to seven
levels up the tree, and legalization after the repair placed every cell.

Global routing overflowed less, and in fewer places. After 15 congestion
iterations of the first pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing gcells
     - Total overflow
     - Worst places
   * - T6
     - 15,706
     - 68,933
     - over the LUT; above the row buffer's west end
   * - T7
     - 7,620
     - 17,642
     - over the upper row buffer macros; the west column

The LUT's hot spot is gone. In the later passes, after the repairs at
global routing, 6,148 gcells still overflowed (8,912 in all), nearly all
over the two west row buffer macros and in the 40 um column beside them
(x under 200 um, y under 500 um), where neither direction has capacity over
the macros. The nets there are the pixel data (``pix_tdata``), the row
buffer's write data (``u_pixel_input.wr_data``) and its read data
(``rd_data``). The input registers of ``pixel_input`` are placed in the band
above the row buffer, not in the channel between its rows, so every pixel
bit goes from the west pins up past the upper row and back down to the
SRAM pins. The run was stopped in its third pass, with no detailed route.

Next step: place the registers that launch the SRAM inputs in the channel
in front of the pins, as the capture registers already are, so that the
pixel path stays in the channel, and widen the gap between the two columns
of the row buffer.

T9
--

T9 places the registers that drive SRAM inputs in front of the pins, as the
capture registers are (73 or 64 registers for each row buffer macro in
three rows, 170 for the LUT, 256 for the result buffer), and widens the gap
between the two columns of the row buffer from 40 to 80 um. After the tree
and repair it stands at +0.07 ns setup and +0.08 ns hold with 1,635 hold
buffers. After 15 congestion iterations of the first pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowing gcells
     - Total overflow
   * - T7
     - 7,620
     - 17,642
   * - T9
     - 5,210
     - 15,158

The west column is clear. What remains is over the upper row buffer
macros (x 1,000 to 1,200 um), and the nets there are the row buffer's read
data (``rd_data``), 128 bits from the capture registers in the channel up
to the feeder in the band, which pass over the macros rather than through
the 80 um gap. The run was still in global routing when this record was
written.

T9 was stopped in its first global route. Its congestion report, binned by
100 um, puts nearly all of the overflow (13,791 of 15,158, upright) over
the row buffer's upper macros and in its 80 um gap, and the nets there are
not only the read data. The ellipse unit's own nets (``cross_term``,
``difference``, the moment terms) cross the macros too, because the
global placer had put part of the ellipse unit in the channel between the
row buffer's rows::

    [INFO GPL-1002] Placed Cell Area            745798.9736
    [INFO GPL-1003] Available Free Area         996047.5392
    [INFO GPL-1004] Minimum Feasible Density        0.6800 (cell_area / free_area)

The band was simply too full. Its free rows held the top's cells at 68%
before the tree and the 1,600 hold buffers, and the placer used every
channel it could reach.

T10 to T12: a wider band
------------------------

The outline now grows east by ``TOP_BAND_EXTENSION`` beyond the tile row.
At 280 um the die is 2,774.4 x 1,852.2 um, 3:2 again, and the middle of
the band between the row buffer and the LUT widens from 158 to 438 um.
The core's northeast corner, east of the last tile, is new placement area
as well. Three variants were run side by side at 4 threads from the T9
netlist to the first global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Extension
     - Soft blockages
     - Hold buffers
     - Setup after tree (ns)
     - Overflowing gcells
     - Where
   * - T10a
     - 280 um
     - none
     - 1,528
     - +0.06
     - 4,428 at iteration 10, none at the end
     - over tile 3
   * - T10b
     - 280 um
     - SRAM pin channels
     - 1,328
     - +0.09
     - 2,892 at iteration 15
     - at the west mouth of the LUT channel
   * - T10c
     - 420 um
     - SRAM pin channels
     - 1,772
     - +0.04
     - 11,331 at iteration 10
     - both of the above

The row buffer's region was clear in all three. In T10a the last overflow
was over tile 3, where configuration nets ran from the channel mouths to
ellipse and configuration logic that the placer had put in the northeast
corner. With the pin channels blocked (T10b), all of the 426 registers in
front of the LUT and result buffer pins reach the band through the
channel's west mouth, which is 100 um of horizontal tracks. T10a's global
route converged, but the repair after it stopped::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire21516
    [INFO DPL-0035]  wire21528
    [ERROR DPL-0036] Detailed placement failed.

A rerun of the same repair on T10a's tree database listed 36 new buffers,
16 of them on ``cfg_*`` nets in the tile channels, 950 um from the pins to
their port buffers at the band top. The channels are hard blockages, so
those two lay more than 100 rows from any legal row. Each tile channel now
has three slots of four rows under soft blockages, one every quarter of
its height, where repeaters can go and the global placer does not.

T11a blocked the northeast corner, and T11b the row buffer's gap as well;
T12 is T11b with the repeater slots.

.. list-table::
   :header-rows: 1

   * - Run
     - Soft blockages
     - Hold buffers
     - Setup after tree (ns)
     - Overflowing gcells
   * - T11a
     - northeast corner
     - 2,076
     - -0.27
     - 1,658 at iteration 15, upright over the row buffer
   * - T11b
     - northeast corner, row buffer gap
     - 1,229
     - +0.03
     - 127 at iteration 25
   * - T12
     - as T11b, with repeater slots
     - 1,229
     - +0.05
     - 35 to 57 at iteration 25 of each round

T12's global route did not finish. After each 30 iterations the router
dropped the non-default rule of one more clock net (GRT-0273) and started
again, and after 93 iterations 35 gcells still overflowed, all in the band
under tile 2 where the window queue's entries for tiles 2 and 3 meet the
broadcast and parameter buses. With both the corner and the gap blocked the
global placer had 1.21 mm2 of free area for 0.78 mm2 of cells, a minimum
density of 0.56 against the target of 0.60, so it had almost no room to
spread the crowded places.

T13 and T14: room for the placer
--------------------------------

T13 repeated T12 at a target density of 0.55 and was stopped at placement:
the placer raised the target to the minimum density of 0.56 by itself
(GPL-0302), so it would have repeated T12. T14 then tried three ways to
give the placer room, again side by side at 4 threads, each with the
repeater slots:

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Soft blockages
     - Free rows (mm2)
     - Hold buffers after tree
     - First global route
     - Repair at global routing
   * - T14a
     - 880 um
     - none
     - 1.506
     - 1,588
     - no overflow after 78 s
     - setup +0.036 ns, hold -0.258 ns (2 endpoints)
   * - T14b
     - 880 um
     - row buffer gap
     - 1.506
     - 1,355
     - no overflow after 52 s
     - stopped, 4 repair buffers not legalized (DPL-0036)
   * - T14c
     - 960 um
     - northeast corner, row buffer gap
     - 1.432
     - 2,225
     - no overflow after 43 s
     - setup +0.034 ns, hold -0.176 ns (1 endpoint)

All three routed globally without overflow. T14a's placement is T10a's,
repeated exactly, and its repair buffers now fit into the slots; T14b lost
four buffers whose Steiner points lay over a tile, since its northeast
corner was open as well. T14c, with the taller band and the corner blocked,
converged fastest and uses 29.7% of the routing resources against 33.3% for
T14a, so it goes on to detailed routing::

    [INFO GRT-0096] Final congestion report:
    Total          1824522        542479           29.73%             0 /  0 /  0

The one hold miss left at global routing is a scan hop,
``u_ellipse.u_centroid.u_stage_1.q[18]`` to the scan input of
``u_param_loader.running``, at -0.14 ns at the fast corner. Its capture
register hangs on the register tree behind 14 ``sg13g2_buf_16`` delay
buffers that the tree builder put in to balance the register tree against
the gated branches, and its launch register on a gated branch. The repair
gave up on it (RSZ-0064); it is left to the engineering change after
routing.

The flow's floorplan of T14c, rebuilt from the committed configuration in
a folder of its own, is byte for byte the database of the run, so the
build folder took T14c's databases up to global routing and goes on from
there.

Detailed routing of T14c
------------------------

The first detailed route of the top ran on 8 threads from T14c's global
route. Its violations fell from 23,036 in the first iteration to 2 in the
eleventh, and then stayed between 1 and 7 through all 64 iterations, after
42 minutes::

    [INFO DRT-0199]   Number of violations = 1.
    Viol/Layer      Metal3
    Metal Spacing        1

The last violation lies on the west edge, between the pins of ``clk`` and
``rst_cfg_n``, which the pin placer put one Metal3 track apart. The net from
the ``clk`` port to its first buffer carries the clock tree's non-default
rule of double spacing, which no route into the pin can keep. The antenna
check after the route found 37 violations; the repair left one, for which it
placed no diode, and each further round of the antenna loop (up to five)
ran the router's 64 iterations again for the pin violation, about 20
minutes a round. The run was stopped in its third round, after 100 minutes.

Run T15 routes T14c's global route again with two changes: the nets from
the ``clk`` and ``clk_cfg`` ports to their first buffers lose the
non-default rule before detailed routing, and the antenna loop stops after
two rounds.

An engineering-change stage now follows detailed routing. It repairs setup
and hold on the parasitics that OpenRCX extracts from the routed database,
puts a delay cell in front of any hold endpoint that the repair gives up
on, and routes only the changed nets again. Two things had to be found
first, on copies of the routed tile:

- With OpenRCX run in the same session, the detailed router then read the
  routed wires wrongly: ``DRT-1010 Unsupported non-orthogonal wire`` on
  port nets and 148,389 violations in its first iteration, mostly shorts,
  where the tile's own first route had 6,625. The extraction now runs in a
  session of its own and the change reads its SPEF.
- Clearing the guides of untouched nets did not stop that; with the
  extraction moved out, a change of two hold buffers on the tile started
  at 333 violations and routed clean in its fourth iteration, 6 minutes in
  all.

T15: routed, changed and signed off once
----------------------------------------

T15 routed in 49 minutes on 8 threads: 23,030 violations in the first
iteration, none after the twelfth, then two antenna rounds (37 violations
after the first route, none at the end) with the router clean after each.
The engineering change then found, on OpenRCX's parasitics, setup at
-1.680 ns on 38 endpoints (the window queue's clock-gate enables and the
configuration block's response data) where global routing had estimated
+0.034 ns::

    [INFO RSZ-0094] Found 38 endpoints with setup violations.
    [INFO RSZ-0051] Resized 17 instances: 17 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0046] Found 56 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 32 hold buffers.
    top_eco: 70 new or resized cells, 156 nets routed again

It ended at +0.022 ns setup and +0.050 ns hold on those parasitics, the
scan hop of T14c included, and its route was clean after seven iterations.
The flow's final report (OpenRCX, nominal) gives +0.059 ns setup and
+0.015 ns hold, 49,398 cells and 845,347 um2 of standard cells.

The first sign-off run of the top on T15 (``signoff run`` with
``--record``, 10 cores) passed lock, design, bench, coverage, mutants,
gatesim, size, equiv, rtl, placement, macros, grid, routing, power, ir,
parasitics, corners, constrained, exceptions, sdc, levels and goals on
their figures; 13 of them were reported as failed only because their rows
still stood in the pending list, which now drops them. It failed or left
open:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Finding
   * - slack
     - setup -0.510 ns at the slow corner in func mode,
       ``u_cfg.u_regs.state[4]`` to ``resp_data[19]``, 53 of 13,483
       endpoints; hold met everywhere
   * - electrical
     - 238 pins over the slew limit and 176 over the capacitance limit at
       the slow corner; the worst are the window queue's clock-gate enables
       at 4.82 ns (limit 2.507 ns) and placement buffers driving 548 fF
       (limit 300 fF)
   * - clocks
     - clock-pin slew of 263.8 ps at the typical corner at 20 of 6,066
       registers (limit 150 ps)
   * - antenna
     - two nets that the change routed again, ratios 253.96 and 247.81
       against 200
   * - lvs
     - 1,408 and 2,376 faults at the edges of the SRAMs: Metal1 rails
       cross their edges
   * - structure, crossings
     - the constant response bits, the undecoded address bits and the two
       reset synchronizers were not listed in the configuration

The wire loads are the common cause of the first three. The flow's
placement and global-route estimates load the band's long wires far less
than the extraction does, so repair at those stages left nets that only
the extraction shows, and the change repaired timing but not slew or
capacitance. The LVS faults come from the floorplan: the registers in
front of the SRAM pins are placed before the tapcell step cuts the rows
around the macros, and ``cut_rows`` leaves every row that holds a placed
cell whole::

    [WARNING ODB-0386] ROW_56 contains 32 placed instances and will not be cut.
    [WARNING ODB-0386] ROW_87 contains 42 placed instances and will not be cut.

Six rows, three above the result buffer and three below the upper row
buffer, therefore run across the neighbouring SRAMs' edges with their
Metal1 rails. The own channel check found six logic cells (a tie cell and
five gates) that legalization had put into the repeater slots of the tile
channels.

The sign-off deck found 2,102 Metal1 space (M1.b) and 256 wide-line space
(M1.e) violations, all along the same six rows, where fill cells and rails
meet the SRAM edges. The run took 39 minutes, 39 of them for the deck
(2,347 s). Its figures are in ``runs/signoff.csv``: 71.19 mW, static drop
0.051%, clock latency 3.31 ns and skew 0.78 ns over the top's own
registers, 3,942,947 um of wire.

The project's own checks on T15 (the sign-off netlists and parasitics of
both levels, the tile from run B4):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - Figures
   * - scan shift, top
     - pass
     - 24 chains, longest 853 flops, every bit delivered in 1,109 shift
       cycles
   * - four-state reset, top
     - pass
     - 8 control outputs known in all 364 cycles after reset
   * - TopMetal2 spacing
     - pass
     - 39 wide lines in the GDS, closest 10.00 um
   * - tile row and channels
     - fail
     - six logic cells in the tile channels' repeater slots
   * - clock tree through the hierarchy
     - fail
     - ``clk`` at up to 3.703 ns (limit 4.6), skew 1.636 ns (limit 0.6)
       over 19,084 sinks; ``clk_cfg`` 3.780 ns and 0.550 ns
   * - flat timing, func
     - fail
     - slow: setup -0.624 ns at 113 endpoints, hold -0.137 ns at 2; fast:
       hold -0.049 ns at 4

The flat figures are worse than the top's own sign-off figures because
they include the paths into and out of the tiles, where the tiles' views
hide the wire loads at the top.

T16: the change with repair of slew and capacitance
----------------------------------------------------

T16 ran the change again on T15's routed database, now also repairing slew
and capacitance on the extracted parasitics (with 15% of margin), moving
the six logic cells out of the channel slots and repairing antennas on the
changed nets::

    [INFO RSZ-0034] Found 107 slew violations.
    [INFO RSZ-0035] Found 13 fanout violations.
    [INFO RSZ-0036] Found 189 capacitance violations.
    [INFO RSZ-0038] Inserted 191 buffers in 238 nets.
    top_eco: 6 logic cells moved out of the tile channels
    top_eco: 304 new or resized cells, 635 nets routed again

A resized register in front of an SRAM pin, held FIRM, first overlapped its
neighbours (DPL-0033). The incremental global route of the 635 nets took
about ten minutes and dropped non-default rules to relieve congestion
(GRT-0273), the detailed route started at 24,979 violations and needed two
antenna rounds, and five antenna violations were left. A partial sign-off
run (slack, electrical, clocks, antenna, routing, placement, parasitics)
found it worse than T15:

.. list-table::
   :header-rows: 1

   * - Figure
     - T15
     - T16
   * - setup, slow corner, func
     - -0.510 ns, 53 endpoints
     - -2.639 ns, 58 endpoints
   * - worst capacitance, slow
     - 548.5 fF
     - 1,053 fF
   * - worst slew, slow
     - 4.82 ns
     - 7.37 ns (at a tile-edge diode)
   * - antenna nets
     - 2
     - 5
   * - wire length
     - 3.94 m
     - 4.17 m

The new buffers' nets were routed with long detours through the crowded
band, so the repair of slew and capacitance has to happen before detailed
routing, with wire loads close to the extraction's. The change was
reverted, and the build folder rebuilt T15 from the committed stage.

Next change, not yet run: place the registers in front of the SRAM pins
after the rows are cut (a hook after the tapcell step), so that the six
rows are cut like the others; bring the flow's wire loads at placement and
global routing close to the extraction's, so that slew, capacitance and
setup are repaired before detailed routing; keep logic out of the channel
slots at legalization; and give the change an antenna repair of its own.

T17, T17n, T17b: wire loads, rows and the clock, to global routing
------------------------------------------------------------------

The next change was built in three runs from T15's synthesis, on tile B4's
views, up to global routing:

- The flow's wire parasitics were fitted to T15's sign-off extraction
  (``flow/scripts/layer_rc_fit.py``). The platform's values and the fit
  differ most on Metal5, which carries a third of the top's wire::

      platform:  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
      fit (T15): set_layer_rc -layer Metal5 -resistance 4.39867E-04 -capacitance 2.44841E-04

  On T15's global route, the configuration block's worst nets read 0.16 to
  0.19 pF with the platform's values and 0.27 to 0.29 pF in sign-off's
  extraction.
- The registers in front of the SRAM pins were placed after the tapcell
  step. The rows were cut without ODB-0386 (1,496 rows from 505).
- The tile's insertion delay was read without its clock port's driver:
  1.175 ns for B4, not 1.467 ns.

T17 built the top's tree as before and failed in global routing. Its clock
script measured the tiles' clock pins at 2.72 ns, but the saved database
gave 1.36 ns: the ``clk`` port, whose assumed driver is a
``sg13g2_buf_2``, still drove the tree builder's root while the trunk was
measured, and the slow edge went down the trunk. The top's registers were
balanced to 3.92 ns against tiles that really came at about 2.5 ns, and the
repair after the tree inserted 1,905 hold buffers. Global routing's antenna
repair then put diodes beside the configuration port buffers in the
uppermost channel slot, and legalization failed::

    [INFO DPL-0034] Detailed placement failed on the following 16 instances:
    [ERROR DPL-0036] Detailed placement failed.

T17n repeated T17's tree on the same placement with the tree builder's
latency balancing off (``-no_insertion_delay``) and the project's step
buffers for early registers (with a bound of 0.1 ns in that run). Before
the project's steps, the registers' mean arrival was 3.48 ns in T17 (with
71 delay buffers) and their median 3.13 ns in T17n; the spread after the
steps was about 0.53 ns in both (T17: 3.83 to 4.36 ns after its root
steps; T17n: 3.02 to 3.56 ns).

T17b ran T17 again with a strong buffer that takes the tree off the port
before anything is measured, trunk steps for the case where the top's
registers are the later ones, slots of eight rows, and the T17n tree. The
tiles' pins came to 1.41 ns and the top's registers to 2.58 ns after three
root steps (tile insertion 1.175 ns); the repair after the tree inserted
682 hold buffers. Global routing had no overflow (4.60 m of wire), and its
repair left setup at -1.88 ns on one endpoint (``u_cfg.u_link.link_clear``
to ``u_cfg.u_slave.hold_addr[5]``, through a repair buffer in the
uppermost slot), 25 slew and 11 capacitance misses. Four of the worst were
the output buffers of ``cfg_rdata``, which stood up to 456 um below their
pins in the middle slot because the uppermost one, at three quarters of
the channel's height, was full. The uppermost slot was therefore moved to
the core's north edge, under the pins.

T18: tile B5 and the changed slots, to global routing
------------------------------------------------------

T18 took the changes of T17b, the uppermost slot at the north edge, and the
views of tile B5 (1.100 ns insertion), from the floorplan. After placement
the worst setup was -1.75 ns with ideal clocks; after the tree and its
repair, +0.10 ns and +0.08 ns of hold (837 hold buffers)::

    clock_balance: clk median 3.145 ns over 5966 registers; 428 registers on 94 nets earlier than 2.995 ns
    clock_balance: clk after 259 step buffers: 2.997 to 3.717 ns, median 3.163 ns
    top_clock: tiles at 1.407 ns with 1.100 ns inside, top registers at 2.500 ns after 2 root steps

Global routing had no overflow (4.71 m of wire). Its repair inserted 118
buffers for 72 slew and 64 capacitance misses and 206 hold buffers, and
left setup at -0.29 ns on one endpoint (a product register of the ellipse
unit, behind a chain of the repair's own ``rebuffer`` cells), 9 slew misses
(the ``test_mode`` tree, four tile-edge diodes) and 5 fanout misses, with
no capacitance miss. T18 went on to detailed routing.

T18 routed, changed and signed off
-----------------------------------

Detailed routing on 8 threads started at 6,870 violations (T15: 23,030),
was clean after its iterations, and its two antenna rounds left two nets.
The engineering change read the extraction with sign-off's capacitance
scale for each corner, buffered ``test_mode`` (a ``sg13g2_buf_8`` at the
port, a ``sg13g2_buf_4`` at each tile pin) and repaired hold::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 65 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 64 hold buffers.
    top_eco: 69 new or resized cells, 134 nets routed again

Its route was clean, and its two antenna rounds left one net.

``signoff run --record`` on T18 ended::

    SIGNOFF FAIL grain_analyzer (not signed off): 23 passed; failed: macros,
    drc, lvs, slack; open: antenna, clocks, electrical

drc, lvs and slack failed only because their rows still stood in the
pending list ("nothing fails under the pending row"): the deck found no
violation, LVS matched, and setup (+0.055 ns) and hold (+0.042 ns) were met
in both modes at every corner. The rows were removed.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Finding
   * - macros
     - the tile's obstructions in the layout differ from the LEF given
       (Metal1 to TopMetal1, by one site at the east edge): the floorplan
       took the tile's master from ``1_synth.odb``, written with tile B4's
       LEF, while the views were tile B5's
   * - antenna
     - one net (``net7176``, Metal2, ratio 269.64 against 200)
   * - clocks
     - port skew of ``clk_cfg`` 0.522 ns (``u_cfg.u_slave.cfg_rvalid``
       0.52 ns early; limit 0.5); clock-pin slew 464 ps at the typical
       corner at 20 registers on a leaf of ``u_cfg.u_slave.data_clk`` whose
       registers lie 550 um apart
   * - electrical
     - six slew pins (worst 2.702 ns against 2.507) and one capacitance
       pin (605.4 fF against 600), all on configuration nets

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - T15
     - T18
   * - Setup slack, slow, func
     - -0.510 ns
     - +0.055 ns
   * - Hold slack, fast
     - +0.039 ns
     - +0.042 ns
   * - Slew and capacitance pins over, slow
     - 238 and 176
     - 6 and 1
   * - DRC violations
     - 2,358
     - 0
   * - Power (workload, typical)
     - 71.19 mW
     - 64.87 mW (clock 8.52 mW)
   * - Static drop
     - 0.051%
     - 0.061%
   * - Wire length
     - 3.94 m
     - 3.93 m
   * - Placed cells, cell area
     - 49,398, 845,347 um2
     - 50,053, 840,321 um2

The project's own checks on T18, on the sign-off netlists and parasitics of
both levels (tile B5):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Check
     - Verdict
     - Figures
   * - power ratio
     - pass
     - stalled 10.103 mW, full load 71.696 mW: 14.1% (limit 18%; T15:
       21.8%)
   * - tile row and channels
     - pass
     - no cell other than repeaters in the channels
   * - TopMetal2 spacing
     - pass
     - 39 wide lines, closest 10.00 um
   * - flat timing
     - fail
     - func slow: setup -0.182 ns at one endpoint, an ellipse product
       register reached through 24 chained ``rebuffer`` cells (2.7 ns);
       func fast, shift slow and shift fast pass (hold +0.005 ns at the
       fast corner)
   * - clock tree through the hierarchy
     - fail
     - ``clk`` at 2.596 ns at most (limit 4.6) with 1.132 ns of skew: SRAM
       clock pins 1.464 to 1.735 ns, the top's registers 1.888 to 2.595 ns,
       the tiles' 2.262 to 2.596 ns; ``clk_cfg`` 0.931 ns of skew

The top's registers spread over 0.71 ns; the late ones are the large gated
branches of the feeder and the ellipse unit, and the SRAM clocks stand up
to 0.8 ns before them. The next run moves late clock gates up the tree,
narrows the SRAMs' lead, splits the spread leaf, balances ``clk_cfg``,
removes rebuffer chains and repairs slew and capacitance in the change.

T20: clock-gate moves, SRAM steps, clk_cfg steps and the tile's LEF
--------------------------------------------------------------------

T20 rebuilt the top from the synthesized database, now written again with
tile B5's LEF, through the clock tree with late clock gates moved up the
tree (51 moves), spread leaves split (36 leaves, 103 buffers), the SRAM
clocks stepped to a lead of 0.1 ns and ``clk_cfg``'s early registers given
step buffers; global routing removed 53 chained rebuffer cells and ended at
+0.09 ns setup and +0.07 ns hold. Detailed routing took 43 minutes
(22,585 violations in the first iteration, clean at the end, one antenna
net left). The change split 8 clock nets (22 buffers), repaired 3 slew,
5 capacitance and 9 fanout violations (20 buffers) and 30 hold endpoints,
and its antenna rounds left none::

    top_eco: before slow max slack 0.129
    top_eco: after slow max slack 0.119
    top_eco: after fast min slack 0.051

Sign-off (``--record``; its figures are in this record only, and
``runs/signoff.csv`` keeps those of T18) passed macros, lvs, routing,
placement, structure, crossings, bench, coverage, mutants and drc (no
violation); antenna found no net over the ratio and failed only on its
pending row. It ended ``SIGNOFF FAIL grain_analyzer (not signed off): 21
passed`` and failed:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Finding
   * - gatesim, equiv, rtl
     - the clocks of row buffer banks 1 to 3 came from inside a gated
       branch: the SRAM clock's source climbed two levels from its capture
       registers' leaf and stopped below their clock gate. Every bench case
       failed on the final netlist, six SRAM clock pins differed from the
       synthesized netlist and 668 registers' next states from the RTL
   * - slack
     - setup -0.661 ns at the slow corner at 6 endpoints, window queue to
       ellipse input, where a moved clock gate clocked the capture register
       0.44 ns before its launch register
   * - clocks
     - ``clk_cfg`` port skew 0.941 ns (a step buffer of ``clk_cfg``'s
       balance drove registers up to 1.9 mm apart) and clock-pin slew of
       312 ps at 13 registers (T18: 464 ps at 20)
   * - power, ir
     - no figure: the workload run that gives the activity fails on the
       final netlist, for the cause of gatesim
   * - electrical
     - three capacitance pins at the slow corner (worst ``wire24204/X``
       351.3 fF against 300), buffers of the change's own repair; no slew
       pin over

The own checks on T20: scan shift (24 chains) and four-state reset pass;
flat timing misses setup by 0.861 ns at 8 endpoints at the slow corner; the
clock through the hierarchy reaches 2.805 ns with 0.918 ns of skew (SRAM
clock pins from 1.887 ns, the top's registers 1.974 to 2.805 ns); the
power check stopped because the gate-level workload run failed.

The SRAM clock now climbs past every clock gate before it looks at
arrival (a check on T20's final database finds exactly the three banks
behind a gate, and none in T19's tree), and the clock-gate moves and
``clk_cfg``'s step buffers were taken out. The next run starts from the
clock tree.

T21, T22: rebuffer chains after global routing
----------------------------------------------

T21 rebuilt the top from the clock tree with the SRAM clocks climbing past
every clock gate and without T20's gate moves. Its tree stage ended at
+0.10 ns setup and +0.08 ns hold; the six SRAM clocks stood 0.13 to 0.34 ns
ahead of their earliest capture register in the flow's estimate. Global
routing stopped in the project's hook after it: ``remove_buffers`` on 73
chained rebuffer cells crashed inside the global router's incremental
session::

    top_rebuffer_chains: 73 chained rebuffer cells removed
    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*)
     4# odb::dbNet::mergeNet(odb::dbNet*)
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*)

T22 took in the tree changes of commit 47cd5c5 (clock nets split where
their registers lie more than 250 um from the driver: 66 leaves, 171
buffers; ``clk_cfg``'s early registers stepped by net and 150 um square:
10 groups, 43 step buffers) and removed the chained cells in the database
itself, moving each cell's load to its input net. The removal passed, but
the setup repair after it stopped with ``[ERROR EST-0104] inconsistent
parasitics state``: the emptied nets could not be estimated.

62 of T22's 75 chained cells were already in the tree stage's database, so
the removal moved there (``flow/scripts/top_post_cts.tcl``), on placement
parasitics, followed by another setup repair. Neither run reached detailed
routing, and neither has figures beyond these.

T23: rebuffer chains after the tree, leaves split by reach, local clk_cfg steps
------------------------------------------------------------------------------

T23 is T22 with the chained rebuffer cells removed after the tree's timing
repair (commit 09896a6). Its tree stage split 66 clock leaves (171
``sg13g2_buf_4``), gave ``clk_cfg``'s early registers 43 local steps in 10
groups, removed 62 chained rebuffer cells and ended at +0.11 ns setup and
+0.07 ns hold (placement parasitics, flow margins 0.1 and 0.08 ns). Global
routing ended at +0.01 ns setup after inserting 125 buffers for slew and
capacitance and 231 hold buffers, and 154 diodes. Detailed routing took
34 minutes on 8 threads and ended without violation. The change split 19
clock nets (38 buffers), repaired 1 slew, 3 capacitance and 9 fanout
violations (14 buffers, now with estimated parasitics on the new nets) and
50 hold endpoints (29 buffers), and left one antenna net after its two
rounds::

    top_eco: before slow max slack 0.227
    top_eco: before fast min slack -0.127
    top_eco: after slow max slack 0.056
    top_eco: after fast min slack 0.051

Sign-off (``--record``; its figures are in ``runs/signoff.csv`` as of
commit c2f4fe7) ended ``SIGNOFF FAIL grain_analyzer (not signed
off): 28 passed; failed: antenna, clocks``. It passed drc (no violation),
lvs, gatesim, equiv, rtl, slack (setup +0.128 ns at the slow corner, hold
+0.032 ns at the fast one), electrical (no slew, capacitance or fanout
pin over), power (65.19 mW) and ir (0.064%). The two failures:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Finding
   * - antenna
     - ``net20983`` on Metal2 at ``_60355_/B1``, ratio 494.65 against 200:
       a net of 690 um from ``place20985`` down to eight gates, which the
       change's two antenna rounds left as OpenROAD's own check also shows
   * - clocks
     - ``clk_cfg`` port skew 0.519 ns at the slow corner
       (``u_cfg.u_slave.hold_wdata[0]`` at 2.435 ns against a mean of
       1.916 ns, limit 0.5); clock-pin slew now passes (144 ps at most,
       limit 150; T20: 312 ps)

Own checks on T23 (sign-off's netlists and parasitics): tile row and
TopMetal2 spacing pass; flat timing misses func slow setup by 0.058 ns at
4 endpoints (window queue to the ellipse unit's input) and func and shift
fast hold by 0.004 ns at 2 endpoints; shift slow passes. The clock through
the hierarchy reaches 2.722 ns with 0.820 ns of skew (SRAM clock pins
1.902 to 2.157 ns, the top's registers 1.976 to 2.722 ns, the tiles'
2.229 to 2.584 ns; T20: 0.918 ns); ``clk_cfg`` 0.684 ns.

The flat check reads the kit's standard-cell Liberty (revision 0.1.4),
while the flow and sign-off read the platform's copy (revision 0.1.3). On
the worst flat path the data took 7.400 ns in the flat check and 7.241 ns
in a top-level session with the platform's Liberty; the flat misses come
from that difference, not from the hierarchy. The top's next change
(T24) balances ``clk_cfg``'s port registers and repairs antennas with
margin; T25 also repairs with wider timing margins.

T24: the change again on T23, with clk_cfg's port registers balanced
--------------------------------------------------------------------

T24 ran the change (commit c2f4fe7) again on T23's routed database. Before
its repair, clk_cfg's port registers got local step buffers in three
rounds (``flow/scripts/top_port_balance.tcl``, on the change's
extraction)::

    top_port_balance: clk_cfg round 0: mean 1.901 ns over 100 registers, 95 port registers 0.150 ns before and 0.531 ns after it
    top_port_balance: clk_cfg round 3: mean 2.092 ns over 100 registers, 95 port registers 0.076 ns before and 0.340 ns after it
    top_port_balance: clk round 0: mean 2.232 ns over 5966 registers, 202 port registers 0.120 ns before and 0.481 ns after it

The repair added 14 buffers for slew, capacitance and fanout and 22 hold
buffers and ended at +0.056 ns setup (slow) and +0.051 ns hold (fast);
185 new or resized cells, 276 nets routed again. The antenna repair, now
with a 20% margin, put 16 diodes on 4 nets and left none.

Sign-off (``--record``; figures in ``runs/signoff.csv``) ended
``SIGNOFF PASS grain_analyzer: 30 passed``: setup +0.125 ns at the slow
corner, hold +0.032 ns at the fast corner, port skew 0.480 ns (limit 0.5),
clock-pin slew 144 ps (limit 150), 65.24 mW, static drop 0.064%, 50,601
cells in 848,448 um2, 3.96 m of wire, no DRC violation, LVS matched.

Own checks on T24 (sign-off's netlists and parasitics):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - power ratio
     - pass: stalled 10.289 mW, full load 72.216 mW, 14.25% (limit 18%)
   * - scan shift, four-state reset
     - pass: 24 chains, longest 853 flops, every bit delivered; 8 control
       outputs known in all 364 cycles after reset
   * - tile row, TopMetal2 spacing
     - pass: tile footprint and utilization, channels 29.59 um with only
       repeaters in them; no TopMetal2 place under 5 um
   * - flat timing
     - func slow setup -0.059 ns at 4 endpoints, func and shift fast hold
       -0.004 ns at 2 endpoints: **miss** (the kit's newer Liberty, see
       T23); shift slow passes
   * - clock through the hierarchy
     - clk 2.722 ns with 0.820 ns of skew (limit 0.6): **miss**; SRAM pins
       1.902 to 2.157 ns, the top's registers 1.976 to 2.722 ns, the tiles'
       2.229 to 2.586 ns; clk_cfg 0.396 ns, now within its limit


T25: the change with wider timing margins, the hand-off candidate
----------------------------------------------------------------

T25 ran the change again on T23's routed database, as T24 did, with setup
repaired to 0.25 ns and hold to 0.1 ns of margin (T24: 0.05 and 0.05), to
cover the flat check's newer Liberty (see T23). The port balance took
``clk_cfg``'s port registers from 0.531 to 0.340 ns after their mean in
three rounds, as in T24. The repair added 14 buffers for slew, capacitance
and fanout, resized 8 cells for setup and added 53 hold buffers::

    top_eco: after slow max slack 0.257
    top_eco: after slow min slack 0.175
    top_eco: after fast min slack 0.1
    top_eco: 366 new or resized cells, 636 nets routed again

The antenna repair put 12 diodes on 7 nets and left none. A hold margin of
0.2 ns, tried as well, took in 4,901 endpoints (most of them scan inputs)
and left 4,267 new or resized cells and 1.7% more area, so that run was
stopped before routing and has no further figures.

Sign-off (``--record``; figures in ``runs/signoff.csv``) ended
``SIGNOFF PASS grain_analyzer: 30 passed``: setup +0.301 ns at the slow
corner, hold +0.030 ns at the fast corner, port skew 0.484 ns (limit 0.5),
clock-pin slew 145 ps (limit 150), 65.27 mW, static drop 0.064%, 50,777
cells in 851,376 um2, 3.96 m of wire, no DRC violation, LVS matched.

Own checks on T25 (sign-off's netlists and parasitics):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - power ratio
     - pass: stalled 10.290 mW, full load 72.258 mW, 14.24% (limit 18%)
   * - scan shift, four-state reset
     - pass: 24 chains, longest 853 flops, every bit delivered; 8 control
       outputs known in all 364 cycles after reset
   * - tile row, TopMetal2 spacing
     - pass: tile footprint and utilization, channels 29.59 um with only
       repeaters in them; no TopMetal2 place under 5 um
   * - flat timing
     - func slow setup +0.040 ns and shift slow pass; func and shift fast
       hold -0.005 ns at 2 endpoints (``u_row_buffer.rd_data[32]`` to
       ``u_feeder.bc_data[32]``, and ``u_pixel_input.wr_data[95]``):
       **miss**, with the kit's newer Liberty
   * - clock through the hierarchy
     - clk 2.724 ns with 0.822 ns of skew (limit 0.6): **miss**; SRAM pins
       1.902 to 2.157 ns, the top's registers 1.976 to 2.724 ns, the tiles'
       2.229 to 2.586 ns; clk_cfg 0.406 ns, within its limit

T25 is the hand-off candidate: it signs off as T24 does and meets flat
setup, which T24 missed by 0.059 ns. The layout picture
``runs/grain_analyzer_route.png`` is T25's.

T27 to T29: clock branches balanced by moving gates up the tree
----------------------------------------------------------------

The skew through the hierarchy on T25 (0.822 ns, limit 0.6) comes from the
branches of the tree, not from the trunk. A table of every branch
(``flow/scripts/clock_branches.tcl`` on T25's database with sign-off's
extraction) shows the tree builder hanging each of the 153 clock gates of
``clk`` on a leaf of the top's tree, seven or eight buffers below the
root, as if it were a register:

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - Branches
     - Count
     - Sinks, slow corner (ns)
     - Sinks, fast corner (ns)
   * - behind a clock gate
     - 153
     - 1.978 to 2.726
     - 0.912 to 1.349
   * - ungated registers, by unit
     - 12
     - 2.106 to 2.389
     - 0.966 to 1.202
   * - SRAM clock pins
     - 6
     - 1.903 to 2.159
     - 0.905 to 1.057
   * - tile clock pins (registers 1.00 to 1.32 ns later)
     - 4
     - 1.229 to 1.267
     - 0.524 to 0.578

The gates' inputs arrive between 1.33 and 1.98 ns, and two to four levels
follow under each gate. The late end is the feeder's pixel gates (2.545 to
2.726 ns), the pixel input's upper gate and the window queue's large
groups, whose leaf stage alone takes 0.24 to 0.30 ns.

``flow/scripts/top_branch_balance.tcl`` brings every branch (a gate that
no other gate drives, or an SRAM's clock buffer) into a window of 0.5 ns
that holds the tiles' registers. In these trials a late branch's head took
its clock from one level further up the tree. The edits are carried into
the extraction before it is read again, since OpenSTA times a new pin on an
extracted net as if it sat on the driver.

- T27: the change with the balance on T23's routed database. The change's
  own reading went from 0.821 ns (85 of 159 branches outside) to 0.499 ns
  in three rounds, with 14 gates moved up and 88 steps, and the repair
  ended with setup +0.295 ns and hold +0.100 ns. Its detailed route after
  the first antenna round stalled in one worker of the guide-tile pass
  (45 minutes at 40% on one thread, 83 violations left), and the run was
  stopped there.
- T28: the same balance also at the tree stage, on the placement
  estimate, from T23's placement. The tree stage saw only 14 branches
  outside, but on the extraction of the routed tree the branches still
  spread over 0.741 ns, and setup before the change was +0.095 ns against
  T23's +0.227 ns. The change stopped twice: the tree stage's step names
  were taken again (fixed: the change counts on from the first free name),
  and a resized capture register in front of an SRAM pin, FIRM, was left
  on a hold buffer (``u_dot_lut.loader_entry[40]`` over ``hold23749``;
  fixed: resized FIRM cells may move). With setup +0.044 ns after the
  change's repair (margin 0.25) the trial was not continued, and the tree
  stage is back to T23's.
- T29: T27's change with the kit's standard-cell Liberty (revision 0.1.4)
  in the change and the flow's displacement bound for its legalization.
  The change read 0.500 ns after 14 moves and 88 steps, setup +0.253 ns
  and hold +0.100 ns, with 1,138 new or resized cells (892 hold buffers).
  Three antenna rounds left ``net19730`` at a ratio of 484.83 (limit 200),
  the net that T23 had left too; a diode beside each of its eight gate
  inputs and a route of that net alone
  (``flow/scripts/top_eco_antennas.tcl``) cleared it.

T29 on sign-off's extraction::

    INFO clk func slow latest 2.869 ns at u_window_queue.g_tile[1].u_fifo.entry_data[460]$_DFF_P_/CLK
    FAIL clock clk at func slow: insertion 2.869 ns (limit 4.6), skew 0.781 ns (limit 0.6) over 19084 sinks
    FAIL flat timing func fast: ... hold WNS -0.234 ns TNS -38.781 ns, 377 failing endpoints
    fail hold/func/fast_1p32V_m40C: -0.15256 ns (at least 0), u_feeder.bc_col[3]$_DFF_P_/Q to u_window_queue.served[2]$_DFFE_PN0P_/SCD; 231 of 13481 endpoints miss
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_7__f_clk/X 13 (at most 8)

The moved gates came out later on the routed layout than before (the
window queue's groups up to 2.869 ns, against 2.682 ns on T25): each now
hangs as a far load on a larger net, whose new wire the change had read as
a point at the old buffer's input, and the extra loads slowed the other
sinks of those nets. The late capture registers then missed hold by up to
0.23 ns, and one tree buffer drove 13 loads (limit 8). Sign-off was
stopped before its DRC step. Moving gates up on a routed database is
therefore left out: the balance now gives early branches steps only, in a
window that ends at the latest sink (run T30).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - T25
     - T29 (change)
     - T29 (sign-off's extraction)
   * - clk skew through the hierarchy, slow
     - 0.822 ns
     - 0.500 ns
     - 0.781 ns
   * - clk skew through the hierarchy, fast
     - 0.444 ns
     -
     - 0.598 ns
   * - flat hold, fast (kit's Liberty)
     - -0.005 ns, 2 endpoints
     - +0.100 ns
     - -0.234 ns, 377 endpoints
   * - flat setup, slow (kit's Liberty)
     - +0.040 ns
     - +0.253 ns
     - -0.095 ns, 3 endpoints
   * - top cells (hold buffers)
     - 50,777 (1,537)
     -
     - 51,596 (2,214)
