TOP_CONFIG := $(CURDIR)/flow/grain_analyzer/config.mk
TOP_WORK := $(CURDIR)/build/grain_analyzer
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/grain_analyzer/base
TOP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base

TOP_RTL := $(filter-out rtl/moment_tile.sv rtl/tile_%.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SDC := flow/sdc/grain_analyzer_flow.sdc
TOP_FLOORPLAN_SCRIPTS := flow/scripts/top_outline.tcl flow/scripts/top_query.tcl flow/scripts/top_macros.tcl \
  flow/scripts/top_regions.tcl flow/scripts/top_tracks.tcl flow/scripts/top_fastroute.tcl \
  flow/scripts/top_sram_registers.tcl flow/scripts/top_pdn.tcl flow/scripts/scan_replace.tcl
TOP_PLACE_SCRIPTS := flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl flow/scripts/top_place_repair.tcl \
  flow/scripts/tie_share.tcl flow/scripts/top_channel_cells.tcl flow/grain_analyzer/layer_rc.tcl \
  flow/grain_analyzer/pins_1.0.txt

.PHONY: top-abstract top-synth top-floorplan top-global-place top-place top-early

top-abstract: $(TOP_WORK)/tile_abstract/results/ihp-sg13g2/moment_tile/base/moment_tile.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-global-place: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_RESULTS)/3_place.odb

# TILE ABSTRACT
# The tile's views come from its routed database (TILE_ABSTRACT_SOURCE; the
# early check takes the placed one) through the flow's own
# generate_abstract, one session a corner, because a session with several
# corners gives every view the slow clock-to-output. The drivers are taken out
# of the tile's constraints first, since write_timing_model would count the
# clock driver into every arc. Each view gets a library name of its own: a
# flow session reads the slow and fast views side by side, and the timer
# warned that a library of that name already existed (STA-1140).
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_VIEWS := $(TOP_WORK)/tile_abstract/results/ihp-sg13g2/moment_tile/base
TILE_ABSTRACT_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) \
  WORK_HOME=$(TOP_WORK)/tile_abstract FLOW_VARIANT=base ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE)

$(TILE_VIEWS)/moment_tile.lef: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb
	mkdir -p $(TILE_VIEWS)
	cp $< $(TILE_VIEWS)/$(TILE_ABSTRACT_SOURCE).odb
	test ! -f $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef || cp $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).spef $(TILE_VIEWS)/
	sed '/set_driving_cell/d' $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).sdc > $(TILE_VIEWS)/$(TILE_ABSTRACT_SOURCE).sdc
	$(TILE_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(TILE_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(TILE_ABSTRACT_ORFS) CORNERS=typ do-generate_abstract
	for corner in slow fast typ; do \
	  sed -i '1s/^library (moment_tile) {$$/library (moment_tile_'$$corner') {/' $(TILE_VIEWS)/moment_tile_$$corner.lib; \
	  head -1 $(TILE_VIEWS)/moment_tile_$$corner.lib | grep -qx "library (moment_tile_$$corner) {" || exit 1; \
	done

# The tile's insertion delay is measured on the same constraints as its
# views, without a driving cell on the clock port. With the buf_2 driver of
# the tile's own constraints it read 1.467 ns instead of 1.175 ns (run B4's
# tile), and the top balanced its registers against too late a tile.
$(TOP_STAMPS)/insertion.sha: STAMP_INPUTS = flow/scripts/tile_clock_insertion.tcl $(TILE_VIEWS)/6_final.sdc
$(TOP_STAMPS)/insertion.sha: $(TILE_VIEWS)/moment_tile.lef

$(TILE_VIEWS)/clock_insertion.txt: $(TILE_VIEWS)/moment_tile.lef $(TOP_STAMPS)/insertion.sha
	SLOW_LIB=$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  INSERTION_ODB=$(TILE_RESULTS)/6_final.odb INSERTION_SDC=$(TILE_VIEWS)/6_final.sdc \
	  INSERTION_SPEF=$(TILE_RESULTS)/6_final.spef INSERTION_FILE=$@ \
	  openroad -no_init -exit flow/scripts/tile_clock_insertion.tcl

# SETTINGS BY STAGE
# Each stamp holds the text of its sections of the configuration, as for the tile.
$(TOP_WORK)/settings/synth.mk: TOP_SECTIONS := HARD MACROS|ALL STAGES|SYNTHESIS
$(TOP_WORK)/settings/floorplan.mk: TOP_SECTIONS := FLOORPLAN|SCAN
$(TOP_WORK)/settings/place.mk: TOP_SECTIONS := PLACEMENT

$(TOP_WORK)/settings/%.mk: $(TOP_CONFIG) FORCE
	@mkdir -p $(@D)
	@awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(TOP_SECTIONS))$$/) } keep' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs of each stage, by content (flow/stamps.mk)
