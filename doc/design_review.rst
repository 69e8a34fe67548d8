Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone. The review worked concrete cases through it and kept only faults that
it could show. A second
reading of the plan added cases 9 to 13. The table keeps each failing case,
its severity, the fix and the test or run that covers it. The bench runs are
described in the testbench document.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Twelve 2-beat windows in one dot row close 2 cycles apart, but a
       registered valid/acknowledge hand-off takes 3 cycles a window, so some
       windows are overwritten.
     - serious
     - ``win_valid`` is a one-cycle push with no acknowledge. The window queue
       takes every push, and its stall threshold counts the windows still in
       the tiles' boundary registers.
     - bench run ``adjacent_windows``
   * - 2
     - Addressing the row buffer by frame row aliases rows 256 to 263 onto
       the next frame's rows 0 to 7, and short or long rows lose their tags.
     - serious
     - A free-running ring row pointer, a 16-entry tag FIFO read with the
       data, full and empty from the pointers, and beats past 31 and rows past
       the last dropped at the input.
     - bench runs ``frames_rows`` and ``backpressure``
   * - 3
     - With the stall at edge 0 and the tiles frozen from edge 3, a parameter
       load or window push launched in between meets a frozen register and is
       lost or repeated.
     - serious
     - The loader freezes with the feeder. The tile's boundary registers run
       on the ungated clock, ``prm_valid`` and ``win_valid`` are pulses, and
       pending parameters are written by the pulse alone.
     - bench run ``stall_sweep``
   * - 4
     - A lone reset of one domain clears one toggle of the configuration
       handshake and so replays the last access or invents one.
     - serious
     - Toggles and holding registers are cleared when either reset is
       asserted, each released through its own synchronizer. The address
       readies are registers that close within three ``clk_cfg`` edges of a
       reset and stay closed until it is released, and an access cut off by
       a core reset ends with SLVERR.
     - bench runs ``resets`` and ``reset_lengths``
   * - 5
     - A frame cut short by an early ``pix_tuser``, or a window that cannot
       close, leaves the frame without ``res_tlast``.
     - serious
     - The feeder broadcasts every frame as 264 rows, with the missing rows
       cut, so every window closes. Origins are limited to beats 0 to 30 and
       rows 0 to 240, and other entries are rejected and flagged.
     - bench runs ``early_tuser`` and ``lut_rules``
   * - 6
     - Gating on the stall alone leaves about 20% of full-load power running
       while stalled.
     - serious
     - The top's units are also gated on their own activity.
     - power ratio from the workload's activity
   * - 7
     - A LUT entry written as two words can be read half updated.
     - minor
     - The lower word waits in a holding register and both halves are written
       in one SRAM write.
     - bench run ``lut_update``
   * - 8
     - The SRAM read budget left out the 5% derate.
     - minor
     - The budget is 1.1 ns, the read data is registered at the macro and
       each SRAM's clock pin is on the leaf branch of its capture registers.
     - placed and routed timing of the SRAM read paths
   * - 9
     - A tile's successive dot rows leave no gap in which to reload a slot,
       so a load before the last beat overwrites the open window and a load
       after it is too late.
     - serious
     - Each slot has a pending parameter set written by ``prm_valid`` and
       moved to the active set in the match stage after the old window's
       last beat. The entry rules keep a tile's dot rows apart.
     - bench runs ``adjacent_windows`` and ``stall_sweep``
   * - 10
     - An asynchronous assertion of one reset reaches the two toggles at
       slightly different times, and a clock edge in between sees an
       invented request.
     - serious
     - Set out in the section on configuration access and resets.
     - bench run ``reset_lengths``
   * - 11
     - A short row that ends before a window's last beat leaves the window
       open, so its record and ``res_tlast`` never come.
     - serious
     - The feeder broadcasts all 32 beats of every row, and beats that were
       not delivered are cut, so the window closes on time with its flag.
     - bench run ``frames_rows``
   * - 12
     - An early frame end has no defined set of records, and tiles cannot
       close their open windows.
     - serious
     - The remaining rows of the frame are broadcast as cut rows, so every
       accepted dot gives one record in its usual order, flagged where it
       was cut.
     - bench run ``early_tuser``
   * - 13
     - A LUT update during a frame mixes two entries in one record, because
       the ellipse unit looked up the origin and offset by dot index.
     - serious
     - The offset travels in ``prm_data`` and the origin and offset return
       with the moments on ``win_*``, so a record uses only the entry that
       its window was loaded with.
     - bench run ``lut_update``

