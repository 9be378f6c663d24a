# Pin sides of the derivative: samples west in the mouth of channel A, the
# timing-load bus and status east, and the register port, clocks, resets and scan
# south between u_se1 and u_sv0
source [file join [file dirname [info script]] .. macro_find.tcl]

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set clearance 10.0

proc ports {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    return [lsort -dictionary $names]
}

# samples, in the mouth of channel A
set low [expr {[[[find_macro u_sb1 RM_IHPSG13_1P_1024x32_*] getBBox] yMax] / double($dbu) + $clearance}]
set high [expr {[[[find_macro u_sb0 RM_IHPSG13_1P_1024x32_*] getBBox] yMin] / double($dbu) - $clearance}]
set_io_pin_constraint -pin_names [ports {smp_i* smp_q* smp_valid}] -region left:$low-$high

# timing-load bus and status, each bus in bit order
foreach bus {tl_lc_state tl_sys_time tl_pilot_pn tl_chip_phase} {
    set_io_pin_constraint -pin_names [ports [list $bus*]] -region right:* -group -order
}
set_io_pin_constraint -pin_names [ports {tl_valid tl_ready sts_*}] -region right:*

# register port, clocks, resets and scan
set low [expr {[[[find_macro u_se1 RM_IHPSG13_1P_256x32_*] getBBox] xMax] / double($dbu) + $clearance}]
set high [expr {[[[find_macro u_sv0 RM_IHPSG13_1P_1024x32_*] getBBox] xMin] / double($dbu) - $clearance}]
set_io_pin_constraint -pin_names [ports {reg_* clk_* rst_* scan_* test_mode}] -region bottom:$low-$high
