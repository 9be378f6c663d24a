Sign-off after the handshake and sequencer mend
===============================================

The register port's request level now falls at the answer, and the sequencer
keeps a lost sample side through DRAIN (commit b413b86). The RTL change reaches
every level, so every level was laid out again by a new run of the flow rather
than by an ECO on release 1.5's databases. The ECO and the metal-only stage
run on the new base as before. The sign-off limits changed at the same time:
static IR drop within 0.25% per rail at every level, and the ECO level's
disturbance held to 4% of the instances by a goal.

signoff-16 (commit 2cd09a6)
---------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an empty build
folder. The base passed sign-off (29 checks), and the own clock check failed::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock: FAIL clk_core register skew 0.157 ns over 5046 flops, insertion 1.539 ns
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    clock: FAIL clk_core register skew 0.156 ns over 5046 flops, insertion 1.538 ns

The ECO level's goals check judged the new disturbance goal (7 of 7 goals,
``eco_disturbed_fraction`` 0.0033). The run was stopped during the ECO level's
own checks. A separate ``make m8-signoff`` on the same commit gave SIGNOFF
FAIL at the derivative on the record check alone (its figures had moved with
the RTL, which ``--record`` then renews) and an own clock check failure at
1.511 ns of insertion (143 ps of skew). The cause and the tree trials that
followed are in the clock tree record (section After release 1.5).

signoff-17 (commit d0f2660) and m8-signoff-2 (commit 759b40f)
-------------------------------------------------------------

d0f2660 bounds the released levels' leaf clusters at 100 um. signoff-17 ran
``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of it. After the
metal-fixed level its derivative part was stopped, because 759b40f had
changed the derivative's tree settings, and m8-signoff-2 ran ``make m8-signoff
SIGNOFF_ARGS=--record`` on a clean checkout of 759b40f beside it (25 min).
759b40f changes only ``tools/m8.mk`` and the tools notes against d0f2660, so
the released levels of main are signoff-17's. The verdicts::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    clock: FAIL clk_core register skew 0.153 ns over 5046 flops, insertion 1.420 ns ... skew over 0.150 ns
    own-checks: FAIL own-clock
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    clock: FAIL clk_core register skew 0.153 ns over 5046 flops, insertion 1.420 ns ... skew over 0.150 ns
    SIGNOFF PASS regen_sync_m8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS

Every other own check passed at every level. The base's tree keeps 1 ps of
skew in hand (149 ps), and at the ECO level the latest leaf, a buf_4 on the
two read-enable flops of u_pm0 and u_pm1, comes 4 ps later (1.4156 to
1.4195 ns) after the ECO's 24 hold buffers and 83 rerouted nets; the
earliest registers (u_msg_check.head, 1.266 ns) do not move. The
metal-only level keeps the ECO's tree and reads the same.

signoff-17's record for the three released levels was renewed by signoff-18
below.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal-fixed
     - derivative
   * - setup slack (slow)
     - +0.314 ns
     - +0.314 ns
     - +0.314 ns
     - +0.200 ns
   * - hold slack (fast)
     - +0.058 ns at 40 ps
     - +0.038 ns at 60 ps
     - +0.038 ns at 60 ps
     - +0.079 ns at 60 ps
   * - worst transition (slow)
     - 0.982 ns (1.2)
     - 0.796 ns (0.9)
     - 0.796 ns (0.9)
     - 0.841 ns (0.9)
   * - workload power
     - 10.68 mW
     - 10.68 mW
     - 10.68 mW
     - 11.55 mW
   * - static IR drop
     - 0.08%
     - 0.08%
     - 0.08%
     - 0.062%
   * - clk_core skew, insertion (own check)
     - 149 ps, 1.416 ns
     - 153 ps, 1.420 ns
     - 153 ps, 1.420 ns
     - 135 ps, 1.475 ns
   * - synthesized cells
     - 27,145
     - 27,145
     - 27,612
     - 27,789
   * - routed cell area
     - 606,164 um²
     - 606,387 um²
     - 606,387 um²
     - 603,246 um²
   * - utilization (own outline check)
     - 56.02%
     - 56.03%
     - 56.03%
     - 56.35%
   * - ECO and metal-only change
     -
     - 24 added, 11 resized, 0 moved (0.11%), 83 nets rerouted
     - 0, 0, 0, 0, 24 nets rerouted, 9 spares used
     -
   * - coverage, lines and branches
     - 99.40%, 98.08%
     - 99.40%, 98.08%
     - 99.40%, 98.09%
     - 99.40%, 98.08%
   * - mutants
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 18 of 20

