# regen_sync synthesis at the slow corner
# words: top, netlist (or "units" for a count by module), constraints, stages folder, sources
lassign $argv top netlist constraints stages
set sources [lrange $argv 4 end]

# libraries, standard cells first for the units and the SRAMs last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $memories/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $memories/lef/$macro.lef
}

set_thread_count 8

# Scan flops come in after the floorplan and clock gates only from clk_gate. The
# rest are the platform's exclusions and three-state cells.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, so that scan, the crossing check and the
# equivalence check all find the RTL's registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# A count by unit keeps every module apart, which the real netlist doesn't.
if {$netlist eq "units"} {
    set_keep_hierarchy -all
}

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Keep every clock gate of clk_gate, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

# Keep both tie cells of every revision bit, so that a metal change can move
# the bit's net from one to the other.
set_dont_touch [get_cells -hierarchical {*.u_rev.u_high *.u_rev.u_low}]

if {$netlist eq "units"} {
    synthesize -effort medium
    stat
} else {
    # Trials with the spare islands: high effort gave back 3,582 um2 of routed
    # cells against medium, and the highest 3,131 um2 against high, room that the
    # islands take (physical plan, Area and outline).
    synthesize -effort max -stages $stages
    report_results
    report_cell_usage
    write_netlist $netlist
}
