Area recovery at the top
========================

Release 1.0 (clean run C2) placed 51,629 cells in 862,480 um2 at the top.
Of these, 7,146 were tie cells, 2,011 hold buffers, 5,526 repair buffers
and 2,528 antenna diodes. The runs below take the same RTL (6471645), the
same tile (B5, rebuilt in T33 with a netlist, DEF and SPEF equal to C2's
apart from their dates) and the same outline and pins, and change only how
the top's cells are put in.

Hold buffers of C2
------------------

``make -C tests/flow hold-buffers`` on C2's stage databases and sign-off
netlists and parasitics (fast corner, ``func``) splits the 2,011 hold
buffers into 1,739 chains. By stage: 1,091 from the repair after the tree,
231 from the repair after global routing and 689 from the change and its
hold stage together (C2 kept no database between the two; the hold
stage's log counts 11 of them). The largest groups::

    capture                launch           chains  cells   tree    grt  ...  both  spare  launch clock (ns)    capture clock (ns)   slack without (ns)
    u_window_queue SCD     u_window_queue      404    404    150     66  ...   188    234  1.104/1.222/1.320    1.136/1.324/1.394    -0.124/0.048/0.159
    u_window_queue D       tiles               226    229    145     84  ...     0     62  1.077/1.114/1.195    1.210/1.299/1.382    -0.166/-0.020/0.121
    u_row_buffer SRAM      u_pixel_input       131    199    116      2  ...    81      0  1.112/1.179/1.382    1.148/1.178/1.184    -0.387/-0.162/0.016
    u_dot_lut SRAM         u_cfg                70    181     47      0  ...   134      0  0.903/1.022/1.264    1.160/1.160/1.160    -0.686/-0.381/-0.067
    u_ellipse SCD          u_ellipse           162    162     34     24  ...   104    118  1.061/1.128/1.317    1.104/1.178/1.324    -0.075/0.066/0.156
    u_pixel_input D        port                109    151    151      0  ...     0      5  -                    1.153/1.430/1.443    -0.359/-0.171/0.097
    u_result_buffer SRAM   u_ellipse            65    131    118      2  ...    11      1  1.101/1.126/1.175    1.158/1.158/1.158    -0.394/-0.372/0.080
    u_pixel_input SCD      u_row_buffer         81     93     85      2  ...     6     25  1.120/1.250/1.344    1.159/1.429/1.443    -0.196/-0.019/0.284

Spread columns give least, median and most. We read four causes from the
table:

- Over-repair. 816 cells sit in chains that keep 0.03 ns of hold without
  them at sign-off. The repairs after the tree and after global routing
  work to 0.08 ns of margin on estimated parasitics, the change to 0.1 ns,
  and the change's branch steps then move the clocks that those repairs
  saw. A hold buffer is about 0.25 ns at the fast corner (median of all
  chains), so a chain that needs 0.05 ns still gets a whole cell.
- SRAM inputs. The macros' input hold time is some 0.3 to 0.4 ns at the
  fast corner, against a clock lead of 0.1 ns (``TOP_SRAM_CLOCK_LEAD``):
  511 cells in the three largest SRAM groups, none of them spare.
- The pixel input's registers. ``u_pixel_input.wr_data`` is the latest
  sink of ``clk`` (1.346 ns at the fast corner, clock check of C2), and
  the change's branch window ends there. Its port registers need 151
  cells against ``pix_tdata`` and its scan data inputs 93 more.
- The window queue against the tiles. The queue captures the tiles'
  outputs 0.185 ns (median) after the tiles' registers launch them, and
  226 chains lack 0.02 ns (median) without their cell.

Scan data inputs (``SCD``) hold 951 of the 2,011 cells and 582 of the
spare ones: the scan chains are stitched in placement order before the
tree, and the Liberty checks hold at ``SCD`` in both modes.

With the clocks of C2, chains that lack hold without their cells need at
least 1,194 cells at 0.25 ns a cell (930 chains), so the target of 1,000
hold buffers needs the clocks themselves changed, not only the repair.

T33: shared tie cells
---------------------

T33 ran commit 18b258c on C2's build from synthesis (the stamps of C2's
build had been rewritten, so the top's synthesis ran again and gave C2's
netlist), with the tile of B5 rebuilt from its global route. The only
change to the flow is ``tie_share.tcl`` after detailed placement::

    [INFO FLW-0831] tie_share: 7146 tie cells, 6213 removed, 933 left (2 on ports), 931 shared,
      fanout up to 16, longest reach between pins 30.0 um

