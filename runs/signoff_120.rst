Whole sign-off of release 1.2 (signoff-9)
=========================================

One ``make signoff SIGNOFF_ARGS=--record`` run on a clean checkout of commit
fece9a9 rebuilt every stage from the RTL to GDS, the ECO and the metal-only
change included, and ran the sign-off command and the own checks at the three
levels. It took 64 minutes on this machine with other runs beside it, and
ended with exit 0::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    scan: PASS 10 chains (8 clk_core, 1 clk_smp, 1 clk_reg), 5505 flops (12 spares), each pattern out after its length of 70 to 639
    outline: PASS utilization 56.38%, aspect 1.3998 (die) 1.4100 (core)
    clock: PASS clk_core register skew 0.113 ns over 5092 flops, insertion 1.495 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.140 ns at u_smp_buffer.u_sb1.g_512x32.u_mem
    spares: PASS 23 islands, 0 spares used, 334 free, worst reach 286.7 um (u_deint.repeat_first[11]$_DFFE_PP_ to spare_19)
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    spares: PASS 23 islands, 9 spares used, 325 free, worst reach 286.7 um (u_deint.repeat_first[11]$_DFFE_PP_ to spare_19)
    own-checks: PASS

``--record`` wrote the three levels' figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
     - regen_sync_meco
   * - setup slack (ns)
     - +0.431
     - +0.431
     - +0.431
   * - hold slack (ns), at 40 ps and at 60 ps
     - +0.072
     - +0.062
     - +0.062
   * - workload power (mW)
     - 12.28
     - 12.28
     - 12.28
   * - cell area (um²), utilization
     - 661,302, 56.38%
     - 661,547, 56.39%
     - 661,547, 56.39%
   * - static IR drop, VDD and VSS
     - 0.052%, 0.050%
     - same
     - same
   * - coverage, lines and branches
     - 98.98%, 97.65%
     - same
     - 98.99%, 97.66%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - same
     - 26 of 30, 19 of 20
   * - frozen figures
     -
     - 26 added, 9 resized
     - 0 added, removed, resized or moved; 25 nets rerouted

Worst paths
-----------

The setup paths that bind are the Viterbi add-compare-select, at every level,
and the hold paths that bind are SRAM data inputs and the register port's
request synchronizer at the fast corner:

.. list-table::
   :header-rows: 1

   * - level
     - check
     - startpoint
     - endpoint
     - slack (ns)
   * - regen_sync
     - setup, func, slow
     - ``u_vit_acs.s2_from_pm1[0]``
     - ``u_vit_acs.result[22]``
     - 0.431
   * - regen_sync
     - hold, shift, fast
     - ``u_smp_buffer.queue[0][25]``
     - ``u_smp_buffer.u_sb0`` (SRAM)
     - 0.072
   * - regen_sync
     - hold, func, fast
     - ``reg_req``
     - ``u_reg_port.req_q``
     - 0.082
   * - regen_sync_meco
     - hold, func, fast, 60 ps
     - ``reg_req``
     - ``u_reg_port.req_q``
     - 0.062
   * - regen_sync_meco
     - hold, func, fast, 60 ps
     - ``u_vit_trace.write_step[5]``
     - ``u_vit_trace.u_sv1`` (SRAM)
     - 0.062

Setup slack fell from +0.547 ns in release 1.1 (signoff-7) to +0.431 ns: the
highest synthesis effort built the add-compare-select differently, and the area
recovery after global route keeps 0.4 ns on its estimate. The ECO's hold
buffers and the metal-only change moved no worst path.

Release runs
------------

The release runs (``--release``) on the same build, each in its own folder,
count the design's own bench alone for mutants::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults

The mutants check caught 26 of 30 and 19 of 20 in control logic at each
level, the metal-fixed level's draw taken on revision 2's copy.

After the whole run
-------------------

The own four-state reset check was then made to read the level's design file
(commit 98187dc), and run on this build at the metal-fixed level, where it now
simulates revision 2's copy::

    x_reset: PASS test one_path in four states, no control output unknown after reset (BENCH PASS)

On the same build ``make meco-equivalence`` and ``make equivalence-release``
passed, and ``make meco-timing`` gave the touched nets' table in the metal-only
change record.
