Workload power of run signoff-5
===============================

Written by scripts/power_table.py from the sign-off folder of run signoff-5 and its
layout netlist. Power is sign-off's, on the workload at the typical corner.

Totals (sign-off report)

=========================== ==========
figure                      value
=========================== ==========
power_mw                        21.559
internal_power_mw               17.583
switching_power_mw               3.967
leakage_power_mw                 0.009
clock_power_mw                   6.437
sequential_power_mw             14.720
combinational_power_mw           0.366
macro_power_mw                   0.036
registers                     5491.000
cell_area_um2               655348.579
placed_cells                 38622.000
setup_slack_ns                   0.872
hold_slack_ns                    0.064
clock_latency_ns                 1.226
clock_skew_ns                    0.133
utilisation_pct                 56.135
=========================== ==========

By unit, mW. Clock cells are shared out by the registers each one reaches. Logic
cells carry no unit in their flat names, so all logic stands under top.

=========================== ======== ======== ======== ======== ======== ========= ====== ===========
unit                        total    clock    regs     logic    SRAM     registers gated  every cycle
=========================== ======== ======== ======== ======== ======== ========= ====== ===========
u_msg_check                    2.726    0.758    1.969    0.000    0.000       382      0         382
u_srch_window                  2.580    0.768    1.812    0.000    0.000       720    384         336
u_acq_ctrl                     2.263    0.643    1.621    0.000    0.000       332      0         332
u_srch_energy                  1.909    0.580    1.327    0.000    0.002       286      0         286
u_smp_buffer                   1.794    0.607    1.153    0.000    0.034       256      0         256
u_peak_sort                    1.552    0.455    1.097    0.000    0.000       234      0         234
u_vit_acs                      1.490    0.531    0.959    0.000    0.000       440    254         186
u_finger_ctrl                  1.323    0.398    0.925    0.000    0.000       190      0         190
u_tl_loader                    1.323    0.374    0.948    0.000    0.000       268     84         184
u_srch_window (lanes)          1.035    0.262    0.774    0.000    0.000      1352   1352           0
u_vit_trace                    0.899    0.274    0.624    0.000    0.000       176     55         121
u_reg_file                     0.803    0.225    0.578    0.000    0.000       114      0         114
u_cdc_fifo                     0.477    0.166    0.311    0.000    0.000       329      0          55
top                            0.454    0.088    0.000    0.366    0.000         0      0           0
u_deint                        0.394    0.131    0.263    0.000    0.000        97     46          51
u_rake_comb                    0.273    0.092    0.181    0.000    0.000       174    139          35
u_reg_port                     0.201    0.067    0.135    0.000    0.000        68      0           0
u_smp_in                       0.041    0.012    0.028    0.000    0.000        67      0           0
u_rst_core                     0.015    0.004    0.010    0.000    0.000         2      0           2
u_rst_reg                      0.006    0.002    0.004    0.000    0.000         2      0           0
u_rst_smp                      0.001    0.001    0.001    0.000    0.000         2      0           0
=========================== ======== ======== ======== ======== ======== ========= ====== ===========

SRAMs: power and accesses per clk_core cycle (duty of the enables on the workload)

========================================== ======== ====== ====== ======
instance                                   uW       MEN    REN    WEN
========================================== ======== ====== ====== ======
u_deint.u_di.g_256x16.u_mem                    0.05 0.0000 0.0000 0.0000
u_smp_buffer.u_sb0.g_512x32.u_mem              8.41 0.0320 0.0295 0.0026
u_smp_buffer.u_sb1.g_512x32.u_mem              8.42 0.0320 0.0294 0.0026
u_smp_buffer.u_sb2.g_512x32.u_mem              8.43 0.0320 0.0295 0.0026
u_smp_buffer.u_sb3.g_512x32.u_mem              8.40 0.0319 0.0294 0.0026
u_srch_energy.u_se0.g_256x32.u_mem             0.94 0.0045 0.0019 0.0026
u_srch_energy.u_se1.g_256x32.u_mem             0.99 0.0051 0.0026 0.0026
u_vit_acs.u_pm0.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_acs.u_pm1.g_64x64.u_mem                  0.11 0.0002 0.0000 0.0002
u_vit_trace.u_sv0.g_512x32.u_mem               0.20 0.0000 0.0000 0.0000
u_vit_trace.u_sv1.g_512x32.u_mem               0.20 0.0000 0.0000 0.0000
========================================== ======== ====== ====== ======

Clock gates: registers behind each and the share of clk_core edges it passes

============================================================ ========= ======
gate                                                         registers open
============================================================ ========= ======
u_deint.u_soft_gate.u_cell                                          46  0.000
u_rake_comb.u_factor_gate.u_cell                                    24  0.000
u_rake_comb.u_input_gate.u_cell                                     48  0.000
u_rake_comb.u_product_gate.u_cell                                   24  0.000
u_rake_comb.u_sum_gate.u_cell                                       43  0.000
u_srch_window.g_lane[0].u_lane.g_take.u_sum_gate.u_cell             74  0.115
u_srch_window.g_lane[0].u_lane.u_gate.u_cell                        28  0.115
u_srch_window.g_lane[0].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[10].u_lane.u_gate.u_cell                       64  0.113
u_srch_window.g_lane[10].u_lane.u_hold_gate.u_cell                  36  0.005
u_srch_window.g_lane[11].u_lane.u_gate.u_cell                       64  0.113
u_srch_window.g_lane[11].u_lane.u_hold_gate.u_cell                  36  0.005
u_srch_window.g_lane[1].u_lane.g_take.u_sum_gate.u_cell             74  0.115
u_srch_window.g_lane[1].u_lane.u_gate.u_cell                        28  0.115
u_srch_window.g_lane[1].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[2].u_lane.g_take.u_sum_gate.u_cell             74  0.113
u_srch_window.g_lane[2].u_lane.u_gate.u_cell                        28  0.113
u_srch_window.g_lane[2].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[3].u_lane.g_take.u_sum_gate.u_cell             74  0.113
u_srch_window.g_lane[3].u_lane.u_gate.u_cell                        28  0.113
u_srch_window.g_lane[3].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[4].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[4].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[5].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[5].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[6].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[6].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[7].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[7].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[8].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[8].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.g_lane[9].u_lane.u_gate.u_cell                        64  0.113
u_srch_window.g_lane[9].u_lane.u_hold_gate.u_cell                   36  0.005
u_srch_window.u_shadow_gate.u_cell                                 192  0.001
u_srch_window.u_window_gate.u_cell                                 192  0.113
u_tl_loader.u_power_gate.u_cell                                     42  0.000
u_tl_loader.u_state_gate.u_cell                                     42  0.000
u_vit_acs.g_chain[0].u_chain_gate.u_cell                            16  0.000
u_vit_acs.g_chain[1].u_chain_gate.u_cell                            16  0.000
u_vit_acs.u_best_gate.u_cell                                        42  0.000
u_vit_acs.u_p_high_gate.u_cell                                      24  0.000
u_vit_acs.u_p_low_gate.u_cell                                       24  0.000
u_vit_acs.u_q_high_gate.u_cell                                      24  0.000
u_vit_acs.u_q_low_gate.u_cell                                       24  0.000
u_vit_acs.u_result_gate.u_cell                                      56  0.000
u_vit_acs.u_stage_gate.u_cell                                       28  0.000
u_vit_trace.u_trace_gate.u_cell                                     55  0.000
============================================================ ========= ======

47 clock gates; 2314 of 5491 registers behind one (42.1%).
