Outline at 56% and the base hold margin
=======================================

The routed block of signoff-3 reached 54.65% utilization against 56%, because
the floorplan allowed 15% growth over the scanned synthesized area and routing
added 9.7%. Its die was 1.392:1, with the core at 1.400:1. The floorplan now
takes the measured growth (1.097) and solves the die, not the core, for 1.4:1.
The margins are 10.08 um, the least multiples of the routing grid over 10 um.

::

    outline: cells 508252 um2 (5491 flops), after scan and growth 655915 um2, macros 706402 um2
    outline: core 1849.44 x 1315.44 um, utilization 56.0%
    outline: die 1869.60 x 1335.60 um, 2497038 um2, aspect 1.3998

Clock ports
-----------

A trial at 10% growth in the earlier session left the clk_reg port driving ten
loads. We first put a root buffer at each clock port before the tree was built
(run roots-pre). The tree builder treated the buffers as gates, copied the
clk_reg one four times and put an inverter ahead of the clk_core one, and
clk_core insertion rose to 1.54 to 1.62 ns at the tree step. The buffer is now
added after the tree, and only where a port has more than one load. In every
run since, each port drove only the root that the tree builder gave it, so the
guard has not yet acted.

Hold margin
-----------

Three routed layouts of the new outline measured the gap between global
route's estimate, the layout session's extraction and sign-off's hold slack at
the fast corner (ns, 40 ps of uncertainty).

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - global route
     - routed extraction
     - sign-off
     - hold buffers
   * - hold-0.10
     - margin 0.10
     - +0.100
     - +0.047
     - +0.026
     - not counted
   * - hold-0.07
     - margin 0.07
     - +0.073
     - +0.010
     - −0.017
     - not counted
   * - hold-0.07r
     - margin 0.07, routed repair to 0.04
     - +0.073
     - +0.083 after 72 buffers
     - not run
     - 380, 0.56%
   * - outline-1
     - margin 0.04, routed repair to 0.035
     - +0.056
     - +0.041, no repair
     - +0.034
     - 315, 0.48%

In hold-0.07 sign-off failed two endpoints, the path metric memory's data
input at u_vit_acs.u_pm1 A_DIN[32] being the worst:

::

    fail hold/func/fast_1p32V_m40C: -0.017224 ns (at least 0), u_vit_acs.hold_p_high[12]$_DFF_P_/Q
         to u_vit_acs.u_pm1.g_64x64.u_mem/A_DIN[32]; 2 of 11502 endpoints miss, by 0.03433 ns in all

Most endpoints gained hold in detailed routing and a few SRAM data inputs lost
up to 60 ps, so a uniform margin at global route pays for the few with buffers
everywhere. The flow now repairs to 40 ps at global route and repairs again on
the routed extraction (``flow/route_hold.tcl``) where an endpoint reads under
35 ps, which covers the 7 to 27 ps that sign-off reads below that extraction.

outline-1
---------

outline-1 is the base that the sign-off runs use. The checks run on it were
sign-off's placement, antenna, electrical, slack, routing and clocks (all
pass, with goals open only for the bench figures that an --only run leaves
out) and the own checks below.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - outline-1
   * - die
     - 1,888.32 x 1,357.02 um, 2,562,488 um²
     - 1,869.60 x 1,335.60 um, 2,497,038 um²
   * - die aspect
     - 1.392
     - 1.3998
   * - utilization (own outline check)
     - 54.65%
     - 56.04%
   * - cell area
     - 655,811 um²
     - 653,081 um²
   * - setup slack (sign-off)
     - +0.685 ns
     - +0.846 ns
   * - hold slack (sign-off)
     - +0.042 ns
     - +0.034 ns
   * - hold buffers (own check)
     - 0.60%
     - 0.48%
   * - clk_core skew, insertion (own check)
     - 140 ps, 1.33 ns
     - 129 ps, 1.371 ns
   * - SRAM clock ahead of capture flops (own check)
     - +0.103 ns
     - +0.136 ns

The own channel check read the free share of each channel's rows: 64.0% in
A, 56.6% in B, 65.1% in C and 72.9% in D, against at least 15%. It failed as
it should when asked for 70%, and the outline check failed on a copy of the
DEF with the die made 1,380 um tall (aspect 1.3548).