# Yosys sees the tile only as a black box. The synthesized database, though,
# holds the macros' LEF masters, and the floorplan takes them from there, so
# the database is written again from the netlist when the tile's LEF
# changes: run T18 was laid out with tile B4's obstructions under tile B5's
# LEF, and sign-off's macros check failed. The tile's timing counts from
# placement.
$(TOP_STAMPS)/synth.sha: STAMP_INPUTS = $(TOP_RTL) $(TOP_SDC) $(TOP_WORK)/settings/synth.mk
$(TOP_STAMPS)/synth.sha: $(TILE_VIEWS)/moment_tile.lef $(TOP_WORK)/settings/synth.mk
$(TOP_STAMPS)/synth_odb.sha: STAMP_INPUTS = $(TILE_VIEWS)/moment_tile.lef
$(TOP_STAMPS)/synth_odb.sha: $(TILE_VIEWS)/moment_tile.lef
$(TOP_STAMPS)/floorplan.sha: STAMP_INPUTS = $(TOP_FLOORPLAN_SCRIPTS) $(TILE_VIEWS)/moment_tile.lef $(TOP_WORK)/settings/floorplan.mk
$(TOP_STAMPS)/floorplan.sha: $(TILE_VIEWS)/moment_tile.lef $(TOP_WORK)/settings/floorplan.mk
$(TOP_STAMPS)/place.sha: STAMP_INPUTS = $(TOP_PLACE_SCRIPTS) $(TILE_VIEWS)/moment_tile_slow.lib $(TILE_VIEWS)/moment_tile_fast.lib $(TOP_WORK)/settings/place.mk
$(TOP_STAMPS)/place.sha: $(TOP_WORK)/settings/place.mk

# STAGES
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/synth.sha
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

$(TOP_RESULTS)/1_synth.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/synth_odb.sha
	rm -f $@
	$(TOP_ORFS) do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# BACK END
$(TOP_WORK)/settings/cts.mk: TOP_SECTIONS := CLOCK TREE
$(TOP_WORK)/settings/route.mk: TOP_SECTIONS := ROUTING
$(TOP_STAMPS)/cts.sha: STAMP_INPUTS = flow/scripts/top_clock_detach.tcl flow/scripts/top_clock.tcl \
  flow/scripts/top_post_cts.tcl flow/scripts/top_rebuffer_chains.tcl flow/scripts/post_cts_repair.tcl \
  flow/scripts/clock_fanout.tcl flow/scripts/clock_balance.tcl \
  $(TILE_VIEWS)/clock_insertion.txt $(TOP_WORK)/settings/cts.mk
$(TOP_STAMPS)/cts.sha: $(TOP_WORK)/settings/cts.mk $(TILE_VIEWS)/clock_insertion.txt
$(TOP_STAMPS)/grt.sha: STAMP_INPUTS = flow/scripts/top_fastroute.tcl flow/scripts/top_route_prepare.tcl flow/scripts/top_tile_antennas.tcl flow/scripts/macro_diodes.tcl flow/scripts/diode_sites.tcl \
  flow/scripts/top_route_repair.tcl flow/scripts/top_channel_cells.tcl \
  $(TOP_WORK)/settings/route.mk
