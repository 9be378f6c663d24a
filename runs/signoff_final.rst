Whole sign-off of both revisions (signoff-4)
============================================

One ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of commit
0224e00 rebuilt every stage from the RTL (synthesis, floorplan, placement,
tree, routing with the routed hold check, GDS), ran the sign-off command on the
base revision, the own checks, the ECO script on the routed base and the
command on the ECO revision. It took 37 minutes and exited 0. Both revisions
passed, with the kit's extra DRC rules and the density check left out as the
command allows above 10,000 cells. The lock check had nothing to compare in a
checkout without the locked copies beside it, and the record check is not
applicable to a run that writes the record.

::

    SIGNOFF PASS regen_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The layout of this run is the same as outline-1 and its ECO the same as eco-3
(the flow repeats at a fixed thread count), so their records stand for it.

Own checks
----------

::

    scan: PASS 10 chains (8 clk_core, 1 clk_smp, 1 clk_reg), 5491 flops, each pattern out after its length of 70 to 639
    x_reset: PASS test one_path in four states, no control output unknown after reset (BENCH PASS)
    outline: PASS utilization 56.04%, aspect 1.3998 (die) 1.4100 (core)
    channels: PASS every channel at least 15% free
    hold_buffers: PASS 315 buffers named hold*, 3110 of 653081 um2, 0.48%, under 8%
    clock: PASS clk_core register skew 0.129 ns over 5078 flops, insertion 1.371 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.136 ns at u_srch_energy.u_se0.g_256x32.u_mem
    slew: PASS worst clock tree slew 0.203 ns (clk_core, func, slow, at u_smp_buffer.u_sb0.g_512x32.u_mem/A_CLK), limit 1.2 ns
    topmetal2: PASS 0 shapes on layer 134 (TopMetal2), 0 wide-line spacing faults (TM2.bR)

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
   * - setup slack, slow corner (ns)
     - +0.846
     - +0.763
   * - hold slack, fast corner (ns)
     - +0.034 at 40 ps
     - +0.036 at 60 ps
   * - clock latency, skew, port skew (ns)
     - 1.239, 0.123, 0.054
     - 1.239, 0.124, 0.058
   * - cell area (um²), utilization
     - 653,081, 56.04%
     - 654,044, 56.08%
   * - die (um²)
     - 2,497,038
     - 2,497,038
   * - power on the workload (mW), IR drop
     - 21.85, 0.055%
     - 21.86, 0.056%
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches
     - 99.2%, 98.8%
     - 99.2%, 98.8%

Worst paths
-----------

The tables are written by ``scripts/worst_paths.py`` from the run's timing
reports. The endpoint names the SRAM instance where the path ends on one of its
pins.

.. list-table:: Five worst setup paths of signoff-4, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_acs.u_pm1.rdata[1]$_DFFE_PP_``
     - ``u_vit_acs.result[23]$_DFF_P_``
     - 0.847
     - func
     - slow_1p08V_125C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.s2_from_pm1[3]$_DFF_P_``
     - ``u_vit_acs.result[35]$_DFF_P_``
     - 0.893
     - func
     - slow_1p08V_125C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.u_pm1.rdata[1]$_DFFE_PP_``
     - ``u_vit_acs.result[11]$_DFF_P_``
     - 0.900
     - func
     - slow_1p08V_125C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - ``u_vit_trace.u_sv0.rdata[1]$_DFFE_PP_``
     - 0.923
     - func
     - slow_1p08V_125C
     - ``u_vit_trace``
     - clk_core
   * - ``u_smp_buffer.rx_chip[1]$_DFFE_PP0P_``
     - ``u_finger_ctrl.ready$_DFF_PP0_``
     - 0.926
     - func
     - slow_1p08V_125C
     - ``u_finger_ctrl``
     - clk_core

.. list-table:: Five worst hold paths of signoff-4, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_acs.hold_p_high[12]$_DFF_P_``
     - ``u_vit_acs.u_pm1.g_64x64.u_mem``
     - 0.034
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.hold_p_high[12]$_DFF_P_``
     - ``u_vit_acs.u_pm0.g_64x64.u_mem``
     - 0.034
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.hold_p_high[17]$_DFF_P_``
     - ``u_vit_acs.u_pm1.g_64x64.u_mem``
     - 0.037
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_srch_energy.total[9]$_DFF_P_``
     - ``u_srch_energy.u_se0.g_256x32.u_mem``
     - 0.037
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_srch_energy.total[9]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.038
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core

