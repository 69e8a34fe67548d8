Clean runs
==========

A clean run is ``make signoff`` in a fresh clone of the repository with an
empty build folder: both levels from RTL to GDS, the change stage included,
``signoff`` on each level, and the project's own checks.

C8: the antenna limit lowered to 190, the change's steps timed
--------------------------------------------------------------

C8 is a build from an empty folder at commits 19aa594 (tile) and 15703fc
(top's change), with ``make`` in stages from 14:24. The tile is C7's cell
for cell: ``signoff`` by hand gave SIGNOFF PASS with C7's figures (setup
+0.291 ns, hold +0.054 ns, 366,210 um2), and the strict deck passes on its
GDS. ``check_antennas`` with every metal's cumulative ratio lowered to 190
finds no net of the tile over it. The tile's hook repairs with
``-ratio_margin 10``, which on IHP's metals changes nothing.

The change's last step repaired at a cumulative limit of 190::

    top_eco_diodes: 0 antenna violations at a cumulative ratio of 190 after 1 rounds of repair

Setup, as each step read it on a fresh extraction (slow corner, kit's
Liberty):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
   * - hold stage, after, on its estimate of the new nets
     - +0.175
   * - after the hold stage, antenna and buffer steps (extracted)
     - -0.039
   * - after the SRAM-pin step
     - -0.039
   * - after the skew step (2 leaves moved, 4 steps)
     - -0.204
   * - hold stage again, after, on its estimate
     - +0.195
   * - after the diodes, extracted (``top_eco_timing.tcl``)
     - -0.106

The first timing check, at commit 15703fc, failed and stopped the stage
before the GDS::

    top_eco_timing: func slow: setup -0.106 ns (1 endpoints failing), hold 0.254 ns (0 failing), 0 slew and 0 capacitance violations

The endpoint is C7's, ``u_window_queue.order_rd[1]`` to
``u_ellipse.u_input.group[2].bits[129]``. Two causes show: the hold
stage's own figure, on the placement estimate of the nets it routes,
reads 0.2 to 0.3 ns better than the routed extraction, and the skew step
costs 0.165 ns. Commit ae78700 added a step that repairs setup on the
extraction of the diodes' result by sizing alone (``top_eco_setup.tcl``,
5_11); ``make`` then ran that step and the ones after it from the saved
5_10 result::

    top_eco_setup: before: slow setup -0.106 ns, hold 0.254 ns
    top_eco_setup: after, on the extraction: slow setup 0.115 ns, hold 0.254 ns
    top_eco_setup: _33439_ sg13g2_nor2_1 to sg13g2_nor2_2
    top_eco_setup: 0 antenna violations at a cumulative ratio of 190 after 0 rounds of repair
    top_eco_timing: func slow: setup 0.057 ns (0 endpoints failing), hold 0.253 ns (0 failing), 0 slew and 0 capacitance violations
    top_eco_timing: func fast: setup 2.826 ns (0 endpoints failing), hold 0.027 ns (0 failing), 0 slew and 0 capacitance violations
    top_eco_timing: shift slow: met (setup 12.379 ns, hold 0.253 ns)
    top_eco_timing: shift fast: met (setup 17.261 ns, hold 0.027 ns)

The top's GDS was written at 20:37. Every step's router ended with no
violation. The sizing step's own figure (+0.115 ns) and the extraction
after its routing (+0.057 ns) differ by 0.06 ns, since the resized
cell's three nets were routed again.

The strict deck on the top's GDS, with the tiles and SRAMs in it
(``antenna-strict``, 4 threads)::

    PASS antenna_strict: no gate over the limits in .../antenna_strict.lyrdb (31 rules read)

