# Scan chains by location after the first global placement: eight on clk_core and
# one each on clk_smp and clk_reg. A synchronizer's first stage is always followed by
# its second, so no chain ends on it.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc is_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# The clock port behind a flop, through clock gates, buffers and inverters.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    error "scan: no clock port behind [$flop getName]"
}

# The second stage of a synchronizer whose first stage is this flop, or "".
proc second_stage {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} { return "" }
    set sinks {}
    foreach iterm [[$q getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] != 1} { return "" }
    set sink [lindex $sinks 0]
    set next [$sink getInst]
    if {![is_flop $next] || [[$sink getMTerm] getName] ne "D"} { return "" }
    if {[regexp {(^|\.)meta(\[|$)} [$flop getName]]} { return $next }
    set d [[$flop findITerm D] getNet]
    if {$d eq "NULL" || [llength [$d getBTerms]]} { return $next }
    set source [driver $d]
    if {$source eq ""} { return $next }
    set from [$source getInst]
    if {[string match sg13g2_tie* [[$from getMaster] getName]]} { return $next }
    if {[is_flop $from] && $::scan_domain($from) ne $::scan_domain($flop)} { return $next }
    return ""
}

# flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {[is_flop $inst]} {
        lappend flops $inst
        set ::scan_domain($inst) [clock_port $inst]
    }
}

# Units of one flop, or a synchronizer's two stages, each at its first flop's place.
set followers {}
foreach flop $flops {
    set next [second_stage $flop]
    if {$next ne ""} {
        set after($flop) $next
        lappend followers $next
    }
}
foreach clock {clk_core clk_smp clk_reg} { set units($clock) {} }
foreach flop $flops {
    if {$flop in $followers} continue
    lassign [$flop getLocation] x y
    set unit [list $flop]
    if {[info exists after($flop)]} { lappend unit $after($flop) }
    lappend units($::scan_domain($flop)) [list $x $y $unit]
}

# Serpentine through a set of units: up the west half in bands, down the east half,
# so both ends of a chain lie near the south edge and its pins.
proc route_units {units} {
    set band [expr {40 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
    set sorted [lsort -integer -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {up down} {
        set rows {}
        foreach unit $part {
            dict lappend rows [expr {[lindex $unit 1] / $band}] $unit
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set east [expr {$direction eq "up"}]
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {!$east} { set row [lreverse $row] }
            set east [expr {!$east}]
            lappend order {*}$row
        }
    }
    set flops {}
    foreach unit $order { lappend flops {*}[lindex $unit 2] }
    return $flops
}

# chains 0 to 7: clk_core in eight strips of equal count from west to east
set core_units [lsort -integer -index 0 $units(clk_core)]
set count [llength $core_units]
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last [expr {($chain + 1) * $count / 8 - 1}]
    set chains($chain) [route_units [lrange $core_units $first $last]]
}
set chains(8) [route_units $units(clk_smp)]
set chains(9) [route_units $units(clk_reg)]

# A spare flop never ends a chain: its Q would drive the port, where repair may buffer
# it, and the spare would no longer be free. It goes in ahead of the last unit.
for {set chain 0} {$chain < 10} {incr chain} {
    set last [lindex $chains($chain) end]
    if {![string match spare_* [$last getName]]} continue
    set chains($chain) [lrange $chains($chain) 0 end-1]
    set position [expr {[llength $chains($chain)] - 1}]
    while {$position > 0 && [lindex $chains($chain) $position] in $followers} {
        incr position -1
    }
    set chains($chain) [linsert $chains($chain) $position $last]
    puts "scan: [$last getName] moved off the end of chain $chain"
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
# in place of the RTL's tie.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return $bterm
}
proc q_net {flop} {
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
        $q connect $net
    }
    return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 10} {incr chain} {
    set flops $chains($chain)
    if {![llength $flops]} { error "scan: chain $chain has no flops" }
    set net [[port_net "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        [$flop findITerm SCD] connect $net
        set net [q_net $flop]
    }

    set out [port_net "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set tie [$iterm getInst]
            if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
                error "scan: scan_out\[$chain\] is driven by [$tie getName]"
            }
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
        $out disconnect
        odb::dbNet_destroy $old
    }
    $out connect $net

    puts $report "chain $chain $::scan_domain([lindex $flops 0]) [llength $flops]"
    foreach flop $flops { puts $report "  [$flop getName]" }
    puts "scan: chain $chain on $::scan_domain([lindex $flops 0]), [llength $flops] flops"
}
close $report
