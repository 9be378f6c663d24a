# Layout pictures of the current build, and the worst paths of a sign-off run

.PHONY: pictures worst-paths

PICTURE_WIDTH ?= 800
PICTURE_COLORS ?= 64
PICTURE_WORK := $(BUILD)/pictures
PICTURES := runs/$(TOP)_placed.png runs/$(TOP)_routed.png runs/$(TOP)_congestion.png
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

pictures: $(PICTURES)

# The viewer writes a full-colour picture. A palette of 64 colours keeps the
# committed file to about a sixth of that size.
# $(call picture,view,def[,file stem])
define picture
mkdir -p $(PICTURE_WORK)
QT_QPA_PLATFORM=offscreen PICTURE_VIEW=$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(abspath $(PICTURE_WORK))/$(or $(3),$(1)).png \
  PICTURE_WIDTH=$(PICTURE_WIDTH) MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  openroad -no_init -exit flow/picture.tcl > $(PICTURE_WORK)/$(or $(3),$(1)).log 2>&1 \
  || (tail -20 $(PICTURE_WORK)/$(or $(3),$(1)).log; exit 1)
magick $(PICTURE_WORK)/$(or $(3),$(1)).png -dither None -colors $(PICTURE_COLORS) PNG8:$@
endef

runs/$(TOP)_placed.png: $(RESULTS)/3_place.def flow/picture.tcl
	$(call picture,placed,$<)

runs/$(TOP)_routed.png: $(RESULTS)/6_final.def flow/picture.tcl
	$(call picture,routed,$<)

runs/$(TOP)_congestion.png: $(RESULTS)/4_cts.def flow/picture.tcl flow/global_route.tcl
	$(call picture,congestion,$<)

# five worst setup and hold paths over every mode and corner, as an RST table
WORST_PATHS_RUN ?= $(BUILD)/signoff/$(TOP)
worst-paths:
	python3 scripts/worst_paths.py $(WORST_PATHS_RUN)
