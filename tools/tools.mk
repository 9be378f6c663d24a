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
# cells stand up to 800 um apart (600 um in release 1.2), and every level of the
# tree but the nets at the registers gets the non-default rule: on release 1.3's
# netlist that gave 132 ps of skew and 1.471 ns of insertion on sign-off's
# parasitics, against 155 ps and 1.484 ns with the rule on half the levels (tools
# notes, Clock tree builder). A leaf cluster spans at most 100 um: on the netlist
# after release 1.5 the builder drew clusters up to 200 um wide, whose long leaf
# nets and a branch round u_pm1 read 157 ps of skew and 1.539 ns of insertion on
# sign-off's parasitics, against 149 ps and 1.416 ns with the bound.
TREE_ARGS := -sink_clustering_size 8 -max_skew 0.08 -distance_between_buffers 800 -apply_ndr full -sink_clustering_buffer {sg13g2_buf_4 sg13g2_buf_8} -buf_list {sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_max_diameter 100
FLOW_TOOL := OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) CTS_ARGS="$(TREE_ARGS)"

# equivalence of the flow's last netlist with the RTL, scan held off:
# $(call equivalence,top,netlist,synthesis stages,folder,sources)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5)
