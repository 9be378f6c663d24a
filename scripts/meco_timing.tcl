# Timing of the nets that the metal-only change touched, on one layout at one
# corner: the worst setup and hold slack through each net and its worst slew.
# Nets missing from this layout (new ones, on the production revision) are listed
# as absent.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(OWN_MACRO_LEFS) {
    read_lef $lef
}
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)
read_spef $::env(OWN_SPEF)

set out [open $::env(MECO_TIMING_OUT) w]
puts $out "net\tsetup_ns\thold_ns\tslew_ns"
set file [open $::env(MECO_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        puts $out "$name\tabsent\tabsent\tabsent"
        continue
    }
    # worst slacks through the net's pins, and the worst slew at any of them
    set setup ""
    set hold ""
    set slew 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        foreach {property variable better} {slack_max setup < slack_min hold <} {
            set value [get_property -quiet $pin $property]
            if {$value eq "" || abs($value) > 1e10} continue
            if {[set $variable] eq "" || $value < [set $variable]} { set $variable $value }
        }
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property -quiet $pin $property]
            if {$value ne "" && $value > $slew} { set slew $value }
        }
    }
    foreach label {setup hold} {
        if {[set $label] eq ""} {
            set $label untimed
        } else {
            set $label [format %.3f [set $label]]
        }
    }
    puts $out [format "%s\t%s\t%s\t%.3f" $name $setup $hold $slew]
}
close $file
close $out
puts "meco_timing: written $::env(MECO_TIMING_OUT)"
