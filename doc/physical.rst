regen-sync physical plan
========================

The block is one flat level in IHP SG13G2, timed at the slow corner
(1.08 V, 125 C) with 5% on-chip variation, and for hold also at the fast
corner (1.32 V, −40 C). This document derives the main sizes and margins and
describes the floorplan, clocks and power grid. The scripts under ``flow/``
build exactly this plan, and ``scripts/check_floorplan.py`` holds the placed
design to it.

Timing budgets
--------------

From release 1.3 the core period is 7.575 ns (132 MHz; 8.333 ns in releases
1.0 to 1.2). With 250 ps of setup uncertainty and a 5% late derate on every
cell and net, a path has about 6.97 ns of nominal delay, 0.72 ns less than at
120 MHz. The constraints define the period once and every one-period bound uses
it (integration notes, sections Clocks and Resets).

Timing plan of the 132 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before any layout the path classes were timed at 7.575 ns in two ways:
release 1.2's routed layout (signoff-9) with sign-off's parasitics, as it
stands, and release 1.2's RTL taken through the flow at the new period (trial
b0), so that repair aims at the grade. The table gives each class's worst
setup slack at the slow corner (ns); "placed" is the placement's estimate with
ideal clocks, "routed" the layout session's extraction with the built tree
(``make class-paths``). Release 1.3's columns are trial rc3, the release's
flow and RTL rebuilt from the committed files; the signed-off figures are in the
release record.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-9 at 7.575 ns
     - b0 placed
     - b0 routed
     - rc3 placed
     - rc3 routed
   * - SRAM reads (macro to capture flop)
     - +0.016
     - −0.069
     - +0.121
     - +0.271
     - +0.419
   * - SRAM inputs (flop to macro pin)
     - +3.544
     - +3.484
     - +2.868
     - +3.143
     - +3.011
   * - add-compare-select loop
     - −0.327
     - +0.571
     - +0.682
     - +0.743
     - +0.418
   * - jump's GF(2) multiply
     - −0.140
     - +0.576
     - +0.709
     - +0.514
     - +0.435
   * - lane fan-out (lane accumulators)
     - +0.730
     - +0.902
     - +0.936
     - +0.913
     - +0.860
   * - energy squarer
     - +0.480
     - +0.964
     - +0.885
     - +0.808
     - +0.911
   * - peak sorter's compare
     - −0.057
     - +0.930
     - +0.952
     - +0.994
     - +0.669
   * - bus outputs (3.8 ns budget)
     - +1.725
     - +1.834
     - +1.658
     - +1.876
     - +1.640
   * - tl_ready input (3.8 ns budget)
     - +2.288
     - +2.257
     - +2.552
     - +2.065
     - +2.318
   * - status outputs (3.3 ns budget)
     - +2.206
     - +2.447
     - +2.542
     - +2.538
     - +2.368

Release 1.2's layout had been repaired against 8.333 ns, so four classes
missed there by up to 0.33 ns. Repair at the new period closed all but one of
them with sizing alone (b0). What each class needed:

- SRAM reads bind. A 512x32 macro gives read data 6.38 ns after its clock at
  the slow corner, 6.70 ns with the derate, which leaves about 0.6 ns of the
  7.325 ns for the wire, the capture flop's setup (0.32 ns for the scan flop)
  and the clock difference. In release 1.2 the capture flop held its data by
  an enable mux on A_DOUT (two cells, about 0.3 ns), and b0 missed by 69 ps at
  placement. From release 1.3 a clock gate holds the read data instead, so
  A_DOUT meets the flop's D pin with no cell between (section Clocks for the
  gate's part in the SRAM clock margin). The capture flops stay at the pins.
  This took the class to +0.27 ns placed and +0.42 ns routed, and gave back
  the 368 muxes' area.
- The SRAM inputs keep about 3 ns of setup. Their hold is repaired at the fast
  corner after the tree (+0.087 ns routed on rc3 at 40 ps of uncertainty); the
  macros' clocks arrive earlier than their capture flops by a planned amount
  (section Clocks), which only helps this hold.
- The add-compare-select loop's worst path on signoff-9 ran through a 12-bit
  carry chain after the compare: synthesis had shared one adder between the
  two candidate sums and placed it behind the select. Repair at the new period
  hid that by sizing (b0), but the cause stays in the RTL, so from release 1.3
  the two sums are formed beside the compare and chosen by and-or, and no adder
  follows the decision. The loop keeps its cycles and registers (no stage on
  the old metrics, which would cost about 3,050 um² of scan flops) and is
  proved equal to release 1.2's RTL.
- The jump's multiply, the lanes, the energy squarer and the peak sorter met
  the period by repair alone in b0 and rc3, with 0.43 ns or more routed. The
  multiply's depth of about fourteen XOR levels is the deepest logic left.
- The bus, tl_ready and status ports keep their budgets with more than 1.6 ns
  in hand.

The two RTL changes keep every cycle (search 1,026 cycles a group, load
latency 2,407 cycles, as before) and reduce the synthesized area by 9,205 um²
against release 1.2's RTL at the same period (trials b0 and t2), 9,438 um² at
placement.

The window taps and code chips fan out to every lane. They are registered at
the lane array's west end and again inside each lane, so the longest of these
wires spans half the array.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget
     - left inside the block
   * - smp_* in
     - clk_smp, 101.725 ns
     - 40 ns input delay
     - about 61 ns, to one flop
   * - reg_* in and out
     - clk_reg, 20.833 ns
     - 10.4 ns
     - about 10 ns, from and to a flop
   * - tl_* out
     - clk_core
     - 3.8 ns
     - about 4.2 ns from the flop's clock pin to the port
   * - tl_ready in
     - clk_core
     - 3.8 ns
     - about 4.2 ns into the transfer logic
   * - sts_* out
     - clk_core
     - 3.3 ns
     - about 4.7 ns

Port delays count from the mean clock arrival at the registers, so the tree's
insertion delay does not eat the budget.

In the shift mode every port, scan_en included, gets 10 ns of the 40 ns shift
period on the tester's side (see Scan enable).

