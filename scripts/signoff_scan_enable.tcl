# scan_en buffer tree: its buffers, insertion, transition and slack at every scan enable pin
if {[catch {source [file join [file dirname [info script]] signoff_load.tcl]} message]} {
    puts "scan_enable: FAIL $message"
    exit 1
}
set fanout_limit 8

proc fail {message} {
    puts "scan_enable: FAIL $message"
    exit 1
}

proc figure {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e3} {
        fail "no $property at [get_full_name $object]"
    }
    return $value
}

# the tree, net by net from the port
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no scan_en net" }
set nets [list [list [$port getNet] 0]]
set buffers {}
set leaves {}
set depth 0
set widest 0
set on_port 0
while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal]} { set output [$other getNet] }
            }
            if {$output eq "" || $output eq "NULL"} { fail "[$inst getName] drives nothing" }
            lappend buffers [$inst getName]
            lappend nets [list $output [expr {$level + 1}]]
        } else {
            lappend leaves "[$inst getName]/[[$iterm getMTerm] getName]"
            if {$level == 0} { incr on_port }
            set depth [expr {max($depth, $level)}]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
if {![llength $leaves]} { fail "scan_en reaches no pin" }

# every scan enable pin of the netlist is a leaf, and every leaf is one
set enables {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend enables "[$inst getName]/SCE" }
}
set others [lmap leaf $leaves { if {[string match */SCE $leaf]} continue; set leaf }]
set missing [llength $enables]
foreach leaf $leaves {
    if {[string match */SCE $leaf]} { incr missing -1 }
}

# insertion, transition and slack
# Arrivals are kept only once the whole graph is timed.
report_worst_slack -max
report_worst_slack -min

# Insertion counts from the port buffer's output, since the timer keeps no arrival
# on the port's own net here.
set start_late 1e3
set start_early 1e3
foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} { fail "no buffer at the port" }
    set pin [get_pins "[$inst getName]/X"]
    set start_late [expr {min($start_late, [figure $pin arrival_max_rise], [figure $pin arrival_max_fall])}]
    set start_early [expr {min($start_early, [figure $pin arrival_min_rise], [figure $pin arrival_min_fall])}]
}
set late 0.0
set early 1e3
set setup 1e3
set hold 1e3
foreach leaf $leaves {
    set pin [get_pins $leaf]
    set late [expr {max($late, [figure $pin arrival_max_rise] - $start_late, [figure $pin arrival_max_fall] - $start_late)}]
    set early [expr {min($early, [figure $pin arrival_min_rise] - $start_early, [figure $pin arrival_min_fall] - $start_early)}]
    set setup [expr {min($setup, [figure $pin slack_max])}]
    set hold [expr {min($hold, [figure $pin slack_min])}]
}
set transition 0.0
foreach name $buffers {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        set transition [expr {max($transition, [figure $pin slew_max])}]
    }
}
foreach leaf $leaves {
    set transition [expr {max($transition, [figure [get_pins $leaf] slew_max])}]
}

puts [format "scan_enable: %s corner, %d pins through %d buffers in %d levels, widest net %d loads" \
    $::env(OWN_CORNER) [llength $leaves] [llength $buffers] $depth $widest]
puts [format "scan_enable: insertion %.3f to %.3f ns, worst transition %.3f ns, setup slack %.3f ns, hold slack %.3f ns" \
    $early $late $transition $setup $hold]

# A tree is at least one buffer deep, reaches every scan enable pin, and keeps the
# kit's fanout limit on each of its nets.
set faults {}
if {$on_port} { lappend faults "$on_port pins on the port's own net" }
if {$widest > $fanout_limit} { lappend faults "a net of $widest loads" }
if {$missing} { lappend faults "$missing scan enable pins not reached" }
if {[llength $others]} { lappend faults "[llength $others] other pins reached, such as [lindex $others 0]" }
if {[llength $faults]} { fail [join $faults ", "] }
puts "scan_enable: PASS"
