# clk_core skew over its flops, insertion over its flops and SRAM clock pins, and every SRAM
# clocked ahead of the flops that capture its read data by at least its planned advance
# (OWN_SRAM_ADVANCE: SRAM unit and advance in ns, for every SRAM of the level)
if {![info exists ::env(OWN_SRAM_ADVANCE)] || [catch {dict size $::env(OWN_SRAM_ADVANCE)} count] || !$count} {
    puts "clock: FAIL OWN_SRAM_ADVANCE is not a list of SRAM units and advances"
    exit 1
}
set planned_advance $::env(OWN_SRAM_ADVANCE)
dict for {unit advance} $planned_advance {
    if {![string is double -strict $advance]} {
        puts "clock: FAIL planned advance of $unit is '$advance', not a number"
        exit 1
    }
}
if {[catch {source [file join [file dirname [info script]] signoff_load.tcl]} message]} {
    puts "clock: FAIL $message"
    exit 1
}
set skew_limit 0.150
set insertion_limit 1.5

# Late rising arrival with the constraints' derate, so the figures are those of setup timing.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e3} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc on_clock {pin clock} {
    foreach found [get_property $pin clocks] {
        if {[get_name $found] eq $clock} { return 1 }
    }
    return 0
}

# Flops whose data pins an output reaches through at most a few gates (the read enable's
# mux and any repair buffers).
proc capture_flops {output depth captures} {
    set net [$output getNet]
    if {$net eq "NULL"} { return $captures }
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            if {[[$sink getMTerm] getName] ne "CLK"} {
                set name "[$inst getName]/CLK"
                dict set captures $name [get_pins $name]
            }
        } elseif {$depth > 1} {
            foreach next [$inst getITerms] {
                if {[$next isOutputSignal]} { set captures [capture_flops $next [expr {$depth - 1}] $captures] }
            }
        }
    }
    return $captures
}

set status [catch {
    # sinks: clk_core flops and the SRAM clock pins
    set flops {}
    set memories {}
    foreach pin [all_registers -clock clk_core -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} continue
        lappend flops $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins "[$inst getName]/A_CLK"]
        if {![on_clock $pin clk_core]} { error "[$inst getName]/A_CLK is not on clk_core" }
        lappend memories $pin
    }
    if {[llength $flops] < 1000 || [llength $memories] != [dict size $planned_advance]} {
        error "found [llength $flops] clk_core flops and [llength $memories] SRAM clock pins"
    }

    # planned advance of each SRAM, by the unit in its name
    set memory_advance {}
    set unit_count {}
    foreach memory $memories {
        set instance [get_full_name [$memory instance]]
        set units {}
        foreach unit [dict keys $planned_advance] {
            if {[string first ".$unit." ".$instance."] >= 0} { lappend units $unit }
        }
        if {[llength $units] != 1} { error "$instance matches [llength $units] SRAM units of the plan" }
        dict set memory_advance $instance [dict get $planned_advance $units]
        dict incr unit_count $units
    }
    foreach unit [dict keys $planned_advance] {
        if {![dict exists $unit_count $unit] || [dict get $unit_count $unit] != 1} {
            error "SRAM unit $unit is not found exactly once"
        }
    }

    # skew among the registers, insertion over every sink
    # The SRAMs are clocked early on purpose (they must not lag their capture
    # flops), so their pins count into insertion but not into register skew.
    set latest {}
    set earliest {}
    foreach pin $flops {
        set value [arrival $pin]
        if {$latest eq "" || $value > [lindex $latest 0]} { set latest [list $value [get_full_name $pin]] }
        if {$earliest eq "" || $value < [lindex $earliest 0]} { set earliest [list $value [get_full_name $pin]] }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set insertion [lindex $latest 0]
    foreach pin $memories {
        set insertion [expr {max($insertion, [arrival $pin])}]
    }
    puts [format "clock: latest %.3f ns at %s" {*}$latest]
    puts [format "clock: earliest %.3f ns at %s" {*}$earliest]

    # each SRAM's advance over the flops that its read data reaches first
    set worst {}
    foreach memory $memories {
        set instance [get_full_name [$memory instance]]
        set clock_arrival [arrival $memory]
        set captures {}
        foreach dout [[[ord::get_db_block] findInst $instance] getITerms] {
            if {[$dout isOutputSignal]} { set captures [capture_flops $dout 4 $captures] }
        }
        if {![dict size $captures]} { error "no capture flops behind $instance" }
        set advance {}
        dict for {name pin} $captures {
            set value [expr {[arrival $pin] - $clock_arrival}]
            if {$advance eq "" || $value < [lindex $advance 0]} { set advance [list $value $name] }
        }
        set planned [dict get $memory_advance $instance]
        set margin [expr {[lindex $advance 0] - $planned}]
        puts [format "clock: %s at %.3f ns, %d capture flops, advance %+.3f ns (%s), planned %.3f ns, margin %+.3f ns" \
                  $instance $clock_arrival [dict size $captures] {*}$advance $planned $margin]
        if {$worst eq "" || $margin < [lindex $worst 0]} {
            set worst [list $margin [lindex $advance 1] $instance [lindex $advance 0] $planned]
        }
    }
} message]
if {$status} {
    puts "clock: FAIL $message"
    exit 1
}

puts [format "clock: skew %.3f ns, limit %.3f ns, margin %+.3f ns" $skew $skew_limit [expr {$skew_limit - $skew}]]
puts [format "clock: insertion %.3f ns, limit %.3f ns, margin %+.3f ns" \
          $insertion $insertion_limit [expr {$insertion_limit - $insertion}]]

set problems {}
if {$skew >= $skew_limit} { lappend problems "skew over $skew_limit ns" }
if {$insertion >= $insertion_limit} { lappend problems "insertion over $insertion_limit ns" }
if {[lindex $worst 0] < 0} {
    lappend problems [format "%s is clocked %+.3f ns ahead of its capture flop %s, under its planned %.3f ns" \
                          [lindex $worst 2] [lindex $worst 3] [lindex $worst 1] [lindex $worst 4]]
}
set figures [format "clk_core register skew %.3f ns over %d flops, insertion %.3f ns with %d SRAM clock pins, SRAM to capture flop margin %+.3f ns at %s" \
                 $skew [llength $flops] $insertion [llength $memories] [lindex $worst 0] [lindex $worst 2]]
if {[llength $problems]} {
    puts "clock: FAIL $figures: [join $problems {, }]"
    exit 1
}
puts "clock: PASS $figures"