Sign-off of the top, by hand with ``--record`` and the tile's sign-off of
the same run in ``build/signoff/moment_tile``, found every check that it
had reported by 21:46 passing but slack, which failed only on its pending
item: signoff/pending still held the row of C7's miss, and nothing failed
under it, so the row was removed. Sign-off's func reports read setup
+0.218 ns at the slow corner and hold +0.055 ns at the fast corner. The run
ended at 22:09::

    PASS  drc          3 of 3 items passed, 4417 s
    SIGNOFF FAIL grain_analyzer (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

With the row gone, a run of sign-off at the same layout should pass; it
was not run. On sign-off's netlists and
parasitics::

    PASS flat timing func slow: setup WNS 0.032 ns TNS 0.000 ns, 0 failing endpoints; hold WNS 0.188 ns
    PASS flat timing func fast: setup WNS 2.856 ns TNS 0.000 ns, 0 failing endpoints; hold WNS 0.027 ns
    PASS flat timing shift slow: setup WNS 12.378 ns; hold WNS 0.188 ns
    PASS flat timing shift fast: setup WNS 17.261 ns; hold WNS 0.027 ns
    PASS clock clk at func slow: insertion 2.648 ns (limit 4.6), skew 0.464 ns (limit 0.6) over 19109 sinks
    PASS clock clk_cfg at func slow: insertion 2.213 ns (limit 4.6), skew 0.427 ns (limit 0.6) over 100 sinks

Not run on C8: ``make signoff`` as one command, the tile row, TopMetal2
spacing and cell-class checks, the scan flush, the four-state reset, the
power ratio, the hand-off views, the pin table and a ``--release`` run.
The tile's hook after detailed routing still repaired with
``-ratio_margin 10``, which changes nothing on IHP's metals, and its loop
reads the repair's return value, which a trial showed to stay true after
an empty round; on C8's tile it found nothing at the limit of 200 and
ended after no round.

C7: the diodes placed again after the repairs
---------------------------------------------

C7 is a build of the tile from its global route and of the top from its
floorplan (the tile's abstract changed), at commit 878aea6, with ``make``
of the tile's views and then of the top's ``6_final.odb``, followed by
sign-off and the own checks by hand, each in the background, from 15:04.
The tile's RTL, synthesis, placement and tree are C6's.

Tile. The global-route stage places the input diodes before routing and
again after its repairs (``tile_port_antennas.tcl``)::

    tile_port_antennas: before global routing, 209 diodes added in 2 rounds and 0 removed, the farthest 16.56 um from its gate
    tile_port_antennas: after the repairs, 70 diodes added in 3 rounds and 72 removed, the farthest 3.78 um from its gate
    tile_port_antennas: after the repairs, 2218 cells pushed along their rows to make room, by 17.28 um at most
    tile_port_antennas: after the repairs, each of the 209 gates behind 210 inputs has a diode within 20 um

(a round that adds nothing ends the count). Global routing had no
overflow, and detailed routing took 55 minutes and ended with no
violation. A query of the routed tile found every one of the 209 gates
with a diode of its input within 20 um. Sign-off, ``--record``::

    figures: ... cell_area_um2=3.6621e+05 wire_length_um=9.1002e+05 power_mw=9.7141 period_ns=8.333 setup_slack_ns=0.29132 hold_slack_ns=0.054305 ...
    SIGNOFF PASS moment_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS moment_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release, after the record)

with 17,774 cells placed (67.6% of the core), clk at 1.369 ns at the slow
corner with 0.325 ns of skew, and 0.088% of static drop. The strict deck
on the tile's GDS alone::

    PASS antenna_strict_tile: no gate over the limits in .../antenna_strict_tile.lyrdb (31 rules read)

Top. Before global routing::

    top_tile_antennas: 2475 diodes at the tile edges
    top_tile_antennas: 1816 diodes at the inputs of the six SRAMs
    top_tile_antennas: the farthest 57.89 um from its spot, 17323 cells pushed along their rows by 9.60 um at most, 20 left to legalization

Global routing had no overflow. Detailed routing took 65 minutes; its
antenna repair found 29 violations and inserted 39 diodes, and it ended
with no violation and no antenna violation. The change::

    top_eco: 1364 new or resized cells, 2361 nets routed again
    top_hold: after slow setup 0.175 hold 0.204, 0 register endpoints under 0.100 ns of hold
    top_hold: after fast setup 2.796 hold 0.100, 0 register endpoints under 0.100 ns of hold
    top_eco_antennas: 0 violations after the repair
    top_eco_sram_pins: 2 buffers for 2 pins over 0.45 ns: u_dot_lut.u_sram.u_macro/A_WEN 0.481, u_dot_lut.u_sram.u_macro/A_MEN 0.480
    top_eco_skew: after step round 2 (0 steps): clk 2.178 ns ... to 2.659 ns ..., skew 0.481 ns
    top_eco_diodes: 60 spots without a diode within 40 um, 58 diodes added, the farthest 8.53 um from its spot, 690 cells pushed by 5.28 um at most, 0 left to legalization
    top_eco_diodes: 818 nets routed again
    top_eco_diodes: repair_antennas at a margin of 10% returned 9
    top_eco_diodes: 0 spots without a diode within 40 um after the step
    top_eco_diodes: 0 antenna violations

After the margin repair ``check_antennas`` still found a violation, and
one round at a margin of 20% inserted two more diodes. The GDS was written
at 20:29.

Sign-off of the top, ``--record``, with the tile's sign-off of the same
run in ``build/signoff/moment_tile``, fails one check::

    FAIL  slack        38 of 39 items passed
            fail setup/func/slow_1p08V_125C: -0.045504 ns (at least 0), u_window_queue.order_rd[1]$_DFFE_PN0P_/Q to u_ellipse.u_input.group[2].bits[129]$_DFF_P_/D; 1 of 13534 endpoints miss, by 0.0455 ns in all
    figures: ... cell_area_um2=8.3753e+05 wire_length_um=3.9006e+06 power_mw=86.905 period_ns=8.333 setup_slack_ns=-0.045504 hold_slack_ns=0.073903 timed_endpoints=28099 exceptions=8 excepted_endpoints=824 ...
    SIGNOFF FAIL grain_analyzer (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

On that path ``_55684_`` (``sg13g2_a221oi_1``) drives 100.8 fF with a
slew of 2.0 ns and takes 1.69 ns. The hold stage of the change had read
the slow corner at +0.175 ns of setup on its own extraction; the logs of
the steps after it (SRAM pins, clock skew, macro-edge diodes) give no
setup figure. Which of them cost the path its margin was not looked into,
and no repair was run.

The strict deck on the top's GDS (``antenna-strict``, 25 minutes)::

    gate in grain_analyzer at (893.420, 616.730): first Ant.b_Metal3, worst 202.54 on Ant.b_Metal3
    gate in grain_analyzer at (893.420, 618.695): first Ant.b_Metal3, worst 202.54 on Ant.b_Metal3
    gate in grain_analyzer at (2359.565, 223.710): first Ant.b_Metal3, worst 200.34 on Ant.b_Metal3
    gate in grain_analyzer at (2359.565, 225.155): first Ant.b_Metal3, worst 200.34 on Ant.b_Metal3
    FAIL antenna_strict: 4 gates over the limits in .../antenna_strict.lyrdb

Each pair is one gate: the input of the hold delay cell ``hold24024`` on
``rd_data[100]``, and the input of the clock buffer ``clock_structure_271``
on ``clknet_leaf_79_clk``, both nets of the top's own logic. No gate behind
a tile pin or an SRAM pin is over the limit. These two nets passed
``check_antennas`` and its repair at a margin of 10%; why the GDS reads
them more than 10% above ``check_antennas`` was not looked into.

Own checks on C7: tile row, TopMetal2 spacing and cell classes pass (2,363
hold buffers). On sign-off's netlists and parasitics, flat timing fails
at the func slow corner on the same endpoint as sign-off, by more
(-0.216 ns on the kit's Liberty; hold +0.188 ns), and passes the other
three (func fast hold +0.027 ns); the clock tree passes: clk 2.646 ns of
insertion with 0.475 ns of skew over 19,109 sinks at the slow corner,
clk_cfg 2.214 ns with 0.427 ns. The scan flush, the four-state
reset, the power ratio, the hand-off views and the pin table were not run
on C7, and neither was a ``--release`` run of the top.

C6: diodes across the macro edges, the antenna rule on the GDS
--------------------------------------------------------------

A clean build of commit 055e1b2 (C5's flow) gave a GDS in which two tile
inputs broke the antenna rule, counted with a diode or driver only from
the metal layer that joins it to the gate: ``u_tile3/bc_data[25]`` at 362
on Metal4 and ``u_tile3/bc_data[16]`` at 261 on Metal3 (limit 200). That
build was not repeated here. C6 is a build of both levels from an empty
build folder at commits 2e5af5b (diodes, the strict check) and 930cd41
(the change's repair keeps its buffers), ``make`` of the top's
``6_final.odb`` with the tile first, then sign-off and the own checks by
hand, each in the background, from 02:04.

Tile. The tile's inputs drive 209 gates after the tree (173 hold delay
cells, 35 port buffers and the clock's root buffer; ``test_mode`` drives
none). The first global route, with the diodes set on their gates and
left to legalization, overflowed (171) with diodes up to 172 um from their
gates; it is not part of C6's result. With room made along the rows
(``diode_sites.tcl``, 20 um reach, 40 um push limit)::

    tile_port_antennas: 209 diodes beside the gates of 210 inputs, the farthest 16.56 um from its gate
    tile_port_antennas: 5504 cells pushed along their rows to make room, by 39.84 um at most
    tile_port_antennas: inputs that drive no gate: test_mode

Global routing had no overflow, detailed routing took 41 minutes and ended
with no violation. 177 of the 209 diodes touch their gates and all lie
within 19.6 um (bounding boxes, on a trial copy of the same step).

Sign-off of the tile, ``--record``::

    figures: ... placed_cells=17778 cell_area_um2=3.6623e+05 wire_length_um=9.1576e+05 power_mw=9.7166 setup_slack_ns=0.31944 hold_slack_ns=0.054033 ...
    SIGNOFF PASS moment_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS moment_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)

The strict antenna deck on the tile's GDS alone (``antenna-strict-tile``,
four minutes)::

    PASS antenna_strict_tile: no gate over the limits in .../antenna_strict_tile.lyrdb (31 rules read)

Top. Before global routing::

    top_tile_antennas: 2469 diodes at the tile edges
    top_tile_antennas: 1816 diodes at the inputs of 6 SRAMs
    top_tile_antennas: the farthest 50.55 um from its spot, 17295 cells pushed along their rows by 9.60 um at most, 3 left to legalization

Global routing had no overflow (worst setup -0.08 ns on the flow's
estimate), and detailed routing ended with no violation. The change's
first pass stopped in its setup repair, which had removed a buffer inside
the incremental global route (GRT-0703); with ``-skip_buffer_removal``
(commit 930cd41) the change stage ran again from the routed database:

::

    top_eco: 1449 new or resized cells, 2524 nets routed again
    top_hold: after slow setup 0.212 hold 0.200, 0 register endpoints under 0.100 ns of hold
    top_hold: after fast setup 3.080 hold 0.100, 0 register endpoints under 0.100 ns of hold
    top_eco_antennas: 0 violations after the repair
    top_eco_sram_pins: 2 buffers for 2 pins over 0.45 ns: u_dot_lut.u_sram.u_macro/A_ADDR[0] 0.541, u_dot_lut.u_sram.u_macro/A_WEN 0.465
    top_eco_skew: after step round 3 (0 steps): clk 2.178 ns ... to 2.670 ns ..., skew 0.492 ns

Sign-off of the top, ``--record``, with the tile's sign-off of the same
run in ``build/signoff/moment_tile``::

    figures: ... cell_area_um2=8.3673e+05 wire_length_um=3.9504e+06 power_mw=86.806 period_ns=8.333 setup_slack_ns=0.40273 hold_slack_ns=0.046733 timed_endpoints=28107 exceptions=8 excepted_endpoints=840 ...
    SIGNOFF PASS grain_analyzer: 30 passed; not applicable: frozen, rebuilt, faults, record

A ``--release`` run beside it failed only its record check, because it
compared with the record that the ``--record`` run was rewriting at the
same time (``excepted_endpoints: 840, recorded as 830``); every other
check passed. It was not run again.

The strict deck on the top's GDS (``antenna-strict``, 28 minutes) fails::

    gate in grain_analyzer at (76.940, 982.330): first Ant.b_Metal3, worst 622.51 on Ant.b_Metal3
    gate in grain_analyzer at (76.940, 984.295): first Ant.b_Metal3, worst 622.51 on Ant.b_Metal3
    gate in grain_analyzer at (1943.580, 380.470): first Ant.b_Metal4, worst 200.33 on Ant.b_Metal4
    gate in grain_analyzer at (1943.580, 378.600): first Ant.b_Metal4, worst 200.33 on Ant.b_Metal4
    FAIL antenna_strict: 4 gates over the limits in .../antenna_strict.lyrdb

(the ratios as the parser now prints them; the run printed them rounded
to whole numbers). The first two are the gate of ``hold6495`` inside
``u_tile0``, behind ``bc_data[42]``: the global route's hold repair had
put the delay cell at the pin after the diodes were placed, and the
tile's diode for that input stood 120 um away. In C6's routed tile 68 of
the 209 gates behind the inputs had no diode within 20 um. The other two
are the input of ``place21605`` on ``loader_entry[2]``, a net of the top's
own logic, which ``check_antennas`` read at 199.61 on Metal4. Design
review finding L17; run C7 carries the repair.

The own checks on sign-off's netlists and parasitics pass: flat timing
(func slow setup +0.034 ns, hold +0.192 ns; func fast hold +0.015 ns),
clock tree (clk at the func slow corner 2.659 ns of insertion with
0.478 ns of skew over 19,109 sinks, clk_cfg 2.335 ns with 0.471 ns), tile row, TopMetal2 spacing and cell classes. The scan
flush, the four-state reset, the power ratio, the hand-off views and the
pin table were not run on C6.

C5: the clock skew through the hierarchy met, release 1.2
---------------------------------------------------------

C5 is C4's layout with one more step of the change, run on C4's routed
result (``5_route.odb`` after the SRAM pin step): the routed result is
extracted again and the clock skew step of commits f046009 and 4de890c
(``top_eco_skew.tcl``, step 5_8) works on that extraction. The step ran by
hand with the recipe's own commands; the stamp was then brought up to date
and the final stage ran with ``make``. The tile's layout and RTL are C4's
(layout of C3); its sign-off ran again after the top's, with the same
result: SIGNOFF PASS with 28 checks, 29 with ``--release``, and the same
figures in ``runs/signoff.csv``.

The cause of C4's miss was read from sign-off's parasitics, sink by sink
(19,109 sinks of ``clk``, their latency and the cell that drives each one):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - End
     - Cause
     - Change
   * - latest, ``u_ellipse.work[23]`` to ``[26]`` at 2.795 ns; the next
       sink at 2.694 ns
     - The change's split buffer ``eco_clock_18`` stood beside the four
       registers, some 900 um from its driver, and its wire gave it
       0.36 ns of input slew. A leaf of the same gated clock
       (``clock_structure_277``, one register, 2.592 ns) stood 29 um away.
     - The four registers move to that leaf and the split buffer goes.
   * - earliest, five leaves of ``u_ellipse.u_ratio.u_terms`` at 2.154 to
       2.182 ns
     - Their gate's branch ends at 2.62 ns, so a step at the gate would
       have made a new latest sink. Smaller leaf buffers were tried in a
       timing session on sign-off's parasitics and moved them by 0.017 ns
       at most (``buf_4``), since they also unload the buffer above.
     - A ``buf_2`` step in front of each of the five leaf buffers.

Before changing the layout, the same timing session put the edits' effect
on the paths at hand: hold from the four registers +0.205 ns and into the
terms register +0.171 ns at the fast corner, setup out of the terms
register +1.581 ns at the slow corner, each with room for the 0.1 ns moved.

The first pass stopped at sign-off: ``routing`` and ``lvs`` found
``branch_step_579_net`` open, and ``parasitics`` found it without
parasitics, while the router had reported no violation. The incremental
global route had been opened after the edits, and that step's place was
already legal, so the legalization did not move it and the route never saw
its new net. Commit 4de890c opens the route before the edits and makes the
step fail on any signal net without a wire (that check lists the open net on
the first pass's database and none on C4's). The second pass ran the step
again from C4's routed result:

::

    top_eco_skew: before: clk 2.156 ns at u_ellipse.u_ratio.u_terms.q[49] to 2.797 ns at u_ellipse.work[26], skew 0.640 ns
    top_eco_skew: 4 registers of eco_clock_18_net (2.797 ns) moved to clock_structure_277_net (driver at 2.592 ns, 29 um away); eco_clock_18 removed
    top_eco_skew: after step round 1 (5 steps): clk 2.215 ns at u_ellipse.u_ratio.u_block_3.q[21] to 2.696 ns at u_window_queue.g_tile[1].u_fifo.entry_data[400], skew 0.481 ns
    top_eco_skew: 1 leaves moved, 5 steps, 8 nets routed again
    top_eco_skew: 0 antenna violations

Sign-off of the top, ``--record``::

    PASS  routing      6 of 6 items passed
    PASS  lvs          12 of 12 items passed
    PASS  parasitics   3 of 3 items passed
    figures: ... cell_area_um2=8.3408e+05 wire_length_um=3.9481e+06 power_mw=87.151 period_ns=8.333 setup_slack_ns=0.43394 hold_slack_ns=0.10061 ...
    SIGNOFF PASS grain_analyzer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS grain_analyzer: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

The project's own checks, on sign-off's netlists and parasitics of C5::

    PASS flat timing func slow: setup WNS 0.068 ns ...; hold WNS 0.193 ns ...
    PASS flat timing func fast: setup WNS 2.929 ns ...; hold WNS 0.047 ns ...
    PASS clock clk at func slow: insertion 2.694 ns (limit 4.6), skew 0.482 ns (limit 0.6) over 19109 sinks
    PASS clock clk at func fast: insertion 1.275 ns (limit 4.6), skew 0.306 ns (limit 0.6) over 19109 sinks
    PASS clock clk_cfg at func slow: insertion 2.265 ns (limit 4.6), skew 0.407 ns (limit 0.6) over 100 sinks
    PASS tile footprint, tile utilization, tile channels, TopMetal2 spacing
    PASS cell classes: ... 25215 logic cells, 2539 hold buffers, 46424 cells without fill in 6_final
    PASS scan-top: 24 chains, longest 856 flops, 1112 shift cycles, every bit delivered
    PASS scan-tile: 4 chains, longest 820 flops, 1076 shift cycles, every bit delivered
    PASS reset-top: 8 control outputs known in all 364 cycles after reset, ID 0x47524131 with OKAY, no record
    POWER RATIO PASS: stalled 12.141 mW / full load 74.102 mW = 0.1638 (limit 0.18)
    PASS hand-off agreement: views of grain_analyzer and moment_tile match the sign-off run, slacks within 5 ps of runs/signoff.csv
    PASS pin_table: .../grain_analyzer.lef agrees with flow/grain_analyzer/pins_1.0.txt, ... 363 pins, 478 pin rectangles

Shift mode gives the same figures. Every own check passes, so C5 signs off
both levels. The step's estimate on its own extraction (0.481 ns) and the
own check on sign-off's parasitics (0.482 ns) agree within 1 ps. CI
(``.ci/run`` in a clean clone with an empty HOME) passed at f046009 in
12.5 minutes, before the step's fix of commit 4de890c, and again at
62ec6a0, which holds C5's records, in 7.7 minutes. Release 1.2 is commit
62ec6a0.

C4: the rtl check mended, release 1.1
-------------------------------------

C4 rebuilt the top with ``make`` from synthesis in C3's build folder, for
the feeder change of commit 5458619 and the flow changes of commits 6986f99,
9dbf421 and dff931e. The tile's inputs are C3's, so its layout was kept, and
its sign-off ran again on the new RTL (the tile's bench is the top's):
SIGNOFF PASS with 28 checks, and 29 with ``--release``, figures equal to
C3's.

The cause of C3's ``rtl`` miss was found by trial synthesis of the top
(``make`` of the synthesis stage in a scratch folder, then ``signoff run
--only rtl`` on that netlist, five minutes a trial). The check failed as long
as the feeder's row and beat registers had an asynchronous reset, on the
sequencer's gated clock or on the plain clock, and whatever the loader and
pixel input did. It passed with the registers written without reset. Why the
reset defeats the check's pairing of registers was not found out. The
repair keeps the registers without reset and adds a one-bit register, set by
the core reset and cleared at the first issued beat, under which row and beat
read as 0, so the start cycle still issues row 0, beat 0. The top's bench
(16 items), coverage and mutants (27 of 30 and 18 of 20, the same survivors
as C3) pass on it.

The flow changes answer C3's own-check and pin misses:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Miss on C3
     - Cause read from the reports
     - Change
   * - 154 pins moved against release 1.0's table
     - The pin placer placed the top's pins afresh in every run.
     - Every signal pin is placed at its rectangle in release 1.0's pin
       table (``top_pins.tcl``, ``TOP_PIN_TABLE``).
   * - flat hold -0.044 ns at ``pix_tdata[50]``
     - The flat session counts the port budgets from another mean arrival;
       sign-off read +0.088 ns on the same path.
     - Data inputs are repaired against -0.15 ns (was -0.1 ns).
   * - flat hold -0.014 and -0.010 ns into the window queue
     - These are paths from the tiles' ``win_data`` outputs (not behind the
       reset synchronizer, as C3's record said). The tile's fast view comes
       from the flow's nominal extraction, and sign-off read them at
       +0.063 ns.
     - The hold stage repairs to 0.1 ns (was 0.03 ns).
   * - clk skew 0.628 ns (limit 0.6 ns)
     - C3's change reached 0.498 ns in a window of 0.5 ns.
     - Window 0.4 ns.
   * - two slews after sign-off
     - A clock step of ``buf_2`` and the nets to two SRAM enables.
     - The hold stage makes clock steps over 0.18 ns (slow) ``buf_4`` and
       keeps 20% of the slew limits. The last fixes step of C3 (named
       cells) leaves the flow.

Two stops on the way, each fixed in the flow:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - What happened
     - Fix
   * - hold stage of the change
     - The clock steps were swapped after the fillers were removed and the
       estimate made, and the repair stopped on inconsistent parasitics
       (EST-0104).
     - The steps are swapped first (commit 9dbf421). The stage and the
       antenna and buffer steps ran again from the change's database
       (``5_4_eco.odb``) with the recipe's own commands: setup +0.209 ns
       (slow), hold +0.100 ns (fast) on the kit's Liberty, 276 new or
       resized cells, five clock steps made ``buf_4``.
   * - sign-off
     - ``electrical`` read 0.657 ns at the LUT's ``A_REN`` (limit
       0.595 ns), behind a ``buf_4`` some 330 um away whose net had been
       routed after the hold stage timed it. Every other check passed but
       ``rtl``, which failed only on its pending row (the check itself
       passed).
     - A new last step extracts the routed result again and buffers every
       SRAM input over 0.45 ns at the slow corner at the macro's edge
       (``top_eco_sram_pins.tcl``, commit dff931e): ``A_REN`` 0.657,
       ``A_WEN`` 0.506 and ``A_ADDR[0]`` 0.485 ns, three ``buf_8``. It ran
       on a copy of the routed database and its result was taken over;
       the final stage ran from it with ``make``.

Sign-off of the top, on the layout after the SRAM pin step, ``--record``::

    PASS  electrical   19 of 19 items passed, 102 s
    PASS  slack        39 of 39 items passed, 105 s
    PASS  rtl          7 of 7 items passed, 630 s
    figures: ... cell_area_um2=8.3405e+05 wire_length_um=3.9492e+06 power_mw=87.162 period_ns=8.333 setup_slack_ns=0.43389 hold_slack_ns=0.1004 ...
    SIGNOFF PASS grain_analyzer: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS grain_analyzer: 31 passed; not applicable: frozen, rebuilt, faults   (--release)

The project's own checks, on sign-off's netlists and parasitics of C4::

    PASS flat timing func slow: setup WNS 0.068 ns ...; hold WNS 0.193 ns ...
    PASS flat timing func fast: setup WNS 2.927 ns ...; hold WNS 0.047 ns ...
    FAIL clock clk at func slow: insertion 2.795 ns (limit 4.6), skew 0.641 ns (limit 0.6) over 19109 sinks
    PASS clock clk at func fast: insertion 1.338 ns (limit 4.6), skew 0.370 ns (limit 0.6) over 19109 sinks
    PASS clock clk_cfg at func slow: insertion 2.265 ns (limit 4.6), skew 0.406 ns (limit 0.6) over 100 sinks
    PASS tile footprint, tile utilization, tile channels, TopMetal2 spacing
    PASS cell classes: ... 25215 logic cells, 2539 hold buffers, 46420 cells without fill in 6_final
    PASS scan-top: 24 chains, longest 856 flops, 1112 shift cycles, every bit delivered
    PASS reset-top: 8 control outputs known in all 364 cycles after reset, ID 0x47524131 with OKAY, no record
    POWER RATIO PASS: stalled 12.141 mW / full load 74.116 mW = 0.1638 (limit 0.18)
    PASS hand-off agreement: ... slacks within 5 ps of runs/signoff.csv
    PASS pin_table: .../grain_analyzer.lef agrees with flow/grain_analyzer/pins_1.0.txt, ... 363 pins, 478 pin rectangles

Shift mode gives the same figures. The one miss is the clock skew through
the hierarchy at the slow corner, 0.641 ns against 0.6 ns (C3 0.628 ns). Its
earliest sink, ``u_ellipse.u_ratio.u_terms.q[49]`` at 2.154 ns, sits in a
gated branch whose sinks spread over 0.43 ns by themselves, so the change's
steps in front of branch heads cannot lift it without pushing the branch's
end past the window. The latest, ``u_ellipse.work[26]`` at 2.795 ns, lies
0.13 ns past the change's own estimate (2.661 ns), the same drift as in C3.
Steps at leaf nets inside a branch, and a balance read on an extraction
after the change's routing, were not tried. The window of 0.4 ns did not
help. The hold stage's margin of 0.1 ns added hold buffers (2,539 against
1,507) and 22,600 um2 of cell area. The scan-tile own check was not rerun,
since the tile's layout is C3's. CI (``.ci/run`` in a clean clone of
a8ab247, empty HOME) passed in about 12 minutes; the later commits change
the flow's last steps, records and documents only.

