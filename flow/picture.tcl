# Layout pictures of a DEF in OpenROAD's own viewer
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory {1024x32 512x32 256x32 256x16 64x64} {
    read_lef $memories/RM_IHPSG13_1P_${memory}_c2_bm_bist.lef
}
read_def $::env(PICTURE_DEF)

set view $::env(PICTURE_VIEW)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# units: highlight group, legend colour and text, instance name prefixes
set units {
    {2 #00ffff "sample input and buffer" {u_smp_in u_cdc_fifo u_smp_buffer}}
    {1 #ffff00 "search window and lanes" {u_srch_window}}
    {8 #ffa500 "energy and peak sort" {u_srch_energy u_peak_sort}}
    {3 #ff00ff "fingers and rake" {u_finger_ctrl u_rake_comb}}
    {12 #ffc0cb "deinterleaver" {u_deint}}
    {0 #00ff00 "Viterbi ACS" {u_vit_acs}}
    {4 #ff0000 "traceback and message check" {u_vit_trace u_msg_check}}
    {7 #4080ff "loader, registers and control" {u_tl_loader u_reg_port u_reg_file u_acq_ctrl u_rst_}}
}

# unit of each cell
# Synthesis flattens the block, so only registers, memories and their wrappers keep
# a hierarchical name. Any other cell takes the unit that most of the cells it
# drives belong to, repeated until nothing changes, and then that of its drivers.
proc neighbour_groups {inst direction} {
    global group
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {($direction eq "out" && ![$iterm isOutputSignal]) || ($direction eq "in" && ![$iterm isInputSignal])} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [info exists group($neighbour)]} {
                lappend found $group($neighbour)
            }
        }
    }
    return $found
}

proc most_common {values} {
    set count [dict create]
    foreach value $values {
        dict incr count $value
    }
    set best ""
    set best_count 0
    dict for {value n} $count {
        if {$n > $best_count} {
            set best $value
            set best_count $n
        }
    }
    return $best
}

if {$view eq "placed"} {
    array set group {}
    set open {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach unit $units {
            foreach prefix [lindex $unit 3] {
                if {[string first $prefix $name] == 0} {
                    set group($inst) [lindex $unit 0]
                }
            }
        }
        if {![info exists group($inst)] && [[$inst getMaster] getType] eq "CORE"} {
            lappend open $inst
        }
    }

    foreach direction {out in} {
        while {[llength $open] > 0} {
            set next {}
            set found {}
            foreach inst $open {
                set choice [most_common [neighbour_groups $inst $direction]]
                if {$choice eq ""} {
                    lappend next $inst
                } else {
                    lappend found $inst $choice
                }
            }
            if {[llength $found] == 0} {
                break
            }
            foreach {inst choice} $found {
                set group($inst) $choice
            }
            set open $next
        }
    }
    puts "picture: [array size group] instances in units, [llength $open] without"
}

# global routing for the congestion map, with the flow's settings
if {$view eq "congestion"} {
    set_thread_count 4
    source $platform/fastroute.tcl
    source [file join [file dirname [info script]] global_route.tcl]
    global_route -verbose -allow_congestion -congestion_iterations 30
}

proc macro_box {macro} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*.$macro.*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    return ""
}

# The viewer's commands work only while it runs, so the drawing is handed to it.
proc draw {} {
    global view units group dbu die_left die_bottom die_right die_top

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Labels" visible true

    switch $view {
        placed {
            gui::set_display_controls "Shape Types/Routing/*" visible false
            gui::set_display_controls "Shape Types/Pins" visible false
            foreach inst [array names group] {
                gui::highlight_inst [$inst getName] $group($inst)
            }
        }
        congestion {
            gui::set_display_controls "Nets/*" visible false

            # Gcells under half full stay clear, so the placement shows through.
            gui::set_heatmap Routing DisplayMin 50
            gui::set_heatmap Routing ShowLegend 1
            gui::set_heatmap Routing rebuild
            gui::set_display_controls "Heat Maps/Routing Congestion" visible true
            gui::dump_heatmap Routing [file rootname $::env(PICTURE_PNG)].csv
        }
    }

    # macro names, of the macros that the layout has
    foreach macro {u_sb0 u_sb1 u_sb2 u_sb3 u_se0 u_se1 u_di u_pm0 u_pm1 u_sv0 u_sv1} {
        set box [macro_box $macro]
        if {$box eq ""} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor center -color white -size 14 $macro
    }

    # spare islands by number, at the middle of each
    if {$view eq "placed"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^spare_(\d+)_} [$inst getName] -> island]} continue
            set box [$inst getBBox]
            lappend island_x($island) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set island_y($island) [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        foreach island [array names island_x] {
            set xs [lsort -real $island_x($island)]
            set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0}]
            add_label -position [list $x $island_y($island)] -anchor center -color white -size 12 "S[scan $island %d]"
        }
    }

    # channel names, at the west end of each channel
    foreach {channel upper lower} {A u_sb0 u_sb1 B u_sb2 u_sb3 C u_se0 u_se1 D u_pm0 u_pm1} {
        set upper_box [macro_box $upper]
        set lower_box [macro_box $lower]
        if {$upper_box eq "" || $lower_box eq ""} continue
        set x [expr {[$upper_box xMin] / double($dbu) + 20}]
        set y [expr {([$upper_box yMin] + [$lower_box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -anchor "left center" -color white -size 18 $channel
    }

    # legend in two columns below the die
    set bottom $die_bottom
    if {$view eq "placed"} {
        set line [expr {($die_top - $die_bottom) / 28.0}]
        set column [expr {($die_right - $die_left) / 2.0}]
        set i 0
        foreach unit $units {
            set x [expr {$die_left + $column * ($i / 4)}]
            set y [expr {$die_bottom - $line * (1 + $i % 4)}]
            add_label -position [list $x $y] -anchor "left center" -color [lindex $unit 1] -size 14 [lindex $unit 2]
            incr i
        }
        add_label -position [list $die_left [expr {$die_bottom - $line * 5}]] -anchor "left center" \
            -color white -size 14 "S0 to S22: spare islands"
        set bottom [expr {$die_bottom - $line * 6}]
    }

    # room for the heat map's scale east of the die
    set right $die_right
    if {$view eq "congestion"} {
        set right [expr {$die_right + 0.15 * ($die_right - $die_left)}]
    }

    set width 800
    if {[info exists ::env(PICTURE_WIDTH)]} {
        set width $::env(PICTURE_WIDTH)
    }
    save_image -area [list $die_left $bottom $right $die_top] -width $width $::env(PICTURE_PNG)
}

gui::show draw false
