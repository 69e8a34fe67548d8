export PLATFORM = ihp-sg13g2
export DESIGN_NAME = grain_analyzer
export DESIGN_NICKNAME = grain_analyzer

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PROJECT_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# HARD MACROS
# The tile comes as the abstract of its own flow, the SRAMs as the kit's views.
TILE_VIEWS ?= $(PROJECT_ROOT)/build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(TILE_VIEWS)/moment_tile.lef \
                         $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lef/$(cell).lef)
MACRO_SLOW_LIBS = $(TILE_VIEWS)/moment_tile_slow.lib \
                  $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_slow_1p08V_125C.lib)
MACRO_FAST_LIBS = $(TILE_VIEWS)/moment_tile_fast.lib \
                  $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/lib/$(cell)_fast_1p32V_m55C.lib)

# ALL STAGES
export NUM_CORES = 4
export OR_SEED = 42
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(MACRO_FAST_LIBS)
export SDC_FILE = $(PROJECT_ROOT)/flow/sdc/grain_analyzer_flow.sdc

# SYNTHESIS
# Synthesis maps against the slow corner. The macros' Liberty views make the
# tile and the SRAMs black boxes, so the tile's RTL is left out.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(MACRO_SLOW_LIBS)
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/moment_tile.sv $(PROJECT_ROOT)/rtl/tile_%.sv, \
                                    $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline is fixed (Floorplan and clocking, section Outline): four tile
# steps, the band and the margins below give it from the tile's fixed
# outline, and the outline script stops the flow if they no longer do. The
# macro places and blockages follow from the macro sizes and the settings
# below.
export DIE_AREA = 0 0 2774.4 1931.58
export CORE_AREA = 10.08 11.34 2764.32 1920.24
export TOP_CORE_MARGIN = 10
export TOP_TILE_CHANNEL = 30
# The band's height and its reach east of the tile row. With a band of
# 880 um under the tile row alone, the top's cells filled its free area to
# 68% and global routing overflowed.
export TOP_BAND_HEIGHT = 960
export TOP_BAND_EXTENSION = 280
export TOP_MACRO_HALO = 20
export TOP_REPEATER_SLOTS = 3
# Slots of four rows held the port buffers of the configuration outputs but
# not the diodes that global routing's antenna repair put beside them, and
# legalization failed (DPL-0036, run T17).
export TOP_REPEATER_SLOT_ROWS = 8
export TOP_WEST_COLUMN = 40
# The channels in front of the SRAM pins carry every net of the macros and
# the capture registers; at 100 um the first global route overflowed at
# their mouths.
export TOP_SRAM_CHANNEL = 140
# Nothing runs upright over an SRAM, so the row buffer's channel reaches the
# band only through the west column, this gap and the middle of the band.
export TOP_SRAM_GAP = 80
export PRE_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_SCRIPTS)/scan_replace.tcl
export MAKE_TRACKS = $(PROJECT_SCRIPTS)/top_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_SCRIPTS)/top_fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_SCRIPTS)/top_regions.tcl
# The registers in front of the SRAM pins are placed once the rows are cut
# around the macros: rows that hold a placed cell stay whole (ODB-0386), and
# their rails and fill then ran into the neighbouring SRAMs' edges.
export POST_TAPCELL_TCL = $(PROJECT_SCRIPTS)/top_sram_registers.tcl
export PDN_TCL = $(PROJECT_SCRIPTS)/top_pdn.tcl

# SCAN
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = clk 16 7 clk_cfg 23 1
# First stages of the two reset synchronizers and of the link's level
# synchronizer. The database escapes the brackets of register names, so each
# bracket counts as two characters here.
export SCAN_END_EXCLUDE = *u_core_reset.stage??0??* *u_cfg_reset.stage??0??* *u_sync.first_stage*

# PLACEMENT
# Wire resistance and capacitance per layer, fitted to the sign-off
# extraction of the routed top at the slow corner (flow/scripts/
# layer_rc_fit.py). The platform's values put 0.086 fF/um on Metal5, where
# the extraction finds 0.245, so repair before routing missed the band's
# long wires.
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/grain_analyzer/layer_rc.tcl
export CAP_MARGIN = 20
export SLEW_MARGIN = 20
export PLACE_DENSITY = 0.60
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5
# The data buses leave 30 um channel mouths at one pin a track.
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export PRE_IO_PLACEMENT_TCL = $(PROJECT_SCRIPTS)/top_pins.tcl
# Release 1.0's pins stand: the pin script places every signal pin at its
# rectangle in that release's pin table, so a new layout keeps the interface.
export TOP_PIN_TABLE = $(PROJECT_ROOT)/flow/grain_analyzer/pins_1.0.txt
# Chains are stitched once the pins are placed, since each chain starts and
# ends at its own scan ports.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_SCRIPTS)/top_place_repair.tcl
# Placed tie cells are shared by loads within 30 um of each other, 16 at
# most (flow/scripts/tie_share.tcl), in place of one tie for every pin.
export TIE_SHARE_DISTANCE = 30
export TIE_SHARE_FANOUT = 16
# The port buffers of the configuration pins start at the pins, inside the
# hard-blocked tile channels; one that finds no room in the channel's
# uppermost slot moves down to the next slot, up to 1000 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1200 1200}
export SETUP_SLACK_MARGIN = 0.1

