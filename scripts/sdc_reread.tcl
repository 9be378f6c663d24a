# Constraints as the layout tool keeps them after one reading, or after a reading
# before the tree and another after it, as the clock tree stage does
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(SDC_READINGS) == 2} {
    set ::clock_tree_built 0
    source $::env(REGEN_SYNC_SDC)
}
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(REGEN_SYNC_SDC)
write_sdc $::env(SDC_OUT)
puts "sdc_reread: $::env(SDC_READINGS) readings written to $::env(SDC_OUT)"
