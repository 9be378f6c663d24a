run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,record
place-1,placed,-,-,-,-,-,-,place_channels.rst
place-2,placed,-,-,-,-,-,-,place_channels.rst
place-3,placed,0.75,0.00,-0.49,-,-,701904,first_placement.rst
signoff-1,sign-off run (lanes 16),1.008,0.00,0.004,-,0,732979,clock_tree.rst
tree-none,routed (lanes 12),0.796,0.00,0.026,-,-,-,clock_tree.rst
tree-skew-0.12,routed (lanes 12),0.714,0.00,0.033,-,-,-,clock_tree.rst
tree-skew-0.10,routed (lanes 12),0.680,0.00,0.009,-,-,-,clock_tree.rst
tree-skew-0.08,routed (lanes 12),0.610,0.00,0.031,1,-,-,clock_tree.rst
eco-base,base routed at ECO targets,0.610,0.00,0.011,-,-,658253,eco.rst
eco-1,ECO sign-off run,0.612,0.00,0.050,-,0,659141,eco.rst
signoff-2,sign-off run (lanes 12),0.610,0.00,0.031,1,0,658253,signoff_lanes12.rst
sram-clock,routed (lanes 12),0.685,0.00,0.042,-,-,-,sram_clock.rst
growth-1.10,routed (lanes 12),0.795,0.00,0.043,-,-,-,sram_clock.rst
signoff-3,sign-off run (lanes 12; SRAM clocks ahead),0.685,0.00,0.042,-,0,655810,signoff_sram_clocks.rst
eco-2,ECO routed on signoff-3's base,0.683,0.00,0.045,-,-,656417,signoff_sram_clocks.rst
roots-pre,clock tree (root buffers before the tree),-,-,-,-,-,-,outline_hold.rst
hold-0.10,sign-off slack (outline 56%; hold margin 0.10),0.919,0.00,0.026,-,-,-,outline_hold.rst
hold-0.07,sign-off slack (outline 56%; hold margin 0.07),-,-,-0.017,-,-,-,outline_hold.rst
hold-0.07r,routed (margin 0.07; routed hold repair),0.905,-,0.083 (routed extraction),-,-,655229,outline_hold.rst
outline-1,sign-off slack (outline 56%; margin 0.04; routed repair),0.846,0.00,0.034,0,-,653081,outline_hold.rst
views-1,hand-off views (copies of eco-base and eco-1),-,-,-,-,-,-,views.rst
views-2,hand-off views (outline-1 and eco-3),-,-,-,-,-,-,views.rst
base40,sign-off slack and electrical (outline-1; 40 ps; 1.2 ns),0.846,0.00,0.034,-,-,653081,eco.rst
base60,sign-off slack and electrical (outline-1 at the ECO's 60 ps and 0.9 ns),0.846,0.00,0.014,-,-,653081,eco.rst
eco-3,ECO routed on outline-1 (layout extraction),0.821,0.00,0.059,-,-,654044,eco.rst
eco60,sign-off slack electrical and frozen (eco-3; 60 ps; 0.9 ns),0.763,0.00,0.036,-,-,654044,eco.rst
eco40,sign-off slack and electrical (eco-3 at the base's 40 ps and 1.2 ns),0.763,0.00,0.056,-,-,654044,eco.rst
signoff-4,whole sign-off run from a clean checkout (regen_sync),0.846,0.00,0.034,0,0,653081,signoff_final.rst
signoff-4-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.763,0.00,0.036,0,0,654044,signoff_final.rst
release-1,release run on signoff-4's build (regen_sync),0.846,0.00,0.034,0,0,653081,signoff_final.rst
release-1-eco,release run on signoff-4's build (regen_sync_eco),0.763,0.00,0.036,0,0,654044,signoff_final.rst
drc-full-1,sign-off DRC with the extra rules (outline-1),-,-,-,-,0,653081,drc_full.rst
drc-full-1-eco,sign-off DRC with the extra rules (eco-3),-,-,-,-,0,654044,drc_full.rst
scan-try-1,sign-off timing group on outline-1 with scan_en timed in shift (false paths between domains),0.846,0.00,0.034,-,-,653081,scan_enable.rst
scan-try-2,sign-off timing group on outline-1 with scan_en timed in shift (40 ns bound between domains),0.846,0.00,0.034,-,-,653081,scan_enable.rst
rebuild-2,clock tree with scan_en delays on every clock and no bound between clk_smp and clk_reg,-2.266,-805.8,-,-,-,-,scan_enable.rst
eco-4,sign-off slack electrical and frozen of the ECO with held nets (on outline-1),0.846,0.00,0.041,-,-,-,eco.rst
views-3,hand-off views from sign-off's parasitics (signoff-4 layouts),-,-,-,-,-,-,views.rst
model-check-1,timing models against flat timing (views-3),-,-,-,-,-,-,views.rst
scan-1,sign-off timing and electrical of rebuild-3 (regen_sync),0.872,0.00,0.064,-,-,655349,scan_enable.rst
signoff-5,whole sign-off run from a clean checkout (regen_sync),0.872,0.00,0.064,0,0,655349,signoff_101.rst
signoff-5-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.872,0.00,0.044,0,0,655813,signoff_101.rst
release-2,release run on signoff-5's build (regen_sync),0.872,0.00,0.064,0,0,655349,signoff_101.rst
release-2-eco,release run on signoff-5's build (regen_sync_eco),0.872,0.00,0.044,0,0,655813,signoff_101.rst
eco-record-2,ECO record on signoff-5's build (base40 base60 eco60 eco40),0.872,0.00,0.044,-,-,655813,eco.rst
views-4,hand-off views on signoff-5's build,-,-,-,-,-,-,views.rst
model-check-2,timing models against flat timing (views-4),-,-,-,-,-,-,views.rst
drc-full-2-eco,sign-off DRC with the extra rules (signoff-5 ECO layout),-,-,-,-,0,655813,drc_full.rst
drc-full-2,sign-off DRC with the extra rules (signoff-5 base layout),-,-,-,-,0,655349,drc_full.rst
