Sign-off of release 1.5, the eight-macro derivative
====================================================

One whole run of ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout
with an empty build folder, at clk_core 7.575 ns, built the three released
levels and the derivative ``regen_sync_m8``. Before it, the derivative alone
went through its own sign-off on the same flow settings (m8-signoff-1).

signoff-15 (commit 4604aa1)
---------------------------

The run took 102 minutes (12:37 to 14:19) and exited 0. Its
verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_m8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS

The released levels are built from the same sources and scripts as in
release 1.4, and their content stamps are release 1.4's. The run rebuilt them
to the same synthesized netlists and the same routed DEFs, byte for byte, as
signoff-14; their GDS files differ only in the dates of their library and
structure records. Their figures are therefore signoff-14's (sign-off record
of release 1.4), which signoff-15's record repeats.

Release runs (release-10) on the same build, where only the design's own bench
counts for mutants::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants: 27 of 30 and 19 of 20 at the released levels, 27 of 30 and 18 of 20
at the derivative (survivors 21, 23, 26 and control 99 and 111). The base and
ECO runs took 35 minutes side by side, then the metal-fixed and derivative
runs 30 minutes.

The derivative beside release 1.4's base
----------------------------------------

Sign-off's record, slow corner for setup and fast for hold, and the own
checks where named. The derivative is built to the production targets (60 ps
hold uncertainty, 0.9 ns transitions) and the base to its own (40 ps, 1.2 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 base (signoff-14)
     - derivative (signoff-15)
   * - macros
     - 11, 706,402 um²
     - 8, 648,630 um²
   * - die (sign-off goals)
     - 1,837.92 x 1,312.92 um, 2,413,042 um² (goal 2,450,000)
     - 1,790.40 x 1,278.90 um, 2,289,743 um² (goal 2,330,000)
   * - routed cells, utilization (own outline check)
     - 606,325 um², 56.03%
     - 599,369 um², 56.18%
   * - setup slack
     - +0.313 ns
     - +0.196 ns
   * - hold slack
     - +0.074 ns at 40 ps
     - +0.082 ns at 60 ps
   * - worst transition
     - 0.401 ns (limit 1.2)
     - 0.817 ns (limit 0.9)
   * - workload power (power records of the two runs, ``runs/power_144.rst``
       and ``runs/power_150_m8.rst``)
     - 10.65 mW (clock network 3.90)
     - 11.33 mW (clock network 4.57)
   * - clk_core skew, insertion (own clock check)
     - 142 ps, 1.469 ns
     - 113 ps, 1.418 ns
   * - SRAM clock ahead of its capture flops
     - at least 145 ps
     - u_sb0 0.977, u_sb1 0.994, u_sv0 0.985 ns (planned at least 0.85);
       the other five at least 99 ps
   * - static IR drop
     - 0.072% (0.86 mV)
     - 0.071% (0.86 mV)
   * - synthesized cells, registers
     - 27,303, 5,314
     - 27,747, 5,212
   * - spare islands, worst reach
     - 24, 276.5 um
     - 24, 275.0 um
   * - coverage, lines and branches; mutants
     - 98.97%, 97.78%; 27 of 30, 19 of 20
     - 98.97%, 97.78%; 27 of 30, 18 of 20

Routed cells by class (``scripts/area_classes.py`` on the two DEFs; the
totals are the own outline check's):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.4 base (um²)
     - derivative (um²)
     - change
   * - scan flops
     - 337,565 (5,314)
     - 331,081 (5,212)
     - −6,485
   * - other logic
     - 200,297
     - 199,938
     - −359
   * - clock tree
     - 17,320 (977 cells)
     - 21,905 (916 cells)
     - +4,585
   * - timing repair buffers
     - 17,333
     - 16,805
     - −528
   * - ties
     - 14,058
     - 11,460
     - −2,598
   * - scan-enable tree
     - 7,588 (776 buffers)
     - 7,508 (761 buffers)
     - −80
   * - spares, revision field ties, clock gates
     - 5,902
     - 5,809
     - −93
   * - hold buffers
     - 2,927 (303)
     - 1,778 (189)
     - −1,149
   * - slew and fanout repair buffers
     - 1,744
     - 1,457
     - −287
   * - port buffers, antenna diodes
     - 1,591
     - 1,627
     - +36
   * - total
     - 606,325
     - 599,369
     - −6,956

The three read-data wrappers of the removed macros took 102 registers (their
96 capture flops among them), their gates and the tie cells of their BIST
ports with them; the
derivative's clock tree is larger because its leaves are buf_8 and buf_16 and
because of the two early branches (clock tree record, Release 1.5).

Path classes of the timing plan
-------------------------------

Worst setup and hold slack of each class on the derivative's routed layout, on
the layout session's extraction (``make m8-class-paths``), with the reads and
inputs of the three 1024x32 macros by name:

.. list-table::
   :header-rows: 1

   * - class
     - setup, hold (ns)
     - worst end
   * - SRAM reads, all
     - +0.163, +1.686
     - u_smp_buffer.u_sb0.rdata[9]
   * - read of u_sb0
     - +0.163, +2.142
     - u_smp_buffer.u_sb0.rdata[9]
   * - read of u_sb1
     - +0.178, +2.133
     - u_smp_buffer.u_sb1.rdata[28]
   * - read of u_sv0
     - +0.180, +2.135
     - u_vit_trace.u_sv0.rdata[14]
   * - SRAM inputs, all
     - +3.632, +0.109
     - u_vit_acs.u_pm1 A_MEN
   * - inputs of u_sb0, u_sb1, u_sv0
     - +3.968, +3.991, +4.134; hold +0.176, +0.136, +0.120
     - A_MEN of each
   * - add-compare-select loop
     - +0.382, +0.140
     - u_vit_acs.result[47]
   * - the jump step
     - +1.550, +0.156
     - u_tl_loader.jump_state[40] (reset pin)
   * - lane fan-out
     - +0.990, +0.117
     - u_srch_window.g_lane[0].u_lane.g_data.acc_q[17]
   * - energy squarer
     - +0.840, +0.141
     - u_srch_energy.energy[26]
   * - peak sorter
     - +0.848, +0.114
     - u_peak_sort.list[2][9]
   * - bus outputs
     - +1.683, +0.200
     - tl_lc_state[41]
   * - tl_ready input
     - +2.610, +0.139
     - u_tl_loader.tl_loaded
   * - status outputs
     - +2.490, +0.258
     - sts_loaded

On sign-off's parasitics and derate the worst setup path of the derivative is
a read of u_sb0, A_DOUT[9] into its capture flop, at +0.196 ns, and the next
four are reads of the same macro within 3 ps; the worst hold path is an input
of u_se0 from u_srch_energy.total[14], at +0.082 ns (``scripts/worst_paths.py``
on the derivative's sign-off folder). The reads keep their slack only with the
early branch's advance: without it a 1024x32 read would miss by about 0.8 ns.
The inputs of the three macros keep about 4 ns, more than the 1.5 ns that the
plan allowed for, since their launching registers sit near the macros.

Earlier runs of the derivative
------------------------------

m8-signoff-1 ran the derivative's sign-off and own checks alone on the same
flow settings (commit c8f2a55's layout, the one that signoff-15 rebuilt):
29 checks passed, and the record check failed because ``runs/signoff.csv``
had no row for the level yet, which only a run with ``--record`` writes. The
tree trials before it are in the clock tree record (Release 1.5); their
figures are on the layout session's extraction. The first whole build of the
derivative (m8-build-1, 334 rows, the sample pins in the gap below the sample
buffer, the released tree settings) had a spare island out of reach of seven
cells by the sample pins (worst 338 um) and read 55.46% against the outline
check's floor of 55.5%; moving the sample pins to the mouth of channel A and
aiming the outline at 56.25% (333 rows) answered both.

Not run or not checked
----------------------

- Density, as at the released levels (no metal fill).
- No metal-only change was tried on the derivative.
- CI on commit c8f2a55 (ci-28) failed on the floorplan check, which then held
  the utilization setting to exactly 56%; commit 6d5cdfa lets the setting aim
  within the target's half point. CI then passed on 6bf4297 (ci-29, 17 min 56
  s beside the release runs) and on 469661b (ci-30, 16 min 38 s), within its
  time.
