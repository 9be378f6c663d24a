# The derivative's synthesis and equivalence, with the 1024x32 macro's views
synthesize_m8 = $(SYNTHESIS) tools/synth_m8.tcl $(1) $(2) $(3) $(4) $(5)
EQUIVALENCE_MACROS_M8 := 1024x32 256x32 256x16 64x64
