# Hand-off views of the four levels, from their routed layouts

VIEWS := $(BUILD)/views
VIEWS_WORK_HOME := $(CURDIR)/$(VIEWS)/flow
VIEWS_SCRIPTS := $(filter-out views/compare_models.tcl views/model_check.py,$(wildcard views/*.tcl views/*.py)) views/views.mk
VIEWS_REVISIONS := $(TOP) $(TOP)_eco $(TOP)_meco $(TOP)_m8
VIEWS_MODES := func shift
VIEWS_CORNERS := slow fast

# Each revision takes the parasitics of its own sign-off run, which must have read
# the same DEF; the target fails without them. VIEWS_EXTRACTION=own extracts in the
# session instead, with the kit's one model for both corners.
SIGNOFF_RUNS := build/signoff
VIEWS_EXTRACTION ?= signoff

views_results_$(TOP) := $(RESULTS)
views_results_$(TOP)_eco := $(ECO_RESULTS)
views_results_$(TOP)_meco := $(MECO_RESULTS)
views_results_$(TOP)_m8 := $(abspath $(M8_RESULTS))

# The derivative's sessions read its own layout settings, which name its memories'
# LEFs and Liberty files. The released three read flow/config.mk.
views_config_$(TOP)_m8 := flow/m8/config.mk

# the metal-fixed revision and the derivative keep the production revision's constraints
views_sdc_$(TOP) := constraints/$(TOP)
views_sdc_$(TOP)_eco := constraints/$(TOP)_eco
views_sdc_$(TOP)_meco := constraints/$(TOP)_eco
views_sdc_$(TOP)_m8 := constraints/$(TOP)_eco

.PHONY: views

# the choice of extraction, rewritten only when it changes
$(STAMPS)/views_extraction: FORCE
	@mkdir -p $(@D)
	@echo $(VIEWS_EXTRACTION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call views_session,revision,script,log,settings)
views_session = $(FLOW) WORK_HOME=$(VIEWS_WORK_HOME) FLOW_VARIANT=$(1) run \
  $(if $(views_config_$(1)),DESIGN_CONFIG=$(CURDIR)/$(views_config_$(1))) \
  RUN_SCRIPT=$(CURDIR)/views/$(2) RUN_LOG_NAME_STEM=$(3) \
  VIEWS_NAME=$(1) VIEWS_DEF=$(views_results_$(1))/6_final.def \
  VIEWS_OUT=$(CURDIR)/$(VIEWS)/$(1) VIEWS_WORK=$(CURDIR)/$(VIEWS)/$(1)/work $(4) > /dev/null \
  || (tail -20 $(call views_log,$(1),$(3)); exit 1)
views_log = $(VIEWS_WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(1)/$(2).log

# GDS, abstract, netlists and parasitics of one revision
define views_layout
$$(eval $$(call content_stamp,views_$(1),$(views_results_$(1))/6_final.def \
  $(views_results_$(1))/6_final.gds $(wildcard constraints/*.sdc) $(VIEWS_SCRIPTS) $(views_config_$(1)) \
  $(wildcard $(SIGNOFF_RUNS)/$(1)/report.json)))
$(VIEWS)/$(1)/$(1).lef: $(STAMPS)/views_$(1).sum
	rm -rf $(VIEWS)/$(1) $(VIEWS_WORK_HOME)/logs/ihp-sg13g2/$(TOP)/$(1)
	mkdir -p $(VIEWS)/$(1)/work
	cp $(views_results_$(1))/6_final.gds $(VIEWS)/$(1)/$(1).gds
	$(if $(filter signoff,$(VIEWS_EXTRACTION)),python3 views/signoff_parasitics.py $(SIGNOFF_RUNS)/$(1) \
	  $(views_results_$(1))/6_final.def,true) > $(VIEWS)/$(1)/work/parasitics
	$(call views_session,$(1),layout.tcl,layout,\
	  VIEWS_EXTRACTION=$(VIEWS_EXTRACTION) VIEWS_PARASITICS=$$$$(cat $(VIEWS)/$(1)/work/parasitics))
	grep '^views:' $(call views_log,$(1),layout)
	python3 views/abstract.py $(VIEWS)/$(1)/work/$(1).written.lef $(views_results_$(1))/6_final.def -o $$@
	python3 views/pin_table.py --list $(views_results_$(1))/6_final.def > $(VIEWS)/$(1)/$(1)_pins.csv
endef

# constraints of one revision and mode, resolved, and their timing-model form
define views_constraints
$(VIEWS)/$(1)/$(1)_$(2).sdc: $(VIEWS)/$(1)/$(1).lef
	$(call views_session,$(1),constraints.tcl,constraints_$(2),VIEWS_MODE=$(2) VIEWS_SDC=$(CURDIR)/$(views_sdc_$(1))_$(2).sdc)
	python3 views/handoff_sdc.py $(VIEWS)/$(1)/work/$(1)_$(2).written.sdc \
	  --handoff $$@ --model $(VIEWS)/$(1)/work/$(1)_$(2)_model.sdc
endef

# timing model of one revision, mode and corner, in a session of its own
define views_model
$(VIEWS)/$(1)/$(1)_$(2)_$(3).lib: $(VIEWS)/$(1)/$(1)_$(2).sdc
	$(call views_session,$(1),model.tcl,model_$(2)_$(3),VIEWS_MODE=$(2) VIEWS_CORNER=$(3))
endef

# read-back of the views in a fresh session, which fails on any warning or error
define views_read_back
$(VIEWS)/$(1)/read_back_$(2).log: $(VIEWS)/$(1)/$(1)_$(2).sdc $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(1)/$(1)_$(2)_$(corner).lib)
	$(call views_session,$(1),read_back.tcl,read_back_$(2),VIEWS_MODE=$(2))
	cp $(call views_log,$(1),read_back_$(2)) $$@
	grep '^views:' $$@
	! grep -n -E '\[(WARNING|ERROR)|^(Warning|Error)' $$@
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call views_layout,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_constraints,$(revision),$(mode)))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_model,$(revision),$(mode),$(corner))))))
$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),\
  $(eval $(call views_read_back,$(revision),$(mode)))))

views: $(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(revision)/read_back_$(mode).log))
	@for revision in $(VIEWS_REVISIONS); do ls -l $(VIEWS)/$$revision | grep -v -E ' work$$|^total'; done

# Timing models against flat timing of the same netlist, parasitics and
# constraints, each corner in sessions of its own
MODEL_CHECK := $(VIEWS)/model_check
MODEL_CHECK_THREADS := 4
model_check_libs_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
model_check_libs_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(OWN_MACROS),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
model_check_lefs := $(OWN_LEFS)

# derivative memories
model_check_libs_m8_slow := $(firstword $(model_check_libs_slow)) \
  $(foreach macro,$(own_macros_m8),$(KIT_SRAM)/lib/$(macro)_slow_1p08V_125C.lib)
model_check_libs_m8_fast := $(firstword $(model_check_libs_fast)) \
  $(foreach macro,$(own_macros_m8),$(KIT_SRAM)/lib/$(macro)_fast_1p32V_m55C.lib)
model_check_lefs_m8 := $(filter-out $(KIT_SRAM)/%,$(OWN_LEFS)) \
  $(foreach macro,$(own_macros_m8),$(KIT_SRAM)/lef/$(macro).lef)

# suffix of a revision's lists
model_check_set = $(if $(filter $(TOP)_m8,$(1)),_m8)

MODEL_CHECK_FOLDERS := $(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),\
  $(foreach corner,$(VIEWS_CORNERS),$(MODEL_CHECK)/$(revision)_$(mode)_$(corner))))

.PHONY: model-check

# $(call model_check_session,revision,mode,corner,side,inputs)
model_check_session = COMPARE_NAME=$(1) COMPARE_TOP=$(TOP) COMPARE_MODE=$(2) COMPARE_CORNER=$(3) COMPARE_SIDE=$(4) \
  COMPARE_INPUTS=$(5) \
  COMPARE_VIEWS=$(CURDIR)/$(VIEWS)/$(1) COMPARE_WORK=$(CURDIR)/$(MODEL_CHECK)/$(1)_$(2)_$(3) \
  COMPARE_DEF=$(views_results_$(1))/6_final.def COMPARE_LEFS="$(model_check_lefs$(call model_check_set,$(1)))" \
  COMPARE_LIBS="$(model_check_libs$(call model_check_set,$(1))_$(3))" \
  openroad -no_init -no_splash -threads $(MODEL_CHECK_THREADS) -exit views/compare_models.tcl \
  > $(MODEL_CHECK)/$(1)_$(2)_$(3)/$(4)$(5).log 2>&1 || (tail -20 $(MODEL_CHECK)/$(1)_$(2)_$(3)/$(4)$(5).log; exit 1)

# flat session, which also writes the model's wrapper and port constraints, then
# the model's with ideal and with driven inputs
define model_check_corner
$(MODEL_CHECK)/$(1)_$(2)_$(3)/model_driven.csv: $(VIEWS)/$(1)/read_back_$(2).log views/compare_models.tcl
	rm -rf $(MODEL_CHECK)/$(1)_$(2)_$(3) && mkdir -p $(MODEL_CHECK)/$(1)_$(2)_$(3)
	$(call model_check_session,$(1),$(2),$(3),flat)
	$(call model_check_session,$(1),$(2),$(3),model,ideal)
	$(call model_check_session,$(1),$(2),$(3),model,driven)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call model_check_corner,$(revision),$(mode),$(corner))))))

model-check: $(foreach folder,$(MODEL_CHECK_FOLDERS),$(folder)/model_driven.csv)
	python3 views/model_check.py $(MODEL_CHECK_FOLDERS) -o $(MODEL_CHECK).csv
