TILE_CONFIG := $(CURDIR)/flow/moment_tile/config.mk
TILE_WORK := $(CURDIR)/build/moment_tile
TILE_RESULTS := $(TILE_WORK)/results/ihp-sg13g2/moment_tile/base
TILE_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base

TILE_RTL := rtl/moment_tile.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/clock_gate.sv
TILE_SDC := flow/sdc/moment_tile_flow.sdc
TILE_FLOORPLAN_SCRIPTS := flow/scripts/scan_replace.tcl flow/scripts/tile_tracks.tcl \
  flow/scripts/tile_fastroute.tcl flow/scripts/tile_pins.tcl flow/scripts/tile_pdn.tcl
TILE_PLACE_SCRIPTS := flow/scripts/scan_stitch.tcl

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-check tile-image tile-early

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-global-place: $(TILE_RESULTS)/3_3_place_gp.odb
tile-place: $(TILE_RESULTS)/3_place.odb

# SETTINGS BY STAGE
# Each settings file holds the settings of its sections of the configuration
# and changes only when they do, so an edited placement setting restarts the
# flow from the saved floorplan and not from synthesis.

$(TILE_WORK)/settings/synth.mk: TILE_SECTIONS := ALL STAGES|SYNTHESIS
$(TILE_WORK)/settings/floorplan.mk: TILE_SECTIONS := FLOORPLAN|SCAN
$(TILE_WORK)/settings/place.mk: TILE_SECTIONS := PLACEMENT
$(TILE_WORK)/settings/cts.mk: TILE_SECTIONS := CLOCK TREE
$(TILE_WORK)/settings/route.mk: TILE_SECTIONS := ROUTING

$(TILE_WORK)/settings/%.mk: $(TILE_CONFIG) FORCE
	@mkdir -p $(@D)
	@awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(TILE_SECTIONS))$$/) } keep && !/^#/ && NF' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Inputs of each stage, by content
TILE_STAMPS := $(TILE_WORK)/stamps
$(TILE_STAMPS)/synth.sha: STAMP_INPUTS = $(TILE_RTL) $(TILE_SDC) $(TILE_WORK)/settings/synth.mk
$(TILE_STAMPS)/synth.sha: $(TILE_WORK)/settings/synth.mk
$(TILE_STAMPS)/floorplan.sha: STAMP_INPUTS = $(TILE_FLOORPLAN_SCRIPTS) $(TILE_WORK)/settings/floorplan.mk
$(TILE_STAMPS)/floorplan.sha: $(TILE_WORK)/settings/floorplan.mk
$(TILE_STAMPS)/place.sha: STAMP_INPUTS = $(TILE_PLACE_SCRIPTS) $(TILE_WORK)/settings/place.mk
$(TILE_STAMPS)/place.sha: $(TILE_WORK)/settings/place.mk
$(TILE_STAMPS)/checks.sha: STAMP_INPUTS = flow/scripts/tile_place_checks.tcl
$(TILE_STAMPS)/cts.sha: STAMP_INPUTS = flow/scripts/post_cts_repair.tcl flow/scripts/clock_fanout.tcl flow/scripts/clock_balance.tcl $(TILE_WORK)/settings/cts.mk
$(TILE_STAMPS)/cts.sha: $(TILE_WORK)/settings/cts.mk
$(TILE_STAMPS)/grt.sha: STAMP_INPUTS = flow/scripts/tile_fastroute.tcl flow/scripts/tile_port_antennas.tcl flow/scripts/diode_sites.tcl $(TILE_WORK)/settings/route.mk
$(TILE_STAMPS)/grt.sha: $(TILE_WORK)/settings/route.mk
$(TILE_STAMPS)/route.sha: STAMP_INPUTS = flow/scripts/tile_route_antennas.tcl flow/scripts/antenna_limit.tcl $(TILE_WORK)/settings/route.mk

# STAGES
# ORFS tracks its own stage databases by date, counts the configuration file
# as an input of synthesis, and does not see the project's hooks. Each rule
# therefore clears its stage and runs ORFS's do- steps, which skip ORFS's own
# date checks, and the content stamps decide what is rebuilt.
$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sha
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sha
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb $(TILE_STAMPS)/checks.sha
	rm -f $(TILE_RESULTS)/3_5_place_dp.odb
	$(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# CHECKS AND VIEWS
tile-check: $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS) RUN_SCRIPT=$(CURDIR)/tests/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

tile-early: signoff/moment_tile.toml $(TILE_RESULTS)/3_place.odb
	signoff run signoff/moment_tile.toml --early $(TILE_RESULTS)/3_place.odb

tile-image: $(TILE_WORK)/moment_tile_place.png

$(TILE_WORK)/moment_tile_place.png: $(TILE_RESULTS)/3_place.odb flow/scripts/layout_image.tcl
	rm -f $@
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/layout_image.tcl
	test -s $@

# BACK END

.PHONY: tile-cts tile-grt tile-route tile-final

tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-grt: $(TILE_RESULTS)/5_1_grt.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.odb

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sha
	$(TILE_ORFS) clean_cts
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/grt.sha
	$(TILE_ORFS) clean_route
	$(TILE_ORFS) do-5_1_grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb $(TILE_STAMPS)/route.sha
	rm -f $(TILE_RESULTS)/5_2_route.odb $(TILE_RESULTS)/5_3_fillcell.odb
	$(TILE_ORFS) do-5_2_route
	grep -q '^tile_route_antennas: 0 antenna violations at a cumulative ratio' $(TILE_WORK)/logs/ihp-sg13g2/moment_tile/base/5_2_route.log
	$(TILE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) clean_finish
	$(TILE_ORFS) do-finish do-gds
