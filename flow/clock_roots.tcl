# Every clock port drives exactly one load, a root buffer by its pin. The tree builder
# gives each port a root of its own on most outlines, but on a smaller core it left
# the clk_reg port driving its ten branches directly, over the kit's fanout limit.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach port {clk_core clk_smp clk_reg} {
    set bterm [$block findBTerm $port]
    set loads [llength [[$bterm getNet] getITerms]]
    if {$loads <= 1} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$core yMin] / double($dbu) + 2.0}]
    set root [insert_buffer -net $port -buffer_cell sg13g2_buf_16 -location [list $x $y] \
        -buffer_name ${port}_root -net_name ${port}_root]
    puts "clock_roots: $port drove $loads loads, now [$root getName] at [format %.2f $x] [format %.2f $y]"
}