C3: the repaired RTL laid out first
-----------------------------------

C3 rebuilt both levels with ``make`` on a new machine, from an empty build
folder, for the RTL repair of commit 8d5cb3d (feeder, parameter loader,
pixel input and configuration port; the tile's RTL is unchanged). The tile
ran from 23:40 to 00:31 at commit c6987ab, whose tile inputs are those of
every later commit, and its sign-off passed at 00:41. The top started from
synthesis at 00:31 on commit a658b6f. Four of its stages stopped or missed
on the way, and each fix went into the flow and the stage was run again
from its own input:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Stage
     - What happened
     - Fix
   * - global routing
     - The stage's timing repair upsized ``u_row_buffer.rd_ptr[2]``, a
       FIRM register in front of an SRAM pin, onto its FIRM neighbour
       ``u_feeder.rd_beat[1]``, and the placement check after the antenna
       repair stopped the stage (DPL-0033).
     - The SRAM registers become PLACED when the stage begins
       (``top_route_prepare.tcl``, commit f8f5d18). The stage ran again from
       the tree's database.
   * - hold stage of the change
     - The change's setup repair had strung 59 rebuffer cells (4.5 ns of
       ``buf_1``) on the paths into ``u_ellipse.u_ratio.u_block_2`` while its
       own estimate read +0.165 ns. The hold stage read -1.215 ns there and
       its setup repair reached -0.915 ns.
     - The hold stage removes rebuffer chains first (76 cells in 7 chains).
       Setup after it: +0.207 ns (slow), hold +0.030 ns (fast), on the kit's
       Liberty. The stage ran again from the change's database
       (``5_4_eco.odb``) with the recipe's own commands.
   * - antenna stage
     - After its diode, the input of a ``buf_2`` on ``net7164`` kept a
       Metal2 ratio of 243 against 200.
     - A new step makes such a buffer a ``buf_8`` (``top_eco_buffers.tcl``):
       0 violations after it.
   * - sign-off
     - Two slews over their limits: ``rd_en`` at bank 0's SRAM enables
       (0.625 ns against 0.595 ns, slow) and a clock step's seven product
       registers (153.5 ps against 150 ps, typical).
     - ``top_eco_fixes.tcl``, the last step on the routed database: a
       ``buf_8`` takes the two enables and the step becomes a ``buf_4``.

