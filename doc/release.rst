regen-sync release 1.5
======================

Release 1.5 adds a fourth level, ``regen_sync_m8``: a lower-cost derivative
for production with the function of the metal-fixed revision (register map
revision 2), the 132 MHz grade, the same ports, pin sides, modes and timing
targets, on eight SRAM macros instead of eleven. The sample buffer moves to two
RM_IHPSG13_1P_1024x32 banks and the survivor decisions to one, and the die
falls to 1,790.40 x 1,278.90 um (2,289,743 um²) against the goal of at most
2,330,000 um² and release 1.4's 2,413,042 um². The three released levels are
built from the same sources and scripts as in release 1.4, so their layouts
and figures are release 1.4's.

The release stands on commit 4604aa1. A whole ``make signoff
SIGNOFF_ARGS=--record`` run on a clean checkout of it (signoff-15, 102
minutes) rebuilt the four levels::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_m8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS

All four levels are signed off, and ``tb/pending`` is empty. The release runs
(``--release``) on the same build, where only the design's own bench counts for
mutants, gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_m8: 30 passed; not applicable: frozen, rebuilt, levels, faults

with 27 of 30 mutants and 19 of 20 in control logic caught at the released
levels and 27 of 30 and 18 of 20 at the derivative (verification plan, Derivative
regen_sync_m8). On the same build ``make views`` built and read back every view
of the four levels (views-11), ``make model-check`` passed with 1,760 figures
within 5.4 ps of flat timing (model-check-9), and ``make meco-equivalence``,
``make equivalence-release``, ``make m8-equivalence``, ``make sdc-reread`` and
``make eco-record`` (eco-record-9, the same figures as eco-record-8) passed.
Sign-off's DRC with the kit's extra rules found no marker on the derivative
(drc-full-9-m8). Its runs on the released levels were stopped for memory;
their GDS files are signoff-14's apart from the record dates (drc-full-8 found
no marker on them).

The derivative beside release 1.4's base, from signoff-15:

.. list-table::
   :header-rows: 1

   * - figure
     - regen_sync (release 1.4)
     - regen_sync_m8
   * - macros
     - 11, 706,402 um²
     - 8, 648,630 um²
   * - die
     - 2,413,042 um²
     - 2,289,743 um² (goal 2,330,000)
   * - routed cells, utilization
     - 606,325 um², 56.03%
     - 599,369 um², 56.18%
   * - setup slack, hold slack
     - +0.313 ns, +0.074 ns at 40 ps
     - +0.196 ns, +0.082 ns at 60 ps
   * - worst transition
     - 0.401 ns (limit 1.2)
     - 0.817 ns (limit 0.9)
   * - workload power
     - 10.65 mW
     - 11.33 mW
   * - clk_core skew, insertion
     - 142 ps, 1.469 ns
     - 113 ps, 1.418 ns
   * - static IR drop
     - 0.072%
     - 0.071%

The sign-off record is ``runs/signoff_150.rst``.