Output delays read twice
~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree stage reads the constraints a second time once the tree is
built, so that the budgets count from the tree's mean arrival before timing
repair. In release 1.0 that second reading made the layout tool warn, for
every output group, that the outputs' ``-min`` delay lay over their ``-max`` and
might flatter slacks. It warned only on the second reading and only where an
output's ``-max`` was given ahead of its ``-min``. With ``-min`` first there is
no warning, so the outputs now give ``-min`` first.

To see whether any output path had been timed against a wrong delay, we wrote
out the constraints that the tool keeps after one reading and after the two
readings of the tree stage, on outline-1's clock tree database with release
1.0's constraints. Both files had 760 lines and were identical, so every
output kept exactly one ``-max`` and one ``-min`` delay against the same
reference register, as after a single reading. The repair after the tree and
the routed hold repair therefore worked against the intended budgets, and no
output path was flattered. ``make sdc-reread`` repeats the comparison on the
current layout and fails when the two differ. It failed as it should on a
trial copy of the constraints that gave scan_en's ``clk_core`` delay with
``-add_delay``, where the second reading kept the first reading's ideal-clock
``-min`` beside the new one.

The second reading still prints one expected warning. scan_en's ``clk_core``
delay is given without ``-add_delay``, so it removes the first reading's
delays for the other two clocks, which are given again right after it.

Acquisition latency
-------------------

The firmware's timeline allows 4,096 core cycles from the last sample that any
finger needs for the frame that ends the message to the accepted bus transfer.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - sample crossing and buffer write
     - 20
   * - last four finger bursts and combining
     - 300
   * - deinterleaver read, overlapped with the decoder
     - 0
   * - 32 trellis steps at 64 cycles, plus pipeline
     - 2,200
   * - traceback over 96 steps at two cycles
     - 200
   * - forward CRC of the last frames, fields and the distance to ``V``
     - 130
   * - jump, step and bus transfer
     - 50
   * - total
     - 2,900

Search pass
-----------

A pass covers 256 hypotheses in ``ceil(256/L)`` groups of 1,024 cycles. At
the chosen L = 12 that is 22 groups and 22,528 cycles (16,384 at the planned
16), plus under 100 for the start and the last group's drain, because the shadow window removes the group changes. The lanes
read one word of the sample buffer per cycle, and the shadow window keeps the
words of the current group that open the next group's window, so the windows
swap at the group boundary without a refill.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um²)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 6
     - 478,325
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 98,977
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.80 x 118.78
     - 1
     - 28,127
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2
     - 100,979
   * - total
     -
     - 11
     - 706,408

With about 560,000 um² of standard cells after scan, the clock tree and
repair, 56% utilization (cells and macros over the core) needs a core of
about 2.26 mm². At 1.4:1 that is about 1,780 x 1,270 um, with a 10 um margin
to the die edge. The first synthesis set the real outline.

The flow derives the outline from the synthesized netlist at the floorplan.
Every flop becomes its scan twin, and the tree, repair and hold buffers then add
what the routed block of signoff-3 measured.

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - synthesized cells, buffers aside (5,491 flops)
     - 508,252 um²
   * - after the scan swap (16.33 um² a flop)
     - 597,917 um²
   * - routed cell area of signoff-3
     - 655,811 um², a growth of 1.097
   * - cells expected after routing (597,917 x 1.097)
     - 655,915 um²
   * - macros
     - 706,402 um²
   * - core at 56%
     - 2,432,709 um²

The die is the outline that the chip sees, so the die holds 1.4:1. The
margins are the least multiples of the routing grid (0.48 um across, 0.42 um
up) over 10 um, which is 10.08 um on each side, and the core height is rounded
to the nearest row. That gives a die of 1,869.60 x 1,335.60 um (2,497,038 um²,
aspect 1.3998) around a core of 1,849.44 x 1,315.44 um, within the outline
goal of 2,500,000 um². The routed block of run outline-1 has 653,081 um² of
cells, which is 56.04% of the hull of its rows and macros. The own outline
check holds the routed figure to 56% within half a point and the die's aspect
to 1.4 within 0.5%. An earlier allowance of 15% in place of the measured growth
left the block at 54.65%.

Release 1.1's clock gates and their enables add cells, and at 56% the rule
asked for a die of 2,511,820 um², over the ceiling of 2,500,000 um². The
outline script then takes rows off the core, keeping 1.4:1, until the die
fits: 1,870.08 x 1,335.60 um (2,497,678 um²) around a core of 2,426,466 um².
With that core the routed cells may take at most about 664,500 um² before the
utilization passes 56.5%. The clock trees that met the skew and insertion
targets in the trials (section Clocks) had 1,400 to 5,300 um² more cells than
the builder's own, and even before them the cells stood at 56.46%, so the
flow gives area back after global route: cells off the critical paths are sized down and
buffers that no limit needs come out, down to 0.4 ns of setup slack on the
global route's estimate. That took 4,128 um² off in run tree-9 and 2,921 um²
on the release layout, where sign-off read 0.547 ns of setup slack (signoff-7,
56.37% utilization), which is the margin kept for the ECO revision and later
changes (the ECO's hold buffers moved setup by
nothing measurable in release 1.0.1). The clock tree record lists the trials
of this step and of the other area measures that were tried.

Release 1.2 adds 334 spare cells in 23 islands (3,310 um²) and the revision
field's 32 tie cells (232 um²), about 3,540 um² in all, against the roughly
3,000 um² that release 1.1 left under 56.5% on its die. Synthesis now runs at
its highest effort. In trials with the islands, high effort gave back
3,582 um² of routed cells against medium, and the highest effort 3,131 um²
against high, which took the routed cells to 661,683 um² (56.40%) with
0.581 ns of setup slack on the routed extraction (runs trial-high and
trial-max in the spare record). The smaller synthesized netlist also moves the
outline script's die by one site, to 1,869.60 x 1,335.60 um. Four other
measures were tried, and none brought the utilization under 56.5%: area
recovery down to 0.25 ns of setup slack, recovery that rebuilds logic,
placement without timing-driven mode, and ties shared by place. The cell area moves by about 3,000 um² with the
clock tree builder's choices, so a small change elsewhere in the flow can
move the utilization by a tenth of a point. The release run signoff-9 read
661,302 um² of cells (56.38%), with the clock tree cells up to 600 um apart
(section Clocks).