Sign-off of the tile, on the build of C3::

    SIGNOFF PASS moment_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS moment_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults   (--release)

Its layout figures equal C2's (setup +0.308 ns, hold +0.076 ns, cell area
365,845 um2); only the bench figures changed, with the top's bench.

Sign-off of the top, on the layout after the last fixes, ``--record``::

    FAIL  rtl          4 of 6 items passed, 969 s
            fail registers: 576 of 6044 registers' next states differ from the RTL: u_feeder.active, u_feeder.read_buffered, ...
            fail macros: 44 of 2664 macro inputs differ from the RTL: u_row_buffer.g_bank[3].u_sram.u_macro/B_ADDR[5], ...
    PASS  drc          3 of 3 items passed, 2413 s
    figures: ... cell_area_um2=8.1136e+05 wire_length_um=3.9687e+06 power_mw=85.436 period_ns=8.333 setup_slack_ns=0.37193 hold_slack_ns=0.034696 ...
    SIGNOFF FAIL grain_analyzer (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, faults, record

The first sign-off of the layout before the last fixes had read the two
slews (``electrical`` and ``clocks``) and passed slack, placement,
routing, antennas, crossings, gate-level runs and LVS; the second one,
above, passed them all. Sign-off's power over the bench's workload run
is 85.44 mW, of which 65.23 mW in the macros, against 66.48 mW for C2;
the workload run now holds eight frames, and the cause of the rise was not
looked into.

The ``rtl`` check compares the final netlist with the RTL register by
register. It read 576 of 6,044 registers and 44 SRAM inputs as different
or unproved: the feeder's sequencer and read stage, the loader's new frame
bounds, ``pix_tready`` and what they feed. 49 registers of the RTL, among
them the feeder's beat counter (``rd_beat``) and ``prm_valid``, found no
partner in the netlist. Two trials narrow it down. C2's RTL (commit
eedbc8a), synthesized by the same flow from the same tile views, passes the
same check (7 of 7 items), and the repaired RTL fails it on its own
synthesized netlist exactly as on the layout, so the repair's logic or its
synthesis is the cause, not the layout. Moving the feeder's reset row and
beat registers from the sequencer's gated clock to the plain clock, a
trial that was not kept, changed nothing. The bench's 12 runs pass on the
synthesized and final netlists from three random starts and from all ones
(``gatesim``), and ``equiv`` proves the final netlist against the
synthesized one. The cause is not yet found, so the top is not signed off.

