# Setup and hold of the routed base from the layout session's own extraction, to set
# against global route's estimate and sign-off's figures.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
source $::env(REGEN_SYNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts "routed_timing: setup WNS [format %.3f [sta::worst_slack -max]] ns"
puts "routed_timing: hold WNS [format %.3f [sta::worst_slack -min]] ns"
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_checks -path_delay max -corner slow -format end -group_path_count 10