Changes in 1.5
--------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The derivative's RTL is one patch on revision 2's copy of the sources:
       ``sram_sp`` gets a 1024x32 branch, the sample buffer two banks on chip
       bit 0, and the traceback one survivor memory at ``{step, word}``.
     - The released levels' sources stay as they are (design review D1). A
       read stream still moves to the other bank every cycle, so a waiting
       word is written one cycle later, and the decoder's next step waits
       while the traceback is busy, so a survivor write never meets a read.
   * - Three assertions in the patch: a waiting word is written in the next
       cycle, no word is dropped, and no survivor write shares a cycle with a
       traceback read.
     - They hold the two claims above in every bench run of the derivative
       (no arbitration logic is added, D4).
   * - The derivative has its own layout settings in ``flow/m8``: its
       memories, an outline of 333 rows, its macro places with the sample
       pins in the mouth of channel A, and its pin regions.
     - The west column is 1,050.5 um of macros and channels in a core of
       1,258.74 um (D3), and 333 rows keep the routed utilization inside the
       own check's window (D2).
   * - u_sb0, u_sb1 and u_sv0 take clk_core from a branch of two inverters
       off the clock root, 0.98 to 0.99 ns ahead of their capture flops.
     - A 1024x32 read takes 7.25 to 7.55 ns at the slow corner against
       7.325 ns of period less uncertainty (D5).
   * - The derivative's tree is built with a 100 ps skew bound and buf_8 and
       buf_16 leaves.
     - With the released settings every branch waited for the Viterbi
       branch in channel D (insertion about 1.6 ns on sign-off's parasitics).
   * - The own checks, the floorplan check, the views and the class paths
       take the derivative as a fourth level; CI runs its bench and mutants,
       its flow through placement with the floorplan and scan check, its
       proof and its early sign-off.
     - The derivative is signed off as its own level.

Release 1.4
-----------

Release 1.4 stands on commit 2cf2855 and is rebuilt by ``make signoff`` from a
checkout of it.

Release 1.4 is the cost-down of the 132 MHz grade: the same function, grade
and targets at the three levels in a die of 1,837.92 x 1,312.92 um (2,413,042
um²), against release 1.3's 1,869.60 x 1,335.60 um (2,497,038 um²) and the
goal of at most 2,450,000 um². The macros are fixed, so the die follows the
routed cells, which fell from 654,616 to 606,325 um². Search, demodulation and
the load keep their cycles, and every output sees the same values at the same
edges.

The release stands on commit 2cf2855. A whole ``make signoff
SIGNOFF_ARGS=--record`` run on a clean checkout of it (signoff-14, 70
minutes) rebuilt the three levels::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

The three levels are signed off, and ``tb/pending`` is empty. The release runs
(``--release``) on the same build, where only the design's own bench counts for
mutants, gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults

with 27 of 30 mutants and 19 of 20 in control logic caught at each, the
survivors being 21, 23, 26 and control 100 (verification plan, Mutants). On
the same build ``make views`` built and read back every view (views-10),
``make model-check`` passed with 1,320 figures within 4.0 ps of flat timing
(model-check-8), ``make eco-record`` renewed the ECO record (eco-record-8),
``make meco-equivalence``, ``make equivalence-release`` (against cfdb37c's
RTL) and ``make sdc-reread`` passed, and ``make meco-timing`` read 0.605 ns as
the worst transition on a touched net.
Sign-off's DRC with the kit's extra rules, 862 rules, found no marker on any of
the three layouts (drc-full-8, drc-full-8-eco and drc-full-8-meco).

The first whole run, signoff-13 (commit 3788155), passed sign-off at the three
levels but failed the own clock check at each, with 155 ps of skew at the
base against 150. Commit 2cf2855 adds the route stage's clock leaf step (clock
tree record, Release 1.4). The sign-off record is ``runs/signoff_144.rst``.

Changes in 1.4
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - The timing loader's jump runs square-and-multiply from the exponent's
       top bit, starting from LC_STATE: each step squares the state and
       multiplies it by x where the bit is one.
     - P(x) is irreducible, so 42 squarings give any state back and only
       x^e remains. The general 42 x 42 multiplier (about 40,000 um²) and the
       power register go; the cycles and the bus stay.
   * - The sample FIFO holds four chip words instead of eight.
     - At a 48 MHz sample clock with valid in every cycle a word comes every
       second clk_smp cycle and its slot is free about 100 ns later, so at
       most three words are held. 137 flops fewer.
   * - The flow's die ceiling follows the limits' die goal, and the outline
       script gives the core one row over what 56% asks.
     - The outline check divides by the hull of rows and macros, one row
       short of the core; without the row the block read 56.32%.
   * - A spare flop never ends a scan chain.
     - On the smaller die a spare flop ended chain 7, the placement buffered
       its way to scan_out[7], and the spare was no longer free.
   * - The route stage weakens the clock tree's leaves of the earliest
       registers and of leaves that lead their siblings.
     - A branch round u_pm1 to channel D set clk_core's skew at 155 ps on the
       smaller die; 142 ps with the step.
   * - The IR sources are regenerated from the new outline's placed DEF.
     - The smaller die has one VSS strap fewer and moved two strap ends.
   * - The power record names the units that idle on the workload.
     - Its totals are not the power of the decode or load phase.

Release 1.3
-----------

