# Hold on the routed wires. Routing leaves a few SRAM data inputs up to 60 ps worse
# than global route's estimate, and sign-off reads 21 to 28 ps less than this
# extraction on them, so endpoints under 60 ps here are repaired, which leaves sign-off
# about 30 ps above the base revision's 40 ps uncertainty.
set routed_margin 0.06
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set routed_hold [sta::worst_slack -min]
puts [format "route_hold: routed hold WNS %.3f ns, setup WNS %.3f ns" $routed_hold [sta::worst_slack -max]]

# scan_en's nets into the enable pins are free from here on, so that this hold
# repair and the ECO's can pad them.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![string match scan_en_L* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            unset_dont_touch [get_nets [$net getName]]
            break
        }
    }
}

if {$routed_hold < $routed_margin} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -hold -hold_margin $routed_margin -setup_margin 0.0 -skip_pin_swap

    # Only the new and resized cells are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    puts "route_hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"

    # The repair took the wires off the nets that it changed.
    detailed_route {*}$::all_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$::all_args
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    puts [format "route_hold: after repair, routed hold WNS %.3f ns, setup WNS %.3f ns" \
        [sta::worst_slack -min] [sta::worst_slack -max]]
}
