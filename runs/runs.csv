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
power-1,workload power with synthesis clock gates on release 1.0.1's RTL (trial layout),-,-,-,-,-,-,power.rst
power-2,workload power with the RTL clock gates as well (trial layout),-,-,-,-,-,-,power.rst
power-3,power-2 with the clock root guard split into branches (trial layout),-,-,-,-,-,-,power.rst
tree-1,routed with the tree builder's own cells and buf_4 leaves (release 1.1 netlist),0.786,0.00,0.029,-,-,663571,clock_tree.rst
tree-2,routed with buf_4 buf_8 buf_16 and buf_4 leaves (flow extraction),0.906,0.00,0.076,-,-,662430,clock_tree.rst
tree-3,routed without inverters in the tree (flow extraction),0.828,0.00,0.054,-,-,663368,clock_tree.rst
tree-4,routed with buf_4 buf_8 buf_16 and buf_8 leaves (flow extraction),0.867,0.00,0.071,-,-,-,clock_tree.rst
tree-5,tree-4 with the area recovery after global route,0.504,0.00,0.057,-,-,-,clock_tree.rst
tree-6,tree-5 built without timing (flow extraction),0.561,0.00,0.072,-,-,-,clock_tree.rst
tree-7,tree-5 with non-default rules on every level (flow extraction),0.284,0.00,0.067,-,-,-,clock_tree.rst
tree-8,inv_8 inv_16 buf_8 buf_16 with buf_8 leaves and area recovery,-,-,-,-,-,-,clock_tree.rst
tree-9,inv_8 inv_16 buf_8 buf_16 with buf_4 or buf_8 leaves by load and area recovery,0.477,0.00,0.019,-,-,660474,clock_tree.rst
area-1,area recovery keeping 0.4 ns (flow extraction),0.535,0.00,0.077,-,-,664843,clock_tree.rst
area-2,area recovery keeping 0.3 ns (flow extraction),0.386,0.00,0.072,-,-,664745,clock_tree.rst
area-3,area recovery keeping 0.4 ns with logic rebuilt (flow extraction),0.504,0.00,0.070,-,-,664294,clock_tree.rst
area-4,area recovery keeping 0.3 ns with logic rebuilt (flow extraction),0.452,0.00,0.078,-,-,664470,clock_tree.rst
area-5,tree-8 with a hold margin of 0.03 ns at global route,0.461,0.00,0.080,-,-,-,clock_tree.rst
area-6,tree-8 with synthesis at high effort,0.610,0.00,0.072,-,-,-,clock_tree.rst
hold-60,tree-9 with the routed hold repair at 60 ps (sign-off slack),0.477,0.00,0.076,-,-,661356,physical.rst
eco-5,ECO on hold-60 with strengthened drivers held through hold repair (sign-off slack electrical frozen),0.477,0.00,0.056,-,-,-,eco.rst
signoff-6,whole sign-off run from a clean checkout of 1496e4b (regen_sync),0.477,0.00,0.076,0,0,661356,signoff_110.rst
signoff-6-eco,whole sign-off run from a clean checkout of 1496e4b (regen_sync_eco),0.477,0.00,0.056,0,0,661697,signoff_110.rst
release-3,release run on signoff-6's build (regen_sync; mutants failed 23 of 30),0.477,0.00,0.076,0,0,661356,signoff_110.rst
release-3-eco,release run on signoff-6's build (regen_sync_eco; mutants failed 23 of 30),0.477,0.00,0.056,0,0,661697,signoff_110.rst
views-5,hand-off views on signoff-6's build,-,-,-,-,-,-,views.rst
model-check-3,timing models against flat timing (views-5; 8 figures over 20 ps at scan_in[1]),-,-,-,-,-,-,views.rst
eco-record-3,ECO record on signoff-6's build (stopped at base60 then completed with the record's new rule),0.477,0.00,0.056,-,-,661697,eco.rst
port-1,input port buffers at their pins (trial of the committed flow: sign-off slack electrical clocks power and ECO frozen),0.547,0.00,0.074,-,-,661318,physical.rst
signoff-7,whole sign-off run from a clean checkout of 30439b2 (regen_sync),0.547,0.00,0.074,0,0,661318,signoff_110.rst
signoff-7-eco,whole sign-off run from a clean checkout of 30439b2 (regen_sync_eco),0.547,0.00,0.054,0,0,661489,signoff_110.rst
release-4,release run on signoff-7's build (regen_sync; mutants failed 23 of 30),0.547,0.00,0.074,0,0,661318,signoff_110.rst
release-4-eco,release run on signoff-7's build (regen_sync_eco; mutants failed 23 of 30),0.547,0.00,0.054,0,0,661489,signoff_110.rst
eco-record-4,ECO record on signoff-7's build (base40 base60 eco60 eco40),0.547,0.00,0.054,-,-,661489,eco.rst
views-6,hand-off views on signoff-7's build,-,-,-,-,-,-,views.rst
model-check-4,timing models against flat timing (views-6; 880 figures within 8.5 ps),-,-,-,-,-,-,views.rst
drc-full-4,sign-off DRC with the extra rules (signoff-7 base layout),-,-,-,-,0,661318,drc_full.rst
drc-full-4-eco,sign-off DRC with the extra rules (signoff-7 ECO layout),-,-,-,-,0,661489,drc_full.rst
fold1,bench coverage and mutants of the twelve runs in design.json (mutants 26 of 30 by the design's bench),-,-,-,-,-,-,bench_fold.rst
release-5,release run on signoff-7's build with the twelve runs (regen_sync; mutants 26 of 30; lock failed on a limits file this revision lacks),0.547,0.00,0.074,0,0,661318,bench_fold.rst
fold2-eco,bench coverage and mutants of the twelve runs in the ECO configuration (mutants 26 of 30 by the design's bench),-,-,-,-,-,-,bench_fold.rst
spares-1,routed with 20 spare islands (reach failed at 333.7 um; 56.51%),0.570,-,0.100,-,-,664880,spares.rst
tie-share-1,routed with ties shared after the first global placement (56.60%),0.532,-,0.079,-,-,-,spares.rst
trial-high,routed with 20 islands and synthesis at high effort (56.37%),0.623,-,0.078,-,-,661298,spares.rst
lattice-23,routed with 23 islands at high effort (reach 282.0 um; 56.51%),0.642,-,0.069,-,-,664814,spares.rst
recover-0.25,routed with area recovery to 0.25 ns (medium effort; 56.53%),0.555,-,0.075,-,-,665264,spares.rst
recover-logic,routed with area recovery rebuilding logic (medium effort; 56.52%),0.476,-,0.075,-,-,665047,spares.rst
place-plain,routed with placement not timing-driven (medium effort; 56.56%),0.480,-,0.076,-,-,666030,spares.rst
tie-share-2,routed with ties shared after the placement's repair (medium effort; 56.52%),0.525,-,0.076,-,-,665056,spares.rst
keep-none,routed with placement keeping no trial buffers (high effort; 56.56%),0.567,-,0.075,-,-,666070,spares.rst
trial-max-keep-none,routed at the highest effort keeping no trial buffers (56.41%),0.654,-,0.079,-,-,662049,spares.rst
trial-max,routed at the highest effort (56.40%; kept),0.581,-,0.064,-,-,661683,spares.rst
try-base,whole sign-off of the base on trial-max-keep-none (record check only failed),0.554,-,0.076,0,0,662049,meco.rst
try-meco,whole sign-off of the metal-fixed level (electrical and goals failed; a first start had failed structure),0.604,-,0.056,0,0,662356,meco.rst
meco-layers-1,metal-only routing held to Metal2 and Metal3 (11948 nets rerouted; setup -0.330 ns),-0.330,-,0.058,-,0,-,meco.rst
meco-t2,sign-off checks of the metal-fixed level after the fixes (frozen and metal-only goals pass),-,-,-,-,0,-,meco.rst
signoff-8,release rehearsal from a clean checkout of ecd8fc0 (SIGNOFF PASS regen_sync and regen_sync_eco; own clock check failed at 1.551 ns insertion; stopped in the metal-fixed level),-,-,-,0,0,661683,clock_tree.rst
tree-12-1,spare flops in the inner islands (own clock 0.166 ns skew; 1.440 ns),-,-,-,-,-,-,clock_tree.rst
tree-12-2,no spare flops (own clock 0.136 ns; 1.523 ns),-,-,-,-,-,-,clock_tree.rst
tree-12-3,inner spare flops and max skew 0.06 ns (own clock 0.138 ns; 1.521 ns),-,-,-,-,-,-,clock_tree.rst
tree-12-4,max skew 0.06 ns (own clock 0.147 ns; 1.544 ns),0.579,-,0.079,-,-,-,clock_tree.rst
tree-12-5,tree cells 300 um apart (own clock 0.129 ns; 1.527 ns; 56.50%),-,-,-,-,-,-,clock_tree.rst
tree-12-6,tree cells 450 um apart (own clock 0.161 ns; 1.500 ns),0.662,-,0.080,-,-,-,clock_tree.rst
tree-12-7,inner spare flops and tree cells 300 um apart (own clock 0.138 ns; 1.616 ns; 56.52%),-,-,-,-,-,-,clock_tree.rst
tree-12-8,max skew 0.06 ns and tree cells 450 um apart (own clock 0.157 ns; 1.627 ns),0.761,-,0.081,-,-,-,clock_tree.rst
tree-12-9,tree cells 600 um apart (own clock 0.113 ns; 1.495 ns; kept),0.491,-,0.081,-,-,-,clock_tree.rst
tree-12-10,inner spare flops and tree cells 450 um apart (own clock 0.166 ns; 1.599 ns),-,-,-,-,-,-,clock_tree.rst
signoff-9,whole sign-off run from a clean checkout of fece9a9 (regen_sync; own checks pass),0.431,0.00,0.072,0,0,661302,signoff_120.rst
signoff-9-eco,whole sign-off run from a clean checkout of fece9a9 (regen_sync_eco; own checks pass),0.431,0.00,0.062,0,0,661547,signoff_120.rst
signoff-9-meco,whole sign-off run from a clean checkout of fece9a9 (regen_sync_meco; metal only; own checks pass),0.431,0.00,0.062,0,0,661547,meco.rst
release-6,release run on signoff-9's build (regen_sync; mutants 26 of 30),0.431,0.00,0.072,0,0,661302,signoff_120.rst
release-6-eco,release run on signoff-9's build (regen_sync_eco; mutants 26 of 30),0.431,0.00,0.062,0,0,661547,signoff_120.rst
release-6-meco,release run on signoff-9's build (regen_sync_meco; mutants 26 of 30 on revision 2),0.431,0.00,0.062,0,0,661547,signoff_120.rst
eco-record-5,ECO record on signoff-9's build (base40 base60 eco60 eco40),0.431,0.00,0.062,-,-,661547,eco.rst
meco-timing-1,touched nets of the metal-only change on signoff-9's parasitics (worst slew 0.784 ns),-,-,-,-,-,-,meco.rst
views-7,hand-off views of the three levels on signoff-9's build,-,-,-,-,-,-,views.rst
model-check-5,timing models against flat timing (views-7; 1320 figures within 9.3 ps),-,-,-,-,-,-,views.rst
drc-full-5,sign-off DRC with the extra rules (signoff-9 base layout),-,-,-,-,0,661302,drc_full.rst
drc-full-5-eco,sign-off DRC with the extra rules (signoff-9 ECO layout),-,-,-,-,0,661547,drc_full.rst
drc-full-5-meco,sign-off DRC with the extra rules (signoff-9 metal-fixed layout),-,-,-,-,0,661547,drc_full.rst
signoff-9 at 7.575 ns,release 1.2's routed layout timed again at 7.575 ns (sign-off's slow parasitics),-0.327,-1.95,-,-,-,661302,grade_132.rst
b0,routed at 7.575 ns (release 1.2's RTL and flow; layout extraction),0.121,-,0.085,-,-,-,grade_132.rst
t1,routed at 7.575 ns (read data gate; compares before the memory select),0.179,-,0.074,-,-,-,grade_132.rst
t2,routed at 7.575 ns (read data gate; and-or sums: the grade's RTL),0.373,-,0.075,-,-,-,grade_132.rst
t4,routed (t2 with clock gates at their registers),0.336,-,0.082,-,-,-,clock_tree.rst
t8,routed (t4 with the extraction rules before the tree),0.337,-,0.079,-,-,-,clock_tree.rst
t10,routed (t8 with tree cells up to 800 um apart),0.416,-,0.089,-,-,-,clock_tree.rst
rc1,routed (t10 rebuilt from the committed files),0.416,-,0.089,-,-,653122,grade_132.rst
rc3,routed (rc1 with the non-default rule on every tree level),0.418,-,0.087,-,-,654363,grade_132.rst
rc4,routed (rc3 with a 24th spare island before the tree),0.300,-,0.073,-,-,-,spares.rst
rc5,routed (rc3 with the 24th island after the tree),0.397,-,0.089,-,-,-,spares.rst
signoff-10,whole sign-off run (commit b5b4552; own spare check failed; stopped),-,-,-,-,-,654449,signoff_132.rst
signoff-11,whole sign-off run from a clean checkout (regen_sync; commit 868143e),0.185,0.00,0.058,0,0,654449,signoff_132.rst
signoff-11-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.168,0.00,0.037,0,0,654692,signoff_132.rst
signoff-11-meco,whole sign-off run from a clean checkout (regen_sync_meco; failed electrical),0.168,0.00,0.037,0,0,654692,signoff_132.rst
eco-record-6,ECO record on signoff-11's build,0.168,0.00,0.037,-,-,654692,eco.rst
release-7,release run on signoff-11's build (regen_sync),0.185,0.00,0.058,0,0,654449,signoff_132.rst
release-7-eco,release run on signoff-11's build (regen_sync_eco; run again after a memory stop),0.168,0.00,0.037,0,0,654692,signoff_132.rst
views-8,hand-off views of the three levels on signoff-11's build,-,-,-,-,-,-,views.rst
model-check-6,timing models against flat timing (views-8; failed: 42 of 1320 figures over 20 ps),-,-,-,-,-,-,views.rst
drc-full-6,sign-off DRC with the extra rules (signoff-11 base layout),-,-,-,-,0,654449,drc_full.rst
drc-full-6-eco,sign-off DRC with the extra rules (signoff-11 ECO layout),-,-,-,-,0,654692,drc_full.rst
drc-full-6-meco,sign-off DRC with the extra rules (signoff-11 metal-fixed layout),-,-,-,-,0,654692,drc_full.rst
meco-try-1,metal-only change with the spare buffer on a copy of signoff-11's build; sign-off electrical alone (passed; worst 0.841 ns),-,-,-,-,-,654692,meco.rst
rc6,release candidate: base with the clk_smp root at its pin (commit bdd9704); sign-off PASS (30) and own checks; models of the base within 9.7 ps,0.256,0.00,0.044,0,0,654616,views.rst
signoff-12,whole sign-off run from a clean checkout (regen_sync; commit 38b9609),0.256,0.00,0.044,0,0,654616,signoff_132.rst
signoff-12-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.224,0.00,0.023,0,0,654824,signoff_132.rst
signoff-12-meco,whole sign-off run from a clean checkout (regen_sync_meco),0.224,0.00,0.023,0,0,654824,signoff_132.rst
eco-record-7,ECO record on signoff-12's build,0.224,0.00,0.023,-,-,654824,eco.rst
release-8,release run on signoff-12's build (regen_sync),0.256,0.00,0.044,0,0,654616,signoff_132.rst
release-8-eco,release run on signoff-12's build (regen_sync_eco),0.224,0.00,0.023,0,0,654824,signoff_132.rst
release-8-meco,release run on signoff-12's build (regen_sync_meco),0.224,0.00,0.023,0,0,654824,signoff_132.rst
views-9,hand-off views of the three levels on signoff-12's build,-,-,-,-,-,-,views.rst
model-check-7,timing models against flat timing (views-9; 1320 figures within 10.0 ps),-,-,-,-,-,-,views.rst
drc-full-7,sign-off DRC with the extra rules (signoff-12 base layout),-,-,-,-,0,654616,drc_full.rst
drc-full-7-eco,sign-off DRC with the extra rules (signoff-12 ECO layout),-,-,-,-,0,654824,drc_full.rst
drc-full-7-meco,sign-off DRC with the extra rules (signoff-12 metal-fixed layout),-,-,-,-,0,654824,drc_full.rst
trial-a,routed (release 1.3 RTL; memory ties shared after macro placement),-,-,-,-,-,656287,signoff_144.rst
trial-b,routed (four-word sample FIFO; loader jump from the top bit; 341 rows),0.332 (layout extraction),-,0.080 (layout extraction),-,-,605547,signoff_144.rst
trial-c,routed (core one row over 56%; spare flops off the chain ends; 342 rows),0.313,0.00,0.071,-,-,606610,signoff_144.rst
signoff-13,whole sign-off run from a clean checkout (regen_sync; commit 3788155; own clock check failed),0.313,0.00,0.071,0,0,606610,signoff_144.rst
signoff-13-eco,whole sign-off run from a clean checkout (regen_sync_eco; own clock check failed),0.312,0.00,0.051,0,0,606900,signoff_144.rst
signoff-13-meco,whole sign-off run from a clean checkout (regen_sync_meco; own clock check failed),0.312,0.00,0.051,0,0,606900,signoff_144.rst
trial-e,routed (clock gate copies across a macro; skew 208 ps),0.302,-,0.071,-,-,-,clock_tree.rst
trial-f,routed (early leaves weakened by arrival; skew 149 ps),0.313,-,0.074,-,0,-,clock_tree.rst
trial-g,routed (early and sibling-leading leaves weakened; skew 142 ps),0.313,-,0.074,-,-,606325,clock_tree.rst
signoff-14,whole sign-off run from a clean checkout (regen_sync; commit 2cf2855),0.313,0.00,0.074,0,0,606325,signoff_144.rst
signoff-14-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.312,0.00,0.053,0,0,606637,signoff_144.rst
signoff-14-meco,whole sign-off run from a clean checkout (regen_sync_meco),0.312,0.00,0.053,0,0,606637,signoff_144.rst
eco-record-8,ECO record on signoff-14's build,0.312,0.00,0.053,-,-,606637,eco.rst
views-10,hand-off views of the three levels on signoff-14's build,-,-,-,-,-,-,views.rst
model-check-8,timing models against flat timing (views-10; 1320 figures within 4.0 ps),-,-,-,-,-,-,views.rst
release-9,release run on signoff-14's build (regen_sync),0.313,0.00,0.074,0,0,606325,signoff_144.rst
release-9-eco,release run on signoff-14's build (regen_sync_eco),0.312,0.00,0.053,0,0,606637,signoff_144.rst
release-9-meco,release run on signoff-14's build (regen_sync_meco),0.312,0.00,0.053,0,0,606637,signoff_144.rst
drc-full-8,sign-off DRC with the extra rules (signoff-14 base layout),-,-,-,-,0,606325,drc_full.rst
drc-full-8-eco,sign-off DRC with the extra rules (signoff-14 ECO layout),-,-,-,-,0,606637,drc_full.rst
drc-full-8-meco,sign-off DRC with the extra rules (signoff-14 metal-fixed layout),-,-,-,-,0,606637,drc_full.rst
m8-build-1,derivative through routing: first build (80 ps tree bound; three 1024x32 macros as tree sinks; 334 rows),-,-,-,0,-,-,clock_tree.rst
m8-function-1,derivative lock/design/bench/coverage/mutants (27 of 30; 18 of 20),-,-,-,-,-,-,verification.rst
m8-trial-c,derivative tree trial: 120 ps bound (registers 1.241 to 1.462 ns routed),-,-,-,0,-,-,clock_tree.rst
m8-trial-v10,derivative tree trial: 100 ps bound (1.338 to 1.523 ns),-,-,-,0,-,-,clock_tree.rst
m8-trial-v08d600,derivative tree trial: 80 ps and 600 um (1.399 to 1.524 ns),-,-,-,0,-,-,clock_tree.rst
m8-trial-v12dia60,derivative tree trial: 120 ps and 60 um clusters (1.245 to 1.434 ns),-,-,-,0,-,-,clock_tree.rst
m8-trial-r1-r4,derivative tree trials with a route step moving late gates up (1.244 to 1.49 ns; dropped),-,-,-,0,-,-,clock_tree.rst
m8-trial-r5-r9,"derivative tree trials: released settings, centred clock pin, buf_8 and buf_16 leaves, strong trunk (best r8 1.280 to 1.397 ns)",-,-,-,0,-,-,clock_tree.rst
m8-trial-s1-s4,derivative tree trials with the sample pins in channel A and 333 rows (s3 1.225 to 1.320 ns; s4 the flow),0.163,-,0.099,0,-,599672,clock_tree.rst
m8-trial-s3-signoff,sign-off parasitics and own clock check on trial s3 (skew 112 ps; insertion 1.426 ns),-,-,-,-,-,599672,clock_tree.rst
m8-signoff-1,sign-off of the derivative alone on commit c8f2a55's layout (29 passed; record failed for want of a --record row),0.196,0.00,0.082,0,0,599369,signoff_150.rst
ci-28,.ci/run on a clean clone of c8f2a55 (failed: derivative floorplan check on the utilization setting; 27 min under load),-,-,-,-,-,-,signoff_150.rst
signoff-15,whole sign-off run from a clean checkout (regen_sync; commit 4604aa1; layout the same as signoff-14's),0.313,0.00,0.074,0,0,606325,signoff_150.rst
signoff-15-eco,whole sign-off run from a clean checkout (regen_sync_eco),0.312,0.00,0.053,0,0,606637,signoff_150.rst
signoff-15-meco,whole sign-off run from a clean checkout (regen_sync_meco),0.312,0.00,0.053,0,0,606637,signoff_150.rst
signoff-15-m8,whole sign-off run from a clean checkout (regen_sync_m8),0.196,0.00,0.082,0,0,599369,signoff_150.rst
meco-bench-1,revision 2's bench for the cycle-count comparison with the derivative,-,-,-,-,-,-,verification.rst
views-11,hand-off views of the four levels on signoff-15's build (read back clean),-,-,-,-,-,-,views.rst
model-check-9,timing models of the four levels against flat timing (1760 figures within 5.4 ps),-,-,-,-,-,-,views.rst
drc-full-9-m8,sign-off DRC with the extra rules (signoff-15 derivative layout),-,-,-,-,0,599369,drc_full.rst
drc-full-9,"sign-off DRC with the extra rules on signoff-15's released layouts (stopped after 30 min for memory; GDS the same as signoff-14's but for dates)",-,-,-,-,-,-,drc_full.rst
eco-record-9,ECO record on signoff-15's build (the same layouts as eco-record-8),-,-,-,-,-,606637,eco.rst
ci-29,.ci/run on a clean clone of 6bf4297 with an empty HOME (passed; 17 min 56 s beside the release runs),-,-,-,-,-,-,signoff_150.rst
release-10,release run on signoff-15's build (regen_sync),0.313,0.00,0.074,0,0,606325,signoff_150.rst
release-10-eco,release run on signoff-15's build (regen_sync_eco),0.312,0.00,0.053,0,0,606637,signoff_150.rst
release-10-meco,release run on signoff-15's build (regen_sync_meco),0.312,0.00,0.053,0,0,606637,signoff_150.rst
release-10-m8,release run on signoff-15's build (regen_sync_m8; mutants 27 of 30 and 18 of 20),0.196,0.00,0.082,0,0,599369,signoff_150.rst
ci-30,.ci/run on a clean clone of 469661b with an empty HOME (passed; 16 min 38 s),-,-,-,-,-,-,signoff_150.rst
signoff-16,whole run on 2cd09a6 (regen_sync; own clock check failed at 157 ps and 1.539 ns),0.372,0.00,0.074,0,0,-,signoff_160.rst
signoff-16-eco,whole run on 2cd09a6 (regen_sync_eco; own clock check failed at 156 ps and 1.538 ns; stopped),0.372,0.00,0.054,0,0,-,signoff_160.rst
ci-31,.ci/run on a clean clone of 2cd09a6 with an empty HOME (passed; 20 min 31 s),-,-,-,-,-,-,signoff_160.rst
signoff-17,whole run on d0f2660 (regen_sync; own checks passed),0.314,0.00,0.058,0,0,606164,signoff_160.rst
signoff-17-eco,whole run on d0f2660 (regen_sync_eco; own clock check failed at 153 ps),0.314,0.00,0.038,0,0,606387,signoff_160.rst
signoff-17-meco,whole run on d0f2660 (regen_sync_meco; own clock check failed at 153 ps),0.314,0.00,0.038,0,0,606387,signoff_160.rst
m8-signoff-2,make m8-signoff on 759b40f (regen_sync_m8; own checks passed),0.200,0.00,0.079,0,0,603246,signoff_160.rst
ci-32,.ci/run on a clean clone of 18a1fd3 with an empty HOME (passed; 19 min 22 s),-,-,-,-,-,-,signoff_160.rst
signoff-18,whole run on 93d1404 (regen_sync; own checks passed; skew 134 ps),0.314,0.00,0.058,0,0,606157,signoff_160.rst
signoff-18-eco,whole run on 93d1404 (regen_sync_eco; own checks passed; skew 135 ps),0.314,0.00,0.038,0,0,606372,signoff_160.rst
