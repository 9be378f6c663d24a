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

Release 1.1: a designed tree
----------------------------

The tree of release 1.0.1 was what timing-driven placement and repair made of
scan_en as one more high-fanout net: 1,036 buffers in 20 levels, with
insertion from 0.253 to 3.779 ns at the slow corner (signoff-5). Fanout 8
alone needs about 790 buffers in 5 levels for 5,555 enables. From release 1.1
the flow builds the tree itself on the final global placement
(``flow/scan_enable_tree.tcl``): placement's own buffers on scan_en are taken
out, the enables are split by recursive bisection across the longer side
into groups of at most eight, each group gets one buffer at its middle, and
the same is done level by level up to one buffer at the port. Leaves are
buf_2 where the placement estimate keeps their slew under 0.3 ns, larger
where it does not (routing added about 0.2 ns to that estimate in the
trials). The tree is held against repair until the routed hold repair, which
may then pad an enable's net.

.. list-table::
   :header-rows: 1

   * - figure (own scan enable check, sign-off's parasitics)
     - signoff-5 (release 1.0.1), slow
     - signoff-5, fast
     - signoff-7 (release 1.1), slow
     - signoff-7, fast
   * - enables, buffers, levels, widest net
     - 5,538, 1,036, 20, 8
     - 5,538, 1,036, 20, 8
     - 5,555, 798, 7, 8
     - 5,555, 798, 7, 8
   * - insertion (ns)
     - 0.253 to 3.779
     - 0.119 to 1.539
     - 1.297 to 2.048
     - 0.521 to 0.786
   * - worst transition (ns)
     - 0.423
     - 0.173
     - 0.509
     - 0.189
   * - setup slack (ns)
     - 25.122
     - 27.922
     - 26.209
     - 28.424
   * - hold slack (ns)
     - 0.508
     - 0.192
     - 1.538
     - 0.582

The release 1.1 figures are those of the whole run signoff-7. The spread of
insertion fell from 3.5 ns to 0.75 ns at the slow corner, and hold at the
enables has more than a nanosecond at the slow corner and 0.58 ns at the fast
one, since no enable is now reached through a short branch. The tree's 798 cells take
7,914 um² of the layout's cell area.