Placement legalized every cell, and setup at placement read -1.75 ns on
ideal clocks as in C2. Global routing ended without overflow (29.5% of
the resources used, C2 29.6%). The tie count stays 933 at the tree,
routing and final stages (cell classes), so no later stage splits a tie
net. SRAM pins lie behind the macro halo. In a trial of the script on
C2's placed database, a shared tie stood up to 67 um from the SRAM pins
that it drove once legalized (C2's own ties stood up to 74 um from them);
the 30 um reach holds between the pins of one tie's loads.

The routed change then missed setup. Its own estimate read +0.152 ns
after repair, but the hold stage's extraction read -0.366 ns on the kit's
Liberty and sign-off's slack check -0.262 ns, at
``u_feeder.rd_beat[4]`` to ``u_feeder.rd_beat[2]``, where the change's
``fanout24155`` (``sg13g2_buf_1``) drives 0.216 pF at a slew of 1.37 ns.
Sign-off's other checks that were run on T33 (``--only``) passed::

    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  slack        38 of 39 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=8.1691e+05 setup_slack_ns=-0.26186 hold_slack_ns=0.082249

The cells by class on T33's final database (``make -C tests/flow
cell-classes``), against C2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Class
     - C2
     - T33
   * - ties
     - 7,146
     - 933
   * - hold buffers
     - 2,011
     - 2,022
   * - repair buffers
     - 5,526
     - 5,522
   * - diodes
     - 2,528
     - 2,508
   * - clock buffers and inverters
     - 3,023
     - 2,976
   * - total without fill
     - 51,639
     - 45,366
   * - cell area without macros (um2)
     - 862,481
     - 816,907

Repair buffers and diodes of T33 by origin (cell classes; placement,
tree, routing and final databases):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Origin
     - placement
     - tree
     - routing
     - final
   * - timing-driven placement (``place*``)
     - 4,684
     - 4,684
     - 4,683
     - 4,683
   * - port buffers and scan port buffers
     - 351
     - 351
     - 351
     - 351
   * - design repair, wire length
     - 145
     - 145
     - 257
     - 258
   * - design repair, capacitance
     - 107
     - 107
     - 107
     - 107
   * - design repair, fanout
     - 30
     - 30
     - 33
     - 48
   * - design repair, slew
     - 12
     - 12
     - 25
     - 26
   * - setup repair, rebuffering
     - 0
     - 7
     - 44
     - 44
   * - the change's ``test_mode`` tree
     - 0
     - 0
     - 0
     - 5
   * - tile edge diodes
     - 0
     - 0
     - 2,279
     - 2,279
   * - router antenna repair
     - 0
     - 0
     - 205
     - 229

Most repair buffers come from the global placer's timing-driven mode,
which keeps the buffers of its own design repair, and synthesis's buffers
are removed before it (logic falls from 32,091 cells at synthesis to
25,173). The tile edge diodes stand beside every tile input pin and every
gate that a tile output drives, because the tile's abstract carries no
antenna values (``top_tile_antennas.tcl``), so the router cannot see the
gate area behind a tile input. Neither group was changed in these runs,
and the diodes were not counted by net class.

T34 and T35: hold repaired without margin before the change
-----------------------------------------------------------

T34 took T33's placement in a second checkout (the build folder was a
copy of T33's, whose stamps the second checkout accepted: only the tree
stage ran, its settings having changed) with ``HOLD_SLACK_MARGIN`` 0 for
the repairs after the tree and after global routing, and the change's hold
repair at ``TOP_HOLD_MARGIN`` (0.03 ns) instead of 0.1 ns. The tree's
repair put in 543 hold buffers (T33: 1,085) and global routing's 91 (T33:
195). Global routing then stopped: the incremental route after the
antenna repair left 1,161 overflows over the LUT's SRAM, where no vertical
track exists::

    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Vertical congestion  srcs: net:net19952 net:_26608_
      comment: capacity:0 usage:2 overflow:2  bbox = (2520.0000, 446.4000) - (2527.2000, 453.6000)

T35 is T34 with ``top_route_repair.tcl`` routing the design again in full
when that incremental route fails (it did, and the full route ended with
no overflow, 48 and 1 diodes in its antenna rounds), and with the hold
stage repairing setup as well (T36 below). The change found 432 hold
endpoints (T33: 772). The hold stage's extraction read setup -0.298 ns
before its repair and +0.205 ns after it (5 endpoints; one buffer put in,
three cells sized up), and hold +0.030 ns at both corners (54 hold
buffers). The hold stage's script had been changed after make stamped the
change's inputs and before the stage ran, so ``make top-final`` found the
stamp out of date and ran the change again; the second pass gave the same
log lines.

