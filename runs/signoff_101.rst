Whole sign-off of release 1.0.1 (signoff-5)
===========================================

Release 1.0.1 changes the constraints (scan_en timed in the shift mode, the
flow's scan_en crossing bounds, outputs' ``-min`` ahead of ``-max``) and the ECO
script's transition repair, so both layouts were rebuilt. One
``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of commit
6734794, with the locked copies beside it, rebuilt every stage from the RTL to
GDS, ran the sign-off command on the base revision, the own checks, the ECO
script and the command on the ECO revision with its own scan enable check. It
took 54 minutes, beside the two extra-rule DRC runs, and exited 0::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check ran and passed at both revisions. The record check is not
applicable to a run that writes the record (``runs/signoff.csv``). Both revisions'
DEFs are the same byte for byte as the ones built in the working folder from
the same commit, and their GDS files hold the same cells and shapes (KLayout's
layout comparison, run from a scratch script; only the GDS header's date
differs), so the extra-rule DRC runs of that build stand for this one.

Release runs
------------

The release runs of the sign-off command (``--release``) on the same build,
each with four cores and a folder of its own, passed both revisions. They
shared the machine with the views, the ECO record and the extra-rule DRC runs,
and took about 40 minutes each::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults

Own checks
----------

::

    scan: PASS 10 chains (8 clk_core, 1 clk_smp, 1 clk_reg), 5491 flops, each pattern out after its length of 70 to 639
    x_reset: PASS test one_path in four states, no control output unknown after reset (BENCH PASS)
    outline: PASS utilization 56.14%, aspect 1.3998 (die) 1.4100 (core)
    channels: PASS every channel at least 15% free
    hold_buffers: PASS 358 buffers named hold*, 3614 of 655349 um2, 0.55%, under 8%
    clock: PASS clk_core register skew 0.140 ns over 5078 flops, insertion 1.361 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.125 ns at u_smp_buffer.u_sb2.g_512x32.u_mem
    slew: PASS worst clock tree slew 0.226 ns (clk_core, func, slow, at u_smp_buffer.u_sb2.g_512x32.u_mem/A_CLK), limit 1.2 ns
    topmetal2: PASS 0 shapes on layer 134 (TopMetal2), 0 wide-line spacing faults (TM2.bR)
    scan_enable: insertion 0.253 to 3.779 ns, worst transition 0.423 ns, setup slack 25.122 ns, hold slack 0.508 ns
    scan_enable: insertion 0.119 to 1.539 ns, worst transition 0.173 ns, setup slack 27.922 ns, hold slack 0.192 ns
    own-checks: PASS

The channel check read 63.6, 56.9, 64.1 and 71.9% of the rows free in
channels A to D. The ECO revision's scan enable check read the same tree,
with hold slacks of 0.488 and 0.172 ns at the slow and fast corners.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
     - release 1.0 (signoff-4), base and ECO
   * - setup slack, slow corner (ns)
     - +0.872
     - +0.872
     - +0.846, +0.763
   * - hold slack, fast corner (ns)
     - +0.064 at 40 ps
     - +0.044 at 60 ps
     - +0.034, +0.036
   * - clock latency, skew, port skew (ns)
     - 1.226, 0.133, 0.070
     - 1.226, 0.133, 0.070
     - 1.239, 0.123, 0.054
   * - cell area (um²), utilization
     - 655,349, 56.14%
     - 655,813, 56.15%
     - 653,081, 56.04%
   * - ECO cells added, resized, moved
     -
     - 61, 19, 4
     - 132, 17, 4
   * - power on the workload (mW), IR drop
     - 21.56, 0.050%
     - 21.56, 0.050%
     - 21.85, 0.055%
   * - timed endpoints, exceptions, excepted endpoints
     - 30,645, 23, 44,088
     - 30,645, 23, 44,088
     - 25,107, 21, 610
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - the same
   * - coverage, lines and branches
     - 99.2%, 98.8%
     - 99.2%, 98.8%
     - the same

The shift mode now times every register's functional input and the scan
enables, so it adds timed endpoints. The two new exceptions are the shift
mode's 40 ns bound and hold false path on scan_en between domains. They cover
each scan enable pin under the two clocks that are not its own, which is why
the excepted endpoints rose from 610 to 44,088.

Worst paths
-----------

The tables are written by ``scripts/worst_paths.py`` from the run's timing
reports. The worst setup paths are now SRAM reads into their capture flops,
and the worst hold paths are SRAM data inputs, as before.

