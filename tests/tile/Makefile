ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/tile_test
CASE := $(ROOT)/tests/cases/tile_random
RELOAD := $(ROOT)/tests/cases/tile_reload
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(ROOT)/rtl/moment_tile.sv $(wildcard $(ROOT)/rtl/tile_*.sv) $(ROOT)/rtl/clock_gate.sv
SIM := $(BUILD)/tile_tb.vvp
RUN := vvp -n $(SIM) +case=$(CASE)

.PHONY: test sweep slots8 case

test: $(SIM)
	$(RUN) | tee $(BUILD)/test.log
	vvp -n $(SIM) +case=$(RELOAD) | tee $(BUILD)/reload.log
	grep -q "TILE TEST PASS" $(BUILD)/test.log
	grep -q "TILE TEST PASS" $(BUILD)/reload.log

# Periodic stalls whose periods are prime to the 32-beat row, so that the
# freeze meets every phase of a window close and a parameter load.
sweep: $(SIM)
	$(RUN) +stall_percent=0 | tee $(BUILD)/sweep_none.log
	$(RUN) +stall_period=7 +stall_length=1 | tee $(BUILD)/sweep_7_1.log
	$(RUN) +stall_period=11 +stall_length=3 | tee $(BUILD)/sweep_11_3.log
	$(RUN) +stall_period=5 +stall_length=4 | tee $(BUILD)/sweep_5_4.log
	$(RUN) +stall_percent=30 | tee $(BUILD)/sweep_random_30.log
	grep -L "TILE TEST PASS" $(BUILD)/sweep_*.log > $(BUILD)/sweep_failed.txt || true
	test ! -s $(BUILD)/sweep_failed.txt

# SLOTS = 8, with a case that is written to the build folder for this run
slots8: $(BUILD)/tile_tb_8.vvp
	python3 gen_tile_case.py --slots 8 --seed 5 --out $(BUILD)/case_8
	vvp -n $< +case=$(BUILD)/case_8 | tee $(BUILD)/slots8.log
	grep -q "TILE TEST PASS" $(BUILD)/slots8.log

# Seed 3 writes a slot's parameters in the cycle of that slot's move, and
# activates a set of the next frame under beats of the current one. The
# reload case writes a slot's next set right behind its first one, so that
# the second write meets the move of a set that is still pending.
case:
	python3 gen_tile_case.py --seed 3 --out $(CASE)
	python3 gen_tile_case.py --reload --seed 1 --rows 72,72,96 --cut-frame 2 --cut-from 40 --out $(RELOAD)

$(BUILD)/tile_tb_8.vvp: tile_tb.sv slots8.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -P tile_tb.SLOTS=8 -o $@ -s tile_tb -s slots8 tile_tb.sv slots8.sv $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2> $(BUILD)/compile_8.log || (cat $(BUILD)/compile_8.log; false)

$(SIM): tile_tb.sv $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s tile_tb tile_tb.sv $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2> $(BUILD)/compile.log || (cat $(BUILD)/compile.log; false)
