# Worst setup (and, with a second corner, hold) slack of each path class of the
# physical plan's timing plan, on a design whose timing is already loaded.
# Sourced after the libraries, the layout, the parasitics and the constraints.
# CLASS_SETUP_CORNER and CLASS_HOLD_CORNER name the corners (empty: the only one).
# Prints one line a class: "class_paths: NAME setup S hold H worst ENDPOINT".

proc class_cells {patterns} {
    set found {}
    foreach pattern $patterns {
        set cells [get_cells -quiet $pattern]
        if {[llength $cells]} { set found [concat $found $cells] }
    }
    return $found
}

proc class_objects {kind patterns} {
    if {$kind eq "ports"} {
        set found {}
        foreach pattern $patterns {
            set ports [get_ports -quiet $pattern]
            if {[llength $ports]} { set found [concat $found $ports] }
        }
        return $found
    }
    return [class_cells $patterns]
}

# name, side (from or to), kind (cells or ports), patterns
set classes {
    {sram_read from cells {*.u_mem}}
    {sram_read_u_sb0 from cells {u_smp_buffer.u_sb0.*.u_mem}}
    {sram_read_u_sb1 from cells {u_smp_buffer.u_sb1.*.u_mem}}
    {sram_read_u_sv0 from cells {u_vit_trace.u_sv0.*.u_mem}}
    {sram_input to cells {*.u_mem}}
    {sram_input_u_sb0 to cells {u_smp_buffer.u_sb0.*.u_mem}}
    {sram_input_u_sb1 to cells {u_smp_buffer.u_sb1.*.u_mem}}
    {sram_input_u_sv0 to cells {u_vit_trace.u_sv0.*.u_mem}}
    {add_compare_select to cells {u_vit_acs.result*}}
    {jump_step to cells {u_tl_loader.jump_state*}}
    {lane_fanout to cells {u_srch_window.g_lane*}}
    {energy_squarer to cells {u_srch_energy.energy* u_srch_energy.square*}}
    {peak_sorter to cells {u_peak_sort.list*}}
    {bus_outputs to ports {tl_lc_state* tl_sys_time* tl_pilot_pn* tl_chip_phase* tl_valid}}
    {bus_ready from ports {tl_ready}}
    {status_outputs to ports {sts_*}}
}

proc class_worst {side objects delay corner} {
    set options [list -$side $objects -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {$corner ne ""} { lappend options -corner $corner }
    set worst ""
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set setup_corner [expr {[info exists ::env(CLASS_SETUP_CORNER)] ? $::env(CLASS_SETUP_CORNER) : ""}]
set hold_corner [expr {[info exists ::env(CLASS_HOLD_CORNER)] ? $::env(CLASS_HOLD_CORNER) : ""}]
set missing 0
foreach class $classes {
    lassign $class name side kind patterns
    set objects [class_objects $kind $patterns]
    if {![llength $objects]} {
        puts "class_paths: $name FAIL no $kind match $patterns"
        set missing 1
        continue
    }
    set setup [class_worst $side $objects max $setup_corner]
    set hold [class_worst $side $objects min $hold_corner]
    if {$setup eq "" || $hold eq ""} {
        puts "class_paths: $name FAIL no timed path"
        set missing 1
        continue
    }
    puts [format "class_paths: %-20s setup %+.3f hold %+.3f worst %s" $name \
              [lindex $setup 0] [lindex $hold 0] [lindex $setup 1]]
}
if {$missing} { error "class_paths: a class found nothing to time" }