Release 1.3 spends no area on speed. Its two RTL changes took 9,205 um² off
the synthesized netlist and 9,438 um² off the placed one against release 1.2's
RTL at the same period (trials b0 and t2 of the grade's record), most of it the
368 read data muxes that the clock gates replace, against the roughly
2,900 um² of room that release 1.2 left under 56.5%. The outline script, which
sizes the core from the synthesized area, gave the same die of 1,869.60 x
1,335.60 um (its floorplan log of rc3 reads 653,192 um² after scan and growth
and 55.9% planned); rc3 reads 654,363 um² of routed cells and 56.09%
utilization, inside 56% within half a point. The clock tree's non-default rule and the moved clock gates cost no
cells.

Release 1.4 area budget
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps the function, the grade and every target in a die of at
most 2,450,000 um², about 2% under release 1.3's 2,497,038 um². The macros
are fixed at 706,408 um², so the die moves only with the routed cells. The
largest die under the goal has 344 rows (1,848.48 x 1,320.48 um), and 56%
within half a point of its hull (1,828.32 x 1,296.54 um) holds the routed
cells between about 609,000 and 633,000 um², against 654,616 um² in
signoff-12. The budget was taken from signoff-12's routed netlist by
``scripts/area_classes.py``:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um², signoff-12
     - share
   * - scan flops
     - 5,493
     - 348,909
     - 53.3%
   * - other logic
     - 23,619
     - 232,918
     - 35.6%
   * - timing repair buffers
     - 2,872
     - 19,109
     - 2.9%
   * - clock tree and clock gates
     - 1,084
     - 20,325
     - 3.1%
   * - ties (not the spares' or the revision field's)
     - 1,938
     - 14,065
     - 2.1%
   * - scan-enable tree
     - 802
     - 7,945
     - 1.2%
   * - spares and the revision field's ties
     - 380
     - 3,650
     - 0.6%
   * - hold buffers
     - 321
     - 3,128
     - 0.5%
   * - slew and fanout repair buffers
     - 388
     - 2,981
     - 0.5%
   * - port buffers and antenna diodes
     - 218
     - 1,584
     - 0.2%

By unit, synthesis of release 1.3's RTL (``make unit-counts``, before the scan
swap) put 174,716 um² in srch_window with its twelve lanes, 65,246 um² in
tl_loader, 39,626 um² in vit_acs, 36,463 um² in msg_check, 31,910 um² in
acq_ctrl, 28,182 um² in srch_energy, 24,670 um² in cdc_fifo and 23,983 um² in
peak_sort, of 526,182 um² in all. Release 1.2 had found that recovery in the
flow moves little (section Area and outline), so the cut rests on structure.
Two of the units held far more than their function needs:

- tl_loader spent about 40,000 um² on a general 42 x 42 multiplier (three
  Karatsuba half products and a fold of 41 rows) and a power register. The
  jump now runs from the exponent's top bit and starts from LC_STATE, so
  every multiply is by ``x`` (specification, section Timing loader). The
  cycles and the bus are unchanged.
- cdc_fifo held eight chip words. At a 48 MHz sample clock with valid in every
  cycle a word comes every second clk_smp cycle, the core reads whenever a word
  is there, and a slot is free about 100 ns after its write, so at most three
  words are ever held (integration notes, section Sample input). Four words
  with 3-bit Gray pointers take two flops off each synchronizer too.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate (um²)
     - synthesis (um²)
     - routed (um², signoff-14)
   * - loader jump from the top bit, no multiplier or power register
     - 38,000 to 40,000
     - −33,857 (42 flops)
     - together −48,290
   * - sample FIFO of four words
     - 8,500
     - −10,599 (137 flops)
     -
   * - the core one row over 56% (section above)
     - none
     - none
     - die +6,900 um²

At placement the two RTL changes together took 46,128 um² off the placed cells
(636,196 um² in signoff-12's ``3_place``, 590,068 um² in signoff-14's, both by
``scripts/area_classes.py``).

Synthesis of the new RTL put 482,245 um² in all (tl_loader 31,389 um²,
cdc_fifo 14,071 um²). The routed cells of the release's run signoff-14 fell
by 48,290 um² to 606,325 um², more than synthesis alone, because the scan
swap, the trees and repair scale with the flops and the logic: 179 scan flops
(11,344 um²), 1,776 um² of timing repair buffers, 1,237 um² of slew and fanout
buffers, 753 um² of clock tree and 357 um² of the scan-enable tree came off
with them (sign-off record of release 1.4, by class).

Other measures were read or tried and not taken, since the two above met the
goal with room:

- Ties at the memories' constant inputs (1,388 pins, about 10,100 um²). Eight
  neighbouring pins of one memory can share a tie, which would leave 202 ties.
  A trial that merged them after the macros were placed (trial a) found the
  placement's repair splitting them again, one tie per pin of a block (1,186
  ties added back). They hold only under dont_touch, which release 1.2 saw
  leave tie nets unrouted, so this needs a routed trial of its own.
- Smaller re-codings found by reading the RTL, each about 1,000 to 1,600 um²:
  the word tags of srch_window (five to seven bits of four stages), msg_end_frame
  formed from the flush frame, group_addr and one of the two read addresses in
  srch_window, and the loader's exponent taken from chip_offset.
- Removing the shadow window would cost six cycles a group, over the locked
  1,030, and narrower coherent sums would not hold 512 chips of full-scale
  samples.

The outline script derives the die from the synthesized netlist as before
(section Area and outline), now with the core one row over what 56% asks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-12)
     - release 1.4 (signoff-14)
   * - synthesized cells, buffers aside
     - 505,737 um² (5,493 flops)
     - 464,085 um² (5,314 flops)
   * - after scan and growth (1.097)
     - 653,192 um²
     - 604,294 um²
   * - rows
     - 348
     - 342
   * - core
     - 1,849.44 x 1,315.44 um
     - 1,817.76 x 1,292.76 um
   * - die
     - 1,869.60 x 1,335.60 um, 2,497,038 um²
     - 1,837.92 x 1,312.92 um, 2,413,042 um²
   * - routed cells, utilization of the hull
     - 654,616 um², 56.11%
     - 606,325 um², 56.03%

Without the extra row the script gave 341 rows and 56.32% (trial b), 0.18 of
a point under the check's limit.

