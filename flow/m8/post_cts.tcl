# The three 1024x32 macros read too slowly to be captured one period after a clock
# that reaches them and their capture flops together, so they take their clock from
# a branch of their own off the clock port, ahead of the tree: an even number of
# inverters along a path clear of the macros, placed before the released steps
# (macro clocks, spares, roots, timing repair). The amount is set by the number of
# inverters on each branch.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right [expr {[$core xMax] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set branch_cell sg13g2_inv_16

set port [$block findBTerm clk_core]
set port_net [$port getNet]
set box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set port_y [expr {$bottom + 2.0}]

# rule of the tree's trunk for the branch's nets
set rule NULL
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        set rule [$net getNonDefaultRule]
        break
    }
}

proc clock_pin {unit} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\](.*\[./\])?u_mem\$" [$inst getName]]} {
            return [$inst findITerm A_CLK]
        }
    }
    error "post_cts: no macro of $unit"
}

# Path corners in um from the port; cells stand at equal steps along it.
proc early_branch {name units count corners} {
    upvar block block dbu dbu port_net port_net port_x port_x port_y port_y rule rule branch_cell branch_cell
    set points [linsert $corners 0 [list $port_x $port_y]]
    set length 0.0
    for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] x0 y0
        lassign [lindex $points $i] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set master [[ord::get_db] findMaster $branch_cell]
    set net $port_net
    for {set i 0} {$i < $count} {incr i} {
        set along [expr {$i * $length / $count}]
        for {set j 1} {$j < [llength $points]} {incr j} {
            lassign [lindex $points [expr {$j - 1}]] x0 y0
            lassign [lindex $points $j] x1 y1
            set part [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$along <= $part || $j == [llength $points] - 1} break
            set along [expr {$along - $part}]
        }
        set fraction [expr {$part > 0 ? min(1.0, $along / $part) : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        set inst [odb::dbInst_create $block $master ${name}_inv_$i]
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$i]
        $net setSigType CLOCK
        if {$rule ne "NULL"} { $net setNonDefaultRule $rule }
        [$inst findITerm Y] connect $net
    }
    foreach unit $units {
        [clock_pin $unit] connect $net
    }
    puts [format "post_cts: %s, %d x %s over %.0f um to %s" $name $count $branch_cell $length [join $units {, }]]
}

# Sample buffer banks: north beside the west column, then west into channel A.
# Survivors: along the south edge, then north to the pin at the middle of u_sv0's
# upper edge.
set column_east [expr {$left + 416.64 + 15.0}]
set channel_a_y [expr {$top - 336.46 - 35.0}]
early_branch sram_early_sb {u_sb0 u_sb1} 2 [list [list $column_east $port_y] [list $column_east $channel_a_y] \
    [list [expr {$left + 202.6}] $channel_a_y]]
set survivor_pin_x [expr {$right - 100.0 - 416.64 + 202.6}]
early_branch sram_early_sv {u_sv0} 2 [list [list $survivor_pin_x $port_y] [list $survivor_pin_x [expr {$bottom + 336.46 + 5.0}]]]

source [file join [file dirname [info script]] .. post_cts.tcl]

# advance of each early macro over the registers
estimate_parasitics -placement
foreach unit {u_sb0 u_sb1 u_sv0} {
    set pin [clock_pin $unit]
    puts [format "post_cts: %s clock at %.3f ns" [[$pin getInst] getName] \
        [get_property [get_pins [[$pin getInst] getName]/A_CLK] arrival_max_rise]]
}
