Hand-off views
==============

We ran ``make views`` once over both revisions (run views-1), on four
threads, in 98 s. The layouts of signoff-3 and eco-2 were no longer on disk
because the build folder was being rebuilt, so the run read copies of the
routed layouts of eco-base and eco-1, from before the SRAM clock move. The
sign-off run of eco-1 had read the same DEF, so the ECO revision took the
sign-off's parasitics. The base revision had no matching sign-off run, and its
parasitics were extracted in the session.

Every view was written, and the read-back passed for both revisions and
modes with no warning and no error::

    abstract: regen_sync 1888.32 x 1357.02 um, 238 signal pins as in the DEF, Metal1 Metal2 Metal3 Metal4 Metal5 blocked, TopMetal1 open over 52 supply shapes in 157 obstructions
    views: regen_sync func read back with 238 ports, 38710 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 38710 cells and 3 clocks
    views: slow parasitics from .../regen_sync_eco/parasitics/slow_1p08V_125C.spef
    views: regen_sync_eco func read back with 238 ports, 38827 cells and 3 clocks
    views: regen_sync_eco shift read back with 238 ports, 38827 cells and 3 clocks

.. list-table::
   :header-rows: 1

   * - view
     - regen_sync (bytes)
     - regen_sync_eco (bytes)
   * - GDS
     - 61,116,164
     - 61,158,448
   * - LEF abstract
     - 114,231
     - 114,231
   * - netlist, without and with physical-only cells
     - 4,920,538 and 23,176,989
     - 4,929,295 and 23,175,426
   * - SPEF, each corner
     - 53,389,606 (extracted in the session)
     - 44,502,243 (sign-off's)
   * - SDC, func and shift
     - 99,063 and 99,038
     - 99,787 and 99,762
   * - Liberty, func slow and fast
     - 601,419 and 618,822
     - 600,549 and 625,189
   * - Liberty, shift slow and fast
     - 598,428 and 615,755
     - 597,494 and 622,233

The two abstracts and the two pin lists are identical.

Timing-model constraints
------------------------

The first models were written from the resolved func constraints as they
stand, at the slow corner of eco-base. Three things in them had to go. The
written driving cells name the slow library, which a session at the fast
corner does not have. The OCV derate and the clock uncertainty went into the checks, though not into
the clock-to-output and clock-tree arcs, so the chip would pay them twice on
setup and hold and not at all on delays. The bounds between clocks made the
writer warn that it leaves out exceptions with ``-to`` and that the model may
be too tight.

We now write the model from the constraints without driving cells, derate,
uncertainty and the clock-to-clock bounds. Without the bounds the model was
byte for byte the same and the warning was gone, since they bound only paths
inside the block. With and without the driving cells, and with and without the
port budgets, the model was also byte for byte the same, so its port arcs come
from the block's own paths.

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

Each model has its own session at one corner. tl_valid's clock-to-output,
first entry, is 1.832 ns in the slow model and 0.838 ns in the fast one.

Abstract
--------

The layout tool closes every layer that the block uses over the whole die,
TopMetal1 as well, over the supply pins too. It did write the TopMetal1 supply
pins itself, with the same shapes as the DEF. ``views/abstract.py`` checks every
pin against the DEF and the closure of Metal1 to Metal5, and replaces the
TopMetal1 closure by 157 rectangles around the 52 supply shapes, so that the
chip's TopVia2 can land on them. Its step that adds supply pins missing from
the written LEF was tried on a copy with VDD and VSS taken out: both came back,
and the result passed the check when run again.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - abstract with smp_i[0] moved by 5 um and Metal3 closed over half the die
     - ``abstract: pin smp_i[0] has other shapes than in the DEF``,
       ``abstract: Metal3 is not blocked over the whole block``, exit 1
   * - hand-off SDC with a load on a port that does not exist (sts_ready)
     - a warning that port sts_ready was not found, and the read-back fails
   * - fast model with sts_busy renamed
     - ``views: the fast model's pins differ from the netlist's ports``, the
       session fails
   * - the source constraints given as written constraints
     - ``handoff_sdc: ... still calls a helper``, exit 1

Outside the target we also read the ECO revision's views at the fast corner
alone. The netlist and the shift constraints read without a warning. The
parasitics with the netlist without physical-only cells gave a warning for each
antenna cell pin that they name. With the netlist with every cell, read after
the LEFs, only the two supply nets had no parasitics. The documents therefore pair the parasitics with the
netlist with every cell.

``check_setup`` is not part of the read-back. On these views it warns of the
three reset ports, which have a bound but no input delay by design, and of the
18 register-port inputs that no register reads, which the sign-off allows.

A later base layout from outline work in progress (die 1,869.60 x 1,335.60 um)
also went through the base revision's targets cleanly, in 54 s. Its views are
not recorded here.

Not run
-------

The views of the signed-off layouts (signoff-3, eco-2) were not built. No chip
read the views: the models were not compared with flat timing of the netlist
and parasitics, no router used the abstract, and the GDS was only copied.