The changes that removed or re-coded state cannot be proved against release
1.3's RTL, so each link of the chain has its own evidence, and ``make
equivalence-release`` proves the placed netlist against the RTL of the last
link:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - evidence
   * - 38b9609
     - release 1.3
     - signoff-12 and its release runs
   * - c065655
     - sample FIFO of four words
     - the sample path bench at the air rate and at 48 MHz with valid in every
       cycle, with an assertion that the FIFO never refuses a word (seen to
       fire with a 25 MHz core); the design's bench
   * - cfdb37c
     - the loader's jump from the top bit
     - ``field_check.py`` (P(x) irreducible by Rabin's test; both jumps equal
       on 500 random cases); the loader's unit bench, which checks the bus in
       every cycle against its reference; the design's bench
   * - b413b86
     - the register port's request level falls at the answer; a sample reset
       during a dwell sets SMP_ABORT at the dwell's end
     - the register path bench (1,410 core resets against an answered write)
       and the sequencer bench, extra benches of every level's sign-off, each
       seen to fail on cfdb37c's RTL; the design's bench
   * - later commits
     - no RTL change
     - ``make equivalence-release`` against b413b86's RTL

Spare cells and the revision field
----------------------------------

A metal-only change needs cells already in place. The islands stand on a
staggered lattice over the standard-cell area: five rows 292.8 um apart,
alternately of five and four islands 404.1 um apart, the rows of four shifted
east by 166.4 um. Points that fall on a macro move to the nearest free row, so
the west column's channels and channel D get islands of their own. The lattice
was fitted to the placed logic, and on release 1.2's layout (signoff-9) every
logic cell lay within 286.7 um (Manhattan) of an island, against a reach of
300 um.

Release 1.3's placement left four lane cells by the north edge 305 um from
every island (signoff-10's own spare check), where the top row stands 163 um
below the core's edge. A 24th island, spare_23 (odd-numbered, so without a
flop), stands there, between the top row's second and third islands. It is
placed after the clock tree, on free sites, and detailed placement moves the
logic round it: placed with the others after the first global placement, it
changed the placement enough that the tree builder built a level more (trial
rc4, 1.607 ns of insertion against 1.471). With it every logic cell of trial
rc5 lies within 282.0 um of an island.

.. list-table::
   :header-rows: 1

   * - islands
     - cells in each
   * - all 24
     - NAND2, NOR2, two inverters, AOI21, OAI21, buf_2, two antenna diodes,
       one tie-high and two tie-low cells
   * - 12 even-numbered
     - also AND2, MUX2 and a scan flop with reset (sg13g2_sdfrbpq_1)
   * - 12 odd-numbered
     - also OR2 and XOR2

The mix covers the usual changes of such a block (a status flag, a counter
fix, a changed condition, a register bit). buf_2 drives a 300 um net (about
65 fF) with a transition near 0.22 ns at the slow corner. The diodes let a
metal-only change mend an antenna without new cells. The islands are placed
after the first global placement, fixed on legal sites, with every gate input
on one of the island's ties (at most eight pins a tie), outputs and diodes
open, and dont_touch on all but the flops, which the clock tree builder must
be free to read. A spare flop is an ordinary clk_core sink of the tree, takes
scan_en on SCE, and is stitched into the clk_core chain of its place, with D
on a tie-low and RESET_B on the tie-high. A change then rewires D and RESET_B
alone, and the tree and the chains stay as they are.

CAP[31:16] is the revision field. Each bit comes from a tie-high and a tie-low
cell that stand side by side (``rev_bit``), the bit's net on one of them, so a
metal change moves the net to the other output in place. Synthesis and the
floorplan's tie repair keep both cells under dont_touch. The base and the
production revision read revision 1.


Floorplan
---------

The macros have all their pins on one long edge, in Metal2, and block Metal1
to Metal4, so only Metal5 crosses them. They stand at the core's edges with
their pins toward the logic, and facing pairs share one channel.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - u_sb0, u_sb1
     - west edge, top pair, channel A between them
     - R0 above, MX below
   * - u_sb2, u_sb3
     - west edge, middle pair, channel B
     - R0, MX
   * - u_se0, u_se1
     - west edge, bottom pair, channel C
     - R0, MX
   * - u_di
     - north edge, east of the west column
     - R0
   * - u_pm0, u_pm1
     - north edge, east half, channel D (80 um) between them
     - R0, MX
   * - u_sv0, u_sv1
     - south edge, east half, side by side
     - MX

Channels between facing pins are 70 um (channel D 80 um), back-to-back macros
stand 15 um apart, and every other gap is at least 40 um or blocked. The west
column is then 2 x (2 x 191.34 + 70) + (2 x 118.78 + 70) + 2 x 15 = 1,243 um
tall, inside the core (1,315.44 um up to release 1.3, 1,292.76 um from 1.4). The lanes sit as a compact array east of
channels A and B, with the window register at its west end. The Viterbi
datapath sits in channel D, the traceback above u_sv0 and u_sv1, the register
file at the south pin field, and the loader in a 100 um strip kept free along
the east edge. Channels keep 15% of their rows free for later hold buffers.
The own channel check measures the free share of each channel's rows on the
routed block. In outline-1 it read 64.0% in channel A, 56.6% in B, 65.1% in C
and 72.9% in D.

Pins are on the west edge for samples, on the east edge for the timing-load
bus and status, and on the south edge for the register port, clocks, resets
and scan.

Release 1.4's die is 342 rows tall instead of 348, with a core of 1,817.76 x
1,292.76 um. The scripts place every macro by query from the core's edges, so
the plan stands as it was with these moves:

.. list-table::
   :header-rows: 1

   * - macros
     - release 1.3 (um)
     - release 1.4 (um)
   * - u_sb0, u_sb1, u_sb2, u_sb3 (west column, the two upper pairs)
     - y = 1,131.66, 870.32, 663.98, 402.64
     - 22.68 lower: 1,108.98, 847.64, 641.30, 379.96
   * - u_se0, u_se1 (west column, bottom pair)
     - y = 200.12, 11.34
     - unchanged
   * - u_di (north edge)
     - (466.72, 1,204.22)
     - (466.72, 1,181.54)
   * - u_pm0, u_pm1 (north edge, channel D)
     - x = 975.04, y = 1,258.64 and 1,114.28
     - x = 943.36, y = 1,235.96 and 1,091.60
   * - u_sv0, u_sv1 (south edge)
     - x = 1,342.88 and 886.24
     - x = 1,311.20 and 854.56

