ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/cfg
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED ?= 1

RTL := $(addprefix $(ROOT)/rtl/,cfg_block.sv axil_slave.sv cfg_regs.sv reset_sync.sv level_sync.sv link_reset.sv clock_gate.sv)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

.PHONY: test wrong-expectation lint

test: $(BUILD)/cfg_block_tb.vvp
	timeout 120 vvp -n $< +seed=$(SEED) | tee $(BUILD)/cfg_block_tb.log
	grep -q '^PASS cfg_block_tb' $(BUILD)/cfg_block_tb.log

# The bench must fail when one expected value is wrong
wrong-expectation: $(BUILD)/cfg_block_tb.vvp
	timeout 120 vvp -n $< +seed=$(SEED) +wrong_expectation > $(BUILD)/wrong_expectation.log
	grep -q '^FAIL cfg_block_tb' $(BUILD)/wrong_expectation.log

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module cfg_block lint.vlt $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

$(BUILD)/cfg_block_tb.vvp: cfg_block_tb.sv $(RTL)
	test -f $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ -s cfg_block_tb cfg_block_tb.sv $(RTL) $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v 2> $(BUILD)/iverilog.log || { cat $(BUILD)/iverilog.log; exit 1; }