The project's own checks, on sign-off's netlists and parasitics of C3::

    PASS flat timing func slow: setup WNS 0.068 ns TNS 0.000 ns, 0 failing endpoints; hold WNS 0.050 ns ...
    FAIL flat timing func fast: setup WNS 3.054 ns ...; hold WNS -0.044 ns TNS -0.068 ns, 4 failing endpoints ...
    PASS flat timing shift slow: setup WNS 11.985 ns ...; hold WNS 0.050 ns ...
    FAIL flat timing shift fast: setup WNS 17.194 ns ...; hold WNS -0.044 ns TNS -0.068 ns, 4 failing endpoints ...
    FAIL clock clk at func slow: insertion 2.852 ns (limit 4.6), skew 0.628 ns (limit 0.6) over 19108 sinks
    PASS clock clk at func fast: insertion 1.405 ns (limit 4.6), skew 0.437 ns (limit 0.6) over 19108 sinks
    PASS clock clk_cfg at func slow: insertion 2.659 ns (limit 4.6), skew 0.484 ns (limit 0.6) over 100 sinks
    PASS clock clk_cfg at func fast: insertion 1.126 ns (limit 4.6), skew 0.276 ns (limit 0.6) over 100 sinks
    PASS tile footprint: 4 instances of 596.33 x 946.06 um in the top, tile database 596.33 x 946.06 um
    PASS tile channels 29.59 to 29.59 um (limit 30 um), 0 cells other than repeaters in them
    PASS TopMetal2 spacing: 0 places under 5.0 um beside a line wider than 5 um over more than 50 um, closest 10.00 um
    PASS scan-tile: 4 chains, longest 820 flops, 1076 shift cycles, every bit delivered
    PASS scan-top: 24 chains, longest 856 flops, 1112 shift cycles, every bit delivered
    PASS reset-top: 8 control outputs known in all 364 cycles after reset, ID 0x47524131 with OKAY, no record
    POWER RATIO PASS: stalled 10.577 mW / full load 72.371 mW = 0.1461 (limit 0.18)
    PASS hand-off agreement: views of grain_analyzer and moment_tile match the sign-off run, slacks within 5 ps of runs/signoff.csv
    FAIL pin_table: 154 differences between .../handoff/grain_analyzer/grain_analyzer.lef and flow/grain_analyzer/pins_1.0.txt