# CLOCK TREE
# The tree builder balances the top's own registers. The tiles and SRAMs are
# taken off the clock before it and connected again after it by the
# project's clock structure: a tap for each tile, early by the tile's own
# insertion delay, each SRAM one level above its capture registers, and a
# delay at the clk_cfg root that matches clk in the configuration block.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 400
# As in the tile, the tree builder's latency balancing is off (it put 71
# sg13g2_buf_16 delay buffers into the top's tree in run T17), and the early
# registers get small step buffers of their own (CLOCK_BALANCE). CTS_ARGS
# replaces the settings above, so it repeats them.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -no_insertion_delay
export CLOCK_BALANCE = 1
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/top_clock_detach.tcl
export CLOCK_STRUCTURE_TCL = $(PROJECT_SCRIPTS)/top_clock.tcl
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/top_post_cts.tcl
export PROJECT_SDC_FILE = $(SDC_FILE)
export TILE_CLOCK_INSERTION ?= $(shell cat $(TILE_VIEWS)/clock_insertion.txt 2>/dev/null)
export TOP_TRUNK_STEP = 600
# The SRAM clock pins count in the skew through the hierarchy: with a lead
# of 0.3 ns the LUT's and the result buffer's clocks stood 0.36 ns before
# their registers (run T18), so the lead is 0.1 ns and hold repair makes up
# the rest of the macros' input hold time.
export TOP_SRAM_CLOCK_LEAD = 0.1
# Hold is repaired to 0.08 ns after the tree and global routing. Without
# margin here (run T35) the flat check of the fast corner missed hold by up to
# 0.038 ns inside the top as well as behind the ports, and with 0.08 ns (C2)
# it passed, although 816 of C2's 2,011 hold buffers sat in chains that keep
# 0.03 ns of hold at sign-off without them.
export HOLD_SLACK_MARGIN = 0.08

# ROUTING
# Filler cells only, as for the tile.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_route_prepare.tcl
# Before global routing a diode goes beside each tile input pin, each gate
# that a tile output drives and each SRAM input pin (flow/scripts/
# top_tile_antennas.tcl), in room made by pushing the row's cells into their
# gaps, within TOP_DIODE_REACH um and no cell further than TOP_DIODE_PUSH um
# in all; beyond that, legalization places the diode.
export TOP_DIODE_REACH = 40
export TOP_DIODE_PUSH = 10
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_SCRIPTS)/top_clock_ports.tcl
# One antenna violation was left after the first repair, with no diode
# placed for it, and each further round reran the router's 64 iterations.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# ENGINEERING CHANGE
# The change balances every branch of clk into a window 0.2 ns inside the
# skew limit through the hierarchy (0.6 ns) on the extraction
# (flow/scripts/top_branch_balance.tcl): run C3's change reached 0.498 ns on
# its own extraction with a window of 0.5, and the flat check of the routed
# block read 0.628 ns at the slow corner. The tiles' registers come 1.00 to
# 1.32 ns after the tile's clock pin at the slow corner (flat check on tile
# run B5 inside top run T25).
export TOP_BRANCH_WINDOW = 0.4
export TOP_TILE_CLOCK_INSIDE = 1.00 1.32
# The hold stage repairs the routed change to 0.1 ns of hold at every
# corner on its extraction and the kit's Liberty (flow/scripts/top_hold.tcl).
# The tile's fast view is written on the flow's nominal extraction, and run
# C3's flat check on sign-off's fast extraction read the paths from the tiles
# into the window queue up to 0.077 ns below sign-off (-0.014 against +0.063
# ns) after a repair to 0.03 ns.
export TOP_HOLD_MARGIN = 0.1
# Clock steps of sg13g2_buf_2 whose clock pins see more than this at the
# slow corner become sg13g2_buf_4 in the hold stage (flow/scripts/top_hold.tcl).
export TOP_CLOCK_STEP_SLEW = 0.18
# An SRAM input whose slew at the slow corner exceeds this on the routed
# result's extraction gets a buffer of its own at the macro's edge
# (flow/scripts/top_eco_sram_pins.tcl); the macros' limit is 0.595 ns.
export TOP_SRAM_PIN_SLEW = 0.45
# Setup is repaired there to 0.2 ns on the kit's Liberty. Sign-off, on the
# platform's copy, read C2's top 0.16 ns better than that stage (0.454
# against 0.295 ns).
export TOP_SETUP_MARGIN = 0.2
# The last step brings clk's skew through the hierarchy within 0.5 ns on the
# routed result's extraction (flow/scripts/top_eco_skew.tcl): a late leaf
# whose driver stands more than 250 um from its own driver hands its
# registers to an earlier leaf of the same gated clock within 60 um, and an
# early leaf gets a step in front of its driver. Run C4's sign-off read
# 0.641 ns (limit 0.6 ns).
export TOP_SKEW_WINDOW = 0.5
export TOP_SKEW_FAR = 250
export TOP_SKEW_REACH = 60
# The last change step gives each macro-edge spot that the repairs have
# left without a diode within TOP_DIODE_REACH um a new one, and repairs
# every net over a cumulative antenna ratio of TOP_ANTENNA_LIMIT
# (flow/scripts/top_eco_diodes.tcl). The limit is 200; 190 leaves room for
# the gates' own Metal1 and the ports' pins, which check_antennas does not
# count and the rule on the GDS does (5.2 at most).
export TOP_ANTENNA_LIMIT = 190

# FINISH
# The GDS takes the tile's own routed layout and the kit's SRAM layouts.
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/moment_tile/results/ihp-sg13g2/moment_tile/base/6_final.gds \
                        $(foreach cell,$(SRAM_CELLS),$(SRAM_VIEWS)/gds/$(cell).gds)
