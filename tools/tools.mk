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
# cells stand up to 600 um apart, which kept clk_core's insertion under 1.5 ns
# on release 1.2's netlist (tools notes, Clock tree builder).
FLOW_TOOL := OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
             CTS_ARGS="-sink_clustering_size 8 -max_skew 0.08 -distance_between_buffers 600 -sink_clustering_buffer {sg13g2_buf_4 sg13g2_buf_8} -buf_list {sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16}"

# equivalence of the flow's last netlist with the RTL, scan held off:
# $(call equivalence,top,netlist,synthesis stages,folder,sources)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
