# Tools of the flow, and the commands that run them

SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
EQUIVALENCE := eqcheck
THREADS := 8

# synthesis: $(call synthesize,top,netlist,constraints,stages folder,sources)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# a Tcl script in the layout tool: $(call layout,script)
layout = $(LAYOUT) -no_init -threads $(THREADS) -exit $(1)

# The stock flow's OpenROAD steps run in the layout tool. Its tree builder trades
# skew for slack unless bounded, so the tree's arguments carry a skew limit. Tree
# cells stand up to 800 um apart: 600 um kept clk_core's insertion under 1.5 ns on
# release 1.2's netlist, and on release 1.3's 800 um took it from 1.382 to 1.350 ns
# on the layout session's extraction (tools notes, Clock tree builder).
TREE_ARGS := -sink_clustering_size 8 -max_skew 0.08 -distance_between_buffers 800 -sink_clustering_buffer {sg13g2_buf_4 sg13g2_buf_8} -buf_list {sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}
FLOW_TOOL := OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) CTS_ARGS="$(TREE_ARGS)"

# equivalence of the flow's last netlist with the RTL, scan held off:
# $(call equivalence,top,netlist,synthesis stages,folder,sources)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
