# The derivative's synthesis and equivalence, with the 1024x32 macro's views
synthesize_m8 = $(SYNTHESIS) tools/synth_m8.tcl $(1) $(2) $(3) $(4) $(5)
EQUIVALENCE_MACROS_M8 := 1024x32 256x32 256x16 64x64

# The tree builder's settings on the derivative's outline, judged on the routed wires
# (clock tree record, Release 1.5): at the released 80 ps skew bound with buf_4 and
# buf_8 leaves the registers came at 1.40 to 1.52 ns, every branch waiting for the
# slowest; at 120 ps the Viterbi branches in channel D came 110 ps after the median.
# A 100 ps bound with buf_8 and buf_16 leaves gave 1.22 to 1.32 ns. The released
# levels' bound on a leaf cluster's span is left out here.
TREE_ARGS_M8 := $(subst {sg13g2_buf_4 sg13g2_buf_8},{sg13g2_buf_8 sg13g2_buf_16},$(subst -max_skew 0.08,-max_skew 0.10,$(subst  -sink_clustering_max_diameter 100,,$(TREE_ARGS))))