Each report holds up to 5 paths of each path group, which is enough for the
five worst. A path that is worst in more than one mode or corner is listed once,
where its slack is least.

.. list-table:: Five worst setup paths of signoff-4, regen_sync_eco
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_peak_sort.limit[1]$_DFFE_PP0P_``
     - ``u_peak_sort.list[2][20]$_DFFE_PP0P_``
     - 0.763
     - func
     - slow_1p08V_125C
     - ``u_peak_sort``
     - clk_core
   * - ``u_peak_sort.limit[1]$_DFFE_PP0P_``
     - ``u_peak_sort.list[2][18]$_DFFE_PP0P_``
     - 0.810
     - func
     - slow_1p08V_125C
     - ``u_peak_sort``
     - clk_core
   * - ``u_peak_sort.limit[1]$_DFFE_PP0P_``
     - ``u_peak_sort.list[2][19]$_DFFE_PP0P_``
     - 0.810
     - func
     - slow_1p08V_125C
     - ``u_peak_sort``
     - clk_core
   * - ``u_peak_sort.limit[1]$_DFFE_PP0P_``
     - ``u_peak_sort.list[2][17]$_DFFE_PP0P_``
     - 0.813
     - func
     - slow_1p08V_125C
     - ``u_peak_sort``
     - clk_core
   * - ``u_peak_sort.limit[1]$_DFFE_PP0P_``
     - ``u_peak_sort.list[2][23]$_DFFE_PP0P_``
     - 0.814
     - func
     - slow_1p08V_125C
     - ``u_peak_sort``
     - clk_core

.. list-table:: Five worst hold paths of signoff-4, regen_sync_eco
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_acs.hold_p_high[23]$_DFF_P_``
     - ``u_vit_acs.u_pm1.g_64x64.u_mem``
     - 0.036
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.hold_p_high[23]$_DFF_P_``
     - ``u_vit_acs.u_pm0.g_64x64.u_mem``
     - 0.036
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.g_chain[0].chain[0][2]$_DFF_P_``
     - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - 0.043
     - func
     - fast_1p32V_m40C
     - ``u_vit_trace``
     - clk_core
   * - ``u_rake_comb.csym_value[9]$_DFFE_PP_``
     - ``u_deint.u_di.g_256x16.u_mem``
     - 0.044
     - func
     - fast_1p32V_m40C
     - ``u_deint``
     - clk_core
   * - ``u_srch_energy.total[26]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.045
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core

Each report holds up to 5 paths of each path group, which is enough for the
five worst. A path that is worst in more than one mode or corner is listed once,
where its slack is least.

Setup is limited by the Viterbi add-compare-select loop in the base revision.
Its worst path starts at the path metric memory's read register
(``u_pm1.rdata``), adds the branch metric, compares and selects into the new
metric register, with about 0.85 ns to spare. The next class is the SRAM read
itself, from the traceback memory's clock pin to the register at its pins. In
the ECO revision the worst path is in the peak sorter, where the ECO's
transition repair added a buffer and sized two down on the comparison of a
list entry with the limit, which cost 83 ps and left 0.76 ns.

Hold is limited by the SRAM data inputs. The macros need a long hold time at
the fast corner, and each SRAM is clocked one tree level ahead of its
registers, so a short path from a register into ``A_DIN`` (the path metric,
search energy, traceback and deinterleaver memories) needs delay cells. The
window register and the lane fan-out, which the plan expected to need the
most hold buffering, have no endpoint among the worst.

Release runs
------------

After the whole run, ``signoff run signoff/regen_sync.toml --release`` and the
same for ``regen_sync_eco`` ran on the same build, one after the other. The
release bars judge the mutants and coverage by the sign-off bench alone (86.7%
of mutants, 95.0% of control mutants, 98.0% of lines and 97.1% of branches)
and compare the run's figures with the record. Both passed::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check needs the locked limits beside the checkout, which a clean
clone elsewhere does not have. It passed at both revisions when run alone in
the working checkout.
