# Die and core from the synthesized netlist: 56% of the core for cells and macros,
# 1.4:1, with room for the west macro column.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])**2}
}

# cell and macro area, buffers left out since the floorplan removes them
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match sg13g2_buf_* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dfrbp* [$master getName]]} {
        incr flops
    }
}

# Scan swaps every flop for its scan twin, and the clock tree, repair and hold
# buffers add FLOORPLAN_GROWTH on top of that (measured on the routed block).
set scan_area [expr {$flops * ([master_area [$db findMaster sg13g2_sdfrbp_1]] - [master_area [$db findMaster sg13g2_dfrbp_1]])}]
set placed_area [expr {($cell_area + $scan_area) * $::env(FLOORPLAN_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]

# rows and sites of the core
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# The west column holds three facing pairs with 70 um channels, 15 um apart.
source [file join [file dirname [info script]] macro_find.tcl]
set column_height [expr {3 * 70 + 2 * 15}]
foreach {unit master} {
    u_sb0 RM_IHPSG13_1P_512x32_* u_sb1 RM_IHPSG13_1P_512x32_* u_sb2 RM_IHPSG13_1P_512x32_*
    u_sb3 RM_IHPSG13_1P_512x32_* u_se0 RM_IHPSG13_1P_256x32_* u_se1 RM_IHPSG13_1P_256x32_*
} {
    set column_height [expr {$column_height + [[[find_macro $unit $master] getMaster] getHeight] / double($dbu)}]
}
# The die is the outline that the chip sees, so the die holds the aspect. Margins
# are the least whole multiples of the routing grid (0.48 um across, 0.42 um up)
# over FLOORPLAN_MARGIN, which keeps the rows' pins on the tracks, and the core
# height goes to the nearest row so that 56% is met from either side.
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / 0.48 - 1e-9) * 0.48}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / 0.42 - 1e-9) * 0.42}]
set aspect $::env(FLOORPLAN_ASPECT)
set b [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
# The rows' hull, which the outline check divides by, is one row short of the core,
# so the core gets that row on top of what 56% asks.
set height [expr {$die_height - 2 * $margin_y + $row_height}]
if {$height < $column_height} {
    puts "outline: core height [format %.1f $height] um raised to the macro column's [format %.1f $column_height] um"
    set height $column_height
}
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round((($height + 2 * $margin_y) * $aspect - 2 * $margin_x) / $site_width) * $site_width}]

# The die area is a ceiling: over it, the core loses rows until the die fits.
while {($width + 2 * $margin_x) * ($height + 2 * $margin_y) > $::env(FLOORPLAN_DIE_LIMIT)} {
    set height [expr {$height - $row_height}]
    set width [expr {round((($height + 2 * $margin_y) * $aspect - 2 * $margin_x) / $site_width) * $site_width}]
}
set height [format %.2f $height]
set width [format %.2f $width]
set margin_x [format %.2f $margin_x]
set margin_y [format %.2f $margin_y]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "outline: cells %.0f um2 (%d flops), after scan and growth %.0f um2, macros %.0f um2" \
    $cell_area $flops $placed_area $macro_area]
puts [format "outline: core %.2f x %.2f um, utilization %.1f%% of the rows' hull" $width $height \
    [expr {100 * ($placed_area + $macro_area) / ($width * ($height - $row_height))}]]
puts [format "outline: die %.2f x %.2f um, %.0f um2, aspect %.4f" [expr {$width + 2 * $margin_x}] \
    [expr {$height + 2 * $margin_y}] [expr {($width + 2 * $margin_x) * ($height + 2 * $margin_y)}] \
    [expr {($width + 2 * $margin_x) / ($height + 2 * $margin_y)}]]

# The revision field's tie pairs stay as synthesized, one pair a bit, so the tie
# repair that follows leaves them alone.
foreach inst [$block getInsts] {
    if {[regexp {\.u_rev\.u_(high|low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
