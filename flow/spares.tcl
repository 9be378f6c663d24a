# Spare islands for metal-only changes, and the revision field's tie pairs, after
# the first global placement. Both are placed fixed (FIRM) on legal sites, so the later
# placement, repair and the ECO work round them and never move them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

proc um {value} { expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])} }

# Island contents. Every island has the small gates, a buffer for a 300 um net, two
# antenna diodes and its ties; the mux and a scan flop go to even islands, the XOR
# to odd ones, which keeps the spares inside the outline's area budget.
set common {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
    aoi21 sg13g2_a21oi_1 oai21 sg13g2_o21ai_1 buf sg13g2_buf_2
    diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp
    high sg13g2_tiehi low_0 sg13g2_tielo low_1 sg13g2_tielo
}
set even_extra {and2 sg13g2_and2_1 mux2 sg13g2_mux2_1 flop sg13g2_sdfrbpq_1}
set odd_extra {or2 sg13g2_or2_1 xor2 sg13g2_xor2_1}

# Staggered lattice: five rows 292.8 um apart, of five and four islands 404.1 um
# apart, the rows of four shifted east by 166.4 um. Fitted to the placed logic of
# this release's first build, so that every logic cell lies within about 280 um
# (Manhattan) of an island, against the 300 um reach; points over a macro go to
# the nearest free row.
set lattice {}
for {set row 0} {$row < 5} {incr row} {
    set shift [expr {$row % 2 ? 166.4 : 0.0}]
    set count [expr {$row % 2 ? 4 : 5}]
    for {set column 0} {$column < $count} {incr column} {
        lappend lattice [list [expr {$core_x + 184.6 + $shift + $column * 404.1}] \
                              [expr {$core_y - 19.1 + $row * 292.8}]]
    }
}
# One more island, spare_23, by the north edge between the top row's second and
# third islands: release 1.3's placement put four lane cells there 305 um from
# every island (own spare check of signoff-10), over the 300 um reach, where the
# top row stands 163 um below the core's north edge. It is placed after the clock
# tree (post_cts.tcl sets spare_late), on the tree's own placement: placed here
# with the rest it changed the tree builder's result by a level (trial rc4, 1.607
# ns of insertion against 1.471). It is an odd island, so it has no flop and the
# tree has no new sink.
set late [expr {[info exists ::spare_late] && $::spare_late}]
set first_island 0
if {$late} {
    set lattice [list [list [expr {$core_x + 184.6 + 1.5 * 404.1}] [expr {$core_y - 19.1 + 4 * 292.8 + 120.0}]]]
    set first_island 23
}

# Free spans: rows as cut round the macros, less hard blockages. Fixed cells
# claimed here are taken out as they are placed.
set ::taken {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box a b c d
        if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} { return 1 }
    }
    return 0
}

# Site-aligned place for a run of cells of this width nearest to (x, y), in um.
proc find_place {x y width} {
    set best ""
    set best_distance 1e18
    set target_x [um $x]
    set target_y [um $y]
    set needed [um $width]
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set row_y [$box yMin]
        set row_distance [expr {abs($row_y - $target_y)}]
        if {$row_distance >= $best_distance} continue
        set site [[$row getSite] getWidth]
        set left [$box xMin]
        set right [expr {[$box xMax] - $needed}]
        if {$right < $left} continue
        set start [expr {min(max($target_x, $left), $right)}]
        set start [expr {$left + (($start - $left) / $site) * $site}]
        # walk out from the nearest site, both ways, one site at a time
        for {set step 0} {$step * $site <= ($right - $left)} {incr step} {
            set found 0
            foreach candidate [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                if {$candidate < $left || $candidate > $right} continue
                set distance [expr {$row_distance + abs($candidate - $target_x)}]
                if {$distance >= $best_distance} continue
                if {[overlaps $candidate $row_y [expr {$candidate + $needed}] [$box yMax]]} continue
                set best [list $row $candidate]
                set best_distance $distance
                set found 1
            }
            if {$found || $step * $site + $row_distance >= $best_distance} break
        }
    }
    if {$best eq ""} { error "spares: no room for $width um near $x $y" }
    return $best
}

# Cells abutted along one row from a place, each fixed in the row's orientation.
proc put_row {place instances} {
    lassign $place row x
    set box [$row getBBox]
    set start $x
    foreach inst $instances {
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
    lappend ::taken [list $start [$box yMin] $x [$box yMax]]
}

proc width_of {masters} {
    set width 0
    foreach name $masters {
        set width [expr {$width + [[[ord::get_db] findMaster $name] getWidth]}]
    }
    expr {$width / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# After the tree every placed cell that does not move holds its sites too.
if {$late} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
        set box [$inst getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# the revision field's pairs first, each side by side where the used cell was put
set pairs 0
foreach inst [expr {$late ? {} : [$block getInsts]}] {
    if {![regexp {^(.*\.u_rev)\.u_high$} [$inst getName] -> prefix]} continue
    set high $inst
    set low [$block findInst $prefix.u_low]
    set used [expr {[[$high findITerm L_HI] getNet] ne "NULL" ? $high : $low}]
    lassign [$used getLocation] x y
    set place [find_place [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [width_of {sg13g2_tiehi sg13g2_tielo}]]
    put_row $place [list $high $low]
    incr pairs
}
if {!$late} {
    puts "spares: $pairs revision tie pairs placed side by side"
}

set clock_net [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]

set island $first_island
set area 0.0
foreach point $lattice {
    set label [format spare_%02d $island]
    set contents [concat $common [expr {$island % 2 ? $odd_extra : $even_extra}]]
    set instances {}
    set masters {}
    foreach {kind master} $contents {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${label}_$kind]
        set cell($kind) $inst
        lappend instances $inst
        lappend masters $master
    }
    lassign $point x y
    put_row [find_place $x $y [width_of $masters]] $instances

    # Inputs tied: the flop's reset high so that it shifts, the rest low, eight to a
    # tie, with any overflow on the high tie.
    set high_net [odb::dbNet_create $block ${label}_tied_high]
    [$cell(high) findITerm L_HI] connect $high_net
    set low_nets {}
    foreach kind {low_0 low_1} {
        set net [odb::dbNet_create $block ${label}_tied_$kind]
        [$cell($kind) findITerm L_LO] connect $net
        lappend low_nets $net
    }
    set high_loads 0
    if {[info exists cell(flop)]} {
        [$cell(flop) findITerm RESET_B] connect $high_net
        [$cell(flop) findITerm CLK] connect $clock_net
        [$cell(flop) findITerm SCE] connect $scan_enable
        [$cell(flop) findITerm D] connect [lindex $low_nets 0]
        set low_loads 1
        set high_loads 1
    } else {
        set low_loads 0
    }
    foreach inst $instances {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$low_loads < 16} {
                $iterm connect [lindex $low_nets [expr {$low_loads / 8}]]
                incr low_loads
            } elseif {$high_loads < 8} {
                $iterm connect $high_net
                incr high_loads
            } else {
                error "spares: $label has more inputs than its ties can take"
            }
        }
    }

    # The flop stays free of dont_touch, which would stop the clock tree builder.
    foreach inst $instances {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    array unset cell
    incr island
}
global_connect
puts [format "spares: %d islands, %.1f um2" [expr {$island - $first_island}] $area]
