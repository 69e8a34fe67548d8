# Grain analyzer

A tracheid-scatter grain-angle analyzer for the vision SoC of a sawmill
board-scanner head, as a hard macro in IHP SG13G2 at 120 MHz. Camera frames of
up to 512 x 264 8-bit pixels arrive on a 128-bit AXI4-Stream, one beat a cycle.
For every laser dot of the frame the block returns a 64-bit record with the
centroid, orientation, elongation and calibrated grain angle of the dot's
scatter spot, and a knot flag, on a 64-bit AXI4-Stream. Configuration and the
dot LUT are on AXI4-Lite.

The design has two levels: the top `grain_analyzer`, with the stream path, six
SRAMs and the shared ellipse unit, and four copies of the hardened tile
`moment_tile`, which accumulates the raw moments of its dot rows' windows.

![Top level after routing, run C7](runs/grain_analyzer_route.png)

Run C5, on which release 1.2 is named, passed `signoff` at both levels
and every own check of its day, but a clean build of its commit 055e1b2
gave a GDS in which two tile inputs break the kit's antenna rule when a
diode or driver counts only from the metal layer that joins it to the gate
(362 and 261 against 200; `signoff` has no such check). The flow now
puts a diode beside each gate behind the tile's inputs, placed before the
global route and again after its repairs, and beside each tile pin, each
gate that a tile output drives and each SRAM input pin at the top, where
the change's last step restores any that the repairs left bare and
repairs every net over a cumulative ratio of 190. The rule is checked on the GDS
with a strict copy of the kit's deck (`make -C tests/flow antenna-strict`;
Hierarchy and layout checks, section Antenna rule on the GDS).

The design is not signed off: no `make signoff` has yet run from an
empty build folder at one commit with every check passing. Run C8 is the
latest build, from an empty folder, with the tile at commit 19aa594 and
the top's change at ae78700 (its last step, setup on the routed result,
joined while the run stood at the change's timing check, and `make` ran
it and the steps after it from the saved result before it). Its tile is
C7's cell for cell and signs off. On its top the strict deck passes with
the tiles in the GDS, the change's own timing check is met in both modes
at both corners, and flat timing passes (func slow setup +0.032 ns,
func fast hold +0.027 ns). Its sign-off of the top, run by hand, passed 29
checks, DRC and LVS among them, and gave SIGNOFF FAIL only because its
slack check failed on a stale pending row, every timing item passing (`runs/clean_run.rst`). The scan flush, the four-state reset, the
power ratio, the hand-off views, the pin table and a `--release` run
were not run on C8. The tile's repair after detailed routing changed to
the top's limit of 190 after C8 (commit bbcc0a8) and is not yet laid out.
The last layout before it is run C7, at commit
878aea6. Every figure below is C5's unless the table names C6, C7, C8 or
another source.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars pass | C7 |
| Top sign-off | SIGNOFF PASS | C8 (by hand): SIGNOFF FAIL, 29 passed, DRC and LVS among them; slack failed only on a stale pending row, its timing items passing. C7: SIGNOFF FAIL, slack (0.046 ns short); C5 and C6: SIGNOFF PASS, 30 checks | C8, C7, C6, C5 |
| Core clock, tile, slow corner | 8.333 ns | setup +0.291 ns (slow), hold +0.054 ns (fast) (sign-off, extracted) | C7 |
| Core clock, top, slow corner | 8.333 ns | C8: setup +0.218 ns (slow), hold +0.055 ns (fast) (sign-off's func reports, extracted); C5: setup +0.434 ns, hold +0.101 ns | C8, C5 |
| Flat timing across the hierarchy | met | C8: func slow setup +0.032 ns, hold +0.188 ns; func fast hold +0.027 ns; shift passes (own check, the kit's Liberty); C7 missed by 0.216 ns | C8, C7 |
| Frame time (first beat to last record) | 8,704 cycles | 8,524 cycles on the workload by the bench's `frame_cycles`, which counts one end (8,525 with both ends); 8,599 in the worst first frame of the bench (`first_frames`) | bench, C5 |
| Records exact under random backpressure | all | all 12 bench runs pass, also on both netlists from random initial values | bench, C4 |
| Line and branch coverage | 90% | 99.8% lines, 98.7% branches (top); 100% and 100% (tile) | coverage, C4 |
| Tile clock insertion | about 1.5 ns | 1.37 ns, skew 0.33 ns (sign-off) | C7 |
| Clock insertion and skew through the hierarchy | 4.6 ns, 0.6 ns | clk 2.694 ns with 0.482 ns of skew over 19,109 sinks at the slow corner, 1.275 ns with 0.306 ns at the fast corner (func and shift); clk_cfg 0.407 and 0.255 ns (own check, sign-off parasitics); C4 missed with 0.641 ns | C5 |
| Tile cells as placed | about 16,000 | 17,774 routed, 67.6% of the core | C7 |
| Top cells of its own | about 18,000 | 38,243 synthesized, 46,424 without fill in 834,081 um2 (the tiles are macros; 2,539 of them are hold buffers) | C5 |
| Top outline | about 3:2 | 2,774.4 x 1,931.6 um (1.44:1), fixed, pins as in release 1.0 | C5 |
| Stalled to full-load power | 18% | 16.38% (stalled 12.14 mW, full load 74.10 mW) | C5 |
| Static IR drop | 1.5% a level | tile 0.088% (C7), top 0.063% (sign-off) | C5 |
| DRC and LVS | clean | no deck violation and LVS match at both levels (sign-off) | C5 |
| Antenna rule on the GDS, a diode counted from the metal that joins it | ratio 200 | tile alone: no gate over the limit (own check `antenna-strict-tile`); top: missed, 202.54 on `rd_data[100]` and 200.34 on `clknet_leaf_79_clk`, both Metal3 (own check `antenna-strict`); C6's top: 622.51 on Metal3 inside `u_tile0` | C7 |

The figures are those of run C5's layout. Release 1.0 (commit eedbc8a,
run C2) was signed off at both levels with the RTL before the repair.

## RTL freeze

The RTL is frozen at commit 6471645. The runs of the first full pass called
for two changes, both in that commit and the one before: the result
stream's `res_tlast` is reset (the four-state reset simulation found it
unknown), and every clock gate in front of reset registers opens in reset
(the sign-off gate-level run from random initial values failed without it).
Later RTL changes need a reason from a report, a review or a failing test.
Commit 8d5cb3d changed the feeder, the parameter loader, the pixel input
and the configuration port for three faults at the top's ports, each with
a test in the top-level testbench that fails without the change: records
of the first frame after a core reset for a window that opens in row 0 of
a later dot row, a lost broadcast cycle between frames, and address readies
that followed `rst_n` between `clk_cfg` edges. The tile's RTL is as frozen.
The outlines are fixed: the tile 596.325 x 946.06 um (58% of the scan netlist at RTL freeze), the top 2,774.4 x 1,931.58 um (Floorplan and clocking, sections Outline and Tile outline).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs and clock gates behind `sram_*` and `clock_gate` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the integer ellipse function |
| `tests/` | unit benches, model tests, the cases that the model writes (`tests/cases/`), flow checks |
| `flow/` | ORFS configurations, constraints by mode, and the floorplan, power grid, pin and scan hooks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | the specification and its companions, in reStructuredText |
| `runs/` | the run table, run records and layout pictures |

