source [file join [file dirname [info script]] .. .. tools pre_cts.tcl]

# The three 1024x32 macros stay off the tree: the clock tree step gives them an
# early branch of their own once the tree stands.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
        [$inst findITerm A_CLK] disconnect
        puts "pre_cts: [$inst getName] clock left for its early branch"
    }
}
