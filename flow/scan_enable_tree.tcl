# scan_en buffer tree by region, on the final global placement
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set fanout 8
# slew aimed at by the placement estimate; routing has added about 0.2 ns to it
set target_slew 0.3

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "scan_enable_tree: [$inst getName] drives nothing"
}

# Placement's own buffering of scan_en out
# Timing-driven placement buffers scan_en as one more high-fanout net, in a tree
# of up to 20 levels, so it is taken out and every enable goes back on the port.
set old_cells {}
set leaves {}
set pending [list [list $port_net 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend old_cells $inst
            set inverting [string match sg13g2_inv_* [[$inst getMaster] getName]]
            lappend pending [list [output_net $inst] [expr {$inversions + $inverting}]]
        } else {
            if {$inversions % 2} { error "scan_enable_tree: [$inst getName] takes scan_en inverted" }
            lappend leaves $iterm
        }
    }
}
set old_nets [lmap inst $old_cells { output_net $inst }]
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }
foreach iterm $leaves { $iterm connect $port_net }

# Groups of at most eight by recursive bisection across the longer side
proc split_groups {points size} {
    set count [llength $points]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_groups [expr {$groups / 2}]
    set first [expr {round(double($count) * $first_groups / $groups)}]
    list {*}[split_groups [lrange $sorted 0 [expr {$first - 1}]] $size] \
        {*}[split_groups [lrange $sorted $first end] $size]
}

