Workload power of run signoff-15
================================

Written by scripts/power_table.py from the sign-off folder of run signoff-15 and its
layout netlist. Power is sign-off's, on the workload at the typical corner.

Totals (sign-off report)

=========================== ==========
figure                      value
=========================== ==========
power_mw                        11.331
internal_power_mw                8.877
switching_power_mw               2.445
leakage_power_mw                 0.009
clock_power_mw                   4.568
sequential_power_mw              6.369
combinational_power_mw           0.335
macro_power_mw                   0.059
registers                     5212.000
cell_area_um2               599368.896
placed_cells                 33025.000
setup_slack_ns                   0.196
hold_slack_ns                    0.082
clock_latency_ns                 1.281
clock_skew_ns                    0.107
utilisation_pct                 56.176
=========================== ==========

By unit, mW. Clock cells are shared out by the registers each one reaches. Logic
cells carry no unit in their flat names, so all logic stands under top.

=========================== ======== ======== ======== ======== ======== ========= ====== ===========
unit                        total    clock    regs     logic    SRAM     registers gated  every cycle
=========================== ======== ======== ======== ======== ======== ========= ====== ===========
u_srch_window                  3.176    1.196    1.979    0.000    0.000       720    384         336
u_srch_energy                  1.884    0.747    1.135    0.000    0.002       286     64         222
u_smp_buffer                   1.260    0.521    0.682    0.000    0.057       188     64         124
u_srch_window (lanes)          1.119    0.341    0.778    0.000    0.000      1352   1352           0
u_vit_acs                      0.915    0.402    0.513    0.000    0.000       440    350          90
top                            0.775    0.372    0.068    0.335    0.000        12      0          12
u_vit_trace                    0.569    0.249    0.319    0.000    0.000       141     85          56
u_cdc_fifo                     0.473    0.203    0.270    0.000    0.000       192      0          50
u_deint                        0.397    0.198    0.200    0.000    0.000        97     62          35
u_rake_comb                    0.359    0.160    0.199    0.000    0.000       174    139          35
u_reg_port                     0.201    0.067    0.134    0.000    0.000        68      0           0
u_reg_file                     0.051    0.028    0.023    0.000    0.000       115    111           4
u_tl_loader                    0.044    0.027    0.017    0.000    0.000       226    223           3
u_smp_in                       0.043    0.014    0.029    0.000    0.000        67      0           0
u_rst_core                     0.023    0.012    0.012    0.000    0.000         2      0           2
u_finger_ctrl                  0.012    0.008    0.005    0.000    0.000       190    189           1
u_msg_check                    0.008    0.008    0.000    0.000    0.000       382    382           0
u_acq_ctrl                     0.006    0.006    0.000    0.000    0.000       334    334           0
u_rst_reg                      0.006    0.002    0.004    0.000    0.000         2      0           0
u_peak_sort                    0.005    0.004    0.001    0.000    0.000       234    234           0
u_rst_smp                      0.003    0.002    0.001    0.000    0.000         2      0           0
=========================== ======== ======== ======== ======== ======== ========= ====== ===========

SRAMs: power and accesses per clk_core cycle (duty of the enables on the workload)

========================================== ======== ====== ====== ======
instance                                   uW       MEN    REN    WEN
========================================== ======== ====== ====== ======
u_deint.u_di.g_256x16.u_mem                    0.05 0.0000 0.0000 0.0000
u_smp_buffer.u_sb0.g_1024x32.u_mem            28.48 0.0581 0.0535 0.0046
u_smp_buffer.u_sb1.g_1024x32.u_mem            28.38 0.0580 0.0534 0.0046
u_srch_energy.u_se0.g_256x32.u_mem             0.93 0.0041 0.0017 0.0023
u_srch_energy.u_se1.g_256x32.u_mem             0.98 0.0046 0.0023 0.0023
u_vit_acs.u_pm0.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_acs.u_pm1.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_trace.u_sv0.g_1024x32.u_mem              0.40 0.0000 0.0000 0.0000
========================================== ======== ====== ====== ======

Clock gates: registers behind each and the share of clk_core edges it passes

