Hand-off views
==============

We ran ``make views`` over both revisions (run views-2) with one job and four
threads, in 2 min 23 s, and its largest process took 0.44 GB. It read the
final routed layouts, outline-1 for the base revision and eco-3 for the ECO
revision. Both layouts were held as they stood (make's ``-o`` on each
revision's ``6_final.def`` and ``6_final.gds``), so that the run could not
rebuild them.

No run under ``build/signoff/`` had read either DEF, so both revisions'
parasitics were extracted in the session with the kit's rules. The sign-off runs of outline-1
and eco-3 that did read these DEFs were ``--only`` runs kept in folders of
their own, which the views target does not search.

Every view was written, and the read-back passed for both revisions and
modes with no warning and no error::

    abstract: regen_sync 1869.60 x 1335.60 um, 238 signal pins as in the DEF, Metal1 Metal2 Metal3 Metal4 Metal5 blocked, TopMetal1 open over 51 supply shapes in 154 obstructions
    views: parasitics extracted in this session
    views: regen_sync func read back with 238 ports, 38245 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 38245 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 38377 cells and 3 clocks
    views: regen_sync_eco shift read back with 238 ports, 38377 cells and 3 clocks

The ECO netlist has 132 cells more than the base, which is the number of cells
that the ECO added.

.. list-table::
   :header-rows: 1

   * - view
     - regen_sync (bytes)
     - regen_sync_eco (bytes)
   * - GDS
     - 59,409,660
     - 59,462,956
   * - LEF abstract
     - 111,942
     - 111,942
   * - netlist, without and with physical-only cells
     - 4,859,368 and 22,099,889
     - 4,869,084 and 22,098,924
   * - SPEF, each corner
     - 52,808,405
     - 52,897,524
   * - SDC, func and shift
     - 97,345 and 97,314
     - 97,345 and 97,314
   * - Liberty, func slow and fast
     - 601,287 and 620,982
     - 601,344 and 621,180
   * - Liberty, shift slow and fast
     - 598,130 and 618,001
     - 598,277 and 618,187

The two abstracts are identical byte for byte, and so are the two pin lists.
The two revisions' func constraints differ only in the hold uncertainty of
each clock (40 ps against 60 ps) and the maximum transition (1.2 ns against
0.9 ns). The east buses now come out in bit order in both pin lists.

.. list-table::
   :header-rows: 1

   * - model arc, func, views-2
     - regen_sync
     - regen_sync_eco
   * - clk_core minimum period, slow
     - 6.787 ns
     - 6.877 ns
   * - tl_valid clock-to-output, first entry, slow
     - 1.996 ns
     - 2.000 ns
   * - tl_valid clock-to-output, first entry, fast
     - 0.921 ns
     - 0.922 ns

Beside the run we also ran the own TopMetal2 check on the GDS of both
revisions, which the integration notes cite::

    topmetal2: PASS 0 shapes on layer 134 (TopMetal2), 0 wide-line spacing faults (TM2.bR)

It printed this line for outline-1 and for eco-3.

First run
---------

The first run (views-1) read copies of the routed layouts of eco-base and
eco-1, from before the SRAM clock move and the outline change, because the
build folder was being rebuilt at the time. It took 98 s on four threads and
also passed the read-back for both revisions and modes. The sign-off run of
eco-1 had read the same DEF, so the ECO revision took the sign-off's
parasitics there. The outline, the pin positions and every size of that run
no longer hold.

Timing-model constraints
------------------------

The first models were written from the resolved func constraints as they
stand, at the slow corner of eco-base. Three things in them had to go. The
written driving cells name the slow library, which a session at the fast
corner does not have. The OCV derate and the clock uncertainty went into the
checks, though not into the clock-to-output and clock-tree arcs, so the chip
would pay them twice on setup and hold and not at all on delays. The bounds
between clocks made the writer warn that it leaves out exceptions with ``-to``
and that the model may be too tight.

We now write the model from the constraints without driving cells, derate,
uncertainty and the clock-to-clock bounds. Without the bounds the model was
byte for byte the same and the warning was gone, since they bound only paths
inside the block. With and without the driving cells, and with and without the
port budgets, the model was also byte for byte the same, so its port arcs come
from the block's own paths. These comparisons were made on eco-base and were
not repeated on outline-1.

.. list-table::
   :header-rows: 1

   * - arc, slow corner, eco-base
     - with derate and uncertainty
     - nominal
   * - clk_core minimum period
     - 7.574 ns
     - 6.954 ns
   * - clk_core minimum pulse width, rise, first entry
     - 0.538 ns
     - 0.426 ns
   * - tl_ready setup to clk_core, first entry
     - −0.072 ns
     - −0.155 ns
   * - tl_ready hold to clk_core, first entry
     - 0.676 ns
     - 0.606 ns
   * - tl_valid clock-to-output, first entry
     - 1.832 ns
     - 1.832 ns

Abstract
--------

The layout tool closes every layer that the block uses over the whole die,
TopMetal1 as well, over the supply pins too. It does write the TopMetal1 supply
pins itself, with the same shapes as the DEF. ``views/abstract.py`` checks every
pin against the DEF and the closure of Metal1 to Metal5, and replaces the
TopMetal1 closure by rectangles around the supply shapes (154 around 51 shapes
in views-2), so that the chip's TopVia2 can land on them. Its step that adds
supply pins missing from the written LEF was tried in views-1 on a copy with
VDD and VSS taken out: both came back, and the result passed the check when
run again.

Checks seen to fail
-------------------

These bad inputs were tried while the views were first built (views-1), and
the first one again on the written abstract of views-2.

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - abstract with smp_i[0] moved by 5 um and Metal3 closed over half the die
     - ``abstract: pin smp_i[0] has other shapes than in the DEF``,
       ``abstract: Metal3 is not blocked over the whole block``, exit 1
   * - views-2 abstract with smp_i[0] moved by 5 um
     - ``abstract: pin smp_i[0] has other shapes than in the DEF``, exit 1
   * - hand-off SDC with a load on a port that does not exist (sts_ready)
     - a warning that port sts_ready was not found, and the read-back fails
   * - fast model with sts_busy renamed
     - ``views: the fast model's pins differ from the netlist's ports``, the
       session fails
   * - the source constraints given as written constraints
     - ``handoff_sdc: ... still calls a helper``, exit 1

In views-1 we also read the ECO revision's views at the fast corner alone,
outside the target. The netlist and the shift constraints read without a
warning. The parasitics with the netlist without physical-only cells gave a
warning for each antenna cell pin that they name. With the netlist with every
cell, read after the LEFs, only the two supply nets had no parasitics. The
documents therefore pair the parasitics with the netlist with every cell.

``check_setup`` is not part of the read-back. On the views of views-1 it warned
of the three reset ports, which have a bound but no input delay by design, and
of the 18 register-port inputs that no register reads, which the sign-off
allows. It was not run on views-2.

Not run
-------

The parasitics of views-2 are the session's extraction, not the sign-off's, and
the two were not compared. No chip read the views. The models were not compared
with flat timing of the netlist and parasitics, no router used the abstract,
and the GDS was only copied. The fast-corner reading outside the target was not
repeated on views-2.
