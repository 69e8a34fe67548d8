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
       asserted, each released through its own synchronizer. The ready
       outputs stay low while either domain is in reset, and an access cut
       off by a core reset ends with SLVERR.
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
