Layout pictures
===============

Three pictures show the base revision's layout. ``make pictures`` draws them in
OpenROAD's viewer from the build's DEFs and reduces each to a 64-colour palette,
which keeps it near 100 kB. Run pictures-1 drew a first set, and the ones in
this folder were drawn again from the base layout of outline-1 (die 1,869.6 x
1,335.6 um). The figures below are those of pictures-1, whose layout had the
same outline and macro places. In every picture the SRAMs carry their instance
names, and the letters A to D mark the west end of each channel.

Placement by unit
-----------------

``regen_sync_placed.png`` is drawn from ``3_place.def``, with the power grid,
rows, tracks and pins hidden. The legend below the die names the colours.

.. list-table::
   :header-rows: 1

   * - colour
     - units
     - instance names
   * - cyan
     - sample input, crossing and buffer
     - ``u_smp_in``, ``u_cdc_fifo``, ``u_smp_buffer``
   * - yellow
     - search window and lanes
     - ``u_srch_window``
   * - orange
     - energy and peak sort
     - ``u_srch_energy``, ``u_peak_sort``
   * - magenta
     - fingers and rake
     - ``u_finger_ctrl``, ``u_rake_comb``
   * - pink
     - deinterleaver
     - ``u_deint``
   * - green
     - Viterbi add-compare-select
     - ``u_vit_acs``
   * - red
     - traceback and message check
     - ``u_vit_trace``, ``u_msg_check``
   * - blue
     - loader, register port and file, acquisition control, reset synchronizers
     - ``u_tl_loader``, ``u_reg_port``, ``u_reg_file``, ``u_acq_ctrl``, ``u_rst_*``

Synthesis flattens the block, so only registers, SRAMs and their wrappers keep
a hierarchical name. Every other cell is given the unit that most of the cells
it drives belong to, repeated until no more cells change. Cells still left
over take the unit of their drivers. In pictures-1 every placed instance got a
unit this way, and the buffers that placement repair added are coloured with
the unit they serve.

Routed block
------------

``regen_sync_routed.png`` is drawn from ``6_final.def``. It shows the signal
wiring on Metal1 to Metal5 in the viewer's layer colours. The power grid and
the fill cells are hidden, because TopMetal1 would cover everything else.

Routing congestion
------------------

``regen_sync_congestion.png`` needs a global route in the viewer's own session.
It reads ``4_cts.def``, applies the platform's routing layers and the flow's layer
adjustments from ``flow/global_route.tcl``, and runs the global router on four
threads. The heat map gives, for each gcell, the larger of its horizontal and
vertical usage over capacity. Gcells under 50% are left clear. The SRAMs read
100% because they block Metal1 to Metal4. The global route of pictures-1
reported no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          157246         71938           45.75%             0 /  0 /  0
    Metal3          276188        104331           37.78%             0 /  0 /  0
    Metal4          390230         39870           10.22%             0 /  0 /  0
    Metal5          466925         39449            8.45%             0 /  0 /  0
    Total          1290589        255588           19.80%             0 /  0 /  0

The table below is taken from the heat map's values, which the script writes
beside the picture (``build/pictures/congestion.csv``). It covers the gcells
that lie wholly inside each channel, between the facing SRAM edges.

.. list-table::
   :header-rows: 1

   * - channel
     - gcells
     - mean (%)
     - 90th percentile (%)
     - gcells at 90% or more
   * - A
     - 513
     - 60
     - 82
     - 15
   * - B
     - 513
     - 67
     - 85
     - 18
   * - C
     - 456
     - 62
     - 88
     - 35
   * - D
     - 1,080
     - 60
     - 85
     - 47

Most of the gcells at 90% or more lie outside the channels. They gather in a
narrow band just east of the west SRAM column, at the east ends of channels B
and C, around both ends of ``u_pm1`` and above ``u_sv0``.

This picture shows where the demand gathers. It does not give the router's
own figures. On the same layout the flow's router reported 27.82% usage and one
overflow on Metal2 and put more of the wiring on Metal4 and Metal5, so its
congestion is lower and spread differently from this map.

Not drawn
---------

The ECO revision has no pictures, because its layout for this base was not in
the build folder. ``make pictures`` remakes any stage whose inputs have changed
before it draws. To draw the layout that is on disk, pass the DEFs to make with
``-o``.
