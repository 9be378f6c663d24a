# Each clock gate stands at the middle of the registers that it gates. The placer
# puts a gate by its enable logic: on release 1.3's first layout (trial t2) gates
# stood up to 660 um from the middle of their registers, and the tree builder's
# branch behind a gate then began with a long wire and took up to four levels for
# 24 registers, which set clk_core's insertion (physical plan, Clocks). Runs after
# the placement's repair, before detailed placement, which legalizes the moves.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
# a gate nearer than this to the middle of its registers stays where it is
set near [expr {20 * $dbu}]
set moved 0
set farthest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [$inst isFixed]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {!$count} continue
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set distance [expr {abs(([$box xMin] + $width / 2) - $cx) + abs(([$box yMin] + $height / 2) - $cy)}]
    if {$distance <= $near} continue
    $inst setLocation [expr {$cx - $width / 2}] [expr {$cy - $height / 2}]
    $inst setPlacementStatus PLACED
    incr moved
    set farthest [expr {max($farthest, $distance)}]
}
puts [format "clock_gates: %d gates moved to the middle of their registers, the farthest by %.1f um" \
          $moved [expr {double($farthest) / $dbu}]]
