# Every clock port drives exactly one load, a root buffer by its pin. The tree builder
# gives each port a root of its own on most outlines, but on some it left the clk_reg
# port driving its ten leaf buffers directly. Over the kit's fanout limit of eight,
# the loads are first split by position into groups of at most eight, each behind a
# buffer of its own, so that the root drives those buffers.
#
# A port whose one load stands far from its pin also gets a root by the pin. The
# builder put clk_smp's first inverter at its sinks' centre, 534 um from the pin
# (signoff-11), and a timing model takes that port wire as the pin's capacitance
# alone: the models read the clk_smp ports 21 to 23 ps from flat timing with the
# hand-off's driving cells (model-check-6), against 20 ps allowed.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set fanout_limit 8
# farthest that a port's one load may stand from the pin, in um (Manhattan)
set ::clock_root_reach 100.0

foreach port {clk_core clk_smp clk_reg} {
    set bterm [$block findBTerm $port]
    set iterms [[$bterm getNet] getITerms]
    set loads [llength $iterms]
    if {$loads == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$loads == 1} {
        lassign [[[lindex $iterms 0] getInst] getLocation] x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$reach <= $::clock_root_reach} continue
        puts "clock_roots: $port drives one load [format %.1f $reach] um from its pin"
    }

    # branch buffers, loads ordered by x
    if {$loads > $fanout_limit} {
        set sinks {}
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y [$iterm getName /]]
        }
        set sinks [lsort -real -index 0 $sinks]
        set groups [expr {($loads + $fanout_limit - 1) / $fanout_limit}]
        set size [expr {($loads + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $sinks [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            set x 0.0
            set y 0.0
            set pins {}
            foreach member $members {
                lassign $member member_x member_y pin
                set x [expr {$x + $member_x / double($dbu) / [llength $members]}]
                set y [expr {$y + $member_y / double($dbu) / [llength $members]}]
                lappend pins $pin
            }
            set branch [insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_8 \
                -location [list $x $y] -buffer_name ${port}_branch -net_name ${port}_branch]
            puts "clock_roots: $port branch [$branch getName] for [llength $pins] loads at [format %.2f $x] [format %.2f $y]"
        }
        set loads [llength [[$bterm getNet] getITerms]]
    }

    set x [expr {$pin_x / double($dbu)}]
    set y [expr {[$core yMin] / double($dbu) + 2.0}]
    set root [insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name ${port}_root -net_name ${port}_root]
    puts "clock_roots: $port drove $loads loads, now [$root getName] at [format %.2f $x] [format %.2f $y]"
}