# The point with the least Manhattan distance to the farthest of a group, which
# keeps the branches of a buffer close in length
proc middle_point {points} {
    set sums [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
    set differences [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
    list [expr {round(($sum + $difference) / 2)}] [expr {round(($sum - $difference) / 2)}]
}

# Levels from the leaves up: each node is {x y children}, and its children are
# enable pins at the lowest level and nodes of the level below elsewhere.
set points {}
foreach iterm $leaves {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set levels {}
while {1} {
    set nodes {}
    foreach group [split_groups $points $fanout] {
        lappend nodes [list {*}[middle_point $group] [lmap point $group { lindex $point 2 }]]
    }
    lappend levels $nodes
    if {[llength $nodes] == 1} break
    set points {}
    set index 0
    foreach node $nodes {
        lappend points [list [lindex $node 0] [lindex $node 1] $index]
        incr index
    }
}
set levels [lreverse $levels]

# Trunk from the port pin to the root
# The port gets its own buffer at the pin, and repeaters split the run from there
# to the root so that no stage drives more than 600 um of wire.
set max_run [expr {600 * $dbu}]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [lindex $levels 0 0] root_x root_y
set stages [expr {int(ceil(double(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / $max_run))}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set x [expr {round($pin_x + ($root_x - $pin_x) * double($stage) / $stages)}]
    set y [expr {round($pin_y + ($root_y - $pin_y) * double($stage) / $stages)}]
    set levels [linsert $levels 0 [list [list $x $y 0]]]
}
set depth [llength $levels]

# Free row segments, without the channel blockages
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
        lassign $blockage left bottom right top
        if {$bottom >= [$box yMax] || $top <= [$box yMin]} continue
        set cut {}
        foreach piece $pieces {
            lassign $piece start end
            if {$left > $start} { lappend cut [list $start [expr {min($end, $left)}]] }
            if {$right < $end} { lappend cut [list [expr {max($start, $right)}] $end] }
        }
        set pieces $cut
    }
    foreach piece $pieces {
        lappend segments [list {*}$piece [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
    }
}

# The site nearest a point, for a cell of this width
proc nearest_site {segments x y width} {
    set best {}
    set best_distance inf
    foreach segment $segments {
        lassign $segment start end row_y orient site origin
        if {$end - $start < $width} continue
        set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set left [expr {$origin + (($left - $origin) / $site) * $site}]
        if {$left < $start} { incr left $site }
        set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $left $row_y $orient]
        }
    }
    return $best
}

# Buffer sizes by load
# A first size comes from the pin and wire load that each buffer sees, and the
# timer's slew at every load then raises it where needed. Routed leaf nets on
# buf_2 reached 0.42 ns where placement's estimate gave them under 0.2 ns, which
# is still well inside the 0.9 ns limit, and buf_2 keeps the tree's area near
# that of the repaired tree it replaces.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set size_limits {0.120 0.240 0.480}
set wire_capacitance 0.000173
set pin_capacitance 0.0045

# Buffers and nets, named by level from the port (L1) to the enable pins
# A buffer and its output net get different names (scan_en_tree_L2_0 drives
# scan_en_L2_0), because the parasitics files name nets and instances alike.
set db [ord::get_db]
set above {}
set tree_names {}
for {set level 0} {$level < $depth} {incr level} {
    set names {}
    set index 0
    foreach node [lindex $levels $level] {
        lassign $node x y children
        set name "scan_en_tree_L[expr {$level + 1}]_$index"
        if {$level + 1 < $depth} {
            set child_points [lmap child $children { lrange [lindex $levels $level+1 $child] 0 1 }]
        } else {
            set child_points [lmap iterm $children {
                set box [[$iterm getInst] getBBox]
                list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }]
        }
        set load 0.0
        foreach child $child_points {
            lassign $child child_x child_y
            set length [expr {double(abs($child_x - $x) + abs($child_y - $y)) / $dbu}]
            set load [expr {$load + $pin_capacitance + $wire_capacitance * $length}]
        }
        set size 0
        foreach limit $size_limits {
            if {$load <= $limit} break
            incr size
        }
        set inst [odb::dbInst_create $block [$db findMaster [lindex $sizes $size]] $name]
        lassign [nearest_site $segments $x $y [[$inst getMaster] getWidth]] left bottom orient
        $inst setOrient $orient
        $inst setLocation $left $bottom
        $inst setPlacementStatus PLACED
        lset levels $level $index 0 [expr {$left + [[$inst getMaster] getWidth] / 2}]
        lset levels $level $index 1 [expr {$bottom + [[$inst getMaster] getHeight] / 2}]

        set net [odb::dbNet_create $block "scan_en_L[expr {$level + 1}]_$index"]
        [$inst findITerm X] connect $net
        if {$level == 0} {
            [$inst findITerm A] connect $port_net
        } else {
            [$inst findITerm A] connect [lindex $above [lindex $parents $index]]
        }
        if {$level + 1 == $depth} {
            foreach iterm $children {
                $iterm disconnect
                $iterm connect $net
            }
        }
        lappend names $name
        lappend tree_names $name
        incr index
    }

    set above [lmap name $names { [[$block findInst $name] findITerm X] getNet }]
    set parents {}
    if {$level + 1 < $depth} {
        set parents [lrepeat [llength [lindex $levels $level+1]] 0]
        set index 0
        foreach node [lindex $levels $level] {
            foreach child [lindex $node 2] { lset parents $child $index }
            incr index
        }
    }
}

# The new buffers join the supplies by the grid's own rules
global_connect

# Sizes raised where the slew at a load is over the target
for {set pass 0} {$pass < 5} {incr pass} {
    estimate_parasitics -placement
    set raised 0
    foreach name $tree_names {
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst <= $target_slew} continue
        set inst [$block findInst $name]
        set size [lsearch $sizes [[$inst getMaster] getName]]
        if {$size + 1 == [llength $sizes]} continue
        $inst swapMaster [$db findMaster [lindex $sizes $size+1]]
        incr raised
    }
    if {!$raised} break
}

# Estimated late insertion from the port buffer's output, and the worst slew
set root [get_pins scan_en_tree_L1_0/X]
set start_late [expr {min([get_property $root arrival_max_rise], [get_property $root arrival_max_fall])}]
set late 0.0
set early inf
set slew 0.0
foreach name $tree_names {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]]] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        if {![string match scan_en_tree_L${depth}_* $name] || [get_property $pin direction] ne "input"} continue
        set late [expr {max($late, [get_property $pin arrival_max_rise] - $start_late,
                            [get_property $pin arrival_max_fall] - $start_late)}]
        set early [expr {min($early, [get_property $pin arrival_max_rise] - $start_late,
                             [get_property $pin arrival_max_fall] - $start_late)}]
    }
}

# Buffers by level and size
set report [open $::env(REPORTS_DIR)/scan_enable_tree.txt w]
for {set level 1} {$level <= $depth} {incr level} {
    set count [dict create]
    foreach name $tree_names {
        if {![string match scan_en_tree_L${level}_* $name]} continue
        dict incr count [[[$block findInst $name] getMaster] getName]
    }
    puts $report "level $level: [lsort -stride 2 -dictionary $count]"
}
close $report
puts [format "scan_enable_tree: %d pins through %d buffers in %d levels, estimated insertion %.3f to %.3f ns, worst slew %.3f ns" \
    [llength $leaves] [llength $tree_names] $depth $early $late $slew]

# Later repair keeps the tree. It would take many of the groups of eight for fanout
# faults and split them again, so the nets into the enable pins are held as well
# until the routed hold repair, which releases them (route_hold.tcl).
set_dont_touch [get_cells scan_en_tree_*]
set_dont_touch [get_nets {scan_en scan_en_L*}]
