# regen_sync, functional mode

# clocks
# The core period of the grade, defined here once. Every bound below whose reason is
# one core period uses it, and the shift constraints read it from this line.
set core_period 7.575
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp -period 101.725 [get_ports clk_smp]
create_clock -name clk_reg -period 20.833 [get_ports clk_reg]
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
# Scan and test mode are tied low in use. The layout flow sets ::scan_free to time
# and repair the shift paths at the same time, so it leaves them open.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the port registers.
# Each output gets its -min ahead of its -max. The flow reads this file again once
# the tree is built, and with -max first the layout tool then warns that the old
# -min may flatter slacks. The delays it keeps are the same in either order.
source /opt/signoff/sdc.tcl

# samples, clk_smp
set smp_inputs [get_ports {smp_i[*] smp_q[*] smp_valid}]
set_input_delay {*}[at_mean_arrival clk_smp] -max 40.0 $smp_inputs
set_input_delay {*}[at_mean_arrival clk_smp] -min 0.0 $smp_inputs

# register port, clk_reg
set reg_inputs [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay {*}[at_mean_arrival clk_reg] -max 10.4 $reg_inputs
set_input_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0.0 $reg_outputs
set_output_delay {*}[at_mean_arrival clk_reg] -max 10.4 $reg_outputs

# timing-load bus, clk_core
set bus_outputs [get_ports {tl_lc_state[*] tl_sys_time[*] tl_pilot_pn[*] tl_chip_phase[*] tl_valid}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $bus_outputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.8 $bus_outputs
set_input_delay {*}[at_mean_arrival clk_core] -max 3.8 [get_ports tl_ready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports tl_ready]

# status, clk_core
set status_outputs [get_ports {sts_busy sts_done sts_msg_good sts_loaded sts_irq sts_chip}]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $status_outputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 $status_outputs

# scan chains: 0 to 7 on clk_core, 8 on clk_smp, 9 on clk_reg
# The chains idle in functional use, so their ports get a token budget of 1 ns.
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_smp clk_reg}
foreach chain {0 1 2 3 4 5 6 7 8 9} clock $chain_clocks {
    set scan_input [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[at_mean_arrival $clock] -max 1.0 $scan_input
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_input
    set scan_output [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 $scan_output
    set_output_delay {*}[at_mean_arrival $clock] -max 1.0 $scan_output
}

# open test inputs in the layout flow, timed from clk_core; the crossing bounds
# below cover their paths into the other two domains
if {[info exists ::scan_free] && $::scan_free} {
    set test_inputs [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk_core] -max 1.0 $test_inputs
    set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $test_inputs
    # scan_en also reaches the registers of the other two domains, whose hold is
    # repaired against their own clocks as in the shift mode
    set scan_enable [get_ports scan_en]
    foreach clock {clk_smp clk_reg} {
        set_input_delay {*}[at_mean_arrival $clock] -max 1.0 -add_delay $scan_enable
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 -add_delay $scan_enable
    }
    # Under another domain's clock scan_en is a crossing, bounded like the others.
    # Without this, clk_smp and clk_reg, which have no crossing bound of their own,
    # would be timed on their nearest edges.
    foreach {launch captures} {clk_core {clk_smp clk_reg} clk_smp {clk_core clk_reg} clk_reg {clk_core clk_smp}} {
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -through $scan_enable -to [get_clocks $captures]
        # no hold relation between the clocks
        set_false_path -hold -from [get_clocks $launch] -through $scan_enable -to [get_clocks $captures]
    }
}

# resets
# Each reset is asserted at once and released through the reset_sync of its own
# domain, so it has no clock at the port. Bound it to one core period without hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_smp_n rst_reg_n}]
# Assertion is asynchronous, so there is no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_reg_n}]

# sample FIFO
# The Gray write pointer reaches the core through sync_2ff, and the FIFO words are read
# only once that pointer shows them. One core period keeps pointer bits in step.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
# The Gray read pointer and the core's reset go back through sync_2ff on clk_smp.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# register handshake
# Request and acknowledge levels pass through sync_2ff, and address, write data and
# read data stay still while the level crosses. One core period keeps them ahead of it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge level and the read data held for it cross back to clk_reg.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
