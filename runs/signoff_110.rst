Whole sign-off of release 1.1 (signoff-7)
=========================================

One ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of commit
30439b2, with the locked copies beside it, rebuilt every stage from the RTL to
GDS, ran the sign-off command on the base revision, the own checks, the ECO
script and the command on the ECO revision with its own scan enable check,
and exited 0::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The lock check ran and passed at both revisions. The record check is not
applicable to a run that writes the record (``runs/signoff.csv``). The ECO
layout was built by ``make eco`` in the same folder while the base revision's
sign-off ran, so that the extra-rule DRC runs could start on both layouts;
the run's own ECO step then found it up to date. The run took about
47 minutes beside the extra-rule DRC runs and the base revision's
release run.

An earlier whole run on commit 1496e4b (signoff-6) also passed both
revisions, with the same clock tree settings and area recovery. On its build
the views' model check failed (model-check-3): placement had left scan_in[1]'s
input buffer 1,122 um from its pin, and the model read hold there 27.8 ps
better than flat timing. Commit 30439b2 moves every input buffer to its pin,
and signoff-7 rebuilt both revisions from it; that run's figures stand below
and in the README.

Release runs
------------

The release runs of the sign-off command (``--release``) on the same build,
each in a folder of its own, fail the mutants check and pass every other
check::

    FAIL  mutants      1 of 2 items passed, 908 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL regen_sync (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 786 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL regen_sync_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release only the design's own bench counts, which is the locked bench's
nine runs. It catches 23 of the 30 mutants of release 1.1's draw; the
directed runs and the directed bench beside it catch mutants 0, 1 and 28 as
well (verification plan, Mutants, Release 1.1). Control logic passes at
19 of 20 in both. The release runs of signoff-6's build (release-3) gave the
same verdicts.

Own checks
----------

::

    scan: PASS 10 chains (8 clk_core, 1 clk_smp, 1 clk_reg), 5493 flops, each pattern out after its length of 70 to 640
    x_reset: PASS test one_path in four states, no control output unknown after reset (BENCH PASS)
    outline: PASS utilization 56.37%, aspect 1.4002 (die) 1.4104 (core)
    channels: PASS every channel at least 15% free
    hold_buffers: PASS 378 buffers named hold*, 3567 of 661318 um2, 0.54%, under 8%
    clock: PASS clk_core register skew 0.123 ns over 5080 flops, insertion 1.422 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.123 ns at u_vit_acs.u_pm0.g_64x64.u_mem
    slew: PASS worst clock tree slew 0.176 ns (clk_core, func, slow, at clkbuf_0__00459_/A), limit 1.2 ns
    topmetal2: PASS 0 shapes on layer 134 (TopMetal2), 0 wide-line spacing faults (TM2.bR)
    scan_enable: insertion 1.297 to 2.048 ns, worst transition 0.509 ns, setup slack 26.209 ns, hold slack 1.538 ns
    scan_enable: insertion 0.521 to 0.786 ns, worst transition 0.189 ns, setup slack 28.424 ns, hold slack 0.582 ns
    own-checks: PASS

The channel check read 63.9, 57.4, 64.2 and 68.8% of the rows free in
channels A to D. The ECO revision's scan enable check read the same tree,
with hold slacks of 1.518 and 0.562 ns at the slow and fast
corners, and the own outline check on the ECO revision's DEF (run by hand on
the same build) read 56.37%.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
     - release 1.0.1 (signoff-5), base and ECO
   * - setup slack, slow corner (ns)
     - +0.547
     - +0.547
     - +0.872, +0.872
   * - hold slack, fast corner (ns)
     - +0.074 at 40 ps
     - +0.054 at 60 ps
     - +0.064, +0.044
   * - clock latency, skew, port skew (ns)
     - 1.298, 0.117, 0.061
     - 1.298, 0.117, 0.061
     - 1.226, 0.133, 0.070
   * - cell area (um²), utilization
     - 661,318, 56.37%
     - 661,489, 56.37%
     - 655,349 and 655,813, 56.14% and 56.15%
   * - ECO cells added, resized, moved
     -
     - 18, 13, 2
     - 61, 19, 4
   * - power on the workload (mW), IR drop
     - 12.52, 0.048%
     - 12.52, 0.049%
     - 21.56, 0.050%
   * - timed endpoints, exceptions, excepted endpoints
     - 30,700, 23, 44,228
     - 30,700, 23, 44,228
     - 30,645, 23, 44,088
   * - mutants, control mutants (whole run)
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - coverage, lines and branches (whole run)
     - 99.0%, 97.6%
     - 99.0%, 97.6%
     - 99.2%, 98.8%

