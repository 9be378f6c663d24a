Sign-off of release 1.4, the area recovery
==========================================

Two whole runs of ``make signoff SIGNOFF_ARGS=--record``, each on a clean
checkout with an empty build folder, at clk_core 7.575 ns, with the die goal of
at most 2,450,000 um². The second, signoff-14, is the release's.

signoff-14 (commit 2cf2855)
---------------------------

Commit 2cf2855 adds to signoff-13's commit the route stage's clock leaf step
(clock tree record, Release 1.4). The run took 70 minutes (07:36 to 08:46) and
exited 0. Its verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

Before and after, against release 1.3's run signoff-12 (sign-off's record,
slow corner for setup, fast for hold; own checks where named):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-12
     - signoff-14
   * - die (sign-off goals)
     - 1,869.60 x 1,335.60 um, 2,497,038 um²
     - 1,837.92 x 1,312.92 um, 2,413,042 um²
   * - routed cells, utilization (own outline check), base
     - 654,616 um², 56.11%
     - 606,325 um², 56.03%
   * - the same, ECO and metal-fixed
     - 654,824 um², 56.11%
     - 606,637 um², 56.04%
   * - setup slack (ns), base / ECO / metal-fixed
     - +0.256 / +0.224 / +0.224
     - +0.313 / +0.312 / +0.312
   * - hold slack (ns), at 40 / 60 / 60 ps
     - +0.044 / +0.023 / +0.023
     - +0.074 / +0.053 / +0.053
   * - worst transition (ns), base (limit 1.2) / ECO and metal-fixed (0.9)
     - 0.425 / 0.850 / 0.850
     - 0.401 / 0.800 / 0.798
   * - workload power (mW), each level
     - 10.67
     - 10.65
   * - clk_core skew, insertion (own clock check), base / ECO / metal-fixed
     - 136 ps, 1.471 ns / 141, 1.476 / 141, 1.477
     - 142 ps, 1.469 ns / 144, 1.471 / 144, 1.471
   * - SRAM clock ahead of its capture flops, least
     - 181 ps
     - 145 ps
   * - static IR drop
     - 0.069%
     - 0.072% (0.86 mV)
   * - spare islands, worst reach; metal-only change
     - 24, 282.0 um; 10 spares, 25 nets rerouted
     - 24, 276.5 um; 9 spares, 24 nets rerouted
   * - synthesized cells, registers
     - 30,739, 5,493
     - 27,303, 5,314
   * - coverage, lines and branches; mutants
     - 98.98%, 97.64%; 27 of 30, 19 of 20
     - 98.97%, 97.78%; 27 of 30, 19 of 20

