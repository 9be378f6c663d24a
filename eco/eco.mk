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
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) $(SIGNOFF_ARGS)
