# Metal-fixed production revision: revision 2 of the register map as patches on a
# copy of the sources, which the meco's design file names

MECO_SRC := $(BUILD)/meco/src
MECO_PATCHES := eco/revision2.patch eco/revision2_tb.patch
MECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tests/directed/*.sv)

$(eval $(call content_stamp,meco_src,$(MECO_SOURCES) $(MECO_PATCHES)))

.PHONY: meco-src
meco-src: $(MECO_SRC)/patched

# A hunk that does not apply exactly fails the target, so the copy is never
# built from a patch that has drifted from rtl/ or tb/.
$(MECO_SRC)/patched: $(STAMPS)/meco_src.sum
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)/tests
	cp -r rtl tb $(MECO_SRC)/
	cp -r tests/directed $(MECO_SRC)/tests/
	for patch_file in $(MECO_PATCHES); do \
	  patch -d $(MECO_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- < $$patch_file \
	    || { echo "meco-src: $$patch_file does not apply to this checkout"; exit 1; }; \
	done
	touch $@
