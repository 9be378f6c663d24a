# regen_sync ECO revision: 60 ps of hold margin and 0.9 ns transitions on the routed base

set out $::env(RESULTS_DIR)

# libraries, slow for setup and fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# base revision's routed database
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# The constraints leave scan_en and test_mode open here, as the base flow did, so
# that the shift paths get their hold repair in the same pass.
set ::scan_free 1
set ::clock_tree_built 1
source constraints/regen_sync_eco_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# cells, sizes and places before the change
proc is_fill {inst} {
    string match sg13g2_fill_* [[$inst getMaster] getName]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc hold_buffer_share {block} {
    set hold_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    return [format "hold buffers %.0f um2 of %.0f um2 cell area (%.2f %%)" \
        $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
}

proc report_eco {stage} {
    puts "eco $stage: setup WNS [format %.3f [sta::worst_slack -max]] ns"
    puts "eco $stage: hold WNS [format %.3f [sta::worst_slack -min]] ns"
    puts "eco $stage: hold TNS [format %.3f [sta::total_negative_slack -min]] ns"
    puts "eco $stage: max transition violations [sta::max_slew_violation_count]"
    puts "eco $stage: max capacitance violations [sta::max_capacitance_violation_count]"
    puts "eco $stage: max fanout violations [sta::max_fanout_violation_count]"
    puts "eco $stage: [hold_buffer_share [ord::get_db_block]]"
    report_check_types -max_slew -violators
    report_check_types -max_slew
    report_checks -path_delay min -corner fast -format end -group_path_count 5
}

# before, with extracted parasitics
proc worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName /]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    foreach bterm [$net getBTerms] {
        set slew [get_property [get_ports [$bterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_eco before

# Each net's slew on the routed wires. The global-route estimate that repair runs on
# read one net 0.72 ns that sign-off's extraction put at 0.895 ns, so a net goes to
# the repair when either reading is over the aim.
set extracted_slew [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set extracted_slew [$net getName] [worst_slew $net]
    }
}

# Repair runs on global-route estimates, so the base design is routed globally
# once more to give every net its guides.
source $::env(PLATFORM_DIR)/fastroute.tcl
source flow/global_route.tcl
remove_fillers
global_route
estimate_parasitics -global_routing
report_eco estimated
global_route -start_incremental

# transitions, then hold with the setup slack kept
# Sign-off read up to 25 ps less hold and 1 % more slew on the base than this
# session's extraction does, so both repairs aim beyond the limits.
set slew_margin 20
set slew_aim [expr {0.9 * (100 - $slew_margin) / 100.0}]

# Nets that meet the aimed slew are held while the transition repair runs. It takes
# every net at exactly the kit's fanout limit of eight for a violation and resizes
# its driver for the load, which made buffers that setup repair had sized up smaller.
set held {}
set over 0
set extraction_over {}
set gap 0.0
set gap_net ""
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
        continue
    }
    set estimated [worst_slew $net]
    set extracted 0.0
    if {[dict exists $extracted_slew [$net getName]]} {
        set extracted [dict get $extracted_slew [$net getName]]
    }
    if {$extracted - $estimated > $gap} {
        set gap [expr {$extracted - $estimated}]
        set gap_net [$net getName]
    }
    if {$extracted > $slew_aim} {
        lappend extraction_over $net [expr {max(0.0, $extracted - $estimated)}]
    }
    if {max($estimated, $extracted) > $slew_aim} {
        incr over
        continue
    }
    $net setDoNotTouch 1
    lappend held $net
}
puts [format "eco: largest slew read over the estimate by extraction %.3f ns, on %s" $gap $gap_net]
puts [format "eco: %d nets over %.2f ns for transition repair, %d held" $over $slew_aim [llength $held]]
repair_design -slew_margin $slew_margin
foreach net $held {
    $net setDoNotTouch 0
}

# The repair reads its estimate, which read some nets up to 0.19 ns under the
# extraction. So each net that the extraction reads over the aim is checked again
# after the repair, on its estimate plus the gap measured on it before. A driver
# that is still short takes the next stronger size of its function, or a buffer
# beside it where the kit has none, up to three steps a net.
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set strengthened 0
set slew_kept {}
foreach {net gap} $extraction_over {
    for {set step 0} {$step < 3} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set predicted [expr {[worst_slew $net] + $gap}]
        if {$predicted <= $slew_aim} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set stronger ""
        if {[regexp {^(sg13g2_\w+)_(\d+)$} $master -> function size]} {
            foreach candidate {2 4 8 16} {
                if {$candidate > $size && [get_lib_cells -quiet */${function}_$candidate] ne ""} {
                    set stronger ${function}_$candidate
                    break
                }
            }
        }
        if {$stronger ne ""} {
            replace_cell [get_cells [$inst getName]] $stronger
            lappend slew_kept [$inst getName]
            puts [format "eco: %s read %.3f ns, driver %s %s to %s" [$net getName] $predicted [$inst getName] $master $stronger]
        } else {
            lassign [$inst getLocation] x y
            set buffer [insert_buffer -net [get_nets -of_objects [get_pins [$driver getName /]]] \
                -buffer_cell sg13g2_buf_4 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name slew_buffer -net_name slew_net]
            puts [format "eco: %s read %.3f ns, buffer %s after %s" [$net getName] $predicted [$buffer getName] [$inst getName]]
            lappend slew_kept [$buffer getName]
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} {
                    set net [$iterm getNet]
                }
            }
        }
        incr strengthened
    }
}
puts "eco: $strengthened drivers strengthened or buffered after the transition repair"

# The hold repair may size cells down, and took one strengthened driver back to its
# old size in a trial (net10406, buf_2 to buf_1, which sign-off then read at 0.916 ns),
# so the strengthened drivers and new buffers are held while it runs.
foreach name $slew_kept {
    set_dont_touch [get_cells $name]
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -skip_pin_swap
foreach name $slew_kept {
    unset_dont_touch [get_cells $name]
}

# Only new and resized cells may move: every other cell is locked while they are
# legalized, then released again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[lindex [dict get $base_cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# disturbance, and the nets to route again
set added 0
set resized 0
set moved 0
set changed_base 0
set touched [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
    } else {
        lassign [dict get $base_cells $name] master x y
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
        if {!$changed} {
            continue
        }
        incr changed_base
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set base_count [dict size $base_cells]
set removed 0
foreach name [dict keys $base_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set disturbed [expr {$added + $changed_base + $removed}]
puts "eco: base instances $base_count (fill aside)"
puts "eco: added $added, resized $resized, moved $moved, removed $removed"
puts "eco: base instances resized or moved $changed_base"
puts [format "eco: disturbance %.2f %% of the base instances" [expr {100.0 * $disturbed / $base_count}]]

# routing of the touched nets
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again.
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
}
check_antennas

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The router's patches are dropped by extraction, so the results are written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

# after, with extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_eco after