The west column's 1,243 um of macros, channels and gaps now stands in 1,292.76
um of core: the channels keep their 70 um (80 um for channel D) and the
back-to-back gaps their 15 um, and the one free gap, between u_se0 and u_sb3,
narrows from 83.7 to 61.1 um. The pins stay on their edges, the east edge's
buses grouped in the same order from bit 0 at the south end (integration notes,
section Pins). The spare lattice is fixed to the core's south-west corner and
was kept: on the smaller core its 24 islands still reach every logic cell
within 276.5 um (trial c), against 300. The TopMetal1 straps keep their 75.6 um
pitch from the core's west edge, so the smaller die loses the easternmost VSS
strap (x = 1,838.08 um), and the IR note's TopMetal2 crossings were regenerated from the placed DEF (217
for VDD, 218 for VSS, against 217 and 226).

Each input port's buffer stands at its pin. Placement puts such a buffer near
the port's loads, and on release 1.1's first layout scan_in[1]'s buffer stood
1,122 um from its pin. A timing model takes the wire of a port's net as pin
capacitance alone, so the model then read hold at that port 27.8 ps better
than flat timing, over the 20 ps that the models are held to (run
model-check-3). From release 1.1 the flow moves every input buffer that stands
more than 30 um from its pin to the pin, after placement's repair and before
detailed placement, and the long wire then lies behind the buffer, where
repair sizes its driver. 32 buffers moved, the port nets became 18 to 34 um
long, and the model check passed every figure within 8.5 ps (run
model-check-4).

Clocks
------

``clk_core`` enters from the south and is built with leaf clusters of at most
eight sinks, which the kit's fanout limit of eight needs. Skew among clk_core
registers stays under 150 ps at the slow corner and insertion under 1.5 ns.
The SRAM clock pins must not lag the flops that take their data. After the
tree is built, each SRAM therefore takes its clock one level ahead of its leaf
buffer, which puts it at least 0.1 ns ahead of its capture flops at the slow
corner. ``clk_smp`` and ``clk_reg`` have small trees of their own near the
west and south pins.

Each clock port must drive exactly one load. The tree builder normally gives
each port a root buffer of its own, but on a trial core of 1,847 x 1,319 um it
left the clk_reg port driving ten branches. After the tree is built, a port
with more than one load therefore gets a root buffer at its pin. So does a
port whose one load stands more than 100 um from its pin: in release 1.3's
first build (signoff-11) the tree builder put clk_smp's first inverter at its
sinks' centre, 544 um north of the pin, and the timing models, which take a
port's wire as pin capacitance alone, read the clk_smp ports up to 23.1 ps from
flat timing (model-check-6); with a root at the pin they are within 2.5 ps
(hand-off views record). Putting such
buffers in before the tree was tried first. The tree builder then copied the
clk_reg buffer four times and put an inverter ahead of the clk_core one, which
raised clk_core insertion to 1.54 to 1.62 ns, so the buffer is only added
after the tree. In outline-1 every port already drove its own root, and the
own clock check read 129 ps of skew, 1.371 ns of insertion and SRAM clocks
0.136 ns ahead of their capture flops. A port with more than eight loads first
has them split by position into groups of at most eight, each behind a branch
buffer, so that its root stays within the fanout limit.

From release 1.1, 62 clock gates stand in front of 3,745 of the 5,080 clk_core
flops, and a gated flop's clock passes one more cell and the gate's own branch.
The tree builder balances on placement estimates, which read those branches
faster than routing made them, most of all where a weak cell drove a long
wire. With the builder's own choice of cells the gated flops came last and the
own clock check read 181 ps of skew and 1.492 ns of insertion (run tree-1 in
the clock tree record). The tree is therefore built from inv_8, inv_16, buf_8
and buf_16 only, with buf_4 or buf_8 at the leaves by their load. The strong
inverters take a level at about half a buffer's delay, and no one- or
two-drive stage is left behind a gate. In run tree-9 the own clock check read
109 ps of skew and 1.302 ns of insertion, with the SRAM clocks at least
0.127 ns ahead of their capture flops. On the release layout (signoff-7),
whose placement the input port buffers changed a little, it read 123 ps and
1.422 ns, with the SRAM clocks at least 0.123 ns ahead. The clock tree record
lists the nine trials.

Release 1.2's netlist, synthesized at the highest effort and with the spare
islands placed, got a tree one level deeper with the same settings, and the
release rehearsal signoff-8 read 1.551 ns of insertion. The tree's cells may
now stand up to 600 um apart, which leaves the trunk fewer stages: on the
release layout (signoff-9) the own clock check reads 113 ps of skew and
1.495 ns of insertion, with the SRAM clocks at least 0.140 ns ahead. The
twelve spare flops are ordinary sinks of this tree, and they arrived inside the
registers' spread in the rehearsal. The clock tree record lists the ten
trials of this release.

Release 1.3 (the 132 MHz grade) keeps the structure and designs three parts of
it for the grade:

- From the south-edge pin, the root inverter and three more levels of inv_8 and
  inv_16 form the trunk, with tree cells up to 800 um apart. Every level of the
  tree but the nets at the registers has the non-default rule (double
  spacing). The leaves are buf_4 or buf_8 by load, at most eight registers
  each.
- 73 clock gates: the 62 of release 1.1 and one in front of each SRAM's read
  data flops. Each gate is placed at the middle of the registers that it gates
  before detailed placement; the placer had left gates up to 655 um away, and
  the branch behind a gate then began with a long net from its one-drive
  output. The builder's estimates follow the kit's extraction rules, so that
  it balances long ungated branches against the gated ones as routing makes
  them.
- SRAM clock advance: each macro takes its clock one tree level ahead of its
  leaf buffer (as before), and its capture flops now sit behind their read
  data gate, a further cell on their side. The own clock check reads each
  macro's clock ahead of its capture flops by the planned amount, at least
  0.15 ns at the slow corner (188 ps in signoff-11, 181 ps in signoff-12). The advance helps the read path and the macro
  inputs' hold, and costs the macro inputs' setup, which keep about 3 ns.

