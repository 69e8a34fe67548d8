ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/checks
TILE_RESULTS := $(ROOT)/build/moment_tile/results/ihp-sg13g2/moment_tile/base
TOP_RESULTS := $(ROOT)/build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base

# INPUTS
# Relative paths count from the repository root. TOP_SPEF= TILE_SPEF= times
# the netlists without parasitics. Each corner reads its own SPEF of both
# levels, and TOP_SPEF and TILE_SPEF serve both corners unless a corner's
# file is given.
TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
TILE_SPEF ?= $(TILE_RESULTS)/6_final.spef
TOP_SPEF_SLOW ?= $(TOP_SPEF)
TOP_SPEF_FAST ?= $(TOP_SPEF)
TILE_SPEF_SLOW ?= $(TILE_SPEF)
TILE_SPEF_FAST ?= $(TILE_SPEF)
TOP_ODB ?= $(TOP_RESULTS)/6_final.odb
TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_FLOORPLAN_ODB ?= $(TILE_RESULTS)/2_floorplan.odb
TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
TOP_STAGE_DIR ?= $(TOP_RESULTS)
TOP_STAGES ?= 1_synth 3_place 4_cts 5_3_fillcell 6_final
SDC_DIR ?= $(ROOT)/flow/sdc
CLOCKS ?= propagated

# RUN LIMITS
THREADS ?= 2
TIMEOUT ?= 600

from_root = $(if $(1),$(if $(filter /%,$(1)),$(1),$(ROOT)/$(1)))

# $(call session,CORNER): the netlists and the corner's parasitics
corner_name = $(subst slow,SLOW,$(subst fast,FAST,$(1)))
session = TOP_NETLIST=$(call from_root,$(TOP_NETLIST)) \
  TILE_NETLIST=$(call from_root,$(TILE_NETLIST)) \
  TOP_SPEF=$(call from_root,$(TOP_SPEF_$(call corner_name,$(1)))) \
  TILE_SPEF=$(call from_root,$(TILE_SPEF_$(call corner_name,$(1)))) \
  CLOCKS=$(CLOCKS)
STA = sta -no_init -no_splash -threads $(THREADS) -exit
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

MODES := func shift
CORNERS := slow fast
TIMING_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),flat-timing-$(mode)-$(corner)))
CLOCK_RUNS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),clock-tree-$(mode)-$(corner)))

# $(call mode_of,MODE-CORNER) and $(call corner_of,MODE-CORNER)
mode_of = $(word 1,$(subst -, ,$(1)))
corner_of = $(word 2,$(subst -, ,$(1)))

.PHONY: all flat-timing $(TIMING_RUNS) clock-tree $(CLOCK_RUNS) tile-row tm2-spacing cell-classes views handoff-agree clock-branches

# $(call run,NAME,COMMAND): the command's log goes to build/checks/NAME.log,
# and a time-out, a crash or a log without a verdict fails.
define run
	@mkdir -p $(BUILD)
	@timeout $(TIMEOUT) $(2) > $(BUILD)/$(1).log 2>&1; status=$$?; cat $(BUILD)/$(1).log; \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): stopped after $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then grep -q '^FAIL' $(BUILD)/$(1).log || echo "FAIL $(1): the tool stopped with status $$status"; exit 1; fi; \
	if grep -q '^FAIL' $(BUILD)/$(1).log || ! grep -q '^PASS' $(BUILD)/$(1).log; then echo "FAIL $(1): no verdict in $(BUILD)/$(1).log"; exit 1; fi
endef

all: flat-timing clock-tree tile-row tm2-spacing

# FLAT TIMING
flat-timing: $(TIMING_RUNS)

$(TIMING_RUNS): flat-timing-%:
	$(call run,flat_timing_$(subst -,_,$*),env CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) \
	  SDC=$(SDC_DIR)/grain_analyzer_$(call mode_of,$*).sdc $(call session,$(call corner_of,$*)) $(STA) flat_timing.tcl)

# CLOCK TREE
clock-tree: $(CLOCK_RUNS)

$(CLOCK_RUNS): clock-tree-%:
	$(call run,clock_tree_$(subst -,_,$*),env CHECK_MODE=$(call mode_of,$*) CHECK_CORNER=$(call corner_of,$*) \
	  SDC=$(SDC_DIR)/grain_analyzer_$(call mode_of,$*).sdc $(call session,$(call corner_of,$*)) $(STA) clock_tree.tcl)

# TILE ROW
tile-row:
	$(call run,tile_row,env TOP_ODB=$(call from_root,$(TOP_ODB)) TILE_ODB=$(call from_root,$(TILE_ODB)) \
	  TILE_FLOORPLAN_ODB=$(call from_root,$(TILE_FLOORPLAN_ODB)) $(OPENROAD) tile_row.tcl)

