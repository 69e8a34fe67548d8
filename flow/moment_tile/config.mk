export PLATFORM = ihp-sg13g2
export DESIGN_NAME = moment_tile
export DESIGN_NICKNAME = moment_tile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# ALL STAGES
export NUM_CORES = 4
export OR_SEED = 42
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/moment_tile_flow.sdc

# SYNTHESIS
# Yosys maps against the slow corner, where the clock has to close.
export LIB_FILES = $(SLOW_LIB_FILES)
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/moment_tile.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile_*.sv)) \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv
export SYNTH_HDL_FRONTEND = slang
# ABC's area script maps for delay, and on this kit it gives faster logic
# than the speed script.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is fixed (Floorplan and clocking, section Tile outline): 58%
# of the scan netlist's cell area at a height of 1.6 widths, with a margin of
# 6.72 um (a multiple of both track pitches, 0.48 and 0.42 um, so that the
# rows start on the tracks), gave this outline at RTL freeze. The top's
# outline and the footprint for integration follow from it.
export DIE_AREA = 0 0 596.325 946.06
export CORE_AREA = 6.72 7.56 589.44 937.44
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/tile_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/tile_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
# Scan flops go in before the floorplan, so that the utilization check reads
# the scan netlist.
export PRE_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl
export IO_CONSTRAINTS = $(PROJECT_SCRIPTS)/tile_pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PDN_TCL = $(PROJECT_SCRIPTS)/tile_pdn.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
# Clock, first scan port bit and chain count, for each clock domain
export SCAN_CHAINS = clk 0 4
export SCAN_END_EXCLUDE =

# PLACEMENT
export PLACE_DENSITY = 0.65
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/tile_place_checks.tcl
# ORFS unsets SDC_FILE after synthesis, so the checks after detailed placement
# read the same file under this name.
export TILE_SDC_FILE = $(SDC_FILE)

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree too, so the leaf clusters hold at
# most 8 sinks. Buffers every 400 um on the root gave the shortest insertion
# in the tree trials (1.66 ns at the slow corner, against 1.90 at 100 um).
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
# The tree builder's latency balancing put 47 sg13g2_buf_16 delay buffers
# above the clock gates, which run while the tile is stalled. It is turned
# off, and the early registers get small step buffers of their own
# (CLOCK_BALANCE). CTS_ARGS replaces the settings above, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -no_insertion_delay
export CLOCK_BALANCE = 1
# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the stock repair after the tree is skipped
# and the hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/post_cts_repair.tcl
export PROJECT_SDC_FILE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
# Filler cells only. Decoupling cells after routing break spacing to the
# wires, and placed before routing they leave no site for the antenna diodes
# that the router's own repair adds.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# Each gate that a tile input drives has a diode of that input within
# TILE_DIODE_REACH um (flow/scripts/tile_port_antennas.tcl): the top's wire
# to the pin and the tile's wire behind it form one antenna that only the
# GDS shows. The script places the diodes before global routing and runs
# again after the stage's repairs, which put hold delay cells right behind
# the pins: on run C6, which placed them only before, 68 of the 209 gates
# behind the inputs had no diode within 20 um in the routed tile. The diodes
# go in room that the script makes by pushing the row's cells into their
# gaps, no cell further than TILE_DIODE_PUSH um in a pass. The rows along
# the south edge are 85 to 95% full after the tree: on run C6's tree a limit
# of 20 um found no room for some gates within 40 um.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/tile_port_antennas.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/tile_port_antennas.tcl
export TILE_DIODE_REACH = 20
export TILE_DIODE_PUSH = 40
# After detailed routing, every net over a cumulative antenna ratio of
# TILE_ANTENNA_LIMIT gets a diode (flow/scripts/antenna_limit.tcl), because
# the rule on the GDS also counts each gate's own Metal1.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_SCRIPTS)/tile_route_antennas.tcl
export TILE_ANTENNA_LIMIT = 190
