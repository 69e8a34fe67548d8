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

![Top level after routing, clean run C2](runs/grain_analyzer_route.png)

Both levels are signed off, and every target of the exit criteria in the
requirements is met, on one clean run. Run C2 ran `make signoff` on commit
eedbc8a from an empty build folder: both levels from RTL to GDS, the
engineering change and its hold stage included. The tile `moment_tile`
ends in SIGNOFF PASS (`signoff run signoff/moment_tile.toml`, 28 checks,
the lock among them), the top `grain_analyzer` in SIGNOFF PASS (`signoff run
signoff/grain_analyzer.toml`, 30 checks: the lock, DRC, LVS, antennas,
setup and hold in both modes at every corner, clocks, power and drop among
them), and the release bars of both (`--release`) pass on the same build.
The project's own checks, for what `signoff` does not measure, pass on
C2's netlists and parasitics: flat timing across the hierarchy in both
modes at both corners, clock insertion and skew through the hierarchy,
scan shift through every chain, four-state reset, the power ratio, the
tile row and channels, and TopMetal2 spacing. `signoff/pending` is empty.
Every figure below is C2's unless the table names another source.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks; release bars pass | C2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars pass | C2 |
| Core clock, tile, slow corner | 8.333 ns | setup +0.308 ns, hold +0.076 ns (sign-off, extracted) | C2 |
| Core clock, top, slow corner | 8.333 ns | setup +0.454 ns (slow), hold +0.047 ns (fast) (sign-off, extracted) | C2 |
| Flat timing across the hierarchy | met | func slow setup +0.068 ns, hold +0.076 ns; fast hold +0.011 ns in func and shift (own check, the kit's Liberty) | C2 |
| Frame time (first beat to last record) | 8,704 cycles | 8,533 cycles | bench, workload run |
| Records exact under random backpressure | all | all 12 bench runs pass, also from random initial values | bench |
| Line and branch coverage | 90% | 99.7% lines, 99.2% branches (top); 100% and 100% (tile) | coverage |
| Tile clock insertion | about 1.5 ns | 1.35 ns, skew 0.32 ns (sign-off) | C2 |
| Clock insertion and skew through the hierarchy | 4.6 ns, 0.6 ns | clk 2.723 ns with 0.506 ns of skew over 19,084 sinks at the slow corner, 1.346 ns with 0.391 ns at the fast corner, in both modes; clk_cfg 0.409 and 0.281 ns (own check, sign-off parasitics) | C2 |
| Tile cells as placed | about 16,000 | 17,627 routed, 67.5% of the core | C2 |
| Top cells of its own | about 18,000 | 38,315 synthesized, 51,629 routed (the tiles are macros; 7,146 of them are tie cells) | C2 |
| Top outline | about 3:2 | 2,774.4 x 1,931.6 um (1.44:1), fixed | C2 |
| Stalled to full-load power | 18% | 15.58% (stalled 11.45 mW, full load 73.51 mW) | C2 |
| Static IR drop | 1.5% a level | tile 0.08%, top 0.065% (sign-off) | C2 |
| DRC and LVS | clean | no deck violation and LVS match at both levels (sign-off) | C2 |

The figures are those of commit eedbc8a, which is release 1.0.

## RTL freeze

The RTL is frozen at commit 6471645. The runs of the first full pass called
for two changes, both in that commit and the one before: the result
stream's `res_tlast` is reset (the four-state reset simulation found it
unknown), and every clock gate in front of reset registers opens in reset
(the sign-off gate-level run from random initial values failed without it).
Later RTL changes need a reason from a report, a review or a failing test.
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

`signoff/pending` is empty: on clean run C2 both levels end in SIGNOFF
PASS and every own check passes. The project's own checks, for what
`signoff` does not measure, are in `tests/flow` (flat timing, clock
insertion and skew through the hierarchy, tile row and channels, TopMetal2
spacing), `tests/gatesim` (scan shift through every chain, four-state
reset) and `tests/power` (stalled to full-load power ratio); each was seen
to fail on a bad input. Clock-path slew has no script, because no
constraint file limits it. Known weaknesses that miss no target are
listed in the design review document (section Findings from the layout runs).

Release 1.1, which recovers cell area at the top with the RTL, outline and
pins of 1.0, is not yet built on a clean run. The flow now shares tie
cells after placement, repairs hold without margin before the engineering
change, repairs setup again in the change's hold stage, and compares the
hand-off LEF with the pin table of release 1.0 (`make -C tests/flow
pin-table`). On trial run T35 (`runs/area_recovery.rst`) the top placed
44,718 cells in 803,796 um2 (C2: 51,629 and 862,480) with 933 tie cells
and 1,145 hold buffers, and sign-off passed every check but the record
check, which compares with C2's figures; the flat check missed hold by
0.038 ns at 13 endpoints of the fast corner. Until a clean run of 1.1
passes, release 1.0 and the figures above stand.

## Releases

| Release | Commit | Contents |
|---|---|---|
| 1.0 | eedbc8a | RTL frozen at 6471645, benches, flow, constraints and sign-off configuration of both levels, from which clean run C2 built and signed off both levels (`runs/clean_run.rst`). The hand-off views are rebuilt by `make signoff`, which also writes them; `runs/handoff.rst` lists the files of C2 with their sizes and SHA-256 sums, and the integration notes describe them. |