# TOPMETAL2 SPACING
# The GDS holds every shape, the tiles' own included, so it is checked once
# it exists. Before that the top's database is.
ifneq ($(wildcard $(call from_root,$(TOP_GDS))),)
tm2-spacing:
	$(call run,tm2_spacing,$(PYTHON_EXE) tm2_spacing.py --gds $(call from_root,$(TOP_GDS)) --top grain_analyzer)
else
tm2-spacing:
	@echo "NOTE no GDS at $(call from_root,$(TOP_GDS)), so the database is checked"
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/tm2_shapes.txt
	@timeout $(TIMEOUT) env TOP_ODB=$(call from_root,$(TOP_ODB)) SHAPES=$(BUILD)/tm2_shapes.txt \
	  $(OPENROAD) tm2_shapes.tcl > $(BUILD)/tm2_shapes.log 2>&1; status=$$?; cat $(BUILD)/tm2_shapes.log; \
	  if [ $$status -ne 0 ]; then echo "FAIL tm2_spacing: no shapes from the database, status $$status"; exit 1; fi
	$(call run,tm2_spacing,$(PYTHON_EXE) tm2_spacing.py --shapes $(BUILD)/tm2_shapes.txt)
endif

# CELL CLASSES
cell-classes:
	$(call run,cell_classes,env STAGE_DIR=$(call from_root,$(TOP_STAGE_DIR)) STAGES="$(TOP_STAGES)" \
	  $(OPENROAD) cell_classes.tcl)

# HOLD BUFFERS
# The top's hold buffers by the stage that put them in (hold_origin.tcl, on
# the stage databases) and, on the netlists and fast parasitics, by the
# units that capture and launch their worst hold path, with the clock
# arrivals and the slack without the buffers (hold_buffers.tcl). One row a
# chain goes to build/checks/hold_chains.csv. A path search for each chain
# takes some ten minutes on the top.
hold-buffers: TIMEOUT := 1800
hold-buffers:
	$(call run,hold_origin,env STAGE_DIR=$(call from_root,$(TOP_STAGE_DIR)) ORIGIN_FILE=$(BUILD)/hold_origin.txt \
	  $(OPENROAD) hold_origin.tcl)
	$(call run,hold_buffers,env ORIGIN_FILE=$(BUILD)/hold_origin.txt CHAIN_FILE=$(BUILD)/hold_chains.csv \
	  CHECK_MODE=func CHECK_CORNER=fast SDC=$(SDC_DIR)/grain_analyzer_func.sdc $(call session,fast) \
	  $(STA) hold_buffers.tcl)

# VIEWS OF PLACED DATABASES
# Netlists and placement parasitics of both levels for trial runs before
# routing, for example TOP_ODB=.../3_place.odb TILE_ODB=.../3_place.odb.
views:
	@mkdir -p $(BUILD)/views
	$(call run,views_top,env VIEW_ODB=$(call from_root,$(TOP_ODB)) VIEW_OUT=$(BUILD)/views/grain_analyzer \
	  $(OPENROAD) write_views.tcl)
	$(call run,views_tile,env VIEW_ODB=$(call from_root,$(TILE_ODB)) VIEW_OUT=$(BUILD)/views/moment_tile \
	  $(OPENROAD) write_views.tcl)

# HAND-OFF AGREEMENT
# The handed views against the run: the tile's LEF and Liberty as the top's
# flow and sign-off read them, sign-off's netlists, parasitics and GDS, and
# the worst slacks of the hand-off reports against runs/signoff.csv.
HANDOFF ?= $(ROOT)/build/handoff
SIGNOFF_OUT ?= $(ROOT)/build/signoff
TILE_VIEWS ?= $(ROOT)/build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base
SIGNOFF_CSV ?= $(ROOT)/runs/signoff.csv
SLACK_TOLERANCE ?= 0.005

handoff-agree:
	$(call run,handoff_agree,python3 handoff_agree.py --handoff $(call from_root,$(HANDOFF)) \
	  --signoff $(call from_root,$(SIGNOFF_OUT)) --tile-views $(call from_root,$(TILE_VIEWS)) \
	  --csv $(call from_root,$(SIGNOFF_CSV)) --tolerance $(SLACK_TOLERANCE))

# PIN TABLE
# The top's LEF against the table of release 1.0: outline, every pin
# rectangle and the obstructed layers must be the same.
LEF ?= $(HANDOFF)/grain_analyzer/grain_analyzer.lef
PIN_TABLE ?= $(ROOT)/flow/grain_analyzer/pins_1.0.txt
PIN_TABLE_SCRIPT := $(ROOT)/flow/scripts/pin_table.py
PIN_BAD := $(BUILD)/pin_table_bad

