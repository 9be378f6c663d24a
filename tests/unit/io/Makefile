# Unit benches of the wrappers, crossings, register file and sequencer.
# Run from the repository root: make -f tests/unit/io/Makefile

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/io
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEED  ?= 1
# RTL_DIR=DIR builds the benches against another copy of rtl/
RTL_DIR ?= $(ROOT)/rtl

VERILATOR := verilator --binary --timing -j 2 --x-assign unique --x-initial unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SYNCASYNCNET -Wno-TIMESCALEMOD

RUN = +verilator+rand+reset+2 +verilator+seed+$(SEED) +seed=$(SEED)

# A bench that sign-off also runs passes when its last line, Verilator's own
# lines aside, is BENCH PASS.
BENCH_PASS = grep -v "^- " | tail -n 1 | grep -qx "BENCH PASS"

IO_RTL := $(RTL_DIR)/sync_2ff.sv $(RTL_DIR)/reset_sync.sv

# the clock gate wrapper with the kit's cell model
GATE := $(RTL_DIR)/clk_gate.sv $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

.PHONY: all lint wrappers sample_path reg_path reg_path_meco acq_ctrl start_edge start_edge_meco
all: wrappers sample_path reg_path acq_ctrl start_edge

$(BUILD)/sample_path/Vsample_path_tb: $(IO_RTL) $(RTL_DIR)/smp_in.sv $(RTL_DIR)/cdc_fifo.sv $(ROOT)/tests/unit/io/sample_path_tb.sv
	mkdir -p $(BUILD)/sample_path
	$(VERILATOR) --Mdir $(BUILD)/sample_path --top-module sample_path_tb $^

sample_path: $(BUILD)/sample_path/Vsample_path_tb
	$< $(RUN) | tee $(BUILD)/sample_path_air.log | grep -q "TEST PASS"
	$< $(RUN) +smp_period=20833 +valid_every=1 | tee $(BUILD)/sample_path_fast.log | grep -q "TEST PASS"

# the register path at revision 1 of the register map, and at revision 2 in the
# copy that make meco-src patches
reg_path_rtl = $(1)/sync_2ff.sv $(1)/reset_sync.sv $(1)/rev_bit.sv $(1)/reg_port.sv $(1)/reg_file.sv

$(BUILD)/reg_path/Vreg_path_tb: $(call reg_path_rtl,$(RTL_DIR)) $(GATE) $(ROOT)/tests/unit/io/reg_path_tb.sv
	mkdir -p $(BUILD)/reg_path
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/reg_path --top-module reg_path_tb $^

reg_path: $(BUILD)/reg_path/Vreg_path_tb
	$< $(RUN) +revision=1 | tee $(BUILD)/reg_path.log | $(BENCH_PASS)

$(BUILD)/reg_path_meco/Vreg_path_tb: $(call reg_path_rtl,$(ROOT)/build/meco/src/rtl) $(GATE) $(ROOT)/tests/unit/io/reg_path_tb.sv
	mkdir -p $(BUILD)/reg_path_meco
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/reg_path_meco --top-module reg_path_tb $^

reg_path_meco: $(BUILD)/reg_path_meco/Vreg_path_tb
	$< $(RUN) +revision=2 | tee $(BUILD)/reg_path_meco.log | $(BENCH_PASS)