$(TOP_STAMPS)/grt.sha: $(TOP_WORK)/settings/route.mk
$(TOP_STAMPS)/route.sha: STAMP_INPUTS = flow/scripts/top_clock_ports.tcl $(TOP_WORK)/settings/route.mk
$(TOP_WORK)/settings/final.mk: TOP_SECTIONS := FINISH
$(TOP_STAMPS)/final.sha: STAMP_INPUTS = $(TILE_RESULTS)/6_final.gds $(TOP_WORK)/settings/final.mk
$(TOP_STAMPS)/final.sha: $(TILE_RESULTS)/6_final.odb $(TOP_WORK)/settings/final.mk

.PHONY: top-cts top-grt top-route top-final

top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt.sha
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) do-5_1_grt

# Detailed routing takes most of the top's run time, so it gets 8 threads.
# The count is fixed here, so that a rebuild repeats the routed result.
TOP_ROUTE_CORES := 8

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route.sha
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route
	$(TOP_ORFS) do-5_3_fillcell

# ENGINEERING CHANGE
# The last timing misses are repaired on the routed database with the
# parasitics that OpenRCX extracts from it, and the changed nets are routed
# again (top_eco.tcl). The routed change is extracted again and its hold
# repaired to TOP_HOLD_MARGIN on that extraction (top_hold.tcl), since the
# change's own extraction does not see the wires of the nets that it routes.
# A net that still breaks the antenna rule after that gets a diode at every
# gate input and is routed alone (top_eco_antennas.tcl), and a buffer whose
# input still breaks it is replaced by a larger one (top_eco_buffers.tcl).
# The result is extracted once more and every SRAM input whose slew is
# still near the macro's limit gets a buffer at the macro's edge
# (top_eco_sram_pins.tcl). That result is extracted again, and clk's latest
# and earliest leaves are brought within TOP_SKEW_WINDOW of each other
# (top_eco_skew.tcl). The hold stage then runs once more on a new
# extraction, so that the steps after its first run leave setup, hold, slew
# and capacitance repaired. Last, each macro-edge spot that the repairs
# left without its diode gets a new one, and nets over TOP_ANTENNA_LIMIT
# get diodes (top_eco_diodes.tcl). Setup is then repaired on the
# extraction of that result by sizing alone (top_eco_setup.tcl). The result
# is extracted and timed in both modes at both corners (top_eco_timing.tcl),
# and the stage fails on any miss.
#
# Every step loads 5_route.odb and writes it back, and its result is kept
# under the step's name, so that a changed step starts from the result of
# the one before. The flow's run target does not pass on the tool's exit
# status, so each step's closing line is looked for in its log.
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/grain_analyzer/base
TOP_ECO_SPEF := $(TOP_WORK)/objects/ihp-sg13g2/grain_analyzer/base/5_3_fillcell.spef
TOP_HOLD_SPEF := $(TOP_WORK)/objects/ihp-sg13g2/grain_analyzer/base/5_route.spef
$(TOP_WORK)/settings/eco.mk: TOP_SECTIONS := ENGINEERING CHANGE
TOP_ECO_SETTINGS := $(TOP_WORK)/settings/eco.mk $(TOP_WORK)/settings/route.mk