.PHONY: pin-table pin-table-bad

pin-table:
	$(call run,pin_table,python3 $(PIN_TABLE_SCRIPT) $(call from_root,$(LEF)) --output $(BUILD)/pin_table.txt \
	  --compare $(call from_root,$(PIN_TABLE)))

# $(call expect_pin_failure,CASE,LEF,MESSAGE)
define expect_pin_failure
	@$(MAKE) --no-print-directory pin-table LEF=$(2) BUILD=$(PIN_BAD)/$(1) > $(PIN_BAD)/$(1).log 2>&1 && { \
	  echo "FAIL pin_table_bad: pin-table passed on $(1)"; exit 1; } || true
	@grep -q -- '$(3)' $(PIN_BAD)/$(1).log || { tail -5 $(PIN_BAD)/$(1).log; echo "FAIL pin_table_bad: pin-table on $(1) without '$(3)'"; exit 1; }
	@echo "pin-table on $(1): $$(grep -m1 -- '$(3)' $(PIN_BAD)/$(1).log)"
endef

# Each copy of the LEF breaks one thing. res_tvalid moves one track north.
pin-table-bad:
	rm -rf $(PIN_BAD)
	mkdir -p $(PIN_BAD)
	@test -s $(call from_root,$(LEF)) || { echo "FAIL pin_table_bad: no LEF at $(call from_root,$(LEF))"; exit 1; }
	awk '$$1 == "PIN" && $$2 == "res_tvalid" { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.42; $$5 += 0.42; pin = 0 } { print }' \
	  $(call from_root,$(LEF)) > $(PIN_BAD)/moved.lef
	awk '$$1 == "SIZE" { $$2 += 0.48 } { print }' $(call from_root,$(LEF)) > $(PIN_BAD)/wider.lef
	awk '$$1 == "OBS" { obs = 1 } obs && $$1 == "LAYER" && $$2 == "TopMetal2" { skip = 2 } skip { skip--; next } { print }' \
	  $(call from_root,$(LEF)) > $(PIN_BAD)/free_topmetal2.lef
	awk '$$1 == "PIN" { skip = 1; name = $$2 } !skip { print } skip && $$1 == "END" && $$2 == name { skip = 0 }' \
	  $(call from_root,$(LEF)) > $(PIN_BAD)/no_pins.lef
	awk '$$1 == "RECT" && !done { $$5 = ""; done = 1 } { print }' $(call from_root,$(LEF)) > $(PIN_BAD)/short_rect.lef
	$(call expect_pin_failure,moved,$(PIN_BAD)/moved.lef,^FAIL pin_table: pin res_tvalid moved by (0. 0.42) um)
	$(call expect_pin_failure,wider,$(PIN_BAD)/wider.lef,^FAIL pin_table: size)
	$(call expect_pin_failure,free_topmetal2,$(PIN_BAD)/free_topmetal2.lef,^FAIL pin_table: no obstruction on TopMetal2)
	$(call expect_pin_failure,no_pins,$(PIN_BAD)/no_pins.lef,^FAIL pin_table: .* has no pins)
	$(call expect_pin_failure,short_rect,$(PIN_BAD)/short_rect.lef,^FAIL pin_table: line [0-9]*: RECT .* is not four numbers)
	$(call expect_pin_failure,missing,$(PIN_BAD)/none.lef,^FAIL pin_table: cannot read)
	@echo "PASS pin_table_bad: pin-table failed on each of its 6 broken inputs"

# CLOCK BRANCHES
# A table of every branch of clk (each clock gate, the ungated registers by
# unit, the SRAMs and the tile pins) at each corner, for the run records:
# build/checks/clock_branches_CORNER.tsv. The standard cells are read with
# the platform's Liberty, as sign-off reads them.
BRANCH_LIBS_slow := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TILE_VIEWS)/moment_tile_slow.lib \
  $(foreach memory,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_slow_1p08V_125C.lib)
BRANCH_LIBS_fast := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TILE_VIEWS)/moment_tile_fast.lib \
  $(foreach memory,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(memory)_fast_1p32V_m55C.lib)

clock-branches:
	@mkdir -p $(BUILD)
	for corner in slow fast; do \
	  spef=$$(if [ $$corner = slow ]; then echo $(call from_root,$(TOP_SPEF_SLOW)); else echo $(call from_root,$(TOP_SPEF_FAST)); fi); \
	  libs="$$(if [ $$corner = slow ]; then echo $(BRANCH_LIBS_slow); else echo $(BRANCH_LIBS_fast); fi)"; \
	  BRANCH_ODB=$(call from_root,$(TOP_ODB)) BRANCH_SPEF=$$spef BRANCH_LIBS="$$libs" \
	    BRANCH_SDC=$(SDC_DIR)/grain_analyzer_func.sdc BRANCH_OUT=$(BUILD)/clock_branches_$$corner.tsv \
	    timeout $(TIMEOUT) $(OPENROAD) $(ROOT)/flow/scripts/clock_branches.tcl > $(BUILD)/clock_branches_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/clock_branches_$$corner.log; exit 1; }; \
	  test -s $(BUILD)/clock_branches_$$corner.tsv || exit 1; \
	done