Sign-off's slow parasitics scale capacitance by 1.12 and take the kit's via
resistance, so they read the tree later and wider than the layout session's
extraction: the release candidate rc1 read 137 ps of skew and 1.350 ns of
insertion in the layout session and 155 ps and 1.484 ns on sign-off's
extraction, over the skew limit. The tree settings were then judged on
sign-off's extraction; the clock tree record lists the trials. The release
run signoff-11 read 139 ps of skew and 1.476 ns of insertion at the base
(138 ps and 1.475 ns at the ECO revision). The release's run signoff-12,
with the clk_smp root at its pin, reads 136 ps and 1.471 ns at the base and
141 ps and 1.477 ns at the metal-fixed revision, 9 and 23 ps inside the
limits at the worst level, with every SRAM's clock at least 181 ps ahead of
its capture flops.

Release 1.4's smaller die moved most macros (section Floorplan), and the tree
builder, with the same settings, built a different tree. Its first whole run (signoff-13) read 155 ps
of skew at the base and 156 ps at the ECO and metal-fixed revisions. The latest registers were
the five of u_vit_acs.u_q_high_gate's 24 that stand in channel D, north of
u_pm1, while the gate and the rest stand south of it. No signal layer crosses a
macro across its pins (Metal1 to Metal4 are blocked and Metal5 runs along
them), so the branch's net from the gate's side to channel D ran about 580 um
round u_pm1's east end, which the builder had not foreseen, and those registers
came 105 ps after the median. A stronger driver there made it worse (the gate's
one-drive output then drove a larger input), and a copy of each such gate for
the smaller side (trial e) made the builder build another tree with 208 ps of
skew. The route stage now weakens leaves instead: a leaf buffer whose registers
arrive more than 120 ps before the latest on the layout session's extraction,
or more than 25 ps before its siblings' median, takes the next weaker buffer
(buf_8 to buf_4, buf_4 to buf_2) before the routed hold repair. In trial g 31
leaves changed and the own clock check read 142 ps of skew and 1.469 ns of
insertion on sign-off's extraction, with every SRAM's clock at least 145 ps
ahead of its capture flops. The later registers of the detour stay the latest,
so the margin in hand is small: the release's run signoff-14 reads 142 ps
and 1.469 ns at the base and 144 ps and 1.471 ns at the ECO and metal-fixed
revisions, 6 ps of skew and 29 ps of insertion inside the limits at the worst
level.