The fast-corner hold misses are ``pix_tdata[50]`` to
``u_pixel_input.wr_data[50]`` (-0.044 ns), whose input delay the flat
session counts from a tile register's clock at 1.007 ns (design review,
finding L15), and three window-queue registers behind the core reset
synchronizer (-0.014 to 0.000 ns). The flow's input delays 0.1 ns below
the budget did not reach the first. The cell classes check first failed on
the last fixes step's buffer, which no class named; with the class added
it passes: 914 ties, 1,507 hold buffers, 2,540 diodes and 45,298 cells
without fill in ``6_final``.

C2: commit eedbc8a, the closing run
-----------------------------------

C2 ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a clone of the
repository beside the project folder, with an empty build folder, from
02:26 to 07:17 (4 h 50 min). The clone was made at commit f1c25b8, whose
hold stage stopped with EST-0104 in its trial on run T31 (run T32), and
was moved to eedbc8a at 02:30, while the tile was in synthesis; eedbc8a
changes only ``flow/scripts/top_hold.tcl``, which the top reads 3 hours
later, so every file that the run read is eedbc8a's. Other layout and
sign-off runs shared the machine for most of the time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Notes
   * - tile, synthesis to GDS
     - 64 min
     - detailed routing 53 min of it
   * - top, synthesis to placement
     - 13 min
     -
   * - top, tree
     - 12 min
     -
   * - top, global routing
     - 12 min
     -
   * - top, detailed routing
     - 43 min
     - 8 threads
   * - top, the change
     - 29 min
     - extraction, branch steps, repair, routing of the changed nets, two antenna rounds
   * - top, hold stage, antenna stage and GDS
     - 15 min
     - the hold stage 10 min of it
   * - sign-off of both levels, own checks, hand-off views
     - 103 min
     - the extra rules of the kit's deck took 42 min of the top's sign-off

