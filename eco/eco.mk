# ECO revision of regen_sync: a script on the base revision's routed database,
# which make rebuilds unchanged from the frozen RTL and scripts

ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
ECO_LOG := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/eco/eco.log
ECO_SDC := constraints/regen_sync_eco_func.sdc constraints/regen_sync_eco_shift.sdc

.PHONY: eco eco-signoff
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.def: $(RESULTS)/6_final.gds eco/eco.tcl $(ECO_SDC) flow/global_route.tcl
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(dir $(ECO_LOG))
	ECO_BASE=$(RESULTS)/6_final.odb $(FLOW) FLOW_VARIANT=eco run \
	  RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco > /dev/null
	grep '^eco' $(ECO_LOG)
	grep -q '^eco after' $(ECO_LOG)

# GDS merge by the flow's own step, on the ECO's DEF
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds

eco-signoff: $(ECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks OWN_LEVEL=eco || status=1; \
	exit $$status

# The ECO record's figures: sign-off's slack and electrical checks of either layout at
# either revision's constraints, each run made once (base40, base60, eco60, eco40)
ECO_RECORD := $(BUILD)/eco_record
ECO_RECORD_RUNS := base40 base60 eco60 eco40
eco_record_base40 := signoff/$(TOP).toml --only slack,electrical
eco_record_base60 := signoff/$(TOP)_eco.toml -D build=$(BUILD) -D layout=base --only slack,electrical
eco_record_eco60 := signoff/$(TOP)_eco.toml -D build=$(BUILD) --only slack,electrical,frozen
eco_record_eco40 := signoff/$(TOP).toml -D layout=eco --only slack,electrical

.PHONY: eco-record eco-equivalence
# base60 is the base layout at the ECO's limits, the state that the ECO repairs:
# from release 1.1 some of its transitions are over 0.9 ns, so its run may end in
# SIGNOFF FAIL, and the record reads its figures all the same. Any other end of
# that run, and a failure of the other three, stops the record.
$(ECO_RECORD)/%/report.json:
	mkdir -p $(ECO_RECORD)
	signoff run $(eco_record_$*) --out $(ECO_RECORD)/$* > $(ECO_RECORD)/$*.log 2>&1 \
	  || { [ "$*" = base60 ] && grep -q '^SIGNOFF FAIL' $(ECO_RECORD)/$*.log && [ -f $@ ]; } \
	  || (cat $(ECO_RECORD)/$*.log; exit 1)
	tail -3 $(ECO_RECORD)/$*.log

# Every hold endpoint of the base layout under 60 ps, on sign-off's fast parasitics,
# because the sign-off reports keep only a few paths per group
ECO_HOLD_LISTS := $(foreach mode,func shift,$(foreach uncertainty,40 60,$(ECO_RECORD)/hold_$(mode)_$(uncertainty).tsv))
eco_hold_sdc_40 = constraints/$(TOP)_$(1).sdc
eco_hold_sdc_60 = constraints/$(TOP)_eco_$(1).sdc
$(ECO_RECORD)/hold_%.tsv: $(ECO_RECORD)/base40/report.json scripts/hold_endpoints.tcl
	OWN_DEF=$(RESULTS)/6_final.def OWN_SPEF=$(ECO_RECORD)/base40/parasitics/fast_1p32V_m40C.spef OWN_CORNER=fast \
	  OWN_SDC=$(call eco_hold_sdc_$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*))) \
	  HOLD_BELOW=0.06 HOLD_LIST=$@.new \
	  openroad -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/hold_endpoints.tcl > $(ECO_RECORD)/hold_$*.log 2>&1 \
	  || (tail -5 $(ECO_RECORD)/hold_$*.log; exit 1)
	grep '^hold_endpoints:' $(ECO_RECORD)/hold_$*.log
	mv $@.new $@

eco-record: $(foreach run,$(ECO_RECORD_RUNS),$(ECO_RECORD)/$(run)/report.json) $(ECO_HOLD_LISTS)
	python3 scripts/eco_record.py $(ECO_RECORD) --base-def $(RESULTS)/6_final.def --eco-def $(ECO_RESULTS)/6_final.def \
	  --eco-log $(ECO_LOG) --lef $(OWN_LEFS)

# ECO netlist against the frozen RTL, scan held off, as the placed base is checked
$(ECO_RESULTS)/6_final.functional.v: $(ECO_RESULTS)/6_final.def eco/functional.tcl
	$(FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=eco_functional > /dev/null

eco-equivalence: $(ECO_RESULTS)/6_final.functional.v
	$(call equivalence,$(TOP),$<,$(BUILD)/synth/stages,$(BUILD)/eco-equivalence,$(RTL)) \
	  > $(BUILD)/eco-equivalence.log 2>&1 || (tail -20 $(BUILD)/eco-equivalence.log; exit 1)
	grep "^equivalence:" $(BUILD)/eco-equivalence.log
