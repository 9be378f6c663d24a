# The project's own sign-off checks of the routed block, for what the sign-off command
# does not measure. They read the flow's results and the sign-off run's parasitics as
# they stand, and build nothing.

include tools/checks_tools.mk

# The including makefile keeps its own default goal.
OWN_DEFAULT_GOAL := $(.DEFAULT_GOAL)

TOP ?= regen_sync
BUILD ?= build
RESULTS ?= $(CURDIR)/$(BUILD)/flow/results/ihp-sg13g2/$(TOP)/base
SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)
OWN := $(BUILD)/own
OWN_THREADS := 4

KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
OWN_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
OWN_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
            $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/lef/$(macro).lef)
OWN_MEMORY_MODELS := $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/verilog/$(macro).v) \
                     $(KIT_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
OWN_SPEF = $(SIGNOFF_OUT)/parasitics/$(1).spef

OWN_CHECKS := own-scan own-x-reset own-outline own-channels own-hold-buffers own-clock own-clock-slew own-topmetal2 \
              own-scan-enable
.PHONY: own-checks $(OWN_CHECKS)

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
	python3 scripts/signoff_scan.py $(RESULTS)/6_final.v --work $(OWN)/scan --threads $(OWN_THREADS) \
	  --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --memory-models $(OWN_MEMORY_MODELS)

# no control output unknown after reset, in the four-state simulator
own-x-reset:
	@mkdir -p $(OWN)/x_reset
	python3 scripts/signoff_x_reset.py --list $(OWN)/x_reset/files.f --log $(OWN)/x_reset/run.log \
	  --models $(OWN_MEMORY_MODELS) $(KIT_CELLS)/verilog/sg13g2_udp.v $(KIT_CELLS)/verilog/sg13g2_stdcell.v \
	  -- $(call four_state_run,$(OWN)/x_reset/files.f,$(TOP)_tb,+test=one_path +period_ns=8.333)

# utilization and aspect of the outline
own-outline:
	python3 scripts/signoff_outline.py $(RESULTS)/6_final.def --lef $(OWN_LEFS)

# rows left free in the SRAM channels for later hold buffers
own-channels:
	python3 scripts/signoff_channels.py $(RESULTS)/6_final.def --lef $(OWN_LEFS)

# hold repair's buffers against the cell area
own-hold-buffers:
	python3 scripts/signoff_hold_buffers.py $(RESULTS)/6_final.def --lef $(OWN_LEFS)

# clk_core insertion, skew and the SRAM clock rule at the slow corner
own-clock:
	@mkdir -p $(OWN)/clock
	OWN_DEF=$(RESULTS)/6_final.def OWN_SPEF=$(call OWN_SPEF,slow_1p08V_125C) OWN_CORNER=slow \
	  OWN_SDC=constraints/regen_sync_func.sdc \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/signoff_clock.tcl > $(OWN)/clock/run.log 2>&1; \
	  grep '^clock:' $(OWN)/clock/run.log; grep -q '^clock: PASS' $(OWN)/clock/run.log

# slew on every clock tree pin
own-clock-slew:
	python3 scripts/signoff_clock_slew.py $(RESULTS)/6_final.def --work $(OWN)/clock_slew --threads $(OWN_THREADS) \
	  --mode func=constraints/regen_sync_func.sdc --mode shift=constraints/regen_sync_shift.sdc \
	  --spef slow=$(call OWN_SPEF,slow_1p08V_125C) --spef typ=$(call OWN_SPEF,typ_1p20V_25C) \
	  --spef fast=$(call OWN_SPEF,fast_1p32V_m40C)

# scan_en's buffer tree in the shift mode, at the slow and fast corners; the ECO
# revision's own run sets OWN_REVISION=_eco and its layout and parasitics
OWN_REVISION ?=
SCAN_ENABLE_DEF ?= $(RESULTS)/6_final.def
own-scan-enable:
	@mkdir -p $(OWN)/scan_enable$(OWN_REVISION)
	@status=0; for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  log=$(OWN)/scan_enable$(OWN_REVISION)/$$corner.log; \
	  OWN_DEF=$(SCAN_ENABLE_DEF) OWN_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef OWN_CORNER=$${corner%%_*} \
	    OWN_SDC=constraints/$(TOP)$(OWN_REVISION)_shift.sdc \
	    openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/signoff_scan_enable.tcl > $$log 2>&1; \
	  grep '^scan_enable:' $$log; grep -q '^scan_enable: PASS' $$log || status=1; \
	done; exit $$status

# nothing on TopMetal2, and its wide-line spacing
own-topmetal2:
	python3 scripts/signoff_topmetal2.py $(RESULTS)/6_final.gds \
	  --layer-map $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

.DEFAULT_GOAL := $(OWN_DEFAULT_GOAL)