Sign-off::

    SIGNOFF PASS moment_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS grain_analyzer: 30 passed; not applicable: frozen, rebuilt, faults, record

The lock check passed at both levels, since the clone stood beside the
project folder. With ``--record`` both runs wrote their figures to
``runs/signoff.csv``. The top's layout is T32's, cell for cell: the
change's and the hold stage's log lines equal those of T31 and T32, and
every sign-off figure of the top equals T32's. The tile's equal B5's
except the mutant score, 90.0% against 86.7%, since the tile's own bench
joined its sign-off after B5.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B5 / T31
     - C2
     - Change
   * - tile setup, slow (ns)
     - +0.308
     - +0.308
     - none
   * - tile hold, fast (ns)
     - +0.076
     - +0.076
     - none
   * - tile mutant score
     - 86.7%
     - 90.0%
     - the tile's own bench
   * - top setup, slow (ns)
     - +0.457
     - +0.454
     - hold stage
   * - top hold, fast (ns)
     - +0.033
     - +0.047
     - hold stage
   * - flat hold, fast, kit's Liberty (ns)
     - -0.002, 1 endpoint
     - +0.011
     - hold stage
   * - flat setup and hold, slow (ns)
     - +0.068 / +0.068
     - +0.068 / +0.076
     -
   * - clk skew through the hierarchy, slow / fast (ns)
     - 0.507 / 0.392
     - 0.506 / 0.391
     -
   * - clk_cfg skew, slow / fast (ns)
     - 0.409 / 0.288
     - 0.409 / 0.281
     -
   * - top power (mW)
     - 66.48
     - 66.48
     -
   * - top cells placed (sign-off)
     - 51,618
     - 51,629
     - 11 hold delay cells
   * - top cell area (um2)
     - 862,301
     - 862,480
     -

The project's own checks, on sign-off's netlists and parasitics of C2::

    PASS flat timing func slow: setup WNS 0.068 ns TNS 0.000 ns, 0 failing endpoints; hold WNS 0.076 ns ...
    PASS flat timing func fast: setup WNS 3.163 ns ... hold WNS 0.011 ns ...
    PASS flat timing shift slow: setup WNS 6.067 ns ... hold WNS 0.076 ns ...
    PASS flat timing shift fast: setup WNS 8.487 ns ... hold WNS 0.011 ns ...
    PASS clock clk at func slow: insertion 2.723 ns (limit 4.6), skew 0.506 ns (limit 0.6) over 19084 sinks
    PASS clock clk at func fast: insertion 1.346 ns (limit 4.6), skew 0.391 ns (limit 0.6) over 19084 sinks
    PASS clock clk_cfg at func slow: insertion 2.432 ns (limit 4.6), skew 0.409 ns (limit 0.6) over 100 sinks
    PASS clock clk_cfg at func fast: insertion 1.092 ns (limit 4.6), skew 0.281 ns (limit 0.6) over 100 sinks
    PASS tile footprint: 4 instances of 596.33 x 946.06 um in the top, tile database 596.33 x 946.06 um
    PASS tile channels 29.59 to 29.59 um (limit 30 um), 0 cells other than repeaters in them
    PASS TopMetal2 spacing: 0 places under 5.0 um beside a line wider than 5 um over more than 50 um, closest 10.00 um
    PASS scan-tile: 4 chains, longest 820 flops, 1076 shift cycles, every bit delivered
    PASS scan-top: 24 chains, longest 853 flops, 1109 shift cycles, every bit delivered
    PASS reset-top: 8 control outputs known in all 364 cycles after reset, ID 0x47524131 with OKAY, no record
    POWER RATIO PASS: stalled 11.454 mW / full load 73.508 mW = 0.1558 (limit 0.18)

