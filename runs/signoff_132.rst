Sign-off of release 1.3, the 132 MHz grade
===========================================

Three whole runs of ``make signoff SIGNOFF_ARGS=--record``, each on a clean
checkout with an empty build folder, at clk_core 7.575 ns. The last,
signoff-12, is the release's.

signoff-12 (commit 38b9609)
---------------------------

Commit 38b9609 adds to signoff-11's commit a root buffer at the clk_smp pin
(physical plan, Clocks) and the spare buffer of the metal-only patch
(metal-only change record, Release 1.3), and empties ``tb/pending``. The run
took 62 minutes (01:45 to 02:47) and exited 0. Its verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

Figures (sign-off's record, slow corner for setup, fast for hold; own checks
where named):

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
     - regen_sync_meco
   * - setup slack (ns)
     - +0.256
     - +0.224
     - +0.224
   * - hold slack (ns), 40 / 60 / 60 ps
     - +0.044
     - +0.023
     - +0.023
   * - worst transition (ns), limit 1.2 / 0.9 / 0.9
     - 0.425 (an SRAM address, against the macro pin's own 0.595)
     - 0.850
     - 0.850
   * - workload power (mW)
     - 10.671
     - 10.669
     - 10.670
   * - cell area (um²), utilization
     - 654,616, 56.11%
     - 654,824, 56.11%
     - 654,824, 56.11%
   * - static IR drop
     - 0.069%
     - 0.069%
     - 0.069%
   * - clk_core skew, insertion (own clock check)
     - 136 ps, 1.471 ns
     - 141 ps, 1.476 ns
     - 141 ps, 1.477 ns
   * - SRAM clock ahead of its capture flops, least
     - 181 ps
     - 181 ps
     - 181 ps
   * - spare islands, worst reach (own spare check)
     - 24, 282.0 um, 348 free
     - the same
     - 10 used, 338 free
   * - metal-only change
     -
     -
     - 0 cells added, removed, resized or moved; 25 nets routed again
   * - coverage, lines and branches
     - 98.98%, 97.64%
     - the same
     - 98.99%, 97.64%
   * - mutants caught
     - 27 of 30, 19 of 20
     - the same
     - the same
   * - bench: pass cycles, load latency
     - 22,576 in 22 groups (1,026.2 a group), 2,396 to 2,410 cycles
     - the same RTL
     - the same

The worst setup path is still the jump's GF(2) multiply
(``u_tl_loader.jump_state``), and the worst hold path a sample queue flop into
an SRAM's data input at the fast corner. The bench check noted 56 to 64 s for
the twelve runs, over the 40 s guidance, under the run's own load. The power
breakdown by unit (``runs/power_132.rst``) is renewed from this run.

After the whole run, on its build (one chain of make targets beside the
release runs, which ran two at a time, the full DRC after the ECO level's):

- ``make meco-timing``: the worst transition on a touched net is 0.641 ns
  (``_08211_``); ``_08095_`` went from 0.288 to 0.609 ns, and the buffer's
  output net reads 0.187 ns.
- ``make meco-equivalence`` and ``make equivalence-release`` passed (334 spare
  cells outside the release proof).
- ``make eco-record`` renewed the ECO record (eco-record-7).
- ``make sdc-reread``: the same constraints after one and two readings. The
  hand-off constraints of views-9 carry 7.575 ns in the functional clock and
  its five one-period bounds, and in the four bounds of the shift mode.
- ``make views`` (views-9) and ``make model-check`` (model-check-7) passed:
  1,320 figures within 10.0 ps of flat timing (views record).
- ``make pictures`` drew the layout pictures of the base.
- Release runs: SIGNOFF PASS regen_sync (30 checks, 32 minutes) and
  regen_sync_eco (31 checks, 31 minutes), 27 of 30 mutants and 19 of 20 in
  control logic by the design's own bench at each; after the base's, SIGNOFF
  PASS regen_sync_meco (31 checks, 33 minutes), the same mutants.
- ``make drc-full`` (sign-off's DRC with the kit's extra rules at the three
  levels), after the ECO level's release run: no marker in 862 rules on any
  of the three layouts (drc-full-7; record "DRC with the kit's extra rules").

signoff-10 (commit b5b4552)
---------------------------

The base passed sign-off (29 checks) but failed the own spare check, so the
run was stopped during the ECO level and not used::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    spares: FAIL 23 islands, 0 spares used, 334 free, worst reach 305.0 um (u_srch_window.g_lane[9].u_lane.sum_i[16]$_DFF_P_ to spare_19), 1 fault
    own-checks: FAIL own-spares

Commit 868143e adds the 24th spare island (spare record, Release 1.3).

signoff-11 (commit 868143e)
---------------------------

The run took 59 minutes. Its verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF FAIL regen_sync_meco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

The metal-fixed level's one failure::

    FAIL  electrical   17 of 19 items passed, 185 s
            fail slew/func/slow_1p08V_125C: 6 pins over; worst spare_02_nand2/A 1.152 ns (at most 0.9), spare_06_nand2/B 1.152 ns (at most 0.9)
            fail slew/shift/slow_1p08V_125C: 6 pins over; worst spare_02_nand2/A 1.152 ns (at most 0.9), spare_06_nand2/B 1.152 ns (at most 0.9)

The six pins are the driver and loads of one net, ``_08095_``, driven by a NOR2 of drive
1 with three loads; the patch tapped it for both of revision 2's
rebuilt cones, in islands spare_02 and spare_06, and its transition went from
0.294 to 1.152 ns (``make meco-timing``; metal-only change record, Release
1.3).

Figures (sign-off's record, slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync
     - regen_sync_eco
     - regen_sync_meco
   * - setup slack (ns)
     - +0.185
     - +0.168
     - +0.168
   * - hold slack (ns), 40 / 60 / 60 ps
     - +0.058
     - +0.037
     - +0.037
   * - workload power (mW)
     - 10.668
     - 10.668
     - 10.668
   * - cell area (um²), utilization
     - 654,449, 56.10%
     - 654,692, 56.11%
     - 654,692, 56.11%
   * - static IR drop
     - 0.069%
     - 0.069%
     - 0.069%
   * - clk_core skew, insertion (own clock check)
     - 139 ps, 1.476 ns
     - 138 ps, 1.475 ns
     - 138 ps, 1.475 ns
   * - SRAM clock ahead of its capture flops, least
     - 188 ps
     - 188 ps
     - 188 ps
   * - spare islands, worst reach (own spare check)
     - 24, 282.0 um, 348 free
     - the same
     - 10 used, 338 free
   * - coverage, lines and branches
     - 98.98%, 97.64%
     - the same
     - 98.99%, 97.64%
   * - mutants caught
     - 27 of 30, 19 of 20
     - the same
     - 27 of 30, 19 of 20
   * - bench: pass cycles, load latency
     - 22,576 in 22 groups (1,026.2 a group), 2,396 to 2,410 cycles
     - the same RTL
     - the same

The bench check noted 72 to 75 s for the twelve runs under the run's load, over
the 40 s guidance. Setup slack fell from +0.431 ns at 8.333 ns (signoff-9) to
+0.185 ns at 7.575 ns; the worst path is the jump's GF(2) multiply
(``u_tl_loader.jump_state``), as in the timing plan's rc3 column, where the
layout session's extraction had read +0.435 ns: sign-off's slow parasitics
scale capacitance by 1.12 (clock tree record, Release 1.3).

Power fell from 12.28 mW at 120 MHz (signoff-9) to 10.67 mW at 132 MHz: the
368 read data flops behind their new clock gates load only after a read, and
the 368 muxes in front of them are gone. The breakdown by unit is in
``runs/power_132.rst``, written by ``scripts/power_table.py`` from the base's
sign-off folder.

After the whole run, on its build
---------------------------------

- ``make meco-equivalence`` and ``make equivalence-release`` passed (the base's
  placed netlist against release 1.2's RTL, its 334 spare cells listed outside
  the proof; spare_23 comes after placement).
- ``make meco-timing`` first stopped on a stamp file that the full DRC's make,
  run beside it in the same build, was writing at the same moment; run again
  alone, it wrote the touched nets' table (worst slew 1.152 ns, on
  ``_08095_``).
- ``make eco-record`` renewed the ECO record (eco-record-6).
- ``make views`` built and read back the views of the three levels.
- ``make sdc-reread`` on the same build: the constraints kept after the clock
  tree stage's two readings are the same as after one. The hand-off
  constraints of views-8 carry 7.575 ns in the functional clock and its five
  one-period bounds, and in the four bounds of the shift mode.
- ``make model-check`` failed (model-check-6; views record).
- The ECO level's release run was killed once by the machine's memory limit,
  beside the full DRC of the three levels, and ran again alone: SIGNOFF PASS,
  31 checks. The base's release run passed 30 checks. Both caught 27 of 30
  mutants and 19 of 20 in control logic by the design's own bench.
