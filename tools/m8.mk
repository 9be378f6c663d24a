# The derivative's synthesis and equivalence, with the 1024x32 macro's views
synthesize_m8 = $(SYNTHESIS) tools/synth_m8.tcl $(1) $(2) $(3) $(4) $(5)
EQUIVALENCE_MACROS_M8 := 1024x32 256x32 256x16 64x64

# The tree builder's settings on the derivative's outline, judged on the routed wires
# (clock tree record, Release 1.5): at the released 80 ps skew bound with buf_4 and
# buf_8 leaves the registers came at 1.40 to 1.52 ns, every branch waiting for the
# slowest; at 120 ps the Viterbi branches in channel D came 110 ps after the median.
# A 100 ps bound with buf_8 and buf_16 leaves gave 1.22 to 1.32 ns. After release 1.5
# the leaf clusters span at most 100 um, as at the released levels, and the 80 ps bound
# no longer makes the tree wait: 135 ps of skew and 1.475 ns of insertion on sign-off's
# parasitics, against 143 ps and 1.511 ns at 100 ps without the span bound.
TREE_ARGS_M8 := $(subst {sg13g2_buf_4 sg13g2_buf_8},{sg13g2_buf_8 sg13g2_buf_16},$(TREE_ARGS))
