# Each SRAM takes its clock from ahead of the leaf buffer that the tree gave it, so
# that it is never clocked after the flops that capture its read data. The tree
# builder balances the macros' clock pins with the flops and can leave them late.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set clock [$macro findITerm A_CLK]
    set leaf ""
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} continue
    set ahead [[$leaf findITerm A] getNet]
    set loads 0
    foreach iterm [$ahead getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads >= 8} continue
    set old [$clock getNet]
    $clock disconnect
    $clock connect $ahead
    puts "post_cts: [$macro getName] clocked ahead of [$leaf getName]"
    set left 0
    foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} { incr left }
    }
    if {!$left} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
    }
}

# the spare island placed after the tree (spares.tcl)
set ::spare_late 1
source [file join [file dirname [info script]] spares.tcl]
set ::spare_late 0

source [file join [file dirname [info script]] clock_roots.tcl]

# Port budgets count from the built tree, so the constraints are read again before
# timing repair, which the clock tree step itself leaves out.
set ::clock_tree_built 1
source $::env(REGEN_SYNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