signoff-18 (commit 93d1404)
---------------------------

93d1404 adds a routed clock step: after detailed routing, the parent of a leaf
whose registers arrive within 15 ps of the latest on the session's extraction
takes the next stronger cell where its net also carries a macro clock pin. On
the base it changed one buffer (clkbuf_7_26__f_clk_core, buf_8 to buf_16,
under u_pm0's and u_pm1's clock pins and the two leaves that were latest in
signoff-17); on the derivative it changes nothing. ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of 93d1404 gave::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    clock: PASS clk_core register skew 0.134 ns over 5046 flops, insertion 1.400 ns ... +0.123 ns at u_vit_acs.u_pm0
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    clock: PASS clk_core register skew 0.135 ns over 5046 flops, insertion 1.401 ns ... +0.121 ns at u_vit_acs.u_pm0
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

Its derivative part was stopped for time. The derivative's synthesized
netlist and routed DEF built with 93d1404's scripts (trial tce) are
m8-signoff-2's byte for byte, so m8-signoff-2's record stands for it.
``runs/signoff.csv`` holds signoff-18's record for the three released levels
and m8-signoff-2's for the derivative (written by ``--record``).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - metal-fixed
   * - setup, hold (slack)
     - +0.314 ns, +0.058 ns at 40 ps
     - +0.314 ns, +0.038 ns at 60 ps
     - +0.314 ns, +0.038 ns at 60 ps
   * - worst transition (slow)
     - 0.982 ns (1.2)
     - 0.796 ns (0.9)
     - 0.796 ns (0.9)
   * - workload power, IR drop
     - 10.69 mW, 0.08%
     - 10.70 mW, 0.08%
     - 10.70 mW, 0.08%
   * - clk_core skew, insertion (own check)
     - 134 ps, 1.400 ns
     - 135 ps, 1.401 ns
     - 135 ps, 1.401 ns
   * - routed cell area, utilization
     - 606,157 um², 56.02%
     - 606,372 um², 56.03%
     - 606,372 um², 56.03%
   * - ECO and metal-only change
     -
     - 23 added, 12 resized, 0 moved (0.11%), 83 nets rerouted
     - 0, 0, 0, 0, 24 nets rerouted, 9 spares used
   * - coverage, mutants
     - 99.40%, 98.08%; 27 of 30, 19 of 20
     - the same
     - 99.40%, 98.09%; 27 of 30, 19 of 20

The run took about 78 minutes for the three levels, beside m8-signoff-3 (the
derivative on 93d1404, stopped after 25 minutes once the DEF comparison above
was made).

Against release 1.5 (signoff-15), signoff-18's base keeps the same setup
slack (+0.313 ns then), hold is 16 ps thinner (+0.074 ns then) and the ECO's
15 ps thinner (+0.053 ns then), insertion 69 ps shorter and skew 8 ps
narrower (142 ps and 1.469 ns then). At the worst level the 1.5 ns insertion
limit has 99 ps in hand and the 150 ps skew limit 15 ps.

Coverage and mutants count the two unit benches as extra benches; by the
top-level bench alone coverage is 98.9% and 97.8%, which is what binds at a
release.

Not run on these layouts: the release runs (``--release``), ``make views``,
``make model-check``, ``make drc-full``, ``make eco-record``, ``make
meco-timing`` and ``make meco-equivalence``. ``make equivalence-release`` and
``make equivalence`` ran in CI (ci-31, on 2cd09a6's placed netlist).

CI
--

``.ci/run`` on a clean clone of 2cd09a6 with an empty HOME passed in 20 min
31 s (ci-31), beside signoff-16, and on 18a1fd3 (the derivative's and the
released levels' settings of the runs above) in 19 min 22 s (ci-32), beside
the last tree trials. It now runs sign-off's coverage check at the
base, revision 2's copy and the derivative's copy, and the unit benches of the
register path and the sequencer through the coverage and mutants checks.
