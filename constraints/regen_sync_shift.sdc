# regen_sync, scan shift mode

# clocks, all three ports at the 25 MHz shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules
set_max_transition 1.2 [current_design]

# test inputs
# Scan mode: every clock gate is open and the reset synchronizers are bypassed.
# scan_en is not held: the tester drives it between shift and capture cycles, so
# it is timed below as an input, and both the scan and the functional inputs of
# each register are timed at the shift clocks.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the resets released while the chains shift.
set_case_analysis 1 [get_ports {rst_core_n rst_smp_n rst_reg_n}]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers. Every port gets
# a quarter of the shift period on the tester's side.
source /opt/signoff/sdc.tcl
set outside 10.0

# samples, clk_smp
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}[at_mean_arrival clk_smp] -max $outside $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs

# register port, clk_reg
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max $outside $reg_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -max $outside $reg_outputs

# timing-load bus and status, clk_core
set core_outputs [get_ports {tl_lc_state[*] tl_sys_time[*] tl_pilot_pn[*] tl_chip_phase[*] tl_valid sts_*}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -max $outside $core_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max $outside [get_ports tl_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports tl_ready]

# scan enable, from the tester
# It reaches registers of all three domains, so it is timed against each one's own
# clock with the same budget as the other ports.
set scan_enable [get_ports scan_en]
foreach clock {clk_core clk_smp clk_reg} {
    set_input_delay {*}[at_mean_arrival $clock] -max $outside -add_delay $scan_enable
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $scan_enable
}
# Each delay holds for the registers of its own clock. Under another domain's clock
# scan_en is a crossing, which the tester keeps still for a whole shift period.
foreach {launch captures} {clk_core {clk_smp clk_reg} clk_smp {clk_core clk_reg} clk_reg {clk_core clk_smp}} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -through $scan_enable -to [get_clocks $captures]
    # no hold relation between the shift clocks
    set_false_path -hold -from [get_clocks $launch] -through $scan_enable -to [get_clocks $captures]
}

# scan chains: 0 to 7 on clk_core, 8 on clk_smp, 9 on clk_reg
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_smp clk_reg}
foreach chain {0 1 2 3 4 5 6 7 8 9} clock $chain_clocks {
    set scan_input [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -max $outside $scan_input
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_input
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_output
    set_output_delay {*}[at_mean_arrival $clock] -max $outside $scan_output
}

# clock crossings
# The crossings keep the functional bound of one core period. The period is defined
# once, in the functional constraints, and read from there.
set functional [open [file join [file dirname [file normalize [info script]]] regen_sync_func.sdc]]
if {![regexp -line {^set core_period ([0-9.]+)$} [read $functional] -> core_period]} {
    error "regen_sync_shift.sdc: no core period in the functional constraints"
}
close $functional
# No chain crosses a domain, so only functional paths join the clocks here, and
# those are not captured while scan_en is high. They keep the functional bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The shift clocks stay asynchronous to each other, as in functional mode.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# Same bound for the way back from the core to the sample side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# The shift clocks stay asynchronous to each other, as in functional mode.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]
# Same bound for the register port into the core.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The shift clocks stay asynchronous to each other, as in functional mode.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Same bound for the core back to the register port.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The shift clocks stay asynchronous to each other, as in functional mode.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
