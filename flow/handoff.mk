# HAND-OFF VIEWS
# Each level's views go to build/handoff/LEVEL: GDS, netlist, parasitics,
# the functional constraints, the abstract LEF and Liberty at the slow,
# typical and fast corners. The Liberty views are written one corner a
# session, from constraints without the driving cell, and each gets a
# library name of its own (grain_analyzer_slow and so on), so that a tool
# can read them side by side.
HANDOFF := $(CURDIR)/build/handoff
TOP_VIEWS := $(TOP_WORK)/top_abstract/results/ihp-sg13g2/grain_analyzer/base
TOP_ABSTRACT_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK)/top_abstract FLOW_VARIANT=base ABSTRACT_SOURCE=6_final

.PHONY: handoff tile-handoff top-handoff signoff

handoff: tile-handoff top-handoff

$(TOP_VIEWS)/grain_analyzer.lef: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TOP_VIEWS)
	cp $< $(TOP_RESULTS)/6_final.spef $(TOP_VIEWS)/
	sed '/set_driving_cell/d' $(TOP_RESULTS)/6_final.sdc > $(TOP_VIEWS)/6_final.sdc
	$(TOP_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	$(TOP_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	$(TOP_ABSTRACT_ORFS) CORNERS=typ do-generate_abstract
	for corner in slow fast typ; do \
	  sed -i '1s/^library (grain_analyzer) {$$/library (grain_analyzer_'$$corner') {/' $(TOP_VIEWS)/grain_analyzer_$$corner.lib; \
	  head -1 $(TOP_VIEWS)/grain_analyzer_$$corner.lib | grep -qx "library (grain_analyzer_$$corner) {" || exit 1; \
	done

tile-handoff: $(TILE_VIEWS)/moment_tile.lef
	mkdir -p $(HANDOFF)/moment_tile
	cp $(TILE_RESULTS)/6_final.gds $(HANDOFF)/moment_tile/moment_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HANDOFF)/moment_tile/moment_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HANDOFF)/moment_tile/moment_tile.spef
	cp flow/sdc/moment_tile_func.sdc $(HANDOFF)/moment_tile/moment_tile.sdc
	cp $(TILE_VIEWS)/moment_tile.lef $(foreach corner,slow typ fast,$(TILE_VIEWS)/moment_tile_$(corner).lib) $(HANDOFF)/moment_tile/

top-handoff: $(TOP_VIEWS)/grain_analyzer.lef
	mkdir -p $(HANDOFF)/grain_analyzer
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/grain_analyzer/grain_analyzer.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/grain_analyzer/grain_analyzer.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/grain_analyzer/grain_analyzer.spef
	cp flow/sdc/grain_analyzer_func.sdc $(HANDOFF)/grain_analyzer/grain_analyzer.sdc
	cp $(TOP_VIEWS)/grain_analyzer.lef $(foreach corner,slow typ fast,$(TOP_VIEWS)/grain_analyzer_$(corner).lib) $(HANDOFF)/grain_analyzer/

# SIGN-OFF
# Both levels are built from the committed files, the tile first, and every
# check runs even when an earlier one fails; the target fails if any did.
# Flat timing and the clock tree through the hierarchy read sign-off's own
# netlists and its parasitics of the corner they time.
SIGNOFF_VIEWS := TOP_NETLIST=build/signoff/grain_analyzer/layout/final.v \
  TILE_NETLIST=build/signoff/moment_tile/layout/final.v
# SIGNOFF_FLAGS passes cores (and --record) to both sign-off runs.
SIGNOFF_FLAGS ?= -j 8
signoff: handoff
	status=0; \
	signoff run signoff/moment_tile.toml --out build/signoff/moment_tile $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/grain_analyzer.toml --out build/signoff/grain_analyzer $(SIGNOFF_FLAGS) || status=1; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  $(MAKE) -C tests/flow flat-timing-func-$${corner%%_*} flat-timing-shift-$${corner%%_*} $(SIGNOFF_VIEWS) \
	    TOP_SPEF=build/signoff/grain_analyzer/parasitics/$$corner.spef \
	    TILE_SPEF=build/signoff/moment_tile/parasitics/$$corner.spef || status=1; \
	done; \
	$(MAKE) -C tests/flow clock-tree $(SIGNOFF_VIEWS) \
	  TOP_SPEF=build/signoff/grain_analyzer/parasitics/slow_1p08V_125C.spef \
	  TILE_SPEF=build/signoff/moment_tile/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) -C tests/flow tile-row tm2-spacing || status=1; \
	$(MAKE) -C tests/gatesim scan-tile scan-top reset-top || status=1; \
	$(MAKE) -C tests/power ratio || status=1; \
	exit $$status