Setup slack is lower than in release 1.0.1 by design: the flow now gives
cells back down to 0.4 ns of slack on the global route's estimate, so that the
cells fit the die's ceiling (physical plan, Area and outline).

Worst paths
-----------

The tables are written by ``scripts/worst_paths.py`` from the run's timing
reports. The worst setup paths are logic paths in the Viterbi datapath and the
loader. The worst hold paths are the scan inputs of chains 8 and 9, whose first
flops are the reset synchronizers' first stages, then SRAM data inputs as before.

.. list-table:: Five worst setup paths of signoff-7, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``u_vit_acs.s2_from_pm1[0]$_DFF_P_``
     - ``u_vit_acs.result[23]$_DFF_P_``
     - 0.547
     - func
     - slow_1p08V_125C
     - ``u_vit_acs``
     - clk_core
   * - ``u_tl_loader.chip_offset[0]$_DFFE_PP0P_``
     - ``u_tl_loader.chip_offset[30]$_DFFE_PP0P_``
     - 0.549
     - func
     - slow_1p08V_125C
     - ``u_tl_loader``
     - clk_core
   * - ``u_vit_acs.s2_from_pm1[0]$_DFF_P_``
     - ``u_vit_acs.result[22]$_DFF_P_``
     - 0.599
     - func
     - slow_1p08V_125C
     - ``u_vit_acs``
     - clk_core
   * - ``u_tl_loader.state[2]$_DFFE_PP0P_``
     - ``u_tl_loader.chip_offset[29]$_DFFE_PP0P_``
     - 0.630
     - func
     - slow_1p08V_125C
     - ``u_tl_loader``
     - clk_core
   * - ``u_tl_loader.chip_offset[19]$_DFFE_PP0P_``
     - ``u_tl_loader.tl_sys_time[35]$_DFFE_PP0P_``
     - 0.632
     - func
     - slow_1p08V_125C
     - ``u_tl_loader``
     - clk_core

.. list-table:: Five worst hold paths of signoff-7, regen_sync
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ns)
     - mode
     - corner
     - unit
     - path group
   * - ``scan_in[8]``
     - ``u_rst_smp.meta$_DFF_PN0_``
     - 0.074
     - func
     - fast_1p32V_m40C
     - ``u_rst_smp``
     - clk_smp
   * - ``scan_in[9]``
     - ``u_rst_reg.meta$_DFF_PN0_``
     - 0.077
     - func
     - fast_1p32V_m40C
     - ``u_rst_reg``
     - clk_reg
   * - ``u_smp_buffer.queue[0][27]$_DFFE_PP_``
     - ``u_smp_buffer.u_sb3.g_512x32.u_mem``
     - 0.083
     - func
     - fast_1p32V_m40C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_smp_buffer.queue[0][27]$_DFFE_PP_``
     - ``u_smp_buffer.u_sb2.g_512x32.u_mem``
     - 0.083
     - func
     - fast_1p32V_m40C
     - ``u_smp_buffer``
     - clk_core
   * - ``u_smp_buffer.queue[0][3]$_DFFE_PP_``
     - ``u_smp_buffer.u_sb3.g_512x32.u_mem``
     - 0.085
     - func
     - fast_1p32V_m40C
     - ``u_smp_buffer``
     - clk_core

Each report holds up to 5 paths of each path group, which is enough for the
five worst. A path that is worst in more than one mode or corner is listed once,
where its slack is least.
