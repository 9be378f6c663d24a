# The project's own sign-off checks of the routed block, for what the sign-off command
# does not measure. They read the flow's results and the sign-off run's parasitics as
# they stand, and build nothing.

include tools/checks_tools.mk

# The including makefile keeps its own default goal.
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP ?= regen_sync
BUILD ?= build
RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
OWN_THREADS := 4

# Level whose layout the checks read: base, eco, meco or m8. Each level has its flow
# variant, sign-off run and output folder; the ECO's constraints serve the meco and
# the eight-macro derivative too.
OWN_LEVEL ?= base
own_design_base := $(TOP)
own_design_eco := $(TOP)_eco
own_design_meco := $(TOP)_meco
own_design_m8 := $(TOP)_m8
own_constraints_base := $(TOP)
own_constraints_eco := $(TOP)_eco
own_constraints_meco := $(TOP)_eco
own_constraints_m8 := $(TOP)_eco
own_design_file_base := design.json
own_design_file_eco := design.json
own_design_file_meco := design_meco.json
own_design_file_m8 := design_m8.json
ifeq ($(own_design_$(OWN_LEVEL)),)
$(error OWN_LEVEL is base, eco, meco or m8, not '$(OWN_LEVEL)')
endif

# The derivative is laid out by a flow of its own in $(BUILD)/m8.
own_results_base := $(RESULTS)
own_results_eco := $(abspath $(RESULTS)/../eco)
own_results_meco := $(abspath $(RESULTS)/../meco)
own_results_m8 := $(abspath $(BUILD)/m8/flow/results/ihp-sg13g2/$(TOP)/base)
OWN_RESULTS := $(own_results_$(OWN_LEVEL))
OWN_DEF := $(OWN_RESULTS)/6_final.def
OWN_CONSTRAINTS = constraints/$(own_constraints_$(OWN_LEVEL))_$(1).sdc
SIGNOFF_OUT ?= $(BUILD)/signoff/$(own_design_$(OWN_LEVEL))
OWN := $(BUILD)/own$(if $(filter-out base,$(OWN_LEVEL)),_$(OWN_LEVEL))

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
own_macros_released := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                       RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
own_macros_m8 := RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
OWN_MACROS := $(if $(filter m8,$(OWN_LEVEL)),$(own_macros_m8),$(own_macros_released))
OWN_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
OWN_MEMORY_MODELS := $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/verilog/$(macro).v) \
                     $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef

OWN_CHECKS := own-scan own-x-reset own-outline own-channels own-hold-buffers own-clock own-clock-slew own-topmetal2 \
              own-scan-enable own-spares
.PHONY: own-checks $(OWN_CHECKS) own-spares-fault

# every check runs, and the target fails at the end if any of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# scan shift through every chain of the routed netlist
own-scan:
	@mkdir -p $(OWN)/scan
	python3 scripts/signoff_scan.py $(OWN_RESULTS)/6_final.v --work $(OWN)/scan --threads $(OWN_THREADS) \
	  --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --memory-models $(OWN_MEMORY_MODELS)

# no control output unknown after reset, in the four-state simulator
own-x-reset:
	@mkdir -p $(OWN)/x_reset
	period=$$(python3 scripts/core_period.py $(own_design_file_$(OWN_LEVEL))) && \
	python3 scripts/signoff_x_reset.py --design $(own_design_file_$(OWN_LEVEL)) \
	  --list $(OWN)/x_reset/files.f --log $(OWN)/x_reset/run.log \
	  --models $(OWN_MEMORY_MODELS) $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
	  -- $(call four_state_run,$(OWN)/x_reset/files.f,$(TOP)_tb,+test=one_path +period_ns=$$period)

# utilization and aspect of the outline
own-outline:
	python3 scripts/signoff_outline.py $(OWN_DEF) --lef $(OWN_LEFS)

# rows left free in the SRAM channels for later hold buffers; the derivative has no
# channel B
own_channels_options_m8 := --channels A C D
own-channels:
	python3 scripts/signoff_channels.py $(OWN_DEF) --lef $(OWN_LEFS) $(own_channels_options_$(OWN_LEVEL))

# hold repair's buffers against the cell area
own-hold-buffers:
	python3 scripts/signoff_hold_buffers.py $(OWN_DEF) --lef $(OWN_LEFS)

