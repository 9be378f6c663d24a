Spare islands and the area they take
====================================

Release 1.2 puts spare islands and the revision field's tie pairs into the base
layout. At the die ceiling the outline leaves about 3,000 um² under 56.5%, and
the islands with their ties and flops need about 3,540 um², so the islands and
the area they take were settled together. Each trial below is a whole flow run
to GDS at eight threads, read with the own outline and spare checks and the
routed extraction's timing (``make routed-timing``).

Reach
-----

The first build had twenty islands on a lattice of four rows by five. The own
spare check failed it: 46 logic cells lay over 300 um from every island, the
worst 333.7 um, near the west edge at channel A, where the lattice point of
``spare_16`` fell on ``u_sb0`` and the island went 130 um down to the nearest
free row. A search over staggered lattices, with points moved off the macros
as the flow moves them, gave five rows of five and four islands (23 in all)
with every logic cell within 277 um on that placement. On the layouts since,
the worst reach has been 282 to 287 um.

Area
----

.. list-table::
   :header-rows: 1

   * - run
     - islands
     - synthesis effort
     - other change
     - routed cells (um²)
     - utilization
     - setup, hold (ns)
   * - spares-1
     - 20
     - medium
     - none
     - 664,880
     - 56.51%
     - 0.570, 0.100
   * - tie-share-1
     - 20
     - medium
     - ties shared by place after the first global placement
     - not read
     - 56.60%
     - 0.532, 0.079
   * - trial-high
     - 20
     - high
     - none
     - 661,298
     - 56.37%
     - 0.623, 0.078
   * - lattice-23
     - 23
     - high
     - none
     - 664,814
     - 56.51%
     - 0.642, 0.069
   * - recover-0.25
     - 23
     - medium
     - area recovery down to 0.25 ns of setup slack instead of 0.4
     - 665,264
     - 56.53%
     - 0.555, 0.075
   * - recover-logic
     - 23
     - medium
     - area recovery that also rebuilds logic
     - 665,047
     - 56.52%
     - 0.476, 0.075
   * - place-plain
     - 23
     - medium
     - global placement without timing-driven mode
     - 666,030
     - 56.56%
     - 0.480, 0.076
   * - tie-share-2
     - 23
     - medium
     - ties shared by place after the placement's repair
     - 665,056
     - 56.52%
     - 0.525, 0.076
   * - keep-none
     - 23
     - high
     - timing-driven placement keeps none of its trial buffers
     - 666,070
     - 56.56%
     - 0.567, 0.075
   * - trial-max-keep-none
     - 23
     - highest
     - as keep-none
     - 662,049
     - 56.41%
     - 0.654, 0.079
   * - trial-max
     - 23
     - highest
     - none
     - 661,683
     - 56.40%
     - 0.581, 0.064

The flow keeps trial-max. Each effort step gave back over 3,000 um²: high
against medium with twenty islands, and the highest against high with 23. The
four other measures were tried at medium effort, before the effort steps, and
none of them brought the utilization under 56.5%. Keep-none at high effort
bought nothing either, against lattice-23. Sharing ties did not hold: the layout tool's later
repair split them again or put buffers behind them (854 in tie-share-2), so the
tie count stayed near 1,950. A keep-none run with the spare ties under
dont_touch read 56.44%, but the router had left those ties unrouted (sign-off's
parasitics check found 60 nets without parasitics), so it is not in the table.
The spread of the rows comes mostly from the clock tree: trial-high and
lattice-23 differ by three islands (about 450 um²), yet the tree's buf_4
leaves rose by 140 and its buf_8 cells fell by 57, and the routed cells rose
by 3,516 um².

Release 1.3
-----------

The 132 MHz grade's netlist and clock gate placement moved the lanes' cells.
The whole run signoff-10 (commit b5b4552) failed the own spare check at the
base level::

    spares: FAIL 23 islands, 0 spares used, 334 free, worst reach 305.0 um (u_srch_window.g_lane[9].u_lane.sum_i[16]$_DFF_P_ to spare_19), 1 fault

Four lane cells by the north edge, at about (789, 1285) um, lay over 300 um
from every island; the lattice's top row stands 163 um below the core's north
edge there. A 24th island, spare_23, an odd one (no flop), now stands between
the top row's second and third islands, 120 um above the row:

.. list-table::
   :header-rows: 1

   * - run
     - island placed
     - worst reach
     - clock tree (own clock check, sign-off's parasitics)
   * - rc4
     - with the others, after the first global placement
     - 281.9 um
     - a level deeper: 135 ps of skew, 1.607 ns of insertion (over 1.5)
   * - rc5
     - after the clock tree, before the tree stage's repair and detailed
       placement
     - 282.0 um
     - rc3's tree: 139 ps, 1.476 ns

The flow places spare_23 after the tree (rc5). The islands hold 348 spares.