============================================================ ========= ======
gate                                                         registers open
============================================================ ========= ======
u_acq_ctrl.u_control_gate.u_cell                                   226  0.000
u_acq_ctrl.u_path_gate.u_cell                                       29  0.000
u_acq_ctrl.u_sum_gate.u_cell                                        79  0.000
u_deint.u_di.u_read_gate.u_cell                                     16  0.000
u_deint.u_soft_gate.u_cell                                          46  0.000
u_finger_ctrl.u_burst_gate.u_cell                                  115  0.000
u_finger_ctrl.u_symbol_gate.u_cell                                  74  0.000
u_msg_check.u_control_gate.u_cell                                   27  0.000
u_msg_check.u_head_gate.u_cell                                     178  0.000
u_msg_check.u_message_gate.u_cell                                   79  0.000
u_msg_check.u_slot_gate.u_cell                                      98  0.000
u_peak_sort.u_list_gate.u_cell                                     175  0.001
u_peak_sort.u_valid_gate.u_cell                                     59  0.000
u_rake_comb.u_factor_gate.u_cell                                    24  0.000
u_rake_comb.u_input_gate.u_cell                                     48  0.000
u_rake_comb.u_product_gate.u_cell                                   24  0.000
u_rake_comb.u_sum_gate.u_cell                                       43  0.000
u_reg_file.u_access_gate.u_cell                                     69  0.002
u_reg_file.u_status_gate.u_cell                                     42  0.000
u_smp_buffer.u_sb0.u_read_gate.u_cell                               32  0.053
u_smp_buffer.u_sb1.u_read_gate.u_cell                               32  0.053
u_srch_energy.u_se0.u_read_gate.u_cell                              32  0.002
u_srch_energy.u_se1.u_read_gate.u_cell                              32  0.002
u_srch_window.g_lane[0].u_lane.g_take.u_sum_gate.u_cell             74  0.105
u_srch_window.g_lane[0].u_lane.u_gate.u_cell                        28  0.105
u_srch_window.g_lane[0].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[10].u_lane.u_gate.u_cell                       64  0.102
u_srch_window.g_lane[10].u_lane.u_hold_gate.u_cell                  36  0.005
u_srch_window.g_lane[11].u_lane.u_gate.u_cell                       64  0.102
u_srch_window.g_lane[11].u_lane.u_hold_gate.u_cell                  36  0.005
u_srch_window.g_lane[1].u_lane.g_take.u_sum_gate.u_cell             74  0.105
u_srch_window.g_lane[1].u_lane.u_gate.u_cell                        28  0.105
u_srch_window.g_lane[1].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[2].u_lane.g_take.u_sum_gate.u_cell             74  0.102
u_srch_window.g_lane[2].u_lane.u_gate.u_cell                        28  0.102
u_srch_window.g_lane[2].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[3].u_lane.g_take.u_sum_gate.u_cell             74  0.102
u_srch_window.g_lane[3].u_lane.u_gate.u_cell                        28  0.102
u_srch_window.g_lane[3].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[4].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[4].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[5].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[5].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[6].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[6].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[7].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[7].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[8].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[8].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[9].u_lane.u_gate.u_cell                        64  0.102
u_srch_window.g_lane[9].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.u_shadow_gate.u_cell                                 192  0.001
u_srch_window.u_window_gate.u_cell                                 192  0.102
u_tl_loader.u_bus_gate.u_cell                                      103  0.000
u_tl_loader.u_offset_gate.u_cell                                    40  0.000
u_tl_loader.u_state_gate.u_cell                                     42  0.000
u_tl_loader.u_step_gate.u_cell                                      38  0.000
u_vit_acs.g_chain[0].u_chain_gate.u_cell                            16  0.000
u_vit_acs.g_chain[1].u_chain_gate.u_cell                            16  0.000
u_vit_acs.u_best_gate.u_cell                                        42  0.000
u_vit_acs.u_p_high_gate.u_cell                                      24  0.000
u_vit_acs.u_p_low_gate.u_cell                                       24  0.000
u_vit_acs.u_pm0.u_read_gate.u_cell                                  48  0.000
u_vit_acs.u_pm1.u_read_gate.u_cell                                  48  0.000
u_vit_acs.u_q_high_gate.u_cell                                      24  0.000
u_vit_acs.u_q_low_gate.u_cell                                       24  0.000
u_vit_acs.u_result_gate.u_cell                                      56  0.000
u_vit_acs.u_stage_gate.u_cell                                       28  0.000
u_vit_trace.u_sv0.u_read_gate.u_cell                                32  0.000
u_vit_trace.u_trace_gate.u_cell                                     53  0.000
============================================================ ========= ======

70 clock gates; 3973 of 5224 registers behind one (76.1%).

Units whose every clock gate passes under 0.05% of the clk_core edges of the workload: u_acq_ctrl, u_deint, u_finger_ctrl, u_msg_check, u_rake_comb, u_tl_loader, u_vit_acs, u_vit_trace. The totals are the workload's, so they are not the power of a phase in which these units run.