# clk_core insertion, skew and the SRAM clock rule at the slow corner: each SRAM is
# clocked ahead of its capture flops by at least its planned advance (ns)
own_sram_advance_released := u_sb0 0 u_sb1 0 u_sb2 0 u_sb3 0 u_se0 0 u_se1 0 u_di 0 \
                             u_pm0 0 u_pm1 0 u_sv0 0 u_sv1 0
# A 1024x32 read takes about 7.7 ns with the derate against 7.325 ns of period less
# uncertainty, so the derivative clocks these three macros early from the tree.
own_sram_advance_m8 := u_sb0 0.85 u_sb1 0.85 u_se0 0 u_se1 0 u_di 0 u_pm0 0 u_pm1 0 u_sv0 0.85
OWN_SRAM_ADVANCE = $(if $(filter m8,$(OWN_LEVEL)),$(own_sram_advance_m8),$(own_sram_advance_released))
own-clock:
	@mkdir -p $(OWN)/clock
	OWN_DEF=$(OWN_DEF) OWN_SPEF=$(call OWN_SPEF,slow_1p08V_125C) OWN_CORNER=slow \
	  OWN_SDC=$(call OWN_CONSTRAINTS,func) OWN_MACROS="$(OWN_MACROS)" \
	  OWN_SRAM_ADVANCE="$(OWN_SRAM_ADVANCE)" \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/signoff_clock.tcl > $(OWN)/clock/run.log 2>&1; \
	  grep '^clock:' $(OWN)/clock/run.log; grep -q '^clock: PASS' $(OWN)/clock/run.log

# slew on every clock tree pin
own-clock-slew:
	OWN_MACROS="$(OWN_MACROS)" \
	python3 scripts/signoff_clock_slew.py $(OWN_DEF) --work $(OWN)/clock_slew --threads $(OWN_THREADS) \
	  --mode func=$(call OWN_CONSTRAINTS,func) --mode shift=$(call OWN_CONSTRAINTS,shift) \
	  --spef slow=$(call OWN_SPEF,slow_1p08V_125C) --spef typ=$(call OWN_SPEF,typ_1p20V_25C) \
	  --spef fast=$(call OWN_SPEF,fast_1p32V_m40C)

# scan_en's buffer tree in the shift mode, at the slow and fast corners
own-scan-enable:
	@mkdir -p $(OWN)/scan_enable
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  log=$(OWN)/scan_enable/$$corner.log; \
	  OWN_DEF=$(OWN_DEF) OWN_SPEF=$(call OWN_SPEF,$$corner) OWN_CORNER=$${corner%%_*} \
	    OWN_SDC=$(call OWN_CONSTRAINTS,shift) OWN_MACROS="$(OWN_MACROS)" \
	    openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/signoff_scan_enable.tcl > $$log 2>&1; \
	  grep '^scan_enable:' $$log; grep -q '^scan_enable: PASS' $$log || status=1; \
	done; exit $$status

# nothing on TopMetal2, and its wide-line spacing
own-topmetal2:
	python3 scripts/signoff_topmetal2.py $(OWN_RESULTS)/6_final.gds \
	  --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# spare islands: count, contents, reach over the logic and ties; at the meco some
# spares are wired into the design
own_spares_options_meco := --allow-used
SPARES_DEF ?= $(OWN_DEF)
own-spares:
	python3 scripts/signoff_spares.py $(SPARES_DEF) --lef $(OWN_LEFS) $(own_spares_options_$(OWN_LEVEL))

# The same check on a copy of the layout without one island must fail.
SPARES_FAULT_ISLAND ?= 09
SPARES_FAULT_DEF := $(OWN)/faults/spares_without_$(SPARES_FAULT_ISLAND).def
own-spares-fault:
	@mkdir -p $(OWN)/faults
	python3 scripts/spares_fault.py $(SPARES_DEF) $(SPARES_FAULT_DEF) --island $(SPARES_FAULT_ISLAND)
	@if python3 scripts/signoff_spares.py $(SPARES_FAULT_DEF) --lef $(OWN_LEFS) $(own_spares_options_$(OWN_LEVEL)) \
	    > $(OWN)/faults/spares.log; then \
	  tail -n 3 $(OWN)/faults/spares.log; echo "spares fault: FAIL the check passed without spare_$(SPARES_FAULT_ISLAND)"; exit 1; \
	fi; grep -E '^spares: [0-9]+ logic cells|^spares: (PASS|FAIL)' $(OWN)/faults/spares.log; \
	echo "spares fault: PASS the check failed without spare_$(SPARES_FAULT_ISLAND)"

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
