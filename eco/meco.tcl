# regen_sync metal-fixed production revision: revision 2 of the register map on the
# production revision's routed database, by spare cells and wires alone

set out $::env(RESULTS_DIR)

# libraries, slow for setup and fast for hold
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}

# production revision's routed database
read_db $::env(MECO_BASE)
set block [ord::get_db_block]
set ::clock_tree_built 1
source constraints/regen_sync_eco_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# cells, masters and places before the change
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the patch's commands: nets by name, pins by instance and pin name
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
    }
}
proc pin_of {instance pin} {
    set inst [[ord::get_db_block] findInst $instance]
    if {$inst eq "NULL"} { error "meco: no instance $instance" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "meco: no pin $pin on $instance" }
    # spares and the revision ties carry dont_touch against the repairs, not this
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    return $iterm
}
proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "meco: no net $name" }
    $net setDoNotTouch 0
    return $net
}
proc new_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "meco: net $name exists" }
    touch [odb::dbNet_create [ord::get_db_block] $name]
}
proc connect {instance pin name} {
    set iterm [pin_of $instance $pin]
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    set net [net_of $name]
    $iterm connect $net
    touch $net
    puts "meco: $instance/$pin to $name"
}
proc swap_tie {from to pin name} {
    set net [net_of $name]
    set old [[ord::get_db_block] findInst $from]
    if {$old eq "NULL"} { error "meco: no instance $from" }
    $old setDoNotTouch 0
    set cut 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $old} {
            $iterm disconnect
            incr cut
        }
    }
    if {$cut != 1} { error "meco: $name is not on $from" }
    [pin_of $to $pin] connect $net
    # The freed tie keeps a net of its own, without loads, so that it stays in the
    # netlist as the cell it is; a cell with no net at all reads as removed.
    set free [odb::dbNet_create [ord::get_db_block] "meco_free_[string map {. _ [ _ ] _ \\ {}} $from]"]
    [$old findITerm [expr {[string match *u_high $from] ? "L_HI" : "L_LO"}]] connect $free
    touch $net
    puts "meco: $name from $from to $to"
}

global_route -start_incremental
source $::env(MECO_PATCH)

# A net left with no pin at all goes. One left with its driver alone stays, so
# that its cell keeps a net: a cell with none reads as removed.
set removed_nets 0
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        dict unset touched $name
        odb::dbNet_destroy $net
        incr removed_nets
    }
}
puts "meco: [dict size $touched] nets routed again, $removed_nets empty nets removed"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $out/meco_route_drc.rpt -verbose 1

# Antennas are mended by the island's diodes only, never by new cells: a net over
# the limit gets the nearest free spare diode and is routed again.
proc nearest_diode {net} {
    set best ""
    set best_distance 1e18
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    lassign [$driver getLocation] x y
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+_diode_\d+$} [$inst getName]]} continue
        if {[[$inst findITerm A] getNet] ne "NULL"} continue
        lassign [$inst getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    set mended 0
    dict for {name net} $touched {
        if {[$net isSpecial]} continue
        if {![check_antennas -net $name]} continue
        set diode [nearest_diode $net]
        if {$diode eq ""} { error "meco: no spare diode for $name" }
        [$diode findITerm A] connect $net
        odb::dbWire_destroy [$net getWire]
        puts "meco: antenna on $name mended by [$diode getName]"
        incr mended
    }
    if {!$mended} break
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $out/meco_route_drc.rpt -verbose 1
}
set antenna_nets [check_antennas]
puts "meco: antenna violations $antenna_nets"

# every cell as it was: name, master, place and orientation
set differences 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "meco: added $name"
        incr differences
        continue
    }
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "meco: changed $name"
        incr differences
    }
}
if {[dict size $base_cells] != [llength [$block getInsts]]} {
    puts "meco: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
    incr differences
}
if {$differences} { error "meco: $differences cells differ from the production revision" }
global_connect

# The router's patches are dropped by extraction, so the results are written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
write_sdc $out/6_final.sdc

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "meco: setup WNS %.3f ns, hold WNS %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