Routed cells by class at the base (``scripts/area_classes.py`` on the two
DEFs; the total is the own outline check's):

.. list-table::
   :header-rows: 1

   * - class
     - signoff-12 (um²)
     - signoff-14 (um²)
     - change
   * - scan flops
     - 348,909 (5,493)
     - 337,565 (5,314)
     - −11,344
   * - other logic
     - 232,918
     - 200,297
     - −32,621
   * - timing repair buffers
     - 19,109
     - 17,333
     - −1,776
   * - clock tree
     - 18,073
     - 17,320
     - −753
   * - ties
     - 14,065
     - 14,058
     - −7
   * - scan-enable tree
     - 7,945 (802 buffers)
     - 7,588 (776 buffers)
     - −357
   * - spares, revision field ties, clock gates
     - 5,902
     - 5,902
     - 0
   * - hold buffers
     - 3,128
     - 2,927
     - −201
   * - slew and fanout repair buffers
     - 2,981
     - 1,744
     - −1,237
   * - port buffers, antenna diodes
     - 1,584
     - 1,591
     - +7
   * - total
     - 654,616
     - 606,325
     - −48,290

Worst setup and hold slack of each path class of the timing plan on the base,
on the layout session's extraction (``make class-paths``, routed):

.. list-table::
   :header-rows: 1

   * - class
     - signoff-12 setup, hold (ns)
     - signoff-14 setup, hold (ns)
   * - SRAM reads
     - +0.420, +1.673
     - +0.332, +1.693
   * - SRAM inputs
     - +2.943, +0.100
     - +2.581, +0.098
   * - add-compare-select loop
     - +0.454, +0.164
     - +0.404, +0.175
   * - the jump (release 1.3's multiply, release 1.4's step)
     - +0.475, +0.196
     - +2.231, +0.182
   * - lane fan-out
     - +0.884, +0.116
     - +1.158, +0.126
   * - energy squarer
     - +0.923, +0.193
     - +0.532, +0.173
   * - peak sorter
     - +0.680, +0.152
     - +0.984, +0.175
   * - bus outputs
     - +1.750, +0.214
     - +1.839, +0.248
   * - tl_ready input
     - +2.345, +0.256
     - +2.276, +0.259
   * - status outputs
     - +2.382, +0.166
     - +2.356, +0.297

The jump's one-cycle path was the worst setup path of release 1.3
(``u_tl_loader.jump_state``, +0.256 ns in signoff-12); its step of a square
and a shift now keeps 2.2 ns, and its class's worst end is a reset pin. The
worst setup path at each level is now an SRAM read, u_sb2's A_DOUT[4] into
its capture flop (+0.313 ns), and the worst hold path of the ECO and
metal-fixed levels an energy sum into u_se1's A_DIN[18] at the fast corner
(+0.053 ns at 60 ps); the base's is scan_in[9] into a reset synchronizer's
scan input (+0.074 ns). The bench check noted 77 to 88 s for the twelve
runs, over the 40 s guidance. The power breakdown (``runs/power_144.rst``) is
from this run.

After the whole run, on its build (one chain of make targets beside the release
runs and the full DRC, all started together):

- ``make meco-timing``: the worst transition on a touched net is 0.605 ns
  (``_02272_``, 0.337 ns before the patch); the OR2 that the flag's and the
  STATUS read's cones tap drives spare_06_buf, which drives the taps. The first
  try in the chain stopped at a stamp file that the full DRC's make was
  writing at the same moment (``mv: cannot stat 'build/stamps/gds.sum.new'``);
  the target was run again alone on the same build and passed.
- ``make meco-equivalence`` and ``make equivalence-release`` (against cfdb37c's
  RTL) passed, with 334 spare cells outside the release proof.
- ``make eco-record`` renewed the ECO record (eco-record-8).
- ``make sdc-reread``: the same constraints after one and two readings.
- ``make views`` (views-10) and ``make model-check`` (model-check-8) passed:
  1,320 figures within 4.0 ps of flat timing (views record).
- ``make pictures`` drew the layout pictures of the base.
- Release runs: SIGNOFF PASS regen_sync (30 checks, 48 minutes) and
  regen_sync_eco (31 checks, 49 minutes), 27 of 30 mutants and 19 of 20 in
  control logic by the design's own bench at each, with the survivors 21, 23,
  26 and control 100; after the base's, SIGNOFF PASS regen_sync_meco (31 checks, 36 minutes), the
  same mutants.
- ``make drc-full`` (sign-off's DRC with the kit's extra rules at the three
  levels), beside the release runs: no marker in 862 rules on any of the three layouts
  (drc-full-8; record "DRC with the kit's extra rules").

signoff-13 (commit 3788155)
---------------------------

The first run on the smaller die took 81 minutes beside the trials and exited
2. Its verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: FAIL own-clock
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: FAIL own-clock
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: FAIL own-clock

with the own clock check at the base reading::

    clock: FAIL clk_core register skew 0.155 ns over 5045 flops, insertion 1.469 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.145 ns at u_deint.u_di.g_256x16.u_mem: skew over 0.150 ns

and 0.156 ns at the ECO and metal-fixed revisions. Every other check passed at
the three levels. The release runs that follow a whole run were not started on
it.

Trials
------

Each trial rebuilt the block from the RTL to GDS at 8 threads in a clean
checkout with the change named, and was read by the checks named. Figures are
the own checks' and sign-off's on that build.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - result
   * - a
     - release 1.3's RTL; the memories' tie cells shared, up to eight
       neighbouring pins of one memory a tie, after the macros are placed
     - 1,388 pins on 202 ties after the floorplan; the placement's repair
       gave every pin of a block its own tie again (1,186 added back), and
       the routed cells came to 656,287 um², 1,671 um² over signoff-12's;
       dropped
   * - b
     - the sample FIFO of four words and the loader's jump from the top bit
     - 341 rows, die 1,832.64 x 1,309.14 um; routed cells 605,547 um²,
       56.32%; setup +0.332 ns and hold +0.080 ns on the session's
       extraction; the spare check failed (spare_04_flop at the end of
       chain 7, buffered to scan_out[7])
   * - c
     - the core one row over 56%; spare flops off the chains' ends
     - 342 rows, die 1,837.92 x 1,312.92 um (2,413,042 um²); 606,610 um²,
       56.04%; spare check passed (worst reach 276.5 um); sign-off's slack
       and electrical checks passed at the three levels (setup +0.313 ns,
       hold +0.071 ns at the base; ECO and metal-fixed +0.312 ns and
       +0.051 ns at 60 ps); IR check passed with the regenerated sources
   * - signoff-13
     - the whole run on commit 3788155 (trial c's flow with the IR sources
       and records)
     - SIGNOFF PASS at the three levels, but the own clock check failed at
       each: clk_core skew 155, 156 and 156 ps against 150
   * - e
     - a copy of each clock gate whose registers lie on both sides of a
       macro, for the smaller side (eight gates)
     - skew 208 ps, insertion 1.401 ns: the tree builder built another
       tree; sign-off's fanout limit failed on two scan_en nets that took
       the copies' enable pins, and the equivalence proof of the placed
       netlist had not ended after 10 minutes (about one minute without
       the copies); dropped
   * - f
     - after detailed routing, the leaves of the registers clocked more than
       120 ps before the latest on the session's extraction take the next
       weaker buffer
     - 22 leaves; own clock check 149 ps, 1.468 ns; sign-off's slack,
       electrical, clocks, routing, antenna and DRC checks passed
   * - g
     - f, and also a leaf over 25 ps ahead of its siblings' median
     - 31 leaves; 142 ps, 1.469 ns; slack (+0.313 ns, +0.074 ns), electrical
       and clocks passed; outline 56.03%; the flow of signoff-14