KIT_MODELS := $(SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_256x16_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

$(BUILD)/wrappers/Vwrappers_tb: $(IO_RTL) $(RTL_DIR)/sram_sp.sv $(RTL_DIR)/clk_gate.sv $(ROOT)/tests/unit/io/wrappers_tb.sv
	mkdir -p $(BUILD)/wrappers
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/wrappers --top-module wrappers_tb $^ $(KIT_MODELS)

wrappers: $(BUILD)/wrappers/Vwrappers_tb
	$< $(RUN) | tee $(BUILD)/wrappers.log | grep -q "TEST PASS"

$(BUILD)/acq_ctrl/Vacq_ctrl_tb: $(RTL_DIR)/acq_ctrl.sv $(GATE) $(ROOT)/tests/unit/io/acq_ctrl_tb.sv
	mkdir -p $(BUILD)/acq_ctrl
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/acq_ctrl --top-module acq_ctrl_tb $^

acq_ctrl: $(BUILD)/acq_ctrl/Vacq_ctrl_tb
	$< $(RUN) | tee $(BUILD)/acq_ctrl.log | $(BENCH_PASS)

# START against the end of an acquisition, at revision 1 of the register map and
# at revision 2 in the copy that make meco-src patches
start_edge_rtl = $(1)/sync_2ff.sv $(1)/rev_bit.sv $(1)/reg_file.sv $(1)/acq_ctrl.sv

$(BUILD)/start_edge/Vstart_edge_tb: $(call start_edge_rtl,$(RTL_DIR)) $(GATE) $(ROOT)/tests/unit/io/start_edge_tb.sv
	mkdir -p $(BUILD)/start_edge
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/start_edge --top-module start_edge_tb $^

start_edge: $(BUILD)/start_edge/Vstart_edge_tb
	$< $(RUN) | tee $(BUILD)/start_edge.log | grep -q "TEST PASS start_edge revision 1"

$(BUILD)/start_edge_meco/Vstart_edge_tb: $(call start_edge_rtl,$(ROOT)/build/meco/src/rtl) $(GATE) $(ROOT)/tests/unit/io/start_edge_tb.sv
	mkdir -p $(BUILD)/start_edge_meco
	$(VERILATOR) -DFUNCTIONAL --Mdir $(BUILD)/start_edge_meco --top-module start_edge_tb $^

start_edge_meco: $(BUILD)/start_edge_meco/Vstart_edge_tb
	$< $(RUN) | tee $(BUILD)/start_edge_meco.log | grep -q "TEST PASS start_edge revision 2"

# lint of every unit here, and of the top with all units and the kit's models
IO_UNITS := sync_2ff reset_sync smp_in cdc_fifo reg_port reg_file acq_ctrl
TOP_FILES = $(shell python3 -c "import json; print(' '.join('$(ROOT)/' + f for f in json.load(open('$(ROOT)/design.json'))['files']))")

lint:
	mkdir -p $(BUILD)
	for unit in $(IO_UNITS); do \
		files=$(RTL_DIR)/$$unit.sv; \
		test $$unit = sync_2ff || files="$(RTL_DIR)/sync_2ff.sv $$files"; \
		case $$unit in reg_file) files="$$files $(RTL_DIR)/rev_bit.sv $(GATE)";; acq_ctrl) files="$$files $(GATE)";; esac; \
		verilator --lint-only -Wall -DFUNCTIONAL $(ROOT)/tests/unit/io/lint.vlt $$files --top-module $$unit || exit 1; \
	done
	for size in 512:32 256:32 256:16 64:64; do \
		verilator --lint-only -Wall -DFUNCTIONAL $(ROOT)/tests/unit/io/lint.vlt $(RTL_DIR)/sram_sp.sv $(RTL_DIR)/clk_gate.sv $(KIT_MODELS) \
			-GWORDS=$${size%:*} -GBITS=$${size#*:} --top-module sram_sp || exit 1; \
	done
	verilator --lint-only -Wall -DFUNCTIONAL $(ROOT)/tests/unit/io/lint.vlt $(RTL_DIR)/clk_gate.sv $(KIT_MODELS) --top-module clk_gate
	verilator --lint-only -Wall -DFUNCTIONAL $(ROOT)/tests/unit/io/lint.vlt $(TOP_FILES) $(KIT_MODELS) --top-module regen_sync \
		2>&1 | tee $(BUILD)/lint_top.log | grep -v "^ " | grep "rtl/regen_sync.sv" ; test $$? -eq 1