Release 1.3 is a 132 MHz grade of the block, in the same outline: clk_core at
7.575 ns at the three levels, every other target of release 1.2 held. Search
and acquisition keep their cycle counts, so a pass and an acquisition take 9%
less time. The base and the ECO revision keep release 1.2's function, proved
by ``make equivalence-release`` against release 1.2's RTL.

The release stands on commit 38b9609. A whole ``make signoff
SIGNOFF_ARGS=--record`` run on a clean checkout of it (signoff-12, 62 minutes)
rebuilt the three levels::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

The three levels are signed off at 132 MHz, and ``tb/pending`` is empty. The
release runs (``--release``) on the same build, where only the design's own
bench counts for mutants, gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults

with 27 of 30 mutants and 19 of 20 in control logic caught at each. On the
same build ``make views`` built and read back every view (views-9), ``make
model-check`` passed with 1,320 figures within 10.0 ps of flat timing
(model-check-7), ``make eco-record`` renewed the ECO record (eco-record-7),
``make meco-equivalence``, ``make equivalence-release`` and ``make
sdc-reread`` passed, and sign-off's DRC with the kit's extra rules, 862 rules,
found no marker on any of the three layouts (drc-full-7, drc-full-7-eco and
drc-full-7-meco).

Two earlier whole runs did not make the release. signoff-10 (commit b5b4552)
passed the base's sign-off but failed the own spare check (four lane cells
305 um from every island), and commit 868143e added a 24th island.
signoff-11 (commit 868143e) passed the base and the ECO revision, but
``regen_sync_meco`` failed sign-off's transition limit on one net that the
metal-only change tapped from two islands (1.152 ns against 0.9 ns), and
model-check-6 read the clk_smp ports up to 23.1 ps from flat timing. Commit
38b9609 answers both: the metal-only patch hangs long taps on a weak driver
behind a spare buffer (metal-only change record, Release 1.3), and a root
buffer stands at the clk_smp pin (hand-off views record). The sign-off
record is ``runs/signoff_132.rst``.

Changes in 1.3
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - clk_core at 7.575 ns in the limits; the core period defined once in the
       functional constraints, every one-period bound (six functional, four
       shift) using it, the bench run at the grade's period in both design
       files, and the own checks taking the period from the design file.
     - The grade, and bounds that follow it.
   * - SRAM read data held by a clock gate on the capture flops instead of an
       enable mux on A_DOUT.
     - The 512x32 read leaves about 0.6 ns at 7.575 ns; the mux took 0.3 ns
       of it. 368 muxes fewer, and the flops load only after a read.
   * - The add-compare-select chooses its two candidate sums by and-or.
     - Written as a select, synthesis shared one adder behind the decision,
       the loop's worst path on release 1.2's layout at 7.575 ns (−0.33 ns).
   * - Clock gates placed at the middle of their registers; the tree builder's
       estimates on the kit's extraction rules; tree cells up to 800 um apart;
       the non-default rule on every tree level but the register nets.
     - clk_core's skew and insertion under 150 ps and 1.5 ns on sign-off's
       parasitics (clock tree record, Release 1.3).
   * - A 24th spare island by the north edge, placed after the clock tree.
     - Four lane cells lay 305 um from every island; placed before the tree,
       the island changed the tree by a level.
   * - The metal-only patch names SRAM read data bits by macro and pin, and
       takes gates from a second island where one island lacks them.
     - The clock-gated capture flops take A_DOUT's anonymous nets directly.
   * - The metal-only patch builds an AND2 or OR2 from an island's MUX2 and
       tie, and hangs taps that would add over 200 um of wire to a driver of
       drive 1 on a spare buffer from the island nearest that driver.
     - signoff-11's metal-fixed level read 1.152 ns of transition on a NOR2 of
       drive 1 tapped from two islands; with the buffer it reads 0.609 ns.
   * - A clock port whose one load stands over 100 um from its pin gets a root
       buffer at the pin (clk_smp).
     - The tree builder put clk_smp's first inverter 544 um from its pin, and
       the timing models read those ports up to 23.1 ps from flat timing;
       with the root, within 2.6 ps.

Release 1.2
-----------

