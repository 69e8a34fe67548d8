Tile clock tree and routing
===========================

Runs B1 to B4 took the placed tile through the clock tree, global and
detailed routing, filler, extraction and GDS at 4 threads, OR_SEED 42. The
clock tree uses clusters of 8 sinks, the kit's fanout limit, and after the
tree the project's SDC is read again, so that the port budgets count from
the registers' mean clock arrival, before setup and hold are repaired with
margins of 0.05 and 0.08 ns.

Tree trials
-----------

The first tree (B1, a root buffer every 100 um) put the registers' clock
at 1.63 to 1.90 ns at the slow corner, over the 1.5 ns that the plan gives
the tile. The flow's ``report_clock_skew`` read 1.25 ns, because it counts
the clock gates' own pins, which sit 0.8 ns ahead of their registers. Only
the root buffer distance was changed in the trials, each from the same
placed database:

.. list-table::
   :header-rows: 1

   * - Root buffer distance
     - Register clock arrival (ns)
     - Spread (ns)
   * - 100 um
     - 1.634 to 1.895
     - 0.26
   * - 200 um
     - 1.559 to 1.757
     - 0.20
   * - 300 um
     - 1.385 to 1.680
     - 0.30
   * - 400 um
     - 1.416 to 1.658
     - 0.24

The largest clock-pin slew at the typical corner was 0.100 ns in every
trial. We kept 400 um.

B2 and B3
---------

B2 reached global routing with no overflow at -0.17 ns, on a recovery path
from ``rst_n`` through an eight-level reset buffer tree, and detailed routing
ended clean after 16 minutes. The router's own antenna repair then stopped::

    [INFO DPL-0035]  ANTENNA_21
    [ERROR DPL-0036] Detailed placement failed.

Decoupling cells had been placed in every free site before detailed
routing, so no diode could be placed. The decoupling step was removed, and
the filler cells after routing are plain fillers. B3 then routed clean,
with one diode from the router's repair::

    finish report_worst_slack
    worst slack max 0.07

The first sign-off run on B3 passed setup (+0.225 ns), hold (+0.055 ns),
routing, antenna, LVS, DRC, IR, grid and the clock checks. It found three
faults:

- Seven roots of gated branches drove 16 pins against the kit's limit of 8.
  A step after the tree now splits every clock net over 8 loads.
- The tile's ``test_mode`` port is read by nothing, which is expected,
  because the tile's reset arrives bypassed from the top. It is listed with
  its reason.
- The gate-level run of the top's bench with this tile's netlist, from
  random initial values, failed in two seeds of three. A reset that is low
  from time 0 gives no falling edge, and a register behind a clock gate that
  is closed in reset kept its random value. The gates in front of reset
  registers now open in reset, and the bench lowers both resets 1 ps after
  time 0.

B4
--

B4 built the tile from the fixed RTL (commit 6471645) with the fanout step
after the tree, which added 16 buffers. Global routing had no overflow at
+0.07 ns setup and +0.026 ns hold. Detailed routing ended with no
violation, and the router's antenna repair added two diodes. The flow's own
final report read +0.52 ns setup and +0.035 ns hold. A second build from
the same inputs, made because a stamp's list of inputs had changed, gave
the same database figures.

``signoff run signoff/moment_tile.toml --record`` on B4 ended::

    SIGNOFF PASS moment_tile: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, B4)
     - Value
   * - Setup slack, func, slow
     - +0.248 ns
   * - Hold slack, func, fast
     - +0.041 ns
   * - Clock latency, slow
     - 1.436 ns
   * - Clock skew
     - 0.199 ns
   * - Clock-pin slew, typical
     - 62 ps
   * - Placed cells, cell area
     - 17,537, 366,870 um2 (67.7%)
   * - Die
     - 596.3 x 946.1 um
   * - Wire length, vias
     - 924,335 um, 126,664
   * - Router violations, DRC
     - 0, 0
   * - Power (workload, typical)
     - 9.17 mW
   * - IR drop
     - 0.079%
   * - Lines, branches covered
     - 100%, 100%

The mean register clock arrival of B4 at the slow corner, from the flow's
own parasitics, is 1.467 ns with a spread of 0.217 ns; the top taps each
tile by this figure. The routed picture is ``moment_tile_route.png``.

The figure of 1.467 ns was read with the tile's own constraints, whose
buf_2 driver on the clock port slows the edge into the tree. Read without
that driver, as the top drives the tile from a strong tap, B4's mean is
1.175 ns.

B5: the tree without delay buffers
----------------------------------

The tree builder's latency balancing (CTS-0033, "inserted 47 delay
buffers") had put 47 sg13g2_buf_16 above the clock gates, and those run
while the tile is stalled. B5 rebuilt the tile from B4's placement with
``clock_tree_synthesis -no_insertion_delay`` and the project's step buffers
for the registers that the tree then leaves early
(``flow/scripts/clock_balance.tcl``)::

    clock_balance: clk median 1.430 ns over 3277 registers; 139 registers on 39 nets earlier than 1.280 ns
    clock_balance: clk after 107 step buffers: 1.263 to 1.650 ns, median 1.434 ns

A first trial on B4's placement with a bound of 0.1 ns took in 898
registers on 169 nets and 233 step buffers, about as much switched
capacitance as the delay buffers, so the bound is 0.15 ns. Detailed
routing took 31 minutes (B4: 18) and ended clean, without antenna
violations. The mean register arrival for the top, read without the port
driver, is 1.100 ns.

``signoff run signoff/moment_tile.toml --record`` on B5 ended::

    SIGNOFF PASS moment_tile: 27 passed; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - B4
     - B5
   * - Setup slack, func, slow
     - +0.248 ns
     - +0.308 ns
   * - Hold slack, func, fast
     - +0.041 ns
     - +0.076 ns
   * - Clock latency, slow
     - 1.436 ns
     - 1.348 ns
   * - Clock skew
     - 0.199 ns
     - 0.317 ns
   * - Clock-pin slew, typical
     - 62 ps
     - 112 ps
   * - Placed cells, cell area
     - 17,537, 366,870 um2
     - 17,627, 365,845 um2
   * - Wire length, vias
     - 924,335 um, 126,664
     - 916,095 um, 126,451
   * - Router violations, DRC
     - 0, 0
     - 0, 0
   * - Power (workload, typical)
     - 9.17 mW
     - 8.05 mW (clock 2.86 mW)
   * - IR drop
     - 0.079%
     - 0.081%

The skew rose by 0.12 ns and the clock-pin slew by 50 ps, both inside
their limits; the workload power fell by 1.11 mW (12%).