$(TOP_STAMPS)/eco.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_eco.tcl flow/scripts/top_channel_cells.tcl \
  flow/scripts/top_port_balance.tcl flow/scripts/top_branch_balance.tcl flow/scripts/kit_liberty.tcl flow/scripts/top_hold.tcl \
  $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/antennas.sha: STAMP_INPUTS = flow/scripts/top_eco_antennas.tcl $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/buffers.sha: STAMP_INPUTS = flow/scripts/top_eco_buffers.tcl $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/sram_pins.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_eco_sram_pins.tcl flow/scripts/eco_timing.tcl \
  $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/skew.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_eco_skew.tcl flow/scripts/top_branch_balance.tcl \
  flow/scripts/eco_timing.tcl $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/repair.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_hold.tcl flow/scripts/kit_liberty.tcl \
  $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/diodes.sha: STAMP_INPUTS = flow/scripts/top_eco_diodes.tcl flow/scripts/macro_diodes.tcl flow/scripts/diode_sites.tcl \
  flow/scripts/antenna_limit.tcl $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/setup.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_eco_setup.tcl flow/scripts/kit_liberty.tcl \
  flow/scripts/eco_timing.tcl flow/scripts/antenna_limit.tcl $(TOP_ECO_SETTINGS)
$(TOP_STAMPS)/timing.sha: STAMP_INPUTS = flow/scripts/eco_extract.tcl flow/scripts/top_eco_timing.tcl flow/scripts/kit_liberty.tcl \
  flow/sdc/grain_analyzer_func.sdc flow/sdc/grain_analyzer_shift.sdc $(TOP_ECO_SETTINGS)
$(addprefix $(TOP_STAMPS)/,eco.sha antennas.sha buffers.sha sram_pins.sha skew.sha repair.sha diodes.sha setup.sha timing.sha): $(TOP_ECO_SETTINGS)

# $(call eco_step,STEM,SCRIPT): one step, run on 5_route.odb
eco_step = $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(1) run
# $(call eco_extract,STEM): OpenRCX on 5_route.odb, in a session of its own
eco_extract = $(TOP_ORFS) ECO_EXTRACT_DB=5_route RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=$(1) run \
  && test -f $(TOP_HOLD_SPEF:.spef=_slow.spef) && test -f $(TOP_HOLD_SPEF:.spef=_fast.spef)
# $(call eco_input,STEM): the result of the step before becomes 5_route
define eco_input
	rm -f $@ $(TOP_HOLD_SPEF) $(TOP_HOLD_SPEF:.spef=_slow.spef) $(TOP_HOLD_SPEF:.spef=_fast.spef)
	cp $(TOP_RESULTS)/$(1).odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/$(1).sdc $(TOP_RESULTS)/5_route.sdc
endef
# $(call eco_result,STEM,PATTERN): the step's closing line, and its result kept
define eco_result
	grep -q '$(2)' $(TOP_LOGS)/$(1).log
	cp $(TOP_RESULTS)/5_route.odb $@
	cp $(TOP_RESULTS)/5_route.sdc $(@:.odb=.sdc)
endef