Release 1.2 makes the block ready for metal-only changes and proves it with
one. The base carries a revision field built from tie pairs and 23 islands of
spare cells. A third level, ``regen_sync_meco``, is the production revision
with revision 2 of the register map (STATUS[6] START_IGNORED, CAP revision 2),
built on the production revision's routed database by spare cells and wires
alone. ``regen_sync`` goes to the engineering shuttle, ``regen_sync_eco`` to
production, and ``regen_sync_meco`` to production once revision 2 is wanted.
The base keeps release 1.1's function (``make equivalence-release``), and the
revision field is its one RTL change.

The release stands on commit fece9a9. A whole ``make signoff
SIGNOFF_ARGS=--record`` run on a clean checkout of it (signoff-9, 64 minutes)
rebuilt the three levels and gave SIGNOFF PASS at each, with every own check
passing at each::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    own-checks: PASS

The release runs (``--release``) on the same build, where only the design's
own bench counts for mutants, gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS regen_sync_meco: 31 passed; not applicable: rebuilt, levels, faults

On the same build, sign-off's DRC with the kit's extra rules, 862 rules, found
no marker on any of the three layouts (drc-full-5, drc-full-5-eco and
drc-full-5-meco), ``make views`` built and read back every view of the three
revisions (views-7), ``make model-check`` found every timing model within
9.3 ps of flat timing (model-check-5), ``make eco-record`` renewed the ECO
record (eco-record-5), and ``make meco-equivalence`` and ``make
equivalence-release`` passed. The figures in the README come from signoff-9
and these runs.

An earlier rehearsal of the same run on commit ecd8fc0 (signoff-8) passed the
base and the ECO revision but failed the own clock check at 1.551 ns of
insertion against 1.5; commit fece9a9 sets the distance between the tree's
cells (clock tree record, Release 1.2), and the release was rebuilt from a
clean checkout of it. The four-state reset check at the metal-fixed level
was run again on signoff-9's build after the whole run, with the level's
design file, so that it read revision 2's copy; it passed.

Changes in 1.2
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - CAP[31:16] comes from a tie-high and tie-low pair a bit (``rev_bit``),
       kept by synthesis and the floorplan's tie repair, and placed side by
       side. The only RTL change of the base; CAP still reads revision 1.
     - A metal change can then flip the revision field bit by bit.
   * - 23 spare islands (334 cells, 3,310 um²) on a staggered lattice after
       the first global placement: small gates, a buffer, antenna diodes and
       ties in each, a scan flop with reset in the even ones, stitched into
       the clk_core chains.
     - No functional change after the base masks was possible without a
       re-spin. Every logic cell lies within 300 um of an island.
   * - Synthesis at the highest effort.
     - The islands needed about 3,500 um² that 56.5% did not leave; the
       highest effort gave back 3,131 um² against high (spare record).
   * - Clock tree cells may stand up to 600 um apart.
     - The new netlist's tree reached 1.551 ns of insertion against 1.5
       (signoff-8); 600 um gave 1.495 ns (clock tree record, tree-12-9).
   * - A third level, ``regen_sync_meco``: revision 2 of the register map
       (STATUS[6] START_IGNORED, CAP revision 2) built on the production
       revision's routed database by spare cells and wires alone
       (``make meco``), with revision 2's RTL and bench changes as patches in
       ``eco/`` on a copy.
     - The metal-only change proves the spares and the procedure for
       production.
   * - The design's own bench carries the runs and checks that stood beside
       it: twelve runs, the register map after power-up and after a core
       reset, the bus at 0 before its first load; the directed bench is
       gone.
     - At a release only the design's bench counts for mutants, and it caught
       23 of 30; now 26 of 30 (runs release-5 and fold1).
   * - Own checks at every level, the spare check (reach and mix), the scan
       record listing the spare flops, and the metal-only stage's own cell
       comparison.
     - The new level and the spares need them.

Release 1.1
-----------

Release 1.1 brings the workload power of both revisions under 19.4 mW, at least
10% under release 1.0.1's 21.56 mW, with the same function and every other
target of release 1.0.1. ``regen_sync`` goes to the engineering shuttle and
``regen_sync_eco`` to production. The RTL was opened for the power measures and
frozen again at commit 0fdf38c; later commits change the clock tree's cells,
the flow's area recovery, routed hold repair and input port buffers, and the
ECO script, not the RTL.

