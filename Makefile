# regen_sync build: synthesis, layout and checks

include tools/tools.mk

TOP := regen_sync
BUILD := build
# A level with a design file and layout settings of its own (the derivative) runs
# these rules in a make of its own with the variables below set.
DESIGN_FILE ?= design.json
FLOW_CONFIG ?= flow/config.mk
SYNTHESIZE ?= synthesize
LEVEL_SYNTH_INPUTS ?=
LEVEL_INPUTS ?=
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

FLOW_WORK := $(CURDIR)/$(BUILD)/flow
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
        DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) $(FLOW_TOOL)
FLOW_SCRIPTS := $(filter-out flow/picture.tcl,$(wildcard flow/*.tcl flow/*.sdc)) flow/config.mk tools/tools.mk tools/pre_cts.tcl $(LEVEL_INPUTS)
SDC := constraints/regen_sync_func.sdc constraints/regen_sync_shift.sdc

.PHONY: all synth unit-counts floorplan place cts route gds routed-timing stage-timing class-paths sdc-reread drc-full signoff check-place equivalence equivalence-release check-floorplan ci-flow early ci clean FORCE
all: place

# A stage is redone when the content of its inputs changes, not their dates: each
# stage depends on a stamp that is rewritten only when the inputs' digest changes.
STAMPS := $(BUILD)/stamps
define content_stamp
$(STAMPS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
$(eval $(call content_stamp,synth,$(RTL) $(SDC) tools/synth.tcl tools/tools.mk $(LEVEL_SYNTH_INPUTS)))
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call $(SYNTHESIZE),$(TOP),$@,constraints/regen_sync_func.sdc,$(BUILD)/synth/stages,$(RTL)) \
	  > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -A12 '^cells ' $(BUILD)/synth/synth.log

# cells by unit, from a second synthesis that keeps every module apart
unit-counts: $(STAMPS)/synth.sum
	mkdir -p $(BUILD)/units
	$(call synthesize,$(TOP),units,constraints/regen_sync_func.sdc,-,$(RTL)) > $(BUILD)/units/units.log 2>&1
	python3 scripts/unit_counts.py $(BUILD)/units/units.log $(TOP)

# floorplan: outline, macros, rows, grid and scan flops
$(eval $(call content_stamp,floorplan,$(SYNTH_NETLIST) $(FLOW_SCRIPTS) $(SDC)))
floorplan: $(RESULTS)/2_floorplan.def
$(RESULTS)/2_floorplan.def: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK) $(foreach stage,place cts route gds,$(STAMPS)/$(stage).sum) && mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(CURDIR)/flow/regen_sync.sdc' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=2_floorplan RUN_LOG_NAME_STEM=2_export

# placement: global placement, scan chains, pins, repair and detailed placement
$(eval $(call content_stamp,place,$(RESULTS)/2_floorplan.def $(FLOW_SCRIPTS) $(SDC)))
place: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(STAMPS)/place.sum
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=3_place RUN_LOG_NAME_STEM=3_export

# clock tree, with the constraints read again once it stands
$(eval $(call content_stamp,cts,$(RESULTS)/3_place.def $(FLOW_SCRIPTS) $(SDC)))
cts: $(RESULTS)/4_cts.def
$(RESULTS)/4_cts.def: $(STAMPS)/cts.sum
	$(FLOW) do-cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=4_cts RUN_LOG_NAME_STEM=4_export

# global and detailed routing, fill
$(eval $(call content_stamp,route,$(RESULTS)/4_cts.def $(FLOW_SCRIPTS) $(SDC)))
route: $(RESULTS)/5_route.def
$(RESULTS)/5_route.def: $(STAMPS)/route.sum
	$(FLOW) do-route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=5_route RUN_LOG_NAME_STEM=5_export

# final database and the merged GDS
$(eval $(call content_stamp,gds,$(RESULTS)/5_route.def $(FLOW_SCRIPTS) $(SDC)))
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum
	$(FLOW) do-finish
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/export.tcl EXPORT_STAGE=6_final RUN_LOG_NAME_STEM=6_export
	$(FLOW) do-gds

# setup and hold of the routed block from the layout session's extraction
routed-timing: $(RESULTS)/6_final.gds
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/routed_timing.tcl RUN_LOG_NAME_STEM=6_routed_timing > /dev/null
	grep '^routed_timing' $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base/6_routed_timing.log

# setup at the slow corner and hold at the fast one of a saved stage, on the
# placement's parasitic estimate (STAGE=3_place, 4_cts or 5_1_grt)
STAGE ?= 3_place
stage-timing:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/report_timing.tcl REPORT_STAGE=$(STAGE) \
	  REPORT_FILE=$(FLOW_WORK)/reports/$(STAGE)_timing.rpt RUN_LOG_NAME_STEM=$(STAGE)_timing > /dev/null
	python3 scripts/paths_by_unit.py $(FLOW_WORK)/reports/$(STAGE)_timing.rpt

# worst slack of each path class of the timing plan (physical plan, Timing budgets)
# on the placement (CLASS_STAGE=3_place) or the routed layout (CLASS_STAGE=6_final)
CLASS_STAGE ?= 6_final
class-paths:
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/class_paths_stage.tcl CLASS_STAGE=$(CLASS_STAGE) \
	  RUN_LOG_NAME_STEM=$(CLASS_STAGE)_class_paths > /dev/null
	grep '^class_paths:' $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base/$(CLASS_STAGE)_class_paths.log

# the constraints kept after the clock tree stage's two readings, against one reading
sdc-reread: $(RESULTS)/4_cts.def
	for readings in 1 2; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/sdc_reread.tcl RUN_LOG_NAME_STEM=4_sdc_reread_$$readings \
	    SDC_READINGS=$$readings SDC_OUT=$(FLOW_WORK)/sdc_reread_$$readings.sdc > /dev/null || exit 1; \
	done
	grep -h -E 'WARNING|^sdc_reread' $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/base/4_sdc_reread_*.log
	cmp $(FLOW_WORK)/sdc_reread_1.sdc $(FLOW_WORK)/sdc_reread_2.sdc && echo "sdc-reread: the same constraints"

# DRC of the four levels with the kit's extra rules, which working runs leave out
# for their hour on one core; each level's run has its own folder
DRC_FULL := $(BUILD)/drc_full
DRC_FULL_LEVELS := $(TOP) $(TOP)_eco $(TOP)_meco $(TOP)_m8
drc-full: $(RESULTS)/6_final.gds $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco/6_final.gds \
          $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/meco/6_final.gds m8-gds
	mkdir -p $(DRC_FULL)
	for level in $(DRC_FULL_LEVELS); do \
	  sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$level.toml > $(DRC_FULL)/$$level.toml; \
	  grep -q '^extra_rules = true$$' $(DRC_FULL)/$$level.toml || exit 1; \
	done
	status=0; pids=""; \
	for level in $(DRC_FULL_LEVELS); do \
	  if [ $$level = $(TOP) ]; then build_var=""; else build_var="-D build=$(BUILD)"; fi; \
	  signoff run $(DRC_FULL)/$$level.toml $$build_var --only drc -v --out $(BUILD)/signoff/drc_full_$$level \
	    > $(DRC_FULL)/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tail -n 4 $(foreach level,$(DRC_FULL_LEVELS),$(DRC_FULL)/$(level).log); exit $$status

# the whole sign-off of the four levels: the command on the base, the own checks
# (which read its parasitics), then the ECO, the metal-only change and the
# derivative, each with its sign-off and own checks; every part runs, and the target fails at the end if any
# part failed (SIGNOFF_ARGS=--record writes the figures of every level to
# runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff: $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) meco-signoff || status=1; \
	$(MAKE) m8-signoff || status=1; \
	exit $$status

# checks of the placed design: constraints, endpoints, macros and supplies; the
# netlist against the RTL; floorplan and scan targets
check-place: $(RESULTS)/3_place.def
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_place.tcl CHECK_STAGE=3_place RUN_LOG_NAME_STEM=3_check \
	  > $(BUILD)/check_place.log 2>&1 || true
	grep '^check_place:' $(BUILD)/check_place.log
	grep -q '^check_place: 3_place passes' $(BUILD)/check_place.log

equivalence: $(RESULTS)/3_place.def
	$(call equivalence,$(TOP),$(RESULTS)/3_place.functional.v,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL)) \
	  > $(BUILD)/equivalence.log 2>&1 || (tail -20 $(BUILD)/equivalence.log; exit 1)
	grep '^equivalence:' $(BUILD)/equivalence.log

# the same netlist against the RTL of the last commit that removed or re-coded state.
# Release 1.4's area changes (a shallower sample FIFO, the loader's jump without its
# power register) and the register handshake and sequencer mend after release 1.5
# change state, which no proof against release 1.3's RTL can cover; the physical
# plan gives the chain of commits back to release 1.3 and each link's evidence.
# The spare cells stand outside the proof: their outputs are open, and the spare
# flops reach only scan inputs, which the proof holds off. They are listed beside
# the log.
EQUIVALENCE_RELEASE ?= b413b86
EQUIVALENCE_RELEASE_DIR := $(BUILD)/equivalence_release
equivalence-release: $(RESULTS)/3_place.def
	rm -rf $(EQUIVALENCE_RELEASE_DIR) && mkdir -p $(EQUIVALENCE_RELEASE_DIR)/ref
	git archive $(EQUIVALENCE_RELEASE) rtl design.json | tar -x -C $(EQUIVALENCE_RELEASE_DIR)/ref
	$(call equivalence,$(TOP),$(RESULTS)/3_place.functional.v,$(BUILD)/synth/stages,$(EQUIVALENCE_RELEASE_DIR)/work,$$(python3 -c 'import json; print(" ".join("$(EQUIVALENCE_RELEASE_DIR)/ref/" + f for f in json.load(open("$(EQUIVALENCE_RELEASE_DIR)/ref/design.json"))["files"]))')) \
	  > $(EQUIVALENCE_RELEASE_DIR)/equivalence.log 2>&1 || (tail -20 $(EQUIVALENCE_RELEASE_DIR)/equivalence.log; exit 1)
	grep '^equivalence:' $(EQUIVALENCE_RELEASE_DIR)/equivalence.log
	grep -o '^ *sg13g2_[a-z0-9_]* spare_[0-9]*_[a-z0-9_]*' $(RESULTS)/3_place.functional.v | awk '{print $$2, $$1}' \
	  > $(EQUIVALENCE_RELEASE_DIR)/spares.txt
	echo "equivalence-release: $$(wc -l < $(EQUIVALENCE_RELEASE_DIR)/spares.txt) spare cells outside the proof, listed in $(EQUIVALENCE_RELEASE_DIR)/spares.txt"

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def $(FLOW_CONFIG)

ci-flow: check-place equivalence equivalence-release check-floorplan

# Partial runs write to folders of their own, because a run empties its folder and
# build/signoff/NAME holds the whole run's parasitics, which the views take.
SIGNOFF_EARLY_OUT := $(BUILD)/signoff_early/$(TOP)
SIGNOFF_CI_OUT := $(BUILD)/signoff_ci/$(TOP)

# constraints and taps of the placed design in every mode and corner, at every
# level: the ECO and the metal-only change start from the base's database, so
# their constraints are read on its placed DEF too, and the derivative's on its own
early: $(RESULTS)/3_place.def meco-src m8-place
	status=0; \
	signoff run signoff/$(TOP).toml --early $(RESULTS)/3_place.def --out $(SIGNOFF_EARLY_OUT) || status=1; \
	signoff run signoff/$(TOP)_eco.toml --early $(RESULTS)/3_place.def --out $(SIGNOFF_EARLY_OUT)_eco || status=1; \
	signoff run signoff/$(TOP)_meco.toml --early $(RESULTS)/3_place.def --out $(SIGNOFF_EARLY_OUT)_meco || status=1; \
	signoff run signoff/$(TOP)_m8.toml --early $(M8_RESULTS)/3_place.def --out $(SIGNOFF_EARLY_OUT)_m8 || status=1; \
	exit $$status

# what CI runs: the lock, the design, the bench, its mutants and coverage, the
# revision 2 bench and coverage on its patched copy, the derivative's bench,
# mutants and coverage on its copy, then the flow and its checks at the base and
# the derivative; every part runs, and CI fails if any of them did
CI_FUNCTION_CHECKS := lock,design,bench,mutants,coverage
ci:
	status=0; \
	signoff run signoff/$(TOP).toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_CI_OUT) || status=1; \
	$(MAKE) meco-src || status=1; \
	signoff run signoff/$(TOP)_meco.toml --only lock,design,bench,coverage --out $(SIGNOFF_CI_OUT)_meco || status=1; \
	$(MAKE) m8-src || status=1; \
	signoff run signoff/$(TOP)_m8.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_CI_OUT)_m8 || status=1; \
	python3 -m pytest -q -p no:cacheprovider model/test_model.py || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) m8-ci-flow || status=1; \
	$(MAKE) early || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/equivalence $(STAMPS)

# the own sign-off checks, the ECO revision and the derivative, whose results the
# views take
include scripts/checks.mk
include eco/eco.mk
include eco/meco.mk
include m8/m8.mk
include views/views.mk
include runs/pictures.mk