Shift mode gives the same clock figures as func. The top's cells by class
and stage (``make -C tests/flow cell-classes``), without taps and fill:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Class
     - synthesis
     - placement
     - tree
     - routing
     - final
   * - logic
     - 32,091
     - 25,173
     - 25,173
     - 25,173
     - 25,173
   * - flops
     - 6,066
     - 6,066
     - 6,066
     - 6,066
     - 6,066
   * - clock gates
     - 156
     - 156
     - 156
     - 156
     - 156
   * - clock buffers and inverters
     - 0
     - 0
     - 2,543
     - 2,543
     - 3,023
   * - hold buffers
     - 0
     - 0
     - 1,091
     - 1,322
     - 2,011
   * - repair buffers
     - 0
     - 5,329
     - 5,337
     - 5,506
     - 5,526
   * - diodes
     - 0
     - 0
     - 0
     - 2,491
     - 2,528
   * - ties
     - 2
     - 7,146
     - 7,146
     - 7,146
     - 7,146
   * - macros
     - 10
     - 10
     - 10
     - 10
     - 10
   * - total
     - 38,325
     - 43,880
     - 47,522
     - 50,413
     - 51,639

The change adds 480 clock cells (351 branch steps, 91 port register
steps, 38 spread leaves) and 689 hold buffers, 668 of the final 2,011 in
front of the window queue; the hold stage adds 11 of them. Nothing was
removed: the branch steps delay early capture registers, so the window
queue's hold buffers rose (533 on T25), and the 7,146 tie cells, one for
each tied pin, remain (design review, finding L5).

Release bars. ``signoff run signoff/NAME.toml --release`` ran on C2's
build, each level with its own output folder, while C2's own sign-off of
the top ran::

    SIGNOFF PASS moment_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS grain_analyzer: 31 passed; not applicable: frozen, rebuilt, faults

At a release the tool leaves out the kit's extra deck rules for designs of
over 10,000 cells, as its note says; C2's own sign-off ran them at both
levels. Commit eedbc8a is release 1.0.

The make target ended with status 0. Its last steps wrote the hand-off
views to ``build/handoff`` and held them to the run::

    INFO grain_analyzer ports: LEF, Liberty slow, Liberty typ, Liberty fast, netlist agree on 34 ports, 361 bits
    INFO moment_tile ports: LEF, Liberty slow, Liberty typ, Liberty fast, netlist agree on 24 ports, 391 bits
    PASS hand-off agreement: views of grain_analyzer and moment_tile match the sign-off run, slacks within 5 ps of runs/signoff.csv

``make handoff-record TOP_RUN=C2 TILE_RUN=C2`` then wrote
``runs/handoff.rst`` in the same checkout. The one tracked file that it
lists as changed is ``runs/signoff.csv``, which sign-off's ``--record``
wrote during the run and which is committed with this record.

C1: commit 3a1520e, the flow of runs B5 and T25
-----------------------------------------------

C1 ran ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` in a clone of commit
3a1520e, from 20:39 to 00:32 (3 h 53 min), on a machine shared with three
other layout runs. The clone stood outside the project folder, so the lock
check had no locked copies to compare and was not applicable; CI runs it
in the project checkout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Wall time
     - Notes
   * - tile, synthesis to GDS
     - 59 min
     - detailed routing 50 min of it
   * - top, synthesis to placement
     - 12 min
     -
   * - top, tree
     - 9 min
     -
   * - top, global routing
     - 9 min
     -
   * - top, detailed routing
     - 38 min
     - 8 threads
   * - top, the change and GDS
     - 22 min
     - extraction, repair, routing of the changed nets, antenna rounds
   * - tile views, top views, sign-off of both levels and own checks
     - 83 min
     - the hand-off rule of that commit

Sign-off::

    SIGNOFF PASS moment_tile: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS grain_analyzer: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

With ``--record``, both sign-off runs wrote their figures to
``runs/signoff.csv``, and the file came out unchanged: every figure of the
clean run equals the committed one of B5 and T25.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - B5 / T25
     - C1
     - Change
   * - tile setup, slow (ns)
     - +0.307741
     - +0.307741
     - none
   * - tile hold, fast (ns)
     - +0.075574
     - +0.075574
     - none
   * - top setup, slow (ns)
     - +0.30134
     - +0.30134
     - none
   * - top hold, fast (ns)
     - +0.03025
     - +0.03025
     - none
   * - top power (mW)
     - 65.2704
     - 65.2704
     - none
   * - top cell area (um2)
     - 851,376
     - 851,376
     - none
   * - top wire (um)
     - 3,962,210
     - 3,962,210
     - none

The own checks gave T25's results again: power ratio 14.24%, scan shift
through the tile's 4 and the top's 24 chains, four-state reset, tile row
and TopMetal2 spacing pass; flat hold at the fast corner misses by
0.005 ns at 2 endpoints, and the clock skew through the hierarchy is
0.822 ns at the slow corner (limit 0.6). The make target therefore ended
with status 2.

C1 shows that the committed flow rebuilds both levels from an empty build
folder to the same layout and figures at fixed thread counts. It is not
the closing run: the change of commit 53d07ac (clock branches, the kit's
Liberty in the change) came after it.
