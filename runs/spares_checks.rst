Spare check and metal-only comparison
=====================================

Release 1.2 adds two scripts. The own spare check (``make own-spares``,
``scripts/signoff_spares.py``) reads a routed DEF and holds the spare islands to
the plan: at least 16 islands, each with its mix of cells and masters, every
logic cell within 300 um (Manhattan, cell centre to the island's centre) of an
island, and every free spare tied to its own island's ties with its outputs
open. At ``OWN_LEVEL=meco`` a spare wired into the design is listed as used
instead of failing. The metal-only comparison (``scripts/meco_compare.py``)
fails when any component of the meco DEF differs from the production
revision's, and lists the mask layers whose shapes changed.

Neither had a layout of this release's build to read, so both were run on the
DEFs at hand: a routed base layout with the twenty islands (DEF only), and
release 1.1's base and ECO layouts. Each run took 3 to 9 s on one core.

Spare check on the base with islands (spares-1)
-----------------------------------------------

Every island was whole and free, but the reach failed::

    spares: 38918 logic cells, worst reach 333.7 um (rebuffer13644 to spare_16), 40 over 300 um
    spares: FAIL 20 islands, 0 spares used, 290 free, worst reach 333.7 um (rebuffer13644 to spare_16), 1 fault

The 40 cells stand at the west and south edges of the core. Nineteen are at
x = 11 to 43 um, y = 1,072 um, where the lattice asks for spare_16 near
y = 1,257 um, but the islands' placement found no free span there and fixed it
at y = 1,124.6 um. Twelve more are near spare_00 (the west edge at y = 191 um and
the south edge at x = 472 um), eight are at the west edge near y = 618 um, 303
um from spare_08, and one is near spare_01. The fix belongs to the islands'
placement in ``flow/spares.tcl`` (the first column nearer the west edge, or a
search that keeps each lattice point's height), and the check stays as it is.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - run
     - bad input
     - what it printed
   * - spares-fault-1 (``make own-spares-fault``)
     - the base with islands, less spare_09's 14 cells and their 20 pin
       references
     - ``FAIL 19 islands, 0 spares used, 276 free, worst reach 513.5 um
       (u_finger_ctrl.burst_lane[0]$_DFFE_PP0P_ to spare_04), 1 fault`` with
       3,153 cells over 300 um, and the target passed
   * - spares-2
     - the base with islands, with spare_05_nand2's input A on a design net,
       spare_04_flop's D on another, spare_07_nor2 driving it and
       spare_08_nor2's input B cut
     - at the base level, ``is not free`` for the three rewired spares and
       ``spare_08_nor2 B is open``; with ``--allow-used`` the three are listed
       as used and only the open input fails
   * - meco-compare-1
     - release 1.1's base against its ECO
     - ``FAIL 571 component differences``: 260 added, 292 removed, 2 moved and
       17 resized. Metal1 to Metal5 and Via1 to Via4 changed on 81 nets (18 of
       them new), 36 nets have other pins, and TopVia1 and TopMetal1 are
       unchanged

The comparison of a DEF against itself (release 1.1's ECO, meco-compare-2)
passed with no layer changed. Against spares-2's DEF with one Metal3 segment
moved by 0.2 um it passed on the cells and named Metal3 alone, on one net, with
five nets on other pins.

Not checked
-----------

The scan check now lists the spare flops of each chain, but no netlist with
spares was at hand to run it. The chain report of the base with islands puts
spare_00, 04, 08, 12 and 16 on chain 0, spare_02, 10 and 18 on chain 6, and
spare_06 and 14 on chain 7. The own checks at ``OWN_LEVEL=eco`` and ``meco``
were only expanded by ``make -n``, since neither level's layout exists yet.
