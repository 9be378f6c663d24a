# Macro places of the derivative, found by unit name and kit master, with the
# channels' blockages
source [file join [file dirname [info script]] .. macro_find.tcl]

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]

# gaps in um
set channel 70.0
set channel_d 80.0
set apart 40.0
set east_strip 100.0

proc put {inst x y orientation} {
    set x [expr {round($x * 100) / 100.0}]
    set y [expr {round($y * 100) / 100.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at $x $y $orientation"
}

proc size {inst} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    list [expr {[[$inst getMaster] getWidth] / double($dbu)}] [expr {[[$inst getMaster] getHeight] / double($dbu)}]
}

# West column. The sample buffer hangs from the top edge with the sample pins in
# the mouth of its channel, as channel B held them in the released plan, and the
# energy pair stands on the bottom edge. The rows between the pairs take logic.
set sb0 [find_macro u_sb0 RM_IHPSG13_1P_1024x32_*]
set sb1 [find_macro u_sb1 RM_IHPSG13_1P_1024x32_*]
set se0 [find_macro u_se0 RM_IHPSG13_1P_256x32_*]
set se1 [find_macro u_se1 RM_IHPSG13_1P_256x32_*]
lassign [size $sb0] buffer_width buffer_height
lassign [size $se0] energy_width energy_height
set y [expr {$top - $buffer_height}]
put $sb0 $left $y R0
set channel_a [list $left [expr {$y - $channel}] [expr {$left + $buffer_width}] $y]
put $sb1 $left [expr {$y - $channel - $buffer_height}] MX
put $se1 $left $bottom MX
set y [expr {$bottom + $energy_height + $channel}]
set channel_c [list $left [expr {$bottom + $energy_height}] [expr {$left + $energy_width}] $y]
put $se0 $left $y R0

# deinterleaver on the north edge, east of the column
set di [find_macro u_di RM_IHPSG13_1P_256x16_*]
lassign [size $di] width height
put $di [expr {$left + $buffer_width + $apart}] [expr {$top - $height}] R0

# path metrics in the north-east, facing across channel D, clear of the east strip
set pm0 [find_macro u_pm0 RM_IHPSG13_1P_64x64_*]
set pm1 [find_macro u_pm1 RM_IHPSG13_1P_64x64_*]
lassign [size $pm0] metric_width metric_height
set x [expr {$right - $east_strip - $metric_width}]
put $pm0 $x [expr {$top - $metric_height}] R0
put $pm1 $x [expr {$top - 2 * $metric_height - $channel_d}] MX
set channel_d_box [list $x [expr {$top - $metric_height - $channel_d}] [expr {$x + $metric_width}] \
    [expr {$top - $metric_height}]]

# survivors on the south edge, pins up, clear of the east strip
set sv0 [find_macro u_sv0 RM_IHPSG13_1P_1024x32_*]
lassign [size $sv0] width height
put $sv0 [expr {$right - $east_strip - $width}] $bottom MX

# Channels keep 15% of their rows free for later hold buffers, as whole rows spread
# evenly, because the detailed placer takes no partial blockage.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
foreach box [list $channel_a $channel_c $channel_d_box] {
    lassign $box x0 y0 x1 y1
    set first [expr {int(ceil(($y0 - $bottom) / $row_height))}]
    set last [expr {int(floor(($y1 - $bottom) / $row_height)) - 1}]
    set rows [expr {$last - $first + 1}]
    set reserved [expr {int(ceil(0.15 * $rows))}]
    for {set i 0} {$i < $reserved} {incr i} {
        set row [expr {$first + int(($i + 0.5) * $rows / $reserved)}]
        set y [expr {$bottom + $row * $row_height}]
        create_blockage -region [list $x0 $y $x1 [expr {$y + $row_height}]]
    }
}