Sign-off of T35's top (``signoff run signoff/grain_analyzer.toml``, in
the second checkout, so the lock check could not run)::

    SIGNOFF FAIL grain_analyzer (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
    fail cell_area_um2: 8.038e+05, recorded as 8.6248e+05 (within 1.72e+04)
    fail excepted_endpoints: 852, recorded as 846 (within 0.02)
    figures: placed_cells=44718 cell_area_um2=8.038e+05 wire_length_um=3.9001e+06 power_mw=66.29
      setup_slack_ns=0.36377 hold_slack_ns=0.053818 clock_skew_ns=0.504 port_skew_ns=0.300

The record check compares with C2's row of ``runs/signoff.csv`` and fails
because the area is the point of the change; it also counts 852 endpoints
under exceptions against C2's 846 (not looked into). The project's own
checks on T35's sign-off netlists and parasitics::

    PASS flat timing func slow: setup WNS 0.068 ns ... hold WNS 0.032 ns ...
    FAIL flat timing func fast: setup WNS 3.184 ns ... hold WNS -0.038 ns TNS -0.139 ns, 13 failing endpoints
    PASS flat timing shift slow: setup WNS 5.696 ns ... hold WNS 0.032 ns ...
    FAIL flat timing shift fast: setup WNS 8.360 ns ... hold WNS -0.038 ns TNS -0.139 ns, 13 failing endpoints
    PASS clock clk at func slow: insertion 2.738 ns (limit 4.6), skew 0.504 ns (limit 0.6) over 19084 sinks
    PASS clock clk at func fast: insertion 1.333 ns (limit 4.6), skew 0.376 ns (limit 0.6) over 19084 sinks
    PASS clock clk_cfg at func slow: insertion 2.413 ns (limit 4.6), skew 0.412 ns (limit 0.6) over 100 sinks
    PASS clock clk_cfg at func fast: insertion 1.081 ns (limit 4.6), skew 0.301 ns (limit 0.6) over 100 sinks
    PASS tile footprint ... PASS tile channels ... PASS TopMetal2 spacing ...
    PASS cell classes: every cell of 5 databases is in exactly one class; 25173 logic cells, 1145 hold buffers, 44728 cells without fill in 6_final

Flat hold misses at the fast corner by up to 0.038 ns at 13 endpoints,
where the hold stage read every register endpoint at +0.030 ns or more.
The worst is ``pix_tdata[98]`` to ``u_pixel_input.wr_data[98]``: the flat
session counts the input delay from the mean clock arrival over every
sink, the tiles' registers among them (0.988 ns), while the top's session
sees the tiles as abstracts; the capture clock of the pixel input's upper
half is the latest of the design (1.343 ns). The others are scan data
inputs in the ellipse unit (-0.014 ns) and the window queue's tile
captures (-0.012 ns), where the tile's abstract and its netlist differ.
With 0.08 and 0.1 ns of margin before the hold stage, C2 had covered
these. The scan, reset and power ratio checks and the hand-off were not
run on T35.

T36: the hold stage repairs setup
---------------------------------

T36 ran T33's change again in the project folder with the hold stage of
T35 (slew, capacitance and setup to ``TOP_SETUP_MARGIN``, 0.2 ns, before
hold). The change gave T33's log lines; the hold stage read setup -0.366
ns before its repair and +0.264 ns after it, with 5 cells sized or put in
and 10 nets routed again. Sign-off's timing checks passed (setup +0.393
ns, hold +0.082 ns). Its LVS, levels and power checks failed or fell back,
because T33 had rebuilt the tile's GDS (same netlist, new dates) and no
sign-off of the tile had judged that GDS::

    ERROR lvs          12 of 13 items passed
          error inside/moment_tile: nothing shows that this macro is clean
    FAIL  levels       fail moment_tile: no run of its own has judged this GDS
    SIGNOFF FAIL grain_analyzer (not signed off): 28 passed; failed: lvs, levels, record

T37: a larger hold margin does not reach the flat misses
--------------------------------------------------------

T37 ran the hold stage once more on T35's routed database, by hand, with
``TOP_HOLD_MARGIN=0.07`` on the command line, then the antenna stage, the
GDS, sign-off's parasitics and slack groups, the flat check and the cell
classes. The stage's extraction read 391 register endpoints under
0.07 ns at the fast corner and repaired them all (324 cells new or
resized, 647 nets routed again); sign-off's slack group passed with setup
+0.469 ns and hold +0.067 ns. The flat check still missed::

    FAIL flat timing func fast: ... hold WNS -0.039 ns TNS -0.103 ns, 7 failing endpoints
    u_pixel_input.wr_data[98]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.251    1.211   -0.039 (VIOLATED)
    u_ellipse.u_orientation.q[7]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_1)    1.090    1.074   -0.015 (VIOLATED)
    u_pixel_input.wr_data[42]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    1.118    1.113   -0.005 (VIOLATED)
    PASS cell classes: ... 1467 hold buffers, 45087 cells without fill in 6_final

The margin bought 322 hold buffers and took the window queue's misses,
but left every miss behind an input port (``pix_tdata``, and by their
groups in C2's table the ``scan_in`` ports in front of the ellipse unit's
and the pixel input's scan data inputs), because the top's session reads
those paths with more than 0.07 ns of hold. The flat session and the top's
differ in the input delay, which the constraints count from the mean clock
arrival: the flat session's mean takes in the tiles' registers. The
margin is therefore not kept (``TOP_HOLD_MARGIN`` stays 0.03 ns); the
port paths need the stage to time them as the flat check does.
