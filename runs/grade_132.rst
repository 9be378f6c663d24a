The 132 MHz grade: trials before the release run
================================================

Release 1.3 runs clk_core at 7.575 ns at the three levels. This record holds
the runs that set the grade's RTL, flow and clock tree, up to the trial rc1,
whose flow and RTL the release run rebuilds from a clean checkout. The release
run's own figures are in the release record.

Runs
----

Every trial ran the whole flow from synthesis or the floorplan to GDS at eight
threads in a build folder of its own. Slacks are the layout session's
extraction at the slow corner (setup) and the fast corner (hold), as ``make
routed-timing`` prints them; the clock figures are the own clock check's on
that extraction (``scripts/signoff_clock.tcl``), which on release 1.2's layout
read the insertion 84 ps earlier and the skew 27 ps larger than on sign-off's
extraction.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - synthesized area (um²)
     - setup, hold routed (ns)
     - clk_core skew, insertion (ns)
   * - signoff-9 at 7.575 ns
     - release 1.2's routed layout, sign-off's parasitics, timed again at
       7.575 ns (no layout run)
     - 1,232,512 (b0's)
     - −0.33, not run
     - not run
   * - b0
     - release 1.2's RTL and flow at 7.575 ns, at four threads
     - 1,232,512
     - +0.121, +0.085
     - not run
   * - t1
     - read data held by a clock gate; the loop's compares formed from both
       memories before the memory select
     - 1,225,873
     - +0.179, +0.074
     - 0.125, 1.469
   * - t2
     - read data held by a clock gate; the loop's sums chosen by and-or
       (the grade's RTL)
     - 1,223,307
     - +0.373, +0.075
     - 0.174, 1.430
   * - t3 to t11
     - clock tree trials on t2's netlist (tools notes, Clock tree builder)
     - 1,223,307
     - +0.336 to +0.416
     - see the tools notes
   * - t10, rc1
     - t2 with the clock gates at their registers, the extraction rules
       before the tree and tree cells up to 800 um apart; rc1 rebuilt it from
       synthesis with the committed files and gave the same DEF
     - 1,223,307
     - +0.416, +0.089
     - 0.137, 1.350
   * - rc3
     - rc1 with the non-default rule on every level of the tree but the
       register nets (the release's flow; clock tree record)
     - 1,223,307
     - +0.418, +0.087
     - on sign-off's extraction 0.132, 1.471

t1's form of the loop was not kept: its netlist could not be proved equal to
release 1.2's RTL. Each decision there selected between compares of the two
memories' words by one copy of the memory select, where release 1.2 selects
each old metric by its own copy, so the two agree only given that the four
copies hold the same value. The equivalence checker found no such relation
within its budget (inconclusive after 1,245 s; the proof fails on that). t2's
form keeps release 1.2's selects and was proved equal in 28 s, with the
clock-gated read data, by ``make equivalence-release``.

Area
----

Release 1.2's RTL at the new period (b0) against the grade's RTL (t2 and rc1),
both synthesized at the highest effort and placed with the same flow:

.. list-table::
   :header-rows: 1

   * - figure
     - b0 (um²)
     - t2, rc1 (um²)
     - change (um²)
   * - synthesized, macros included
     - 1,232,512
     - 1,223,307
     - −9,205
   * - placed, macros included
     - 1,341,712
     - 1,332,274
     - −9,438

The 368 read data muxes that the clock gates replace account for most of it.
The routed rc3 reads 654,363 um² of cells and 56.09% utilization (own outline
check), against 661,302 um² and 56.38% for release 1.2 (signoff-9).

Path classes
------------

``make class-paths`` on b0 and rc3, placed and routed; the table is in the
physical plan (section Timing plan of the 132 MHz grade). Its first column
comes from release 1.2's routed layout with sign-off's slow parasitics and the
functional constraints at 7.575 ns. The worst endpoints:

.. list-table::
   :header-rows: 1

   * - class
     - signoff-9 at 7.575 ns
     - rc3 routed
   * - SRAM reads
     - u_smp_buffer.u_sb1.rdata[28], +0.016
     - u_smp_buffer.u_sb3.rdata[12], +0.419
   * - add-compare-select
     - u_vit_acs.result[22], −0.327
     - u_vit_acs.result[44], +0.418
   * - jump's multiply
     - u_tl_loader.jump_state[27], −0.140
     - u_tl_loader.jump_state[7], +0.435
   * - peak sorter
     - u_peak_sort.list[1][5], −0.057
     - u_peak_sort.list[0][34], +0.669

On signoff-9 at 7.575 ns the loop's worst path ran from the memory select
copy through the old-metric mux (0.93 ns), the compare (2.4 ns) and then a
12-bit carry chain of 14 cells (2.9 ns) into the result register: the adder
that synthesis had shared between the two candidate sums.

Function
--------

On the grade's RTL: the design's bench passed its twelve runs at 7.575 ns
(17 items), and the mutants check caught 27 of 30 and 19 of 20 (survivors 21,
23, 27 and control 100, the changes analysed in the verification plan; the
draw follows the RTL, and release 1.2's survivor 18, the read data register of
sram_sp loading in every cycle, has no counterpart in this draw). Search takes 1,026 cycles a group and the load
2,407 cycles, as in release 1.2. ``make equivalence`` and ``make
equivalence-release`` passed on t2 and on rc1, and ``make meco-equivalence`` on
rc1, where the metal-only change patched the four cones of revision 2 with 10
spares and no cell added, removed, moved or resized.