Findings from the layout runs
-----------------------------

The layout runs showed faults that the plan did not foresee. Each is kept
here with the run that showed it and what the flow does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 28

   * - No.
     - Finding
     - Action
     - Run
   * - L1
     - The tree builder hangs each clock gate on a leaf of the top's tree,
       seven or eight buffers below the root, as if it were a register.
       The gates' inputs then arrive between 1.33 and 1.98 ns at the slow
       corner, and the gated branches end between 1.98 and 2.72 ns,
       against 2.23 to 2.59 ns for the tiles' registers.
     - The change balances every branch into a window that holds the
       tiles' registers (flow document, section The top's back end).
     - T25 (branch table), T30
   * - L2
     - The placement estimate misjudges the clock branches: at the tree
       stage it found 14 of 159 branches outside the window, and the
       extraction of the routed tree found the branches still 0.74 ns
       apart. On T23's tree the extraction found 85 outside.
     - Clock branches are balanced on the extraction, in the change.
     - T28, T29
   * - L3
     - A net edited in the change keeps the extraction's network of its
       old pins, and OpenSTA times a new pin on it as if it sat on the
       driver: a gate moved up one level read 0.3 ns earlier than the
       level's own delay, and the placement estimate of the edited nets
       read them up to 0.15 ns early.
     - The change carries its clock edits into a copy of the extraction
       before reading it again.
     - T29
   * - L4
     - The flow and sign-off read the platform's copy of the standard-cell
       Liberty (revision 0.1.3), the flat check the kit's (0.1.4), whose
       delays are some 2% longer.
     - The change repairs on the kit's Liberty, so that both readings
       meet.
     - T25, T29
   * - L5
     - The top has 7,146 tie cells, one for each tied pin (the stock
       tie repair after the floorplan), 51,863 um2 or 6% of its cell area.
     - Ties are shared after detailed placement by loads within 30 um of
       each other, 16 at most (``tie_share.tcl``): 933 tie cells, and no
       later stage splits them.
     - T25 (cell classes), T33
   * - L6
     - A resized capture register in front of an SRAM pin is FIRM, and the
       change's legalization left it on its neighbour.
     - Resized FIRM cells may move in the change.
     - T28
   * - L7
     - One net, 690 um of Metal2 from its buffer down to eight gates, kept
       an antenna ratio of 485 (limit 200) after three rounds of repair,
       because each route put the long wire on another pin.
     - A diode beside every gate input of such a net, and the net routed
       alone (``top_eco_antennas.tcl``).
     - T23, T29
   * - L8
     - The change's detailed route after an antenna round can stall in one
       worker of the guide-tile pass (run T27: 45 minutes at 40% on one
       thread, with 83 violations left) where the same pass took seconds
       in other runs.
     - Open: T27 was stopped there. T29, the same change with the kit's
       Liberty and the wider legalization, routed through its antenna
       rounds in 37 minutes.
     - T27, T29
   * - L9
     - The change repairs hold on the extraction of the routed flow, and
       the nets that it routes again, its clock steps among them, get
       wires of their own only afterwards. On run T31 the flat check read
       -0.002 ns of hold on an endpoint that the change had read at
       +0.1 ns or more.
     - A hold stage extracts the routed change again and repairs hold to
       0.03 ns on that extraction (``top_hold.tcl``): 11 delay cells,
       flat hold +0.011 ns.
     - T31, T32, C2
   * - L10
     - The content stamps held the absolute path of each settings file, so
       a build folder made in one clone counted as changed in another and
       ``make`` there rebuilt from synthesis.
     - Stamps name their inputs relative to the checkout. A build made
       from the project folder was taken over by a second checkout, which
       ran only the tree stage whose settings it had changed.
     - C2, T34
   * - L11
     - The repairs after the tree and after global routing fix hold to
       0.08 ns on estimated parasitics, the change to 0.1 ns, and the
       change's branch steps then move the clocks that they saw: 816 of
       C2's 2,011 hold buffers sit in chains that keep 0.03 ns without
       them at sign-off.
     - The tree and global routing repair hold without margin, and the
       change to ``TOP_HOLD_MARGIN``, since the hold stage repairs it on
       the routed extraction (run T35).
     - C2, T35
   * - L12
     - The incremental global route after the antenna repair left 1,161
       overflows over the LUT's SRAM, where no vertical track exists, and
       the stage stopped (GRT-0116).
     - The design is then routed again in full and its antennas repaired
       again (``top_route_repair.tcl``).
     - T34, T35
   * - L13
     - A fanout buffer that the change sized for a placement estimate
       drove 0.22 pF of routed wire in the feeder, and the routed change
       missed setup by 0.26 ns there (sign-off's slack check failed; its
       equivalence, structure, placement, routing, antenna and electrical
       checks passed).
     - The hold stage repairs slew, capacitance and setup to
       ``TOP_SETUP_MARGIN`` on its extraction as well.
     - T33, T36
   * - L14
     - The tile's abstract carries no antenna values, so a diode stands
       beside every tile input pin and every gate that a tile output
       drives: 2,279 of the top's 2,508 diodes in run T33.
     - Open: antenna gate and diffusion areas in the tile's abstract would
       let the router place diodes only where a net needs one.
     - T33
   * - L15
     - With hold repaired without margin before the hold stage, the flat
       check missed hold at the fast corner by up to 0.038 ns behind input
       ports (``pix_tdata`` to the pixel input's upper half, ``scan_in``
       to scan data inputs), where the top's session read more than
       0.07 ns: the two sessions count the input delay from different
       mean clock arrivals, the flat one taking in the tiles' registers
       (``pix_tdata[98]`` at 0.988 ns in the flat check, 1.068 ns in
       sign-off's hold report of T37, fast corner).
     - Open: a hold margin of 0.07 ns in the hold stage (run T37) left
       them as they were. The stage must time the port paths as the flat
       check does.
     - T35, T37
   * - L16
     - In the GDS of a clean build of commit 055e1b2 (the flow of run C5),
       two tile inputs broke the antenna rule, counted with a diode or
       driver only from the metal layer that joins it to the gate:
       ``u_tile3/bc_data[25]`` at 362 on Metal4 and ``u_tile3/bc_data[16]``
       at 261 on Metal3 (limit 200); that build was not repeated. The
       top's wire and the tile's wire behind the pin form one antenna whose
       gates lie inside the tile; neither level's ``check_antennas`` sees
       both halves, sign-off has no such check, and the kit's antenna deck
       counts the top's diode beside the pin although only a higher metal
       joins it. An SRAM's own wire behind an input takes up to 41% of the
       limit in the same way.
     - A diode beside each gate that a tile input drives, in the tile
       (``tile_port_antennas.tcl``), and beside each SRAM input pin at the
       top (``top_tile_antennas.tcl``), each in room made along its row
       (``diode_sites.tcl``); the strict copy of the deck is an own check
       on the top's GDS (``antenna-strict``).
     - C5, C6
   * - L17
     - The strict deck on C6's top GDS found two nets over the limit. The
       gate ``hold6495`` behind ``u_tile0/bc_data[42]`` read 622.51 on
       Metal3: the global route's hold repair had put delay cells right
       behind the tile's pins after the diodes were placed, and 68 of the
       209 gates behind the inputs had no diode within 20 um in the routed
       tile. ``loader_entry[2]``, a net of the top's own logic, read
       200.33 on Metal4, where ``check_antennas`` read 199.61, since it
       leaves out the cells' own Metal1. At the top, 29 macro-edge spots
       had no diode of their net within 40 um after the change, 15 SRAM
       inputs among them with none at all.
     - The tile's diode script runs again after the global route's repairs
       (``tile_port_antennas.tcl``), and the change's last step gives each
       macro-edge spot without its diode a new one (``top_eco_diodes.tcl``).
     - C6, C7
   * - L18
     - On C7's top the strict deck found the input of ``hold24024`` at
       202.54 and that of ``clock_structure_271`` at 200.34 on Metal3, and
       sign-off missed setup by 0.046 ns at one endpoint. ``repair_antennas
       -ratio_margin`` tightens only partial ratios, and the technology LEF
       gives the metals cumulative ones alone, so the last step's margin of
       10% repaired nothing; ``check_antennas`` reads the two gates 3.87 and
       0.69 lower than the GDS does, by their own Metal1. The hold stage
       had read +0.175 ns of setup, and no later step printed a figure.
     - The last step repairs at a cumulative limit of 190
       (``antenna_limit.tcl``). The hold stage runs again after the skew
       step, and the result is timed with the func and shift constraints at
       both corners, the stage failing on a miss (``top_eco_timing.tcl``).
       The tile repairs at the same limit after detailed routing
       (``tile_route_antennas.tcl``).
     - C7, C8
