Workload power of run signoff-14
================================

Written by scripts/power_table.py from the sign-off folder of run signoff-14 and its
layout netlist. Power is sign-off's, on the workload at the typical corner.

Totals (sign-off report)

=========================== ==========
figure                      value
=========================== ==========
power_mw                        10.651
internal_power_mw                8.274
switching_power_mw               2.368
leakage_power_mw                 0.009
clock_power_mw                   3.904
sequential_power_mw              6.355
combinational_power_mw           0.357
macro_power_mw                   0.034
registers                     5314.000
cell_area_um2               606325.306
placed_cells                 33332.000
setup_slack_ns                   0.313
hold_slack_ns                    0.074
clock_latency_ns                 1.302
clock_skew_ns                    0.135
utilisation_pct                 56.026
=========================== ==========

By unit, mW. Clock cells are shared out by the registers each one reaches. Logic
cells carry no unit in their flat names, so all logic stands under top.

=========================== ======== ======== ======== ======== ======== ========= ====== ===========
unit                        total    clock    regs     logic    SRAM     registers gated  every cycle
=========================== ======== ======== ======== ======== ======== ========= ====== ===========
u_srch_window                  2.906    0.943    1.963    0.000    0.000       720    384         336
u_srch_energy                  1.758    0.628    1.128    0.000    0.002       286     64         222
u_smp_buffer                   1.150    0.418    0.700    0.000    0.032       256    128         128
u_srch_window (lanes)          1.051    0.275    0.776    0.000    0.000      1352   1352           0
u_vit_acs                      0.942    0.431    0.511    0.000    0.000       440    350          90
top                            0.893    0.468    0.068    0.357    0.000        12      0          12
u_vit_trace                    0.526    0.202    0.324    0.000    0.000       176    119          57
u_cdc_fifo                     0.432    0.163    0.269    0.000    0.000       192      0          50
u_deint                        0.316    0.118    0.198    0.000    0.000        97     62          35
u_rake_comb                    0.307    0.109    0.198    0.000    0.000       174    139          35
u_reg_port                     0.195    0.061    0.134    0.000    0.000        68      0           0
u_tl_loader                    0.043    0.026    0.017    0.000    0.000       226    223           3
u_smp_in                       0.040    0.012    0.028    0.000    0.000        67      0           0
u_reg_file                     0.033    0.016    0.018    0.000    0.000       114    111           3
u_rst_core                     0.019    0.007    0.011    0.000    0.000         2      0           2
u_finger_ctrl                  0.012    0.007    0.005    0.000    0.000       190    189           1
u_msg_check                    0.008    0.008    0.000    0.000    0.000       382    382           0
u_acq_ctrl                     0.006    0.006    0.000    0.000    0.000       334    334           0
u_rst_reg                      0.006    0.002    0.004    0.000    0.000         2      0           0
u_peak_sort                    0.005    0.004    0.001    0.000    0.000       234    234           0
u_rst_smp                      0.001    0.001    0.001    0.000    0.000         2      0           0
=========================== ======== ======== ======== ======== ======== ========= ====== ===========

SRAMs: power and accesses per clk_core cycle (duty of the enables on the workload)

========================================== ======== ====== ====== ======
instance                                   uW       MEN    REN    WEN
========================================== ======== ====== ====== ======
u_deint.u_di.g_256x16.u_mem                    0.05 0.0000 0.0000 0.0000
u_smp_buffer.u_sb0.g_512x32.u_mem              7.96 0.0291 0.0267 0.0023
u_smp_buffer.u_sb1.g_512x32.u_mem              7.97 0.0290 0.0267 0.0023
u_smp_buffer.u_sb2.g_512x32.u_mem              7.98 0.0291 0.0267 0.0023
u_smp_buffer.u_sb3.g_512x32.u_mem              7.95 0.0290 0.0267 0.0023
u_srch_energy.u_se0.g_256x32.u_mem             0.93 0.0041 0.0017 0.0023
u_srch_energy.u_se1.g_256x32.u_mem             0.98 0.0046 0.0023 0.0023
u_vit_acs.u_pm0.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_acs.u_pm1.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_trace.u_sv0.g_512x32.u_mem               0.20 0.0000 0.0000 0.0000
u_vit_trace.u_sv1.g_512x32.u_mem               0.20 0.0000 0.0000 0.0000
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
u_smp_buffer.u_sb0.u_read_gate.u_cell                               32  0.027
u_smp_buffer.u_sb1.u_read_gate.u_cell                               32  0.027
u_smp_buffer.u_sb2.u_read_gate.u_cell                               32  0.027
u_smp_buffer.u_sb3.u_read_gate.u_cell                               32  0.027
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
u_vit_trace.u_sv1.u_read_gate.u_cell                                32  0.000
u_vit_trace.u_trace_gate.u_cell                                     55  0.000
============================================================ ========= ======

73 clock gates; 4071 of 5326 registers behind one (76.4%).

Units whose every clock gate passes under 0.05% of the clk_core edges of the workload: u_acq_ctrl, u_deint, u_finger_ctrl, u_msg_check, u_rake_comb, u_tl_loader, u_vit_acs, u_vit_trace. The totals are the workload's, so they are not the power of a phase in which these units run.