.. list-table:: Five worst setup paths of signoff-5, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - ``u_vit_trace.u_sv0.rdata[4]$_DFFE_PP_``
     - 0.872
     - func
     - slow_1p08V_125C
     - ``u_vit_trace``
     - clk_core
   * - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - ``u_vit_trace.u_sv0.rdata[3]$_DFFE_PP_``
     - 0.884
     - func
     - slow_1p08V_125C
     - ``u_vit_trace``
     - clk_core
   * - ``u_smp_buffer.u_sb1.g_512x32.u_mem``
     - ``u_smp_buffer.u_sb1.rdata[31]$_DFFE_PP_``
     - 0.885
     - func
     - slow_1p08V_125C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_smp_buffer.u_sb2.g_512x32.u_mem``
     - ``u_smp_buffer.u_sb2.rdata[23]$_DFFE_PP_``
     - 0.885
     - func
     - slow_1p08V_125C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_tl_loader.jump_state[39]$_DFF_PP0_``
     - ``u_tl_loader.jump_state[27]$_DFF_PP0_``
     - 0.886
     - func
     - slow_1p08V_125C
     - ``u_tl_loader``
     - clk_core

.. list-table:: Five worst hold paths of signoff-5, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_srch_energy.total[13]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.064
     - shift
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_srch_energy.total[13]$_DFF_P_``
     - ``u_srch_energy.u_se0.g_256x32.u_mem``
     - 0.065
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_vit_acs.hold_q_high[15]$_DFF_P_``
     - ``u_vit_acs.u_pm1.g_64x64.u_mem``
     - 0.070
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_vit_acs.hold_q_high[15]$_DFF_P_``
     - ``u_vit_acs.u_pm0.g_64x64.u_mem``
     - 0.071
     - func
     - fast_1p32V_m40C
     - ``u_vit_acs``
     - clk_core
   * - ``u_srch_energy.total[25]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.072
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core

Each report holds up to 5 paths of each path group, which is enough for the
five worst. A path that is worst in more than one mode or corner is listed once,
where its slack is least.

.. list-table:: Five worst setup paths of signoff-5, regen_sync_eco
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - ``u_vit_trace.u_sv0.rdata[4]$_DFFE_PP_``
     - 0.872
     - func
     - slow_1p08V_125C
     - ``u_vit_trace``
     - clk_core
   * - ``u_vit_trace.u_sv0.g_512x32.u_mem``
     - ``u_vit_trace.u_sv0.rdata[3]$_DFFE_PP_``
     - 0.884
     - func
     - slow_1p08V_125C
     - ``u_vit_trace``
     - clk_core
   * - ``u_smp_buffer.u_sb2.g_512x32.u_mem``
     - ``u_smp_buffer.u_sb2.rdata[23]$_DFFE_PP_``
     - 0.885
     - func
     - slow_1p08V_125C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_smp_buffer.u_sb1.g_512x32.u_mem``
     - ``u_smp_buffer.u_sb1.rdata[31]$_DFFE_PP_``
     - 0.886
     - func
     - slow_1p08V_125C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_tl_loader.jump_state[39]$_DFF_PP0_``
     - ``u_tl_loader.jump_state[27]$_DFF_PP0_``
     - 0.886
     - func
     - slow_1p08V_125C
     - ``u_tl_loader``
     - clk_core

.. list-table:: Five worst hold paths of signoff-5, regen_sync_eco
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_srch_energy.total[13]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.044
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_srch_energy.total[13]$_DFF_P_``
     - ``u_srch_energy.u_se0.g_256x32.u_mem``
     - 0.045
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_srch_energy.total[25]$_DFF_P_``
     - ``u_srch_energy.u_se1.g_256x32.u_mem``
     - 0.052
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_srch_energy.total[25]$_DFF_P_``
     - ``u_srch_energy.u_se0.g_256x32.u_mem``
     - 0.052
     - func
     - fast_1p32V_m40C
     - ``u_srch_energy``
     - clk_core
   * - ``u_smp_buffer.queue[0][24]$_DFFE_PP_``
     - ``u_smp_buffer.u_sb2.g_512x32.u_mem``
     - 0.053
     - func
     - fast_1p32V_m40C
     - ``u_smp_buffer``
     - clk_core

Each report holds up to 5 paths of each path group, which is enough for the
five worst. A path that is worst in more than one mode or corner is listed once,
where its slack is least.
