# HAND-OFF VIEWS
# Each level's views go to build/handoff/LEVEL. The layout views are the
# GDS, the abstract LEF, Liberty at the slow, typical and fast corners, and
# the routed netlist with and without supply pins. The timing views are
# SPEF at the three corners, standalone SDC for each mode and corner, and
# the timing reports at the slow and fast corners.
HANDOFF := $(CURDIR)/build/handoff
SIGNOFF_OUT := $(CURDIR)/build/signoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 4 -exit

.PHONY: handoff tile-handoff top-handoff tile-views top-views handoff-record signoff

handoff: tile-handoff top-handoff
	{ git rev-parse --short=7 HEAD && git status --porcelain --untracked-files=no; } > $(HANDOFF)/logs/checkout.txt

# TOP ABSTRACT
# The Liberty views are written one corner a session, from constraints
# without the driving cell, and each gets a library name of its own
# (grain_analyzer_slow and so on), so that a tool can read them side by side.
# Each session reads sign-off's extraction of its corner. With the flow's
# own extraction, which has one capacitance for every corner, the slow
# view of run T25 was up to 0.36 ns off (the setup of cfg_awvalid).
# The platform's typical corner lists the standard cells alone. Without the
# tile's and the SRAMs' typical views, the model of run T25 lost the arcs of
# the 32 tile scan ports (48 of 579 timing groups), and nothing warned.
TOP_VIEWS := $(TOP_WORK)/top_abstract/results/ihp-sg13g2/grain_analyzer/base
TOP_ABSTRACT_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK)/top_abstract FLOW_VARIANT=base ABSTRACT_SOURCE=6_final
TOP_EXTRACTION := $(SIGNOFF_OUT)/grain_analyzer/parasitics
HANDOFF_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_TYP_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(TILE_VIEWS)/moment_tile_typ.lib \
  $(foreach cell,$(HANDOFF_SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)

$(SIGNOFF_OUT)/%/report.json:
	@echo "no sign-off run of $* in $(@D)"; exit 1

$(TOP_VIEWS)/grain_analyzer.lef: $(TOP_RESULTS)/6_final.odb $(SIGNOFF_OUT)/grain_analyzer/report.json
	mkdir -p $(TOP_VIEWS)
	cp $< $(TOP_VIEWS)/
	sed '/set_driving_cell/d' $(TOP_RESULTS)/6_final.sdc > $(TOP_VIEWS)/6_final.sdc
	cp $(TOP_EXTRACTION)/slow_1p08V_125C.spef $(TOP_VIEWS)/6_final.spef
	$(TOP_ABSTRACT_ORFS) CORNERS=slow do-generate_abstract
	cp $(TOP_EXTRACTION)/fast_1p32V_m40C.spef $(TOP_VIEWS)/6_final.spef
	$(TOP_ABSTRACT_ORFS) CORNERS=fast do-generate_abstract
	cp $(TOP_EXTRACTION)/typ_1p20V_25C.spef $(TOP_VIEWS)/6_final.spef
	$(TOP_ABSTRACT_ORFS) CORNERS=typ TYP_LIB_FILES="$(TOP_TYP_LIBS)" do-generate_abstract
	for corner in slow fast typ; do \
	  sed -i '1s/^library (grain_analyzer) {$$/library (grain_analyzer_'$$corner') {/' $(TOP_VIEWS)/grain_analyzer_$$corner.lib; \
	  head -1 $(TOP_VIEWS)/grain_analyzer_$$corner.lib | grep -qx "library (grain_analyzer_$$corner) {" || exit 1; \
	done

# LAYOUT VIEWS
# The netlists are written from the routed database, fill cells left out,
# as sign-off exports them.
# $(call layout_views,LEVEL,RESULTS,VIEWS)
define layout_views
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typ.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_PG_NETLIST=$(HANDOFF)/$(1)/$(1).pg.v \
	  $(HANDOFF_OPENROAD) flow/scripts/handoff_netlists.tcl > $(HANDOFF)/logs/$(1)_netlists.log
	test -s $(HANDOFF)/$(1)/$(1).v && test -s $(HANDOFF)/$(1)/$(1).pg.v
endef

tile-views: $(TILE_VIEWS)/moment_tile.lef
	$(call layout_views,moment_tile,$(TILE_RESULTS),$(TILE_VIEWS))

top-views: $(TOP_VIEWS)/grain_analyzer.lef
	$(call layout_views,grain_analyzer,$(TOP_RESULTS),$(TOP_VIEWS))

# TIMING VIEWS
# The SPEF files are sign-off's own extraction, so that the reports give
# sign-off's figures, and a level's timing views need its sign-off run in
# build/signoff/LEVEL. For each mode and corner an OpenROAD session reads
# the project's SDC on the routed database, which resolves the port budgets
# to a reference register of that corner, and writes the constraints out
# as plain SDC. An OpenSTA session then times the handed netlist, SPEF and
# SDC alone. The top reads the tile's handed Liberty.
# $(call timing_views,LEVEL,ODB,SETTINGS)
define timing_views
	cp $(SIGNOFF_OUT)/$(1)/parasitics/slow_1p08V_125C.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(SIGNOFF_OUT)/$(1)/parasitics/typ_1p20V_25C.spef $(HANDOFF)/$(1)/$(1)_typ.spef
	cp $(SIGNOFF_OUT)/$(1)/parasitics/fast_1p32V_m40C.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	for mode in func shift; do for corner in slow fast; do \
	  export HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$corner.spef \
	    HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$corner.sdc $(3); \
	  log=$(HANDOFF)/logs/$(1)_$${mode}_$$corner; \
	  HANDOFF_ODB=$(2) PROJECT_SDC=flow/sdc/$(1)_$$mode.sdc \
	    $(HANDOFF_OPENROAD) flow/scripts/handoff_sdc.tcl > $$log.sdc.log || { cat $$log.sdc.log; exit 1; }; \
	  test -s $$HANDOFF_SDC || { echo "$(1): no SDC for $$mode $$corner"; exit 1; }; \
	  HANDOFF_DESIGN=$(1) HANDOFF_NETLIST=$(HANDOFF)/$(1)/$(1).v HANDOFF_REPORTS=$(HANDOFF)/$(1)/timing/$${mode}_$$corner \
	    $(HANDOFF_STA) flow/scripts/handoff_timing.tcl > $$log.timing.log || { cat $$log.timing.log; exit 1; }; \
	  grep '^PASS' $$log.timing.log || { cat $$log.timing.log; exit 1; }; \
	done; done
endef

tile-handoff: tile-views $(SIGNOFF_OUT)/moment_tile/report.json
	$(call timing_views,moment_tile,$(TILE_RESULTS)/6_final.odb)

top-handoff: top-views tile-handoff $(SIGNOFF_OUT)/grain_analyzer/report.json
	$(call timing_views,grain_analyzer,$(TOP_RESULTS)/6_final.odb,HANDOFF_TILE_VIEWS=$(HANDOFF)/moment_tile)

# HAND-OFF RECORD
# runs/handoff.rst lists the handed files with their sizes and checksums,
# the commit of the checkout that wrote them and the runs that made them,
# named as in the run table (make handoff-record TOP_RUN=T25 TILE_RUN=B5).
handoff-record:
	@test -n "$(TOP_RUN)" && test -n "$(TILE_RUN)" || { echo "handoff-record: give TOP_RUN= and TILE_RUN="; exit 1; }
	python3 flow/scripts/handoff_record.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) \
	  --top-run $(TOP_RUN) --tile-run $(TILE_RUN) --output runs/handoff.rst

