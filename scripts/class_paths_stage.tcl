# Worst slack of each path class (scripts/class_paths.tcl) on a saved stage of the
# flow, CLASS_STAGE: 3_place on the placement's estimate with ideal clocks, or
# 6_final on the layout session's own extraction with the built tree.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(CLASS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
source $::env(REGEN_SYNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} else {
    estimate_parasitics -placement
}
set ::env(CLASS_SETUP_CORNER) slow
set ::env(CLASS_HOLD_CORNER) fast
source [file join [file dirname [info script]] class_paths.tcl]
