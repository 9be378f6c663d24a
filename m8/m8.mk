# Eight-macro derivative: revision 2's patched copy with the derivative's RTL patch
# on top, which its design file names

M8_SRC := $(BUILD)/m8/src
M8_PATCHES := $(sort $(wildcard m8/*.patch))

$(eval $(call content_stamp,m8_src,$(MECO_SOURCES) $(MECO_PATCHES) $(M8_PATCHES)))

.PHONY: m8-src
m8-src: $(M8_SRC)/patched

# A hunk that does not apply exactly fails the target, as for meco-src.
$(M8_SRC)/patched: $(STAMPS)/m8_src.sum $(MECO_SRC)/patched
	rm -rf $(M8_SRC) && mkdir -p $(M8_SRC)
	cp -r $(MECO_SRC)/rtl $(MECO_SRC)/tb $(M8_SRC)/
	for patch_file in $(M8_PATCHES); do \
	  patch -d $(M8_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "m8-src: $$patch_file does not apply to revision 2's copy"; exit 1; }; \
	done
	touch $@

# The derivative's synthesis, layout and checks run the released rules in a make of
# their own, on its design file and layout settings, in build/m8.
include tools/m8.mk
M8_BUILD := $(BUILD)/m8
M8_MAKE = $(MAKE) --no-print-directory BUILD=$(M8_BUILD) DESIGN_FILE=design_m8.json \
          FLOW_CONFIG=flow/m8/config.mk SYNTHESIZE=synthesize_m8 TREE_ARGS="$(TREE_ARGS_M8)" \
          LEVEL_SYNTH_INPUTS=tools/synth_m8.tcl LEVEL_INPUTS="$(sort $(wildcard flow/m8/*)) tools/m8.mk"
M8_RESULTS := $(M8_BUILD)/flow/results/ihp-sg13g2/$(TOP)/base

.PHONY: m8-synth m8-floorplan m8-place m8-cts m8-route m8-gds m8-check-place m8-equivalence \
        m8-check-floorplan m8-ci-flow m8-signoff m8-class-paths
m8-synth m8-floorplan m8-place m8-cts m8-route m8-gds m8-check-place m8-check-floorplan m8-class-paths: m8-src
	$(M8_MAKE) $(patsubst m8-%,%,$@)

m8-equivalence: m8-src
	EQUIVALENCE_MACROS="$(EQUIVALENCE_MACROS_M8)" $(M8_MAKE) equivalence

m8-ci-flow: m8-check-place m8-equivalence m8-check-floorplan

m8-signoff: m8-gds
	status=0; \
	signoff run signoff/$(TOP)_m8.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks OWN_LEVEL=m8 || status=1; \
	exit $$status

# layout pictures of the derivative
.PHONY: m8-pictures
M8_PICTURES := runs/$(TOP)_m8_placed.png runs/$(TOP)_m8_routed.png runs/$(TOP)_m8_congestion.png
m8-pictures: $(M8_PICTURES)
runs/$(TOP)_m8_placed.png: $(M8_RESULTS)/3_place.def flow/picture.tcl
	$(call picture,placed,$<,m8_placed)
runs/$(TOP)_m8_routed.png: $(M8_RESULTS)/6_final.def flow/picture.tcl
	$(call picture,routed,$<,m8_routed)
runs/$(TOP)_m8_congestion.png: $(M8_RESULTS)/4_cts.def flow/picture.tcl flow/global_route.tcl
	$(call picture,congestion,$<,m8_congestion)
