# Metal-fixed production revision: revision 2 of the register map as patches on a
# copy of the sources, which the meco's design file names

MECO_SRC := $(BUILD)/meco/src
MECO_PATCHES := eco/revision2.patch eco/revision2_tb.patch
MECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv)

$(eval $(call content_stamp,meco_src,$(MECO_SOURCES) $(MECO_PATCHES)))

.PHONY: meco-src
meco-src: $(MECO_SRC)/patched

# A hunk that does not apply exactly fails the target, so the copy is never
# built from a patch that has drifted from rtl/ or tb/.
$(MECO_SRC)/patched: $(STAMPS)/meco_src.sum
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp -r rtl tb $(MECO_SRC)/
	for patch_file in $(MECO_PATCHES); do \
	  patch -d $(MECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "meco-src: $$patch_file does not apply to this checkout"; exit 1; }; \
	done
	touch $@

# The metal-only change: revision 2 synthesized as the base is, its differing cones
# mapped onto the nearest spares of the production revision's routed database, and
# only wires and vias redrawn. The stage fails if any cell differs from that
# database.
MECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/meco
MECO_LOG := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/meco/meco.log
MECO_SYNTH := $(BUILD)/meco/synth/$(TOP).v
MECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_meco.json"))["files"]))')
MECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: meco meco-equivalence meco-signoff
meco: $(MECO_RESULTS)/6_final.gds

$(eval $(call content_stamp,meco_synth,$(MECO_SRC)/patched $(MECO_SOURCES) $(MECO_PATCHES) $(SDC) tools/synth.tcl tools/tools.mk))
$(MECO_SYNTH): $(STAMPS)/meco_synth.sum
	rm -rf $(BUILD)/meco/synth && mkdir -p $(BUILD)/meco/synth
	$(call synthesize,$(TOP),$@,constraints/regen_sync_func.sdc,$(BUILD)/meco/synth/stages,$(MECO_RTL)) \
	  > $(BUILD)/meco/synth/synth.log 2>&1 || (tail -20 $(BUILD)/meco/synth/synth.log; exit 1)

$(eval $(call content_stamp,meco_patch,$(ECO_RESULTS)/6_final.def $(MECO_SYNTH) scripts/meco_patch.py))
$(BUILD)/meco/patch.tcl: $(STAMPS)/meco_patch.sum
	python3 scripts/meco_patch.py $(ECO_RESULTS)/6_final.v $(MECO_SYNTH) --liberty $(MECO_LIBERTY) \
	  --def $(ECO_RESULTS)/6_final.def --tcl $@.new --report $(BUILD)/meco/patch.json \
	  > $(BUILD)/meco/patch.log 2>&1 || (cat $(BUILD)/meco/patch.log; exit 1)
	grep '^meco_patch' $(BUILD)/meco/patch.log
	mv $@.new $@

$(eval $(call content_stamp,meco_layout,$(BUILD)/meco/patch.tcl $(ECO_RESULTS)/6_final.def eco/meco.tcl $(ECO_SDC) scripts/meco_compare.py))
$(MECO_RESULTS)/6_final.def: $(STAMPS)/meco_layout.sum
	rm -rf $(MECO_RESULTS) && mkdir -p $(MECO_RESULTS) $(dir $(MECO_LOG))
	MECO_BASE=$(ECO_RESULTS)/6_final.odb MECO_PATCH=$(CURDIR)/$(BUILD)/meco/patch.tcl $(FLOW) FLOW_VARIANT=meco run \
	  RUN_SCRIPT=$(CURDIR)/eco/meco.tcl RUN_LOG_NAME_STEM=meco > /dev/null || (tail -20 $(MECO_LOG); exit 1)
	grep -E '^meco: (antenna|setup|[0-9]+ nets)' $(MECO_LOG)
	python3 scripts/meco_compare.py $(ECO_RESULTS)/6_final.def $@ --report $(BUILD)/meco/compare.txt

# GDS merge by the flow's own step, on the metal-fixed DEF
$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=meco do-gds

# the patched netlist against revision 2's RTL, scan held off
$(MECO_RESULTS)/6_final.functional.v: $(MECO_RESULTS)/6_final.def eco/functional.tcl
	$(FLOW) FLOW_VARIANT=meco run RUN_SCRIPT=$(CURDIR)/eco/functional.tcl RUN_LOG_NAME_STEM=meco_functional > /dev/null

meco-equivalence: $(MECO_RESULTS)/6_final.functional.v
	$(call equivalence,$(TOP),$<,$(BUILD)/meco/synth/stages,$(BUILD)/meco-equivalence,$(MECO_RTL)) \
	  > $(BUILD)/meco-equivalence.log 2>&1 || (tail -20 $(BUILD)/meco-equivalence.log; exit 1)
	grep "^equivalence:" $(BUILD)/meco-equivalence.log

meco-signoff: $(MECO_RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(TOP)_meco.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks OWN_LEVEL=meco || status=1; \
	exit $$status


# Timing of the touched nets before and after the change, on each level's sign-off
# parasitics: setup and slew at the slow corner, hold at the fast one
.PHONY: meco-timing
meco-timing: $(BUILD)/meco/patch.tcl
	python3 scripts/meco_timing.py --patch $(BUILD)/meco/patch.tcl --work $(BUILD)/meco/timing \
	  --layout eco=$(ECO_RESULTS)/6_final.def,$(BUILD)/signoff/$(TOP)_eco/parasitics \
	  --layout meco=$(MECO_RESULTS)/6_final.def,$(BUILD)/signoff/$(TOP)_meco/parasitics \
	  --sdc constraints/regen_sync_eco_func.sdc
