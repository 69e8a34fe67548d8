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
# Each stamp holds the settings of its sections of the configuration and changes
# only when they do, so an edited placement setting restarts the flow
# from the saved floorplan and not from synthesis.
$(TILE_WORK)/settings/synth.mk: TILE_SECTIONS := ALL STAGES|SYNTHESIS
$(TILE_WORK)/settings/floorplan.mk: TILE_SECTIONS := FLOORPLAN|SCAN
$(TILE_WORK)/settings/place.mk: TILE_SECTIONS := PLACEMENT

$(TILE_WORK)/settings/%.mk: $(TILE_CONFIG) FORCE
	@mkdir -p $(@D)
	@awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(TILE_SECTIONS))$$/) } keep && !/^#/ && NF' $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# STAGES
# ORFS tracks its own stage databases but not the project's hooks, so each
# rule clears the stage that an input belongs to before ORFS rebuilds it.
$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_WORK)/settings/synth.mk
	$(TILE_ORFS) clean_synth
	$(TILE_ORFS) synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_FLOORPLAN_SCRIPTS) $(TILE_WORK)/settings/floorplan.mk
	$(TILE_ORFS) clean_floorplan
	$(TILE_ORFS) floorplan

$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_PLACE_SCRIPTS) $(TILE_WORK)/settings/place.mk
	$(TILE_ORFS) clean_place
	$(TILE_ORFS) $@

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/3_3_place_gp.odb flow/scripts/tile_place_checks.tcl
	rm -f $(TILE_RESULTS)/3_5_place_dp.odb
	$(TILE_ORFS) place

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
