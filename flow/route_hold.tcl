# Hold on the routed wires. Routing leaves a few SRAM data inputs up to 60 ps worse
# than global route's estimate, and sign-off reads 21 to 28 ps less than this
# extraction on them, so endpoints under 60 ps here are repaired, which leaves sign-off
# about 30 ps above the base revision's 40 ps uncertainty.
set routed_margin 0.06
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Clock skew on the routed wires. No signal layer crosses a macro from edge to edge
# across its pins, so a branch of the tree whose registers lie on both sides of a
# macro runs round its end, which the tree builder does not foresee: on release
# 1.4's first build u_vit_acs.u_q_high_gate's registers in channel D came 105 ps
# after the median and the skew read 155 ps on sign-off's extraction. Two kinds of
# leaf buffer take the next weaker cell, which delays their registers by 15 to 40 ps:
# the leaves of the registers clocked earliest, and a leaf that clocks its registers
# well ahead of its siblings (the builder gives a light cluster the strong leaf at
# times). The aims are on this extraction, which reads the spread about 15% narrower
# than sign-off's.
set skew_aim 0.120
set sibling_lead 0.025
set block [ord::get_db_block]
set weaker {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
set arrivals {}
set leaf_times {}
set siblings {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set register [sta::sta_to_db_inst [$pin instance]]
    if {[[$register getMaster] isBlock]} continue
    set time [get_property $pin arrival_max_rise]
    lappend arrivals [list $time $register]
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf ne "" && [dict exists $weaker [[$leaf getMaster] getName]]} {
        dict lappend leaf_times [$leaf getName] $time
    }
}
set arrivals [lsort -real -index 0 $arrivals]
set latest [lindex $arrivals end 0]
set leaves {}
foreach arrival $arrivals {
    lassign $arrival time register
    if {$time >= $latest - $skew_aim} break
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf ne "" && [dict exists $weaker [[$leaf getMaster] getName]] && [$leaf getName] ni $leaves} {
        lappend leaves [$leaf getName]
    }
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
dict for {name times} $leaf_times {
    set parent [driver_of [[[$block findInst $name] findITerm A] getNet]]
    if {$parent ne ""} {
        dict lappend siblings [$parent getName] [list [mean $times] $name]
    }
}
dict for {parent group} $siblings {
    if {[llength $group] < 3} continue
    set middle [lindex [lsort -real -index 0 $group] [expr {[llength $group] / 2}] 0]
    foreach leaf $group {
        lassign $leaf time name
        if {$time < $middle - $sibling_lead && $name ni $leaves} {
            lappend leaves $name
        }
    }
}
foreach name $leaves {
    set leaf [$block findInst $name]
    replace_cell $name [dict get $weaker [[$leaf getMaster] getName]]
    foreach iterm [$leaf getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts [format "route_hold: clk_core spread %.3f ns, %d leaves of the earliest registers weakened" \
    [expr {$latest - [lindex $arrivals 0 0]}] [llength $leaves]]

# A tree buffer that also drives SRAM clock pins, hung there after the tree was
# built, is slow for its leaves. Where those leaves clock registers within 15 ps
# of the latest, it takes the next stronger cell and is legalized alone.
set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set loaded {}
foreach arrival [lreverse $arrivals] {
    lassign $arrival time register
    if {$time < $latest - 0.015} break
    set leaf [driver_of [[$register findITerm CLK] getNet]]
    if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} continue
    set net [[$leaf findITerm A] getNet]
    set parent [driver_of $net]
    if {$parent eq "" || [$parent getName] in $loaded
        || ![dict exists $stronger [[$parent getMaster] getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend loaded [$parent getName]
            break
        }
    }
}
foreach name $loaded {
    set parent [$block findInst $name]
    replace_cell $name [dict get $stronger [[$parent getMaster] getName]]
    foreach iterm [$parent getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
if {[llength $loaded]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getName] ni $loaded && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}
puts "route_hold: [llength $loaded] tree buffers with SRAM clock pins strengthened: $loaded"
set leaves [concat $leaves $loaded]
if {[llength $leaves]} {
    detailed_route {*}$::all_args
    if {[check_antennas]} {
        repair_antennas
        detailed_route {*}$::all_args
    }
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}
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