# SIGN-OFF
# Both levels are built from the committed files, the tile first, and every
# check runs even when an earlier one fails; the target fails if any did.
# Flat timing and the clock tree through the hierarchy read sign-off's own
# netlists and its parasitics of the corner they time. The hand-off views
# follow sign-off, whose extraction they carry, and are held to its figures.
SIGNOFF_VIEWS := TOP_NETLIST=build/signoff/grain_analyzer/layout/final.v \
  TILE_NETLIST=build/signoff/moment_tile/layout/final.v \
  TOP_SPEF_SLOW=build/signoff/grain_analyzer/parasitics/slow_1p08V_125C.spef \
  TOP_SPEF_FAST=build/signoff/grain_analyzer/parasitics/fast_1p32V_m40C.spef \
  TILE_SPEF_SLOW=build/signoff/moment_tile/parasitics/slow_1p08V_125C.spef \
  TILE_SPEF_FAST=build/signoff/moment_tile/parasitics/fast_1p32V_m40C.spef
# SIGNOFF_FLAGS passes cores (and --record) to both sign-off runs.
SIGNOFF_FLAGS ?= -j 8
signoff: $(TILE_VIEWS)/moment_tile.lef $(TOP_RESULTS)/6_final.odb
	status=0; \
	signoff run signoff/moment_tile.toml --out build/signoff/moment_tile $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/grain_analyzer.toml --out build/signoff/grain_analyzer $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -C tests/flow -k flat-timing clock-tree $(SIGNOFF_VIEWS) || status=1; \
	$(MAKE) -C tests/flow tile-row tm2-spacing cell-classes antenna-strict || status=1; \
	$(MAKE) -C tests/gatesim scan-tile scan-top reset-top || status=1; \
	$(MAKE) -C tests/power ratio || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) -C tests/flow handoff-agree || status=1; \
	$(MAKE) -C tests/flow pin-table || status=1; \
	exit $$status