# The change's own database is kept as 5_4_eco.odb, so that the cells of the
# change and of the hold stage can be told apart.
$(TOP_RESULTS)/5_4_hold.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha
	rm -f $@ $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.sdc \
	  $(TOP_ECO_SPEF) $(TOP_ECO_SPEF:.spef=_slow.spef) $(TOP_ECO_SPEF:.spef=_fast.spef) \
	  $(TOP_HOLD_SPEF) $(TOP_HOLD_SPEF:.spef=_slow.spef) $(TOP_HOLD_SPEF:.spef=_fast.spef)
	$(TOP_ORFS) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_extract run
	test -f $(TOP_ECO_SPEF:.spef=_slow.spef) && test -f $(TOP_ECO_SPEF:.spef=_fast.spef)
	$(call eco_step,5_4_eco,top_eco.tcl)
	test -f $(TOP_RESULTS)/5_route.odb && test -f $(TOP_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco.odb
	$(call eco_extract,5_4_hold_extract)
	$(call eco_step,5_4_hold,top_hold.tcl)
	$(call eco_result,5_4_hold,^top_hold: written)

$(TOP_RESULTS)/5_5_antennas.odb: $(TOP_RESULTS)/5_4_hold.odb $(TOP_STAMPS)/antennas.sha
	$(call eco_input,5_4_hold)
	$(call eco_step,5_5_antennas,top_eco_antennas.tcl)
	$(call eco_result,5_5_antennas,^top_eco_antennas: [0-9]* violations after the repair)

$(TOP_RESULTS)/5_6_buffers.odb: $(TOP_RESULTS)/5_5_antennas.odb $(TOP_STAMPS)/buffers.sha
	$(call eco_input,5_5_antennas)
	$(call eco_step,5_6_buffers,top_eco_buffers.tcl)
	$(call eco_result,5_6_buffers,^top_eco_buffers: 0 violations after the repair)

$(TOP_RESULTS)/5_7_sram_pins.odb: $(TOP_RESULTS)/5_6_buffers.odb $(TOP_STAMPS)/sram_pins.sha
	$(call eco_input,5_6_buffers)
	$(call eco_extract,5_7_extract)
	$(call eco_step,5_7_sram_pins,top_eco_sram_pins.tcl)
	$(call eco_result,5_7_sram_pins,^top_eco_sram_pins: 0 antenna violations)

$(TOP_RESULTS)/5_8_skew.odb: $(TOP_RESULTS)/5_7_sram_pins.odb $(TOP_STAMPS)/skew.sha
	$(call eco_input,5_7_sram_pins)
	$(call eco_extract,5_8_extract)
	$(call eco_step,5_8_skew,top_eco_skew.tcl)
	$(call eco_result,5_8_skew,^top_eco_skew: 0 antenna violations)

$(TOP_RESULTS)/5_9_repair.odb: $(TOP_RESULTS)/5_8_skew.odb $(TOP_STAMPS)/repair.sha
	$(call eco_input,5_8_skew)
	$(call eco_extract,5_9_extract)
	$(call eco_step,5_9_repair,top_hold.tcl)
	$(call eco_result,5_9_repair,^top_hold: written)

$(TOP_RESULTS)/5_10_diodes.odb: $(TOP_RESULTS)/5_9_repair.odb $(TOP_STAMPS)/diodes.sha
	$(call eco_input,5_9_repair)
	$(call eco_step,5_10_diodes,top_eco_diodes.tcl)
	grep -q '^top_eco_diodes: 0 antenna violations at a cumulative ratio of' $(TOP_LOGS)/5_10_diodes.log
	$(call eco_result,5_10_diodes,^top_eco_diodes: 0 antenna violations$$)

$(TOP_RESULTS)/5_11_setup.odb: $(TOP_RESULTS)/5_10_diodes.odb $(TOP_STAMPS)/setup.sha
	$(call eco_input,5_10_diodes)
	$(call eco_extract,5_11_extract)
	$(call eco_step,5_11_setup,top_eco_setup.tcl)
	$(call eco_result,5_11_setup,^top_eco_setup: 0 antenna violations)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_11_setup.odb $(TOP_STAMPS)/timing.sha
	$(call eco_input,5_11_setup)
	$(call eco_extract,5_12_extract)
	status=0; \
	for mode in func shift; do for corner in slow fast; do \
	  $(TOP_ORFS) ECO_TIMING_MODE=$$mode ECO_TIMING_CORNER=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/top_eco_timing.tcl \
	    RUN_LOG_NAME_STEM=5_12_timing_$${mode}_$$corner run > /dev/null; \
	  grep '^top_eco_timing:' $(TOP_LOGS)/5_12_timing_$${mode}_$$corner.log; \
	  grep -q '^top_eco_timing: .*: met$$' $(TOP_LOGS)/5_12_timing_$${mode}_$$corner.log || status=1; \
	done; done; \
	if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) do-finish do-gds

$(TOP_WORK)/grain_analyzer_route.png: $(TOP_RESULTS)/6_final.odb flow/scripts/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_image.tcl

# CHECKS
top-early: signoff/grain_analyzer.toml $(TOP_RESULTS)/3_place.odb
	signoff run signoff/grain_analyzer.toml --early $(TOP_RESULTS)/3_place.odb
