DRC with the kit's extra rules
==============================

The sign-off and release runs of a block over 10,000 cells leave the kit's
extra DRC rules out, and so do our working runs (``extra_rules = false``),
because those rules run on one core for well over an hour. ``make drc-full``
runs sign-off's DRC of every level once with them, each level in a folder of
its own (``build/signoff/drc_full_<level>``), from a copy of each
configuration in which only ``extra_rules`` is set. Density is
not checked in either kind of run, because the block carries no metal fill.

Release 1.4 layouts, signoff-14
-------------------------------

The three layouts of the release's whole run signoff-14 (commit 2cf2855) ran
side by side on its build, beside the release runs, as drc-full-8,
drc-full-8-eco and drc-full-8-meco. All three passed with no marker in 862
rules, in 5,770 s, 5,706 s and 5,572 s::

    PASS  drc          3 of 3 items passed, 5770 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../build/signoff/drc_full_regen_sync/drc

The smaller die, the clk_core root buffer and the weakened clock leaves
brought no new marker.

Release 1.3 layouts, signoff-12
-------------------------------

The three layouts of the release's whole run signoff-12 (commit 38b9609) ran
side by side on its build, after the ECO level's release run and beside the
metal-fixed level's, as drc-full-7, drc-full-7-eco and drc-full-7-meco. All
three passed with no marker in 862 rules, in 4,605 s, 4,911 s and 4,949 s::

    PASS  drc          3 of 3 items passed, 4949 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../build/signoff/drc_full_regen_sync_meco/drc

The clk_smp root buffer and the metal-only change's spare buffer and wires
brought no new marker.

Release 1.3 layouts, signoff-11
-------------------------------

The three layouts of the whole run signoff-11 ran side by side on its build,
beside the release runs, as drc-full-6, drc-full-6-eco and drc-full-6-meco.
All three passed with no marker in 862 rules, in 5,136 s, 5,117 s and
5,055 s::

    PASS  drc          3 of 3 items passed, 5055 s

The moved clock gates, the tree's non-default rule, the 24th spare island and
the metal-only change's wires brought no new marker. (The metal-fixed layout
failed sign-off's electrical check, not DRC.)

Release 1.2 layouts
-------------------

The three layouts of the whole run signoff-9 ran side by side on its build,
beside the release runs and the views, as drc-full-5, drc-full-5-eco and
drc-full-5-meco. All three passed with no marker in 862 rules, in 4,101 s,
4,167 s and 3,981 s::

    PASS  drc          3 of 3 items passed, 3981 s
        pass deck: ran 862 KLayout rules; markers in /var/cache/regen-sync/rel6build/signoff/drc_full_regen_sync_meco/drc

The spare islands, the revision field's tie pairs and the metal-only change's
wires brought no new marker.

Release 1.0 layouts
-------------------

The final layouts of release 1.0 (outline-1 and eco-3, rebuilt by signoff-4)
had never been through the extra rules. We ran them first, as runs
drc-full-1 and drc-full-1-eco, side by side with four threads each on the
build of signoff-4. Both passed with no marker::

    PASS  drc          3 of 3 items passed, 6119 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in build/signoff/drcfull_regen_sync/drc
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - drc-full-1
     - outline-1 (regen_sync)
     - 862
     - 0
     - 1 h 42 min
   * - drc-full-1-eco
     - eco-3 (regen_sync_eco)
     - 862
     - 0
     - 1 h 41 min
   * - signoff-5, for comparison
     - rebuild of this release, working deck
     - 590
     - 0
     - 20 min

The extra rules add 272 rules to the 590 of the working deck. The runs shared
the machine with a whole sign-off run, so their times are longer than on a
quiet machine.

Release 1.0.1 layouts
---------------------

``make drc-full`` then ran on the layouts of release 1.0.1, built in the
working folder from commit 6734794 (runs drc-full-2 and drc-full-2-eco, four
threads each, beside the whole run signoff-5 and its release runs). Their DEFs
are the same byte for byte as signoff-5's, and their GDS files hold the same
cells and shapes, so the runs stand for the released layouts. Both passed with
no marker::

    PASS  drc          3 of 3 items passed, 6570 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../build/signoff/drc_full_base/drc
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - drc-full-2
     - signoff-5 (regen_sync)
     - 862
     - 0
     - 1 h 50 min
   * - drc-full-2-eco
     - signoff-5 (regen_sync_eco)
     - 862
     - 0
     - 1 h 47 min

No rule fired, so nothing was changed in the flow or the ECO script for DRC.
Density was not checked, because the block carries no metal fill and the
chip's fill run owns it.

Release 1.1 layouts
-------------------

``make drc-full`` on the build of the whole run signoff-7 (clean checkout of
commit 30439b2) ran both revisions side by side, beside the release runs,
views and ECO record of that build. Both passed with no marker::

    PASS  drc          3 of 3 items passed, 4360 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../build/signoff/drc_full_base/drc
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - drc-full-4
     - signoff-7 (regen_sync)
     - 862
     - 0
     - 1 h 13 min
   * - drc-full-4-eco
     - signoff-7 (regen_sync_eco)
     - 862
     - 0
     - 1 h 13 min

A run on signoff-6's layouts (drc-full-3) was stopped unfinished when the
input port buffers changed the layout, and gave no result.

Release 1.5 (drc-full-9)
------------------------

``make drc-full`` now runs the four levels side by side. On signoff-15's build
it was started with its prerequisites held as made (``-o`` on the three GDS
files and ``m8-gds``), since the whole run's make was still signing off the
derivative in the same build folder. The three released levels' runs were
stopped after 30 minutes, when the release runs beside them left under 5 GB
of memory free; their GDS files are signoff-14's apart from the dates of the
library and structure records (every other record compared equal), and
drc-full-8 found no marker on them. The target therefore exited 2. The
derivative's run finished::

    PASS  drc          3 of 3 items passed, 4398 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 862 KLayout rules; markers in .../signoff/drc_full_regen_sync_m8/drc
        note: density was not checked

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - rules
     - markers
     - time
   * - drc-full-9-m8
     - signoff-15 (regen_sync_m8)
     - 862
     - 0
     - 1 h 13 min
   * - drc-full-9, -eco, -meco
     - signoff-15 (the three released levels)
     - stopped
     - none read
     - 30 min
