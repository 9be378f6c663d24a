Scan enable timing
==================

Up to release 1.0 both sign-off modes held scan_en at a constant, so no run
timed its tree to the 5,491 scan flops and 47 clock gates, and the shift
models had no arc on it. The shift mode now leaves scan_en free and gives it
the shift port budget (10 ns of the 40 ns period) against each of the three
clocks, as the physical plan describes under Scan enable.

First constraints
-----------------

We first removed each delay's paths to the other two domains with
``set_false_path -from CLOCK -through scan_en -to OTHERS`` and ran sign-off's
timing group on outline-1 (run scan-try-1, ``--only timing``). Slack,
electrical, clocks, exceptions and sdc passed, but the constrained check
failed, because a full false path leaves a crossing without a bound::

    FAIL  constrained  18 of 19 items passed, 510 s
        fail crossings/shift: clk_core to clk_smp, clk_reg to clk_smp: no bound on the paths to u_cdc_fifo.storage[0][0]$_DFFE_PP_/SCE, ...

The false paths became ``set_max_delay 40.0 -ignore_clock_latency`` with
``set_false_path -hold``, one shift period, since the tester holds scan_en
still for that long. Run scan-try-2 then passed all eight checks of the timing
group on outline-1, with the worst hold at a scan enable of +0.173 ns at the
fast corner.

Flow constraints
----------------

The layout flow timed scan_en against clk_core only, so hold at the scan
enables of clk_smp and clk_reg was never repaired in the flow. We gave it a
1 ns delay against those clocks too (run rebuild-2). Repair after the tree
then failed setup by 2.3 ns at the clk_reg scan enables::

    final |     809 |    2409 |      473 |      0 |    29 |    -0.2% |   -2.266 |     -805.8 |    413 | u_reg_port.held_addr\[1\]$_DFFE_PP_/SCE

clk_smp and clk_reg have no crossing bound between them in the functional
constraints, since no functional path joins them, so the clk_smp delay of
scan_en reached the clk_reg registers on the clocks' nearest edges. The flow's
constraints now bound every such pair at 8.333 ns like the other crossings
(run rebuild-3), and the layout closed as before.

.. list-table::
   :header-rows: 1

   * - figure
     - outline-1 (release 1.0)
     - rebuild-3, base
     - rebuild-3, ECO
   * - setup slack, sign-off (ns)
     - +0.846
     - +0.872
     - +0.872
   * - hold slack, sign-off (ns)
     - +0.034 at 40 ps
     - +0.064 at 40 ps
     - +0.044 at 60 ps
   * - scan enable hold, fast (ns)
     - +0.173 (scan-try-2)
     - +0.192
     - +0.172
   * - scan_en buffers, levels
     - 1,022, 19
     - 1,036, 20
     - 1,036, 20

The rebuild-3 figures come from ``--only timing,electrical`` on the base and
``--only slack,electrical,frozen`` on the ECO revision (run scan-1), and the
scan_en figures from the own scan enable check on those runs' parasitics. The
whole sign-off run signoff-5 rebuilt the same layouts from a clean checkout.

The own check
-------------

``own-scan-enable`` walks the tree from the port through buffers and
inverters, and fails unless every scan enable pin is reached, none hangs on
the port's own net, and no net of the tree has more than eight loads. It also
fails on any figure that the timer leaves undefined. It failed as it should on
outline-1 with the functional constraints, where scan_en is held::

    scan_enable: FAIL no arrival_max_rise at input5157/X
