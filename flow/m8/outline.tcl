# Die and core of the derivative: the released outline, with its column check on
# the derivative's west column (two 1024x32 banks and the energy pair)

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# cells after scan and growth, and macros
set cell_area 0.0
set macro_area 0.0
set scan_step [expr {([[$db findMaster sg13g2_sdfrbp_1] getWidth] - [[$db findMaster sg13g2_dfrbp_1] getWidth]) \
    * [[$db findMaster sg13g2_dfrbp_1] getHeight] / double($dbu)**2}]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu)**2}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            set cell_area [expr {$cell_area + $scan_step}]
        }
    }
}
set placed_area [expr {$cell_area * $::env(FLOORPLAN_GROWTH)}]
set core_area [expr {($placed_area + $macro_area) / $::env(FLOORPLAN_UTILIZATION)}]

# west column: two facing pairs with 70 um channels, 15 um apart at least
source [file join [file dirname [info script]] .. macro_find.tcl]
set column_height [expr {2 * 70 + 15}]
foreach {unit master} {
    u_sb0 RM_IHPSG13_1P_1024x32_* u_sb1 RM_IHPSG13_1P_1024x32_*
    u_se0 RM_IHPSG13_1P_256x32_* u_se1 RM_IHPSG13_1P_256x32_*
} {
    set column_height [expr {$column_height + [[[find_macro $unit $master] getMaster] getHeight] / double($dbu)}]
}

# Die at 1.4:1 on the routing grid, core rounded to whole rows, with the row that
# the rows' hull leaves out, and rows taken off while the die is over its ceiling.
set row_height 3.78
set site_width 0.48
set margin_x [expr {ceil($::env(FLOORPLAN_MARGIN) / 0.48 - 1e-9) * 0.48}]
set margin_y [expr {ceil($::env(FLOORPLAN_MARGIN) / 0.42 - 1e-9) * 0.42}]
set aspect $::env(FLOORPLAN_ASPECT)
set b [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) - 2 * $margin_y + $row_height}]
set height [expr {max($height, $column_height)}]
set rows [expr {round($height / $row_height)}]
proc core_width {rows} {
    upvar margin_x margin_x margin_y margin_y aspect aspect row_height row_height site_width site_width
    expr {round((($rows * $row_height + 2 * $margin_y) * $aspect - 2 * $margin_x) / $site_width) * $site_width}
}
while {([core_width $rows] + 2 * $margin_x) * ($rows * $row_height + 2 * $margin_y) > $::env(FLOORPLAN_DIE_LIMIT)} {
    incr rows -1
}
set width [format %.2f [core_width $rows]]
set height [format %.2f [expr {$rows * $row_height}]]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin_x + $width}] [expr {2 * $margin_y + $height}]]

puts [format "outline: cells after scan and growth %.0f um2, macros %.0f um2, column %.1f um" \
    $placed_area $macro_area $column_height]
puts [format "outline: core %.2f x %.2f um (%d rows), utilization %.1f%% of the rows' hull" $width $height $rows \
    [expr {100 * ($placed_area + $macro_area) / ($width * ($height - $row_height))}]]
puts [format "outline: die %.2f x %.2f um, %.0f um2" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}] \
    [expr {($width + 2 * $margin_x) * ($height + 2 * $margin_y)}]]

# revision field ties kept for a metal-only change
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {\.u_rev\.u_(high|low)$} [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