# STRICT ANTENNA RULE
# The kit's antenna deck, changed at run time in three places: a diode or a
# driver counts for a metal layer only when that layer or one below it joins
# it to the gate, and the rule with a diode gives way to the one without
# (a cumulative ratio of 200). The kit's deck counts a diode that only a
# higher metal joins, and the flow's check_antennas sees neither the tile's
# gates behind its pins nor the metal inside the SRAMs, so only the GDS
# shows such a gate. The deck is written into the build folder and is not
# part of the repository. The top's GDS holds the tiles' and the SRAMs'
# layouts; the tile's GDS alone serves as an earlier look.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(BUILD)/antenna_strict.drc
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
ANTENNA_THREADS ?= 8

.PHONY: antenna-deck antenna-strict antenna-strict-tile antenna-strict-cases

antenna-deck:
	@mkdir -p $(BUILD)
	@test -s $(KIT_DECKS)/antenna.drc || { echo "FAIL antenna_deck: no kit deck at $(KIT_DECKS)/antenna.drc"; exit 1; }
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@grep -q "put('has_diode', 0)" $(ANTENNA_DECK) && grep -q '{ "d" => diode, var =>' $(ANTENNA_DECK) \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK) && grep -q "^script_dir = '" $(ANTENNA_DECK) \
	  || { echo "FAIL antenna_deck: the kit's deck no longer takes the three changes"; exit 1; }

# $(call antenna_run,NAME,GDS,TOP CELL)
define antenna_run
	@test -s $(2) || { echo "FAIL $(1): no GDS at $(2)"; exit 1; }
	@rm -f $(BUILD)/$(1).lyrdb
	$(call run,$(1),sh -c 'klayout -b -r $(ANTENNA_DECK) -rd input=$(2) -rd topcell=$(3) -rd report=$(BUILD)/$(1).lyrdb \
	  -rd threads=$(ANTENNA_THREADS) > $(BUILD)/$(1)_klayout.log 2>&1 && python3 antenna_strict.py $(BUILD)/$(1).lyrdb --name $(1)')
endef

antenna-strict: TIMEOUT := 5400
antenna-strict: antenna-deck
	$(call antenna_run,antenna_strict,$(call from_root,$(TOP_GDS)),grain_analyzer)

antenna-strict-tile: TIMEOUT := 3600
antenna-strict-tile: antenna-deck
	$(call antenna_run,antenna_strict_tile,$(call from_root,$(TILE_GDS)),moment_tile)

# The check on small layouts of its own (tests/cases/antenna): a gate with
# too long a wire and no diode fails, with a diode joined on Metal1 it
# passes, and with a diode joined only by Metal2 it fails, as the kit's deck
# would not.
ANTENNA_CASES := $(BUILD)/antenna_cases
antenna-strict-cases: antenna-deck
	@test -n "$(PYTHON_EXE)" || { echo "FAIL antenna_strict_cases: PYTHON_EXE, a Python with the klayout module, is not set"; exit 1; }
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) $(ROOT)/tests/cases/antenna/gen_antenna_cases.py $(ANTENNA_CASES)
	@for case in gate_wire:FAIL diode_metal1:PASS diode_metal2:FAIL; do \
	  name=$${case%%:*}; want=$${case##*:}; \
	  $(MAKE) --no-print-directory antenna-case CASE=$$name > $(ANTENNA_CASES)/$$name.log 2>&1; status=$$?; \
	  verdict=$$(grep -m1 -o '^\(PASS\|FAIL\) antenna_case_'$$name $(ANTENNA_CASES)/$$name.log | cut -d' ' -f1); \
	  echo "$$name: $$verdict, expected $$want"; \
	  if [ "$$want" = PASS ] && [ $$status -ne 0 -o "$$verdict" != PASS ]; then echo "FAIL antenna_strict_cases: $$name"; exit 1; fi; \
	  if [ "$$want" = FAIL ] && [ $$status -eq 0 -o "$$verdict" != FAIL ]; then echo "FAIL antenna_strict_cases: $$name"; exit 1; fi; \
	done
	@echo "PASS antenna_strict_cases: the check failed on both bad layouts and passed the good one"

antenna-case:
	$(call antenna_run,antenna_case_$(CASE),$(ANTENNA_CASES)/$(CASE).gds,$(CASE))