The release stands on commit 30439b2. A whole ``make signoff
SIGNOFF_ARGS=--record`` run on a clean checkout of it (signoff-7) rebuilt both
revisions and gave SIGNOFF PASS at both, with every own check passing::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own-checks: PASS
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off's DRC with the kit's extra rules found no marker on either layout
(drc-full-4 and drc-full-4-eco), ``make views`` built and read back every view
of both revisions (views-6), and ``make model-check`` found every timing model
within 8.5 ps of flat timing (model-check-4).

The release runs (``--release``) on the same build fail the mutants check at
both revisions and pass every other check: at a release only the locked
bench counts, and it catches 23 of the 30 mutants of release 1.1's draw
against a bar of 85% (verification plan, Mutants, Release 1.1). The figures in
the README come from signoff-7 and the runs on its build, and the power record
(``runs/power.rst``) compares it with release 1.0.1's signoff-5. An earlier
whole run on commit 1496e4b (signoff-6) passed both revisions too, but its
timing models missed flat timing by 27.8 ps at scan_in[1], which the input
port buffers of commit 30439b2 mend.

Changes in 1.1
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Clock gates on the register banks of msg_check (4), tl_loader (2 new,
       and two banks behind an existing gate), acq_ctrl (3), finger_ctrl (2),
       reg_file (2) and peak_sort (2), each enabled in every cycle in which
       its bank can load. 62 gates now stand in front of 3,745 of the 5,493
       registers.
     - Release 1.0.1's power table showed 2,764 registers clocked on every
       edge while they held, most of them in these six units. Workload power
       fell from 21.56 to 12.52 mW. The placed netlist is proved equal to
       release 1.0.1's RTL (``make equivalence-release``).
   * - The clock tree is built from inv_8, inv_16, buf_8 and buf_16, with
       buf_4 or buf_8 leaves by load.
     - With the builder's own cells the gated registers came last: 181 ps of
       skew against 150 (clock tree record, tree-1 to tree-9).
   * - Cells are sized down and needless buffers taken out after global route,
       keeping 0.4 ns of setup slack on its estimate.
     - The 56% rule asked for a die over the 2,500,000 um² ceiling, so the die
       is held at the ceiling and the cells must fit: utilization 56.37%
       against at most 56.5%.
   * - The die is held at the ceiling when the 56% rule asks for more.
     - As above; 1,870.08 x 1,335.60 um.
   * - scan_en gets a tree designed by region on the final placement: 798
       buffers in 7 levels.
     - Placement's tree had 1,036 buffers in 20 levels, with insertion from
       0.25 to 3.78 ns.
   * - The routed hold repair takes every endpoint under 60 ps of the layout
       session's extraction, in place of 35 ps.
     - Sign-off read the SRAM data inputs 28 ps under that extraction, which
       left +0.019 ns; it now reads +0.074 ns.
   * - The ECO's transition repair reads each net on the routed extraction as
       well as on its estimate, strengthens drivers on the gap measured on
       each net, and holds them through the hold repair.
     - Release 1.0.1's ECO left one net 5 ps under the 0.9 ns limit, which its
       own estimate had read under its aim; the ECO record states the margin.
   * - Each input port's buffer is moved to its pin before detailed
       placement.
     - Placement left scan_in[1]'s buffer 1,122 um from its pin, and the
       timing model read hold there 27.8 ps better than flat timing, over the
       20 ps allowed (model-check-3); now within 8.5 ps (model-check-4).
   * - The ECO record reads the base layout at the ECO's limits (base60) also
       when that run fails.
     - With the area recovery the base has pins over 0.9 ns, which is what
       the ECO repairs, and the record stopped at that run.
   * - A clock port with more than eight loads has them split behind branch
       buffers before its root buffer.
     - A trial left clk_reg driving ten leaf buffers.
   * - A directed bench beside the locked one checks every register against
       the register map after power-up and after a core reset, and the
       timing-load bus in every cycle before its first load.
     - The clock gates left two mutants that the locked bench does not
       catch (verification plan, Mutants).
   * - The open items stand in ``tb/pending``, which the lock now holds, in
       place of ``signoff/pending``.
     - The lock of release 1.1.

Release 1.0.1
-------------

