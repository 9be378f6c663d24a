# Every hold endpoint under HOLD_BELOW ns of slack, into HOLD_LIST (tab-separated), at
# the corner and mode that signoff_load.tcl reads
if {[catch {source [file join [file dirname [info script]] signoff_load.tcl]} message]} {
    puts "hold_endpoints: FAIL $message"
    exit 1
}

set status [catch {
    foreach name {HOLD_BELOW HOLD_LIST} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    set block [ord::get_db_block]
    set list [open $::env(HOLD_LIST) w]
    puts $list [join {endpoint slack startpoint check master x_um y_um} \t]

    # The sign-off reports keep a few paths per group, so the paths are asked for per
    # endpoint here, with no limit on their number.
    set ends [find_timing_paths -path_delay min -slack_max $::env(HOLD_BELOW) \
                  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set count 0
    set scale [$block getDbUnitsPerMicron]
    foreach end $ends {
        set pin [get_property $end endpoint]
        set endpoint [get_full_name $pin]
        set startpoint [get_full_name [get_property $end startpoint]]
        set slack [get_property $end slack]
        set check [$end check_role]
        set master -
        set x -
        set y -
        if {![$pin is_top_level_port]} {
            set inst [sta::sta_to_db_inst [$pin instance]]
            set master [[$inst getMaster] getName]
            set box [$inst getBBox]
            set x [format %.2f [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}]]
            set y [format %.2f [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
        }
        puts $list [join [list $endpoint [format %.5f $slack] $startpoint $check $master $x $y] \t]
        if {$check eq "hold" && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack $endpoint]
        }
        incr count
    }
    close $list
    if {$worst eq ""} {
        puts "hold_endpoints: $::env(OWN_CORNER) no hold endpoint under $::env(HOLD_BELOW) ns"
    } else {
        puts [format "hold_endpoints: %s %d endpoints under %s ns, worst hold %.5f ns at %s" \
                  $::env(OWN_CORNER) $count $::env(HOLD_BELOW) {*}$worst]
    }
} message]
if {$status} {
    puts "hold_endpoints: FAIL $message"
    exit 1
}
