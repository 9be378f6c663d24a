# Port timing of one revision, mode and corner, flat or through its timing model

set name $::env(COMPARE_NAME)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set views $::env(COMPARE_VIEWS)
set work $::env(COMPARE_WORK)
set model_sdc $views/work/${name}_${mode}_model.sdc

# port groups as the constraints set them
set input_groups {
    smp_* {smp_i[*] smp_q[*] smp_valid}
    reg_inputs {reg_req reg_wr reg_addr[*] reg_wdata[*]}
    tl_ready tl_ready
    scan_en scan_en
    test_mode test_mode
    rst_* {rst_core_n rst_smp_n rst_reg_n}
}
set output_groups {
    reg_outputs {reg_ack reg_rdata[*]}
    tl_*_bus {tl_lc_state[*] tl_sys_time[*] tl_pilot_pn[*] tl_chip_phase[*] tl_valid}
    sts_* sts_*
}
for {set chain 0} {$chain < 10} {incr chain} {
    lappend input_groups "scan_in\[$chain\]" "scan_in\[$chain\]"
    lappend output_groups "scan_out\[$chain\]" "scan_out\[$chain\]"
}

# The ports are timed as the model was written, with ideal inputs, and with the
# hand-off's driving cells, which stand for the chip's own drivers. The flat
# session times both, and a model session one of them.
if {$side eq "flat"} {
    set environments {ideal driven}
    foreach lef $::env(COMPARE_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(COMPARE_LIBS) {
        read_liberty $lib
    }
    read_def $::env(COMPARE_DEF)
    read_spef $views/${name}_$corner.spef
    read_sdc $model_sdc
} elseif {$side eq "model"} {
    set environments [list $::env(COMPARE_INPUTS)]
    read_lef [lindex $::env(COMPARE_LEFS) 0]
    read_lef $views/$name.lef
    foreach lib $::env(COMPARE_LIBS) {
        read_liberty $lib
    }
    read_liberty $views/${name}_${mode}_$corner.lib
    read_verilog $work/wrapper.v
    link_design ${name}_model
    read_sdc $work/ports_$environments.sdc
} else {
    error "compare_models: COMPARE_SIDE is $side, not flat or model"
}

set driving_cells {}
set handoff [open $views/${name}_$mode.sdc]
while {[gets $handoff line] >= 0} {
    if {[string match "set_driving_cell *" $line]} {
        lappend driving_cells $line
    }
}
close $handoff
if {![llength $driving_cells]} {
    error "compare_models: no driving cells in $views/${name}_$mode.sdc"
}

# clocks of each port's delays
set port_clocks {}
set source [open $model_sdc]
while {[gets $source line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        if {![dict exists $port_clocks $port] || $clock ni [dict get $port_clocks $port]} {
            dict lappend port_clocks $port $clock
        }
    }
}
close $source

# wrapper for the model session
proc write_wrapper {name path} {
    set directions {}
    set bits {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output inout}} continue
        set base [get_name $port]
        regexp {^(.*)\[(\d+)\]$} [get_name $port] -> base bit
        dict set directions $base [get_property $port direction]
        if {$base ne [get_name $port]} {
            dict lappend bits $base $bit
        }
    }
    set wrapper [open $path w]
    puts $wrapper "module ${name}_model ([join [dict keys $directions] {, }]);"
    dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} {
            set indices [dict get $bits $base]
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $wrapper "  $direction $range$base;"
    }
    set connections [lmap base [dict keys $directions] { string cat ".$base" "($base)" }]
    puts $wrapper "  $::env(COMPARE_TOP) model ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
}

# port constraints for the model session
# The port delays count from the clock at a register inside the block, which the
# model does not have. That clock's arrival in this session is added to each
# delay, so the model session sees the same edges with the clock at the port.
proc clock_arrival {pin_name clock min_max} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found {}
    set paths [$vertex path_iterator rise $min_max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* $clock ^ (clock *" [$path tag]]} {
            lappend found [$path arrival]
        }
    }
    $paths finish
    if {![llength $found]} {
        error "compare_models: no rise of $clock at $pin_name"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$min_max {*}$found]]
}

proc write_port_constraints {name sdc path} {
    sta::arrivals_invalid
    sta::worst_slack_cmd max
    set source [open $sdc]
    set target [open $path w]
    set resolved 0
    while {[gets $source line] >= 0} {
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) (.*)-reference_pin \[get_pins \{(\S+)\}\] (.*)$} \
                 $line -> direction delay clock min_max middle pin rest]} {
            set latency [clock_arrival $pin $clock $min_max]
            set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
            set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s %s%s" \
                $direction $delay $clock $min_max $middle $rest]
            incr resolved
        } elseif {[string match "*get_pins*" $line]} {
            error "compare_models: unread line in $sdc: $line"
        } elseif {[string match "current_design *" $line]} {
            set line "current_design ${name}_model"
        }
        puts $target $line
    }
    close $source
    close $target
    return $resolved
}

# worst slack per port group, clock and check
# Only paths launched and captured by the same clock are compared, because the
# bounds between clocks are not part of the model's constraints. A search through
# ports after one that found no path finds none either, so the arrivals are
# invalidated before each.
proc worst_slack {clock arguments min_max} {
    sta::arrivals_invalid
    set ends [find_timing_paths {*}$arguments -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
        if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
        return [format %.4f [get_property $end slack]]
    }
    return none
}

if {$side eq "flat"} {
    write_wrapper $name $work/wrapper.v
    set table [open $work/flat.csv w]
} else {
    set table [open $work/model_$environments.csv w]
}
puts $table "group,direction,clock,check,inputs,slack_ns"
foreach inputs $environments {
    if {$inputs eq "driven"} {
        foreach line $driving_cells {
            eval $line
        }
    }
    if {$side eq "flat"} {
        set resolved [write_port_constraints $name $model_sdc $work/ports_$inputs.sdc]
        puts "compare_models: $resolved port delays of $inputs inputs resolved from their reference registers"
    }

    foreach {direction groups checks} [list input $input_groups {setup max hold min} output $output_groups {max max min min}] {
        foreach {group patterns} $groups {
            set ports [get_ports -quiet $patterns]
            if {![llength $ports]} {
                error "compare_models: no ports $patterns"
            }
            set group_clocks {}
            foreach port $ports {
                if {[dict exists $port_clocks [get_name $port]]} {
                    lappend group_clocks {*}[dict get $port_clocks [get_name $port]]
                }
            }
            foreach clock_name [lsort -unique $group_clocks] {
                set clock [get_clocks $clock_name]
                if {$direction eq "input"} {
                    set arguments [list -from $clock -through $ports -to $clock]
                } else {
                    set arguments [list -from $clock -to $ports]
                }
                foreach {check min_max} $checks {
                    set slack [worst_slack $clock_name $arguments $min_max]
                    puts $table "$group,$direction,$clock_name,$check,$inputs,$slack"
                }
            }
        }
    }
}
close $table
puts "compare_models: $name $mode $corner $side [join $environments { and }] written"