The specification starts at `doc/specification.rst`. Ports and registers are in
`doc/interface.rst`.

## Building and testing

The tools are those of this machine: the sign-off command `signoff`, which is
the project's sign-off (only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with its built-in slang reader, Verilator 5, Icarus Verilog, KLayout,
Python 3 with pytest (Debian's `python3-pytest`), and the IHP SG13G2 kit in
`$PDK_ROOT`. `build/` holds every result; it may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, coverage and mutants of both levels, the tile through placement with its floorplan and scan check, and the early constraint check of both levels |
| `make test-units` | the tile's and the configuration block's own benches |
| `make tile-place`, `make tile-check` | the tile through placement, and its floorplan and scan check |
| `make tile-final`, `make top-grt`, `make top-final` | the tile to GDS; the top through global routing or to GDS |
| `make handoff` | after sign-off: each level's GDS, LEF, Liberty and SPEF at three corners, netlists with and without supplies, standalone SDC and timing reports for each mode and corner, in `build/handoff/` (Integration notes) |
| `make signoff` | both levels from the committed files, `signoff` on each, the project's own checks, the hand-off views and their agreement with sign-off |

`.ci/run` installs what CI needs and calls `make ci`.

## Status

C5 and C6 sign off both levels by `signoff`, but their top GDS breaks the antenna rule as the strict deck counts it. C7's tile signs off and passes it; C7's top misses sign-off by 0.046 ns on one endpoint and the strict deck by two nets of its own logic at 202.54 and 200.34. The project's own checks, for what `signoff`
does not measure, are in `tests/flow` (flat timing, clock insertion and
skew through the hierarchy, tile row and channels, TopMetal2 spacing, cell
classes, the antenna rule on the GDS, hand-off agreement, pin table),
`tests/gatesim` (scan shift through every chain, four-state reset) and
`tests/power` (stalled to full-load power ratio); each was seen to fail on
a bad input. On C5 all but the antenna rule, which did not exist then,
pass (`runs/clean_run.rst`). Clock-path slew has
no script, because no constraint file limits it. Known weaknesses that miss
no target are listed in the design review document (section Findings from
the layout runs).

The flow of C5 differs from release 1.0's: the top's pins are placed from
release 1.0's pin table, tie cells are shared after placement, hold is
repaired to 0.08 ns after the tree and global routing against input delays
0.15 ns below the budget, the SRAM registers may move from the
global-route stage on, the change's hold stage removes rebuffer chains,
makes slow clock steps larger, repairs setup before hold and hold to 0.1 ns,
a buffer whose input keeps an antenna violation beside its diode is made
larger, a step buffers SRAM inputs whose slew stays near the macro's limit,
and a last step brings clk's leaves within 0.5 ns of each other on the
routed result's extraction (`doc/flow.rst`). The last fixes step of run C3,
`flow/scripts/top_eco_fixes.tcl`, which names C3's cells, is no longer part
of the build; it runs at commit 6ff5dda.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | eedbc8a | RTL frozen at 6471645, benches, flow, constraints and sign-off configuration of both levels, from which clean run C2 built and signed off both levels (`runs/clean_run.rst`). The hand-off views are rebuilt by `make signoff`, which also writes them; `runs/handoff.rst` lists the files of C2 with their sizes and SHA-256 sums, and the integration notes describe them. |
| 1.1 | 1bb9ea9 (tag v1.1) | The repaired RTL (commits 8d5cb3d and 5458619) on the flow of run C4, on which `signoff` passes at both levels (`runs/clean_run.rst`); the top's pins are release 1.0's. Not signed off: the clock skew through the hierarchy at the slow corner misses (own check, 0.641 ns against 0.6 ns). |
| 1.2 | 62ec6a0 (tag v1.2) | Release 1.1's RTL on the flow of run C5, whose last step brings the clock skew through the hierarchy to 0.482 ns; C5 signs off both levels (`signoff` passes at each level and every own check passes, `runs/clean_run.rst`). The top's pins are release 1.0's. `runs/handoff.rst` lists C5's hand-off files. |