The register handshake and sequencer mend after release 1.5 changed the
netlist a little, and the builder with the same settings drew leaf clusters up
to 200 um wide and a gated branch of u_vit_acs round u_pm1 again: 157 ps of
skew and 1.539 ns of insertion at the base (signoff-16's first build). A leaf
cluster of the released levels now spans at most 100 um, which keeps each leaf
net short and gave 149 ps and 1.416 ns on the same netlist. The latest two
leaves then shared a buf_8 net with the clock pins of u_pm0 and u_pm1, which
the step after the tree hangs one level up. After routing, the parent of a
leaf that clocks registers within 15 ps of the latest takes the next stronger
cell where its net carries a macro clock pin: one buffer, and 134 ps and
1.400 ns. Stronger leaves for the latest registers made both worse, because
each loads its parent and so delays its siblings, and a weaker leaf on a
light cluster moved its registers by only a few ps (clock tree record). The derivative takes the same bounds with its buf_8 and buf_16
leaves: 135 ps and 1.475 ns, where its 100 ps skew bound without the span
bound read 143 ps and 1.511 ns.

Scan enable
-----------

scan_en switches 5,493 scan flops and the test enables of 62 clock gates
between their functional and scan inputs. It is held low in functional use.
In the shift mode it is not held, because the tester switches it between the
shift and capture cycles. It is timed there as an input with the shift port
budget, a 10 ns input delay against each of the three clocks, each counted
from that clock's mean register arrival. Because scan_en is free in that mode,
the registers' functional inputs are also timed at the shift clocks, which
covers capture at the shift rate. A register also sees the delays given for
the other two clocks. Those paths are crossings, and the tester holds scan_en
still for a whole shift period, so they are bounded at 40 ns with no hold
check.

The layout flow times scan_en at the functional clocks with a 1 ns budget
against each domain's clock, which is far tighter. Repair therefore builds a
buffer tree for it and repairs hold at every scan enable against its own
clock. In the flow the crossing paths keep the one-period bound (7.575 ns) of the other
crossings. Without that bound, clk_smp and clk_reg, which have none of their
own, were timed on their nearest edges and repair after the tree missed
setup by 2.3 ns at the clk_reg scan enables.

From release 1.1 the flow builds scan_en's tree itself on the final global
placement, in place of placement's own buffering of it as one more
high-fanout net, which had strung 1,036 buffers in 20 levels. The enables are
split by recursive bisection across the longer side into groups of at most
eight, each group gets one buffer at its middle, and the same is done level
by level up to one buffer at the port. Leaves are buf_2 where the placement
estimate keeps their slew under 0.3 ns, larger where it does not. The tree is
held against repair until the routed hold repair (the scan enable record,
Release 1.1).

The own scan enable check (``own-scan-enable``) walks the tree from the port
on sign-off's parasitics in the shift mode. Insertion counts from the output
of the port's buffer.

.. list-table::
   :header-rows: 1

   * - figure, run signoff-7
     - regen_sync, slow
     - regen_sync, fast
     - regen_sync_eco, slow
     - regen_sync_eco, fast
   * - buffers, levels, widest net
     - 798, 7, 8
     - 798, 7, 8
     - 798, 7, 8
     - 798, 7, 8
   * - insertion (ns)
     - 1.297 to 2.048
     - 0.521 to 0.786
     - 1.297 to 2.048
     - 0.521 to 0.786
   * - worst transition (ns)
     - 0.509
     - 0.189
     - 0.509
     - 0.189
   * - setup slack (ns)
     - 26.209
     - 28.424
     - 26.209
     - 28.424
   * - hold slack (ns)
     - 1.538
     - 0.582
     - 1.518
     - 0.562

Release 1.0.1's tree (signoff-5) reached its enables from 0.253 to 3.779 ns at
the slow corner, with 0.192 ns of hold slack at the fast one.

Hold margin
-----------

The base revision is held to its own target, which is no negative hold slack
with 40 ps of uncertainty at the fast corner. Its estimates and sign-off's
extraction disagree, so the flow repairs with some margin. The gaps were
measured on three routed layouts of the current outline and on signoff-3.

.. list-table::
   :header-rows: 1

   * - run
     - margin at global route
     - global route estimate
     - routed extraction
     - sign-off
   * - signoff-3 (earlier outline)
     - 0.10
     - +0.100
     - not read
     - +0.042
   * - hold-0.10
     - 0.10
     - +0.100
     - +0.047
     - +0.026
   * - hold-0.07
     - 0.07
     - +0.073
     - +0.010
     - −0.017
   * - outline-1
     - 0.04, routed repair
     - +0.056
     - +0.041
     - +0.034

All slacks are in ns. Most endpoints gain hold after detailed routing, but a
few SRAM data inputs lose up to 60 ps against global route's estimate (the
path metric memories' A_DIN pins in hold-0.07). Sign-off then reads 7 to 27 ps
less than the layout session's extraction. The ECO script's own extraction
read 16 ps more than sign-off before the ECO and 23 ps more after it (base60
and eco60 in the ECO record). A margin of 0.1 ns at global route therefore
covered both gaps only with 13 to 42 ps to spare, and spent hold buffers on
every endpoint to do it.
The flow now repairs to 40 ps at global route, extracts the routed wires in the
route stage, and repairs any endpoint under 35 ps there before fill. In
outline-1 the routed extraction read +0.041 ns, so no routed repair was
needed. In run hold-0.07r (0.07 at global route, routed repair to 40 ps), the
routed repair took four endpoints from +0.010 ns with 72 buffers, and the
extraction read +0.083 ns afterwards.

In release 1.1 the routed extraction of run tree-9 read +0.047 ns with no
routed repair, and sign-off +0.019 ns, at the path metric memories' and the
sample buffer's A_DIN pins: 28 ps under the extraction. The routed repair
therefore now takes every endpoint under 60 ps. On the same layout it added
113 buffers, the extraction read +0.082 ns, and sign-off +0.076 ns. On the
release layout (signoff-7) the routed extraction read +0.036 ns before the
repair, which added 79 buffers, and sign-off read +0.074 ns.

Power grid
----------

Metal1 rails feed the rows. TopMetal1 straps carry the block's supply pins, and
Metal5 straps cross every SRAM's Metal4 supply pins (VDD!, VDDARRAY!, VSS!).
TopMetal2 belongs to the chip and holds no shape of the block. Static IR drop
is judged with the chip's TopMetal2 straps taken as one VDD/VSS pair every
150 um, which feed the TopMetal1 straps only where they cross, and must stay
within 0.25% per rail, the block's share of the 3%. The chip keeps the other
2.75% down to its TopMetal2 straps, because the two drops add.

Workload power
--------------

The power goal is 19.4 mW on the sign-off workload (the bench's
``+test=workload`` run, 3.33 ms at 120 MHz, typical corner). Release 1.0.1
drew 21.56 mW there (signoff-5), and almost all of it was clocking. A scan flop
(``sg13g2_sdfrbpq_1``) that sees every clk_core edge costs about 5.1 uW even
when its data stands still, and its share of the leaf tree adds about 2 uW.
The logic between the registers drew only 0.37 mW and the eleven SRAMs
0.036 mW. The full table is in the power record (``runs/power_101.rst``).

.. list-table:: Release 1.0.1 on the workload (signoff-5)
   :header-rows: 1

   * - group
     - mW
   * - registers (sequential)
     - 14.72
   * - clock network (tree buffers and gates)
     - 6.44
   * - logic (combinational)
     - 0.37
   * - SRAMs
     - 0.036
   * - internal / switching / leakage
     - 17.58 / 3.97 / 0.009

Of the 5,491 registers, 2,764 were clocked on every clk_core edge, and nearly
all of them held their value in more than 99% of the cycles. The 47 clock gates
of release 1.0.1 covered the correlator lanes, open in about 11% of the cycles,
and the decoder's datapaths, which the workload never opens. So the measures
follow the registers that are clocked every cycle but hold. Each one's saving
was estimated as the power that the table gives its registers and their clock
branches, less the gates that it adds.

.. list-table:: Measures and their savings
   :header-rows: 1

   * - measure
     - registers
     - estimate from the table (mW)
     - measured (mW)
   * - synthesis turns plain enables (no reset) into gates, 80 gates
     - 368
     - about 2.5 (368 x 7 uW)
     - 1.51 (power-1, same RTL); not kept
   * - RTL gates on the held banks of msg_check, acq_ctrl, peak_sort,
       finger_ctrl, reg_file and tl_loader, 15 gates
     - 1,431
     - about 9.6 (the six units' rows)
     - 9.23 (power-1 to power-3)

The gates that synthesis infers leave out registers with an asynchronous reset,
which are most of the control units' banks, so those got gates in the RTL.
Every gate's enable covers each cycle in which its bank can load, so every
register's next state is that of release 1.0.1, and the placed netlist is
proved equal to release 1.0.1's RTL (``make equivalence-release``). Gates in
front of registers with an asynchronous reset also open while the reset is
held. That changes nothing in silicon, but the bench holds the core reset low
from power-up, and a simulator resets such a register only on an edge.

The gates from synthesis were taken out again. The tree builder placed their
80 small branches at the leaf level, the registers behind them came last, and
clk_core's insertion rose to 1.735 ns and its skew to 185 ps. The RTL gates
alone meet the goal with room to spare, so the 1.5 mW was not worth a tree
that misses its targets.

Three candidates were judged from the table and not taken. The SRAM enables
are already asserted only for real accesses (the sample buffer reads in 3% of
the cycles and writes in 0.3%). Note that sign-off's figure for the SRAMs is
low, because its power analysis treats each enable as independent of the
others and so multiplies the duties of A_MEN and A_REN; at 36 pJ a read, the
sample buffer's reads alone come to about 0.5 mW. Cell sizing can recover
little power, because all logic draws 0.37 mW; the sizing that the flow does
after global route is there for the outline's area (section Area and outline).
The clock tree's leaf level is set by the fanout limit of eight, and the
branches behind a shut gate draw nothing, so the tree's cost now follows the
gates.

The clock tree of release 1.1 (section Clocks) is built from stronger cells
than the builder's own choice, which costs clock power. Trial power-3, with
the builder's own cells and the synthesis gates as well (142 gates), drew
10.82 mW; the flow as committed, with the RTL gates alone and the new tree
(signoff-7), draws 12.52 mW. Of that,
the clock network draws 4.48 mW and the registers 7.63 mW, against 6.44 and
14.72 mW in release 1.0.1, and 3,745 of the 5,493 registers (68.2%) sit behind
one of 62 gates. The release figures are in the power record and the release
note.

Derivative regen_sync_m8
------------------------

regen_sync_m8 is the production function (register map revision 2) on eight
macros: two RM_IHPSG13_1P_1024x32 banks for the sample buffer and one for the
survivor decisions, with the energy, deinterleaver and path metric memories as
released. It is laid out by its own flow settings (``flow/m8``), which include
the released settings and replace the memories, the outline, the macro places,
the pins and the clock steps; every other script is the released one. It is
built to the production revision's targets in one pass: 60 ps of hold
uncertainty at the fast corner and 0.9 ns transitions.

Outline
~~~~~~~

The macros take 648,630 um² (three 1024x32 at 140,183 um², two 256x32, one
256x16 and two 64x64), against 706,402 um² for the released eleven. The three
read-data wrappers that go with the removed macros take their capture flops,
gates and read muxes with them, and synthesis gives 469,965 um² of logic
against 474,189 um² for revision 2 on eleven macros. The outline script
estimates 596,966 um² of placed cells after scan, the tree and repair, and the
routed layout holds about 599,700 um².

At 56% over the rows' hull and 1.4:1 the core takes 333.5 rows. The core is
rounded to whole rows, and 334 rows read 55.5 to 55.6% on the routed cells of
the first builds, at the own check's floor of 55.5%, so the derivative's
settings aim at 56.25% and the core takes 333 rows: 1,770.24 x 1,258.74 um,
in a die of 1,790.40 x 1,278.90 um (2,289,743 um², 1.7% under the goal of
2,330,000 um²). The routed layout reads about 56.2%.

West column and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - u_sb0, u_sb1
     - west edge, hanging from the north edge, channel A between them
     - R0 above, MX below
   * - u_se0, u_se1
     - west edge, standing on the south edge, channel C
     - R0, MX
   * - u_di
     - north edge, 40 um east of the west column
     - R0
   * - u_pm0, u_pm1
     - north edge, east half, channel D (80 um), clear of the east strip
     - R0, MX
   * - u_sv0
     - south edge, east half, clear of the east strip, pins facing north
     - MX

The west column is 2 x 336.46 + 70 + 2 x 118.78 + 70 = 1,050.5 um of macros
and channels, so the core leaves 208.2 um between u_sb1 and u_se0. We put the
gap there and not at an edge. The sample pins take the mouth of channel A, as
they took channel B's in the released plan, so the samples enter between the
two banks that store them, and the sample input, the FIFO and the write queue
sit in channel A and in front of it. The window register and the lanes stand
east of the sample buffer, as before. The energy pair stays on the south edge
by the register port's pin field, and the rows of the gap take the energy and
peak logic that serves it. No back-to-back gap is left, so no narrow gap
needs a blockage. Channels A, C and D keep 15% of their rows free for later
hold buffers.

Read timing and the early clock branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner the 1024x32 macro's clock to A_DOUT runs 7.25 to 7.55 ns
over its Liberty table (about 6.4 ns for the 512x32 macro), about 7.7 ns with
the 5% derate, against 7.325 ns of period less setup uncertainty. A read can't
be captured one period after a clock that reaches the macro and its capture
flops together. A two-cycle read is not an option: the two-bank buffer writes
a bank in the cycle after a read of it, the macro relaunches A_DOUT at every
clock edge, and the traceback reads u_sv0 in every cycle.

So u_sb0, u_sb1 and u_sv0 take their clock early. Release 1.4's worst read
kept +0.313 ns with 0.145 ns of advance, the 1024x32 macro is 0.92 ns slower
with the derate, and the longer unshared clock path costs about 0.05 ns more
of on-chip variation, so the advance must be at least 0.85 ns, planned at 0.9
to 1.0 ns. The tree builder leaves the three clock pins alone. After the tree,
the flow runs a branch of two sg13g2_inv_16 from the clock root at the south
pin field to each destination, one to the middle of channel A (1,441 um) and
one to the top edge of u_sv0 (1,033 um), on the tree's non-default rule. Two
inverters keep the polarity of the root. The arrival at the macros follows the
number of inverters: with four on each branch the own clock check read 0.889
to 0.910 ns of advance on sign-off's parasitics (trial s3), and two give about
0.05 ns more. The figures of the release build are in its sign-off record.

The macros' inputs pay for the advance. Their address, data and enables come
from registers clocked about 1.3 ns after the root, and the macro now captures
them 0.9 to 1.0 ns after the root of the next edge, so they keep 3.97 to 4.13
ns of setup on the routed layout (class paths of the derivative's first
build), more than the 1.5 ns that the plan allowed. Read data keeps about
2.1 ns of hold at the fast corner.

Clock tree
~~~~~~~~~~

The released tree settings (80 ps skew bound, buf_4 and buf_8 leaves) gave the
derivative registers at 1.40 to 1.52 ns on the layout session's extraction,
every branch waiting for the Viterbi branch in channel D. A 100 ps bound with
buf_8 and buf_16 leaves gives 1.22 to 1.32 ns, and the own clock check read
112 ps of skew and 1.426 ns of insertion on sign-off's parasitics (trial s3).
The trials are in the clock tree record. The route stage's leaf step is the
released one.

Power grid
~~~~~~~~~~

The grid is the released one on the derivative's outline: 23 VDD and 24 VSS
TopMetal1 straps, 2.2 um wide at a pitch of 75.6 um, and Metal5 straps over
every SRAM's supply pins. The IR check's TopMetal2 sources are regenerated by
``scripts/power_sources.py`` from the derivative's placed DEF: 184 VDD and
192 VSS points, where a VDD/VSS pair every 150 um crosses the TopMetal1
straps. TopMetal2 holds no shape of the block.
