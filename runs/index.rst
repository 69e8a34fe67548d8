Runs
====

One row a run that reached a stage worth recording. WNS and TNS are setup
figures at the slow corner with 5% OCV and 0.25 ns uncertainty, from the
flow's own reports of that stage (ideal clocks, placement parasitics). Hold is
at the fast corner. Overflow and DRC count are blank until a run reaches
global and detailed routing. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P8
     - tile, SLOTS 8
     - e165242 (trial copy)
     - detailed placement
     - -0.23
     - -5.84
     -
     -
     -
     - 294,345
     - tile_slots_trial
   * - P9
     - tile, SLOTS 9
     - e165242 (trial copy)
     - detailed placement
     - -0.38
     - -9.06
     -
     -
     -
     - 316,284
     - tile_slots_trial
   * - R1
     - tile, SLOTS 12
     - first tile RTL
     - detailed placement
     - -0.24
     - -4.79
     - +0.09
     -
     -
     - 378,478
     - tile_place_timing
   * - R2
     - tile, SLOTS 9
     - e165242
     - detailed placement
     - -0.57
     - -25.70
     - +0.09
     -
     -
     - 317,747
     - tile_place_timing
   * - R3
     - tile, SLOTS 9
     - b54f024 without the port-word gates
     - detailed placement
     - +0.52
     - 0
     - +0.09
     -
     -
     - 332,719
     - tile_place_timing
   * - R4
     - tile, SLOTS 9
     - 9536657 (port words gated)
     - detailed placement
     - +0.12
     - 0
     -
     -
     -
     - 324,716
     - tile_place_timing
   * - T1
     - top
     - 6ac76da with the ellipse of 8ba57c7, tile abstract of R1
     - detailed placement
     - -0.62
     - -10.90
     -
     -
     -
     - 723,405
     - top_first_place
   * - T2
     - top
     - 9536657, tile abstract of R4
     - detailed placement
     - -0.99
     - -28.10
     -
     -
     -
     - 719,288
     - top_first_place
   * - T3
     - top
     - 5bc25bf, tile abstract of R4
     - detailed placement
     - -0.60
     - -2.02
     -
     -
     -
     - 710,254
     - top_first_place
   * - T4
     - top
     - 5bc25bf, tile abstract of R4
     - detailed placement, setup repaired
     - +0.17
     - 0.0
     -
     -
     -
     - 710,274
     - top_first_place
   * - B1
     - tile
     - 9536657 RTL
     - global route
     - +0.04
     - 0.0
     - +0.08
     - 0
     -
     - 373,725
     - tile_route
   * - B2
     - tile
     - 9536657 RTL
     - detailed route, stopped in antenna repair
     - -0.17 (global route)
     - -3.63
     - +0.08
     - 0
     - 0
     - 363,990
     - tile_route
   * - B3
     - tile
     - 9536657 RTL
     - GDS, sign-off run
     - +0.07
     - 0.0
     - +0.05
     - 0
     - 0
     - 363,996
     - tile_route
   * - B4
     - tile
     - 6471645
     - GDS, SIGNOFF PASS
     - +0.25 (sign-off)
     - 0.0
     - +0.04 (sign-off)
     - 0
     - 0
     - 366,870
     - tile_route
   * - B5
     - tile, B4's placement, tree without delay buffers
     - 6471645
     - GDS, SIGNOFF PASS
     - +0.31 (sign-off)
     - 0.0
     - +0.08 (sign-off)
     - 0
     - 0
     - 365,845
     - tile_route
   * - T6
     - top
     - 6471645, tile B4
     - global route, stopped
     - +0.04 (tree, placement parasitics)
     -
     - +0.08
     - 15,706 gcells
     -
     -
     - top_route
   * - T7
     - top
     - 6471645, tile B4
     - global route, stopped
     - +0.05 (tree, placement parasitics)
     -
     - +0.08
     - 6,148 gcells
     -
     -
     - top_route
   * - T9
     - top
     - 6471645, tile B4
     - global route, first pass
     - +0.07 (tree, placement parasitics)
     -
     - +0.08
     - 5,210 gcells
     -
     -
     - top_route
   * - T10a
     - top, band 880 + 280 east
     - 6471645, tile B4
     - global route, repair
     - +0.06 (tree, placement parasitics)
     -
     - +0.08
     - none at the end; stopped in repair (DPL-0036)
     -
     -
     - top_route
   * - T10b
     - top, T10a with pin channels blocked
     - 6471645, tile B4
     - global route
     - +0.09 (tree)
     -
     - +0.08
     - 2,892 gcells at iteration 15
     -
     -
     - top_route
   * - T10c
     - top, band 880 + 420 east
     - 6471645, tile B4
     - global route
     - +0.04 (tree)
     -
     - +0.08
     - 11,331 gcells at iteration 10
     -
     -
     - top_route
   * - T11a
     - top, T10a with northeast corner blocked
     - 6471645, tile B4
     - global route
     - -0.27 (tree)
     -
     - +0.08
     - 1,658 gcells at iteration 15
     -
     -
     - top_route
   * - T11b
     - top, T11a with row buffer gap blocked
     - 6471645, tile B4
     - global route
     - +0.03 (tree)
     -
     - +0.08
     - 127 gcells at iteration 25
     -
     -
     - top_route
   * - T12
     - top, T11b with repeater slots
     - 6471645, tile B4
     - global route
     - +0.05 (tree)
     -
     - +0.08
     - 35 gcells after 93 iterations, stopped
     -
     -
     - top_route
   * - T14a
     - top, T10a with repeater slots
     - 6471645, tile B4
     - global route and repair
     - +0.036 (global route)
     - 0
     - -0.258
     - none
     -
     - 832,879
     - top_route
   * - T14b
     - top, T14a with row buffer gap blocked
     - 6471645, tile B4
     - global route
     -
     -
     -
     - none; stopped in repair (DPL-0036)
     -
     -
     - top_route
   * - T14c
     - top, band 960 + 280 east, corner and gap blocked
     - 6471645, tile B4
     - global route and repair
     - +0.034 (global route)
     - 0
     - -0.176
     - none
     -
     - 843,810
     - top_route
   * - T15
     - top, T14c routed again, first engineering change
     - 6471645, tile B4
     - GDS and sign-off run
     - -0.510 (sign-off)
     - -8.459
     - +0.039
     - none
     - 0 (router); 2,358 (sign-off deck)
     - 845,347
     - top_route
   * - T16
     - top, T15 with slew and capacitance repair in the change
     - 6471645, tile B4
     - change and finish, partial sign-off run
     - -2.639 (sign-off)
     -
     - +0.033
     - none
     - 0 (router)
     - 848,560
     - top_route
   * - T17
     - top, fitted wire RC, SRAM registers after the row cut, tile B4
     - 6471645, tile B4
     - clock tree; global routing stopped (DPL-0036)
     - +0.14
     -
     - +0.08
     -
     -
     -
     - top_route
   * - T17n
     - top, T17's placement, tree without delay buffers
     - 6471645, tile B4
     - clock tree
     - +0.12
     -
     - +0.08
     -
     -
     - 841,080
     - top_route
   * - T17b
     - top, T17 with the tree taken off the port and slots of 8 rows
     - 6471645, tile B4
     - global routing
     - -1.88
     - -1.88
     -
     - none
     -
     - 829,912
     - top_route
   * - T18
     - top, T17b with tile B5 and the uppermost slot under the pins
     - 6471645, tile B5
     - GDS and sign-off run
     - +0.055 (sign-off)
     - 0.0
     - +0.042 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 840,321
     - top_route
   * - T20
     - top, T18 with the tile's LEF in synthesis, clock-gate moves, SRAM and clk_cfg steps
     - 6471645, tile B5
     - GDS and sign-off run (gate-level and equivalence fail)
     - -0.661 (sign-off)
     - -1.793
     -
     - none
     - 0 (router)
     -
     - top_route
   * - T21
     - top, T20 with the SRAM clocks past every gate, without the gate moves
     - 6471645, tile B5
     - global routing (crashed in the rebuffer chain removal)
     - +0.10 (tree stage)
     -
     - +0.08 (tree stage)
     -
     -
     -
     - top_route
   * - T22
     - top, T21 with clock nets split by reach and clk_cfg's local steps
     - 6471645, tile B5
     - global routing (stopped on EST-0104 after the chain removal)
     - +0.10 (tree stage)
     -
     - +0.08 (tree stage)
     -
     -
     -
     - top_route
   * - T23
     - top, T22 with the rebuffer chains removed after the tree
     - 6471645, tile B5
     - GDS and sign-off run (antenna and clocks fail)
     - +0.128 (sign-off)
     - 0.0
     - +0.032 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 847,849
     - top_route
   * - T24
     - top, T23's routed database with clk_cfg's port balance and the antenna margin in the change
     - 6471645, tile B5
     - GDS and sign-off run: SIGNOFF PASS
     - +0.125 (sign-off)
     - 0.0
     - +0.032 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 848,448
     - top_route
   * - T25
     - top, T24 with setup repaired to 0.25 ns and hold to 0.1 ns of margin in the change
     - 6471645, tile B5
     - GDS and sign-off run: SIGNOFF PASS
     - +0.301 (sign-off)
     - 0.0
     - +0.030 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 851,376
     - top_route
   * - T27
     - top, T25's change with the clock branches balanced by moving gates up, on T23
     - 6471645, tile B5
     - change, stopped in its antenna route
     - +0.295 (change)
     -
     - +0.100 (change)
     - none
     -
     -
     - top_route
   * - T28
     - top, the branch balance also at the tree stage, from T23's placement
     - 6471645, tile B5
     - change, stopped on a placement overlap
     - +0.044 (change)
     -
     - +0.100 (change)
     - 0
     - 0 (router)
     -
     - top_route
   * - T29
     - top, T27 with the kit's Liberty in the change and a diode step for the last antenna net
     - 6471645, tile B5
     - GDS; sign-off stopped before DRC: hold and fanout fail
     - -0.095 (flat, kit's Liberty)
     -
     - -0.153 (sign-off)
     - none
     - 0 (router)
     -
     - top_route
   * - T30
     - top, the change of 53d07ac without steps on ungated registers, on T23
     - 6471645, tile B5
     - GDS and sign-off run: SIGNOFF PASS
     - +0.518 (sign-off)
     - 0.0
     - +0.043 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 861,209
     - top_route
   * - T31
     - top, the change of 53d07ac on T23, ungated registers stepped too
     - 6471645, tile B5
     - GDS and sign-off run: SIGNOFF PASS (hand-off candidate before C2)
     - +0.457 (sign-off)
     - 0.0
     - +0.033 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 862,301
     - top_route
   * - T32
     - top, the hold stage of eedbc8a on T31's routed change
     - 6471645, tile B5
     - GDS and sign-off run: SIGNOFF PASS; flat timing met at every mode and corner
     - +0.454 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 862,480
     - top_route
   * - C1
     - both levels, clean run of commit 3a1520e
     - 6471645
     - GDS and sign-off of both levels: SIGNOFF PASS, figures equal to B5 and T25
     - +0.301 (sign-off)
     - 0.0
     - +0.030 (sign-off)
     - none
     - 0 (sign-off deck)
     - 851,376
     - clean_run
   * - C2
     - both levels, clean run of commit eedbc8a (release 1.0)
     - 6471645
     - GDS and sign-off of both levels: SIGNOFF PASS, release bars pass, every own check passes
     - +0.454 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 862,480
     - clean_run
   * - T33
     - top, shared tie cells (18b258c), on C2's build from synthesis, tile B5 rebuilt
     - 6471645, tile B5
     - GDS; sign-off --only: slack failed (setup -0.262 in the feeder), equivalence, structure, placement, routing, antenna, electrical passed
     - -0.262 (sign-off)
     - -0.50 (routed extraction)
     - +0.082 (sign-off)
     - 0
     - 0 (router)
     - 816,910
     - area_recovery
   * - T34
     - top, T33's placement, hold repaired without margin before the change
     - 6471645, tile B5
     - global routing stopped (GRT-0116, 1,161 overflows over the LUT's SRAM after the antenna repair)
     -
     -
     -
     - 1,161
     -
     -
     - area_recovery
   * - T35
     - top, T34 with a full route on overflow and setup in the hold stage
     - 6471645, tile B5
     - GDS and sign-off: 29 passed, record failed (C2's area); flat hold -0.038 ns at 13 fast endpoints
     - +0.364 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 803,796
     - area_recovery
   * - T36
     - top, T33's routed flow, the change again with setup in the hold stage
     - 6471645, tile B5 rebuilt
     - GDS and sign-off: timing passed; LVS, levels and record failed on the tile's rebuilt GDS
     - +0.393 (sign-off)
     - 0.0
     - +0.082 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 816,960
     - area_recovery
   * - T37
     - top, T35's routed database, the hold stage again at 0.07 ns by hand
     - 6471645, tile B5
     - GDS, sign-off parasitics and slack: passed; flat hold -0.039 ns at 7 fast endpoints behind input ports
     - +0.469 (sign-off)
     - 0.0
     - +0.067 (sign-off)
     - 0
     - 0 (router)
     - 809,275 (cell classes)
     - area_recovery
   * - C3
     - tile, the RTL repair's build on a new machine, from an empty build folder
     - 8d5cb3d (tile RTL of 6471645)
     - GDS and sign-off: SIGNOFF PASS, release bars pass; figures equal C2's
     - +0.308 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - none
     - 0 (sign-off deck)
     - 365,845
     - clean_run
   * - C3
     - top, the RTL repair (8d5cb3d) from synthesis; global routing, hold stage and antenna step run again after their fixes, last fixes step after a first sign-off
     - 8d5cb3d, tile C3
     - GDS and sign-off: SIGNOFF FAIL, 29 passed, rtl failed (576 of 6,044 registers)
     - +0.372 (sign-off)
     - 0.0
     - +0.035 (sign-off)
     - none
     - 0 (router); 0 (sign-off deck)
     - 811,356
     - clean_run
   * - C4
     - tile, C3's layout, sign-off again on the feeder change (5458619)
     - 5458619 (tile RTL of 6471645)
     - sign-off: SIGNOFF PASS, release bars pass; figures equal C3's
     - +0.308 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - none
     - 0 (sign-off deck)
     - 365,845
     - clean_run
   * - C4
     - top, from synthesis with pins from release 1.0's table; hold stage and later steps run again by hand after EST-0104, SRAM pin step after a first sign-off
     - 5458619, tile C3
     - GDS and sign-off: SIGNOFF PASS (30 checks), release bars pass; own check clk skew 0.641 ns misses
     - +0.434 (sign-off)
     - 0.0
     - +0.100 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 834,050
     - clean_run
   * - C5
     - tile, C3's layout, sign-off again after the top's
     - 5458619 (tile RTL of 6471645)
     - sign-off: SIGNOFF PASS, release bars pass; figures equal C3's
     - +0.308 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - none
     - 0 (sign-off deck)
     - 365,845
     - clean_run
   * - C5
     - top, C4's routed result with the clock skew step (5_8) run by hand, then the final stage with ``make``; a first pass left one net open and was run again after the step's fix
     - 5458619 (flow of 4de890c), tile C3
     - GDS and sign-off: SIGNOFF PASS (30 checks), release bars pass; every own check passes, clk skew 0.482 ns
     - +0.434 (sign-off)
     - 0.0
     - +0.101 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 834,081
     - clean_run
   * - C6
     - tile, from RTL, a diode beside each gate behind the inputs (room made along the rows)
     - 5458619 (tile RTL of 6471645), flow of 2e5af5b
     - GDS and sign-off: SIGNOFF PASS (28 checks), release bars pass; strict antenna deck on the tile's GDS passes
     - +0.319 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 366,229
     - clean_run
   * - C6
     - top, from synthesis on tile C6, diodes beside every SRAM input pin; change run again after GRT-0703 with the repair keeping its buffers
     - 5458619, flow of 930cd41, tile C6
     - sign-off: SIGNOFF PASS (30 checks); the strict antenna deck on the GDS fails on two nets (622.51 on Metal3 inside ``u_tile0``, 200.33 on Metal4); own checks that ran pass
     - +0.403 (sign-off)
     - 0.0
     - +0.047 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 836,732
     - clean_run
   * - C7
     - tile, C6's tree, global route and later again; the input diodes placed again after the global route's repairs
     - 5458619 (tile RTL of 6471645), flow of 878aea6
     - GDS and sign-off: SIGNOFF PASS (28 checks), release bars pass; strict antenna deck on the tile's GDS passes
     - +0.291 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 366,208
     - clean_run
   * - C7
     - top, from the floorplan on tile C7; the change's last step restores the macro-edge diodes and repairs nets within 10% of the antenna limit
     - 5458619, flow of 878aea6, tile C7
     - GDS and sign-off: SIGNOFF FAIL, 29 passed, slack failed (one endpoint); the strict antenna deck fails on two nets of the top's logic (202.54 and 200.34 on Metal3)
     - -0.046 (sign-off)
     - -0.046 (sign-off)
     - +0.074 (sign-off)
     - 0
     - 0 (router); 0 (sign-off deck)
     - 837,530
     - clean_run
   * - C8
     - tile, from an empty build folder; C7's tile cell for cell
     - 19aa594
     - GDS and sign-off by hand: SIGNOFF PASS (29 checks); strict antenna deck on the tile's GDS passes; no net over a cumulative ratio of 190 in ``check_antennas``
     - +0.291 (sign-off)
     - 0.0
     - +0.054 (sign-off)
     - 0
     - 0 (router)
     - 366,210
     - clean_run
   * - C8
     - top, from synthesis on tile C8; antennas repaired at a cumulative limit of 190, the hold stage again after the skew step, setup by sizing on the routed result, the change timed in both modes
     - ae78700, tile C8
     - GDS; strict antenna deck on the top's GDS passes; flat timing and clock tree pass; sign-off by hand: slack failed only on a stale pending row
     - +0.032 (flat)
     - 0.0
     - +0.027 (flat, fast)
     - 0
     - 0 (router)
     - see clean_run
     - clean_run

Pictures: ``moment_tile_place.png`` (R3), ``moment_tile_route.png`` (B4),
``grain_analyzer_place.png`` (T4) and ``grain_analyzer_route.png`` (C8).