Release 1.0.1 hands over both revisions again, from the same frozen RTL as
release 1.0. ``regen_sync`` goes to the engineering shuttle and
``regen_sync_eco`` to production. The changes are in the constraints, the ECO
script, the hand-off views and the checks around them, so both layouts were
rebuilt.

The release stands on commit 6734794. A whole ``make signoff`` run on a clean
checkout of it (signoff-5) rebuilt both revisions and passed both, with every
own check passing, and the release runs on the same build gave::

    SIGNOFF PASS regen_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 31 passed; not applicable: rebuilt, levels, faults

Sign-off's DRC with the kit's extra rules passed on both layouts
(drc-full-2 and drc-full-2-eco), and on the layouts of release 1.0 before
them. The README gives every target against its figure for both revisions,
and the run record "Whole sign-off of release 1.0.1 (signoff-5)" gives the
checks and the worst paths.

Changes in 1.0.1
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - scan_en is timed in the shift mode as a tester input, with the shift
       port budget against each of the three clocks, and the functional
       inputs are timed at the shift clocks as well. The flow bounds scan_en
       between domains like the other crossings.
     - Both sign-off modes held scan_en, so its tree to the 5,491 scan flops
       and 47 clock gates was never judged and the models had no arc on it.
   * - Each output's ``-min`` delay is given ahead of its ``-max``.
     - The clock tree stage's second reading of the constraints warned that
       the outputs' delays might flatter slacks. The kept constraints were
       the same as after one reading, so no path had been flattered.
   * - The ECO's transition repair holds every net that meets the aimed
       transition.
     - It had sized drivers down on nets at the fanout limit, two of them on
       the worst setup path, and cost 83 ps of setup. The ECO now keeps the
       base's setup slack.
   * - ``make views`` takes each corner's parasitics from sign-off's
       extraction of the same DEF, and ``make model-check`` compares every
       timing model with flat timing.
     - The views of release 1.0 carried the layout session's own extraction.
   * - ``make drc-full`` runs sign-off's DRC with the kit's extra rules, and
       the own checks gained the scan_en tree.
     - The extra rules had not run on the final outline.

Release 1.0
-----------

Release 1.0 stood on commit 0224e00. The whole run signoff-4 on a clean
checkout of it passed both revisions, and its release runs gave::

    SIGNOFF PASS regen_sync: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS regen_sync_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Changes since RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - Each SRAM is clocked one level ahead of its leaf buffer.
     - The tree builder balanced the macros with the flops, which left eight
       SRAMs clocked up to 45 ps after the flops that capture their read data.
   * - The outline is derived from the routed growth and the die is held at
       1.4:1. The die went from 1,888.32 x 1,357.02 um to 1,869.60 x 1,335.60 um.
     - A 15% growth allowance left the block at 54.65% utilization against
       56%, and the outline goal of 2,500,000 um² of die joined the limits at
       freeze.
   * - Hold is repaired to 40 ps at global route and again on the routed
       extraction where an endpoint reads under 35 ps, in place of a 0.1 ns
       margin at global route.
     - The measured gaps between the estimates and sign-off are concentrated
       on a few SRAM data inputs, and a flat margin spent hold buffers on
       every endpoint.
   * - A clock port that drives more than one load gets a root buffer at its
       pin after the tree is built.
     - A trial core left the clk_reg port driving ten branches, over the
       kit's fanout limit of eight.
   * - The bus pins on the east edge are placed in bit order.
     - They were placed in the text order of their names.
   * - The ECO revision is a script on the base revision's routed database.
     - The production revision's targets came after freeze.
   * - Own checks of the routed block were added for scan shift, four-state
       reset, utilization and aspect, free channel rows, hold buffers, clock
       skew and insertion, clock slew and TopMetal2.
     - The sign-off command does not measure these targets.
   * - The bench checks the search pass time to the clk_core edge against the
       model, changes the register port's address and data after their
       capture edge, and sends the CRC-failure case's sync channel at 88
       degrees from a weak pilot. The interface states the pass time and the
       capture edge.
     - Three mutants survived the earlier bench, which left the pass time
       and the held write data unchecked and checked the combiner only through
       the decoded message. The bench now catches 27 of 30 mutants.
   * - Hand-off views, integration notes and layout pictures were added.
     - Chip integration needs them.
