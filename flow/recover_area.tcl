# Cell sizing after the global route's repairs: cells off the critical paths give
# back drive strength, and buffers that no limit needs come out, down to a setup
# slack of RECOVER_SETUP_MARGIN on the global route's estimate. In the trials the
# routed extraction read 0.01 ns and sign-off 0.03 ns under it, so sign-off keeps
# about 0.47 ns for the ECO and later changes (physical plan, Area and outline).
set recover_margin $::env(RECOVER_SETUP_MARGIN)
set recover_block [ord::get_db_block]
proc recover_cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}
set recover_before [recover_cell_area $recover_block]
set recover_slack [sta::worst_slack -max]
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_margin -skip_pin_swap
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "recover_area: cell area %.0f to %.0f um2, setup WNS %.3f to %.3f ns, hold WNS %.3f ns" \
    $recover_before [recover_cell_area $recover_block] $recover_slack [sta::worst_slack -max] [sta::worst_slack -min]]
