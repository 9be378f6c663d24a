Hand-off views
==============

We ran ``make views`` over both revisions (run views-3) with one job and four
threads, in 2 min 44 s, and its largest process took 0.67 GB. It read the
routed layouts of the whole sign-off run on a clean checkout of commit 0224e00
(signoff-4, whose layouts are the same as outline-1 and eco-3), copied with
that run's sign-off folders into a build folder of its own. Both layouts were
held as they stood (make's ``-o`` on each revision's ``6_final.def`` and
``6_final.gds``), so that the run could not rebuild them. The constraints were
those of commit 2af6bbc, in which the shift mode times scan_en as an input
against each of the three clocks.

Every view was written, and the read-back passed for both revisions and
modes with no warning and no error::

    views: slow parasitics from .../build/signoff/regen_sync/parasitics/slow_1p08V_125C.spef
    views: fast parasitics from .../build/signoff/regen_sync/parasitics/fast_1p32V_m40C.spef
    abstract: regen_sync 1869.60 x 1335.60 um, 238 signal pins as in the DEF, Metal1 Metal2 Metal3 Metal4 Metal5 blocked, TopMetal1 open over 51 supply shapes in 154 obstructions
    views: regen_sync func read back with 238 ports, 38245 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 38245 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 38377 cells and 3 clocks
    views: regen_sync_eco shift read back with 238 ports, 38377 cells and 3 clocks

The ECO revision printed the same parasitics lines from its own run's folder
(``build/signoff/regen_sync_eco``). The ECO netlist has 132 cells more than the
base, which is the number of cells that the ECO added.

Release 1.5, signoff-15's build
-------------------------------

``make views`` and ``make model-check`` ran on the build of the whole run
signoff-15 (commit 4604aa1, views and model check rules of commit a0abc48) as
views-11 and model-check-9, beside the release runs. The derivative's sessions
read its own layout settings, so its views carry the 1024x32 macro's LEF and
Liberty. Every view of the four levels was written and read back in a fresh
session without a warning::

    views: regen_sync func read back with 238 ports, 33294 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 33326 cells and 3 clocks
    views: regen_sync_meco func read back with 238 ports, 33326 cells and 3 clocks
    views: regen_sync_m8 func read back with 238 ports, 32980 cells and 3 clocks

The model check compared 1,760 figures and passed, every one within 5.4 ps::

    model_check: regen_sync_func_slow 104 figures, largest difference -3.8 ps (reg_outputs clk_reg max driven inputs)
    model_check: regen_sync_eco_func_slow 104 figures, largest difference -3.9 ps (scan_out[9] clk_reg max driven inputs)
    model_check: regen_sync_meco_func_slow 104 figures, largest difference -4.0 ps (scan_out[9] clk_reg max driven inputs)
    model_check: regen_sync_m8_func_slow 104 figures, largest difference -5.4 ps (scan_out[9] clk_reg max driven inputs)
    model_check: PASS 1760 figures within 20 ps

The released levels' figures are model-check-8's, since their layouts and
parasitics are signoff-14's. The derivative's ideal-input figures are within
1.3 ps.

Release 1.4, signoff-14's build
-------------------------------

``make views`` and ``make model-check`` ran on the build of the whole run
signoff-14 (commit 2cf2855) after it, as views-10 and model-check-8, beside
the release runs. Every view of the three levels was written and read back
in a fresh session without a warning::

    views: regen_sync func read back with 238 ports, 33294 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 33326 cells and 3 clocks
    views: regen_sync_meco func read back with 238 ports, 33326 cells and 3 clocks

The model check compared 1,320 figures and passed, every one within 4.0 ps::

    model_check: regen_sync_func_slow 104 figures, largest difference -3.8 ps (reg_outputs clk_reg max driven inputs)
    model_check: regen_sync_eco_func_slow 104 figures, largest difference -3.9 ps (scan_out[9] clk_reg max driven inputs)
    model_check: regen_sync_meco_func_slow 104 figures, largest difference -4.0 ps (scan_out[9] clk_reg max driven inputs)
    model_check: PASS 1320 figures within 20 ps

On the smaller die the clk_core tree's first inverter stands 426 um from the
pin, so the clock roots step gave clk_core a root buffer at its pin as well,
and the ports that release 1.3's models read up to 10.0 ps from flat timing
(scan_out[1] at clk_core with the driving cell) now read within 4 ps. The
clk_core model's minimum period at the slow corner is 6.629 ns (6.748 ns in
views-9).

Release 1.3, signoff-12's build
-------------------------------

Model-check-6 (below) had read the clk_smp ports 21 to 23 ps from flat timing
with the hand-off's driving cells, and within 1.6 ps with ideal inputs, at
every level and mode. Sign-off's slow extraction showed why: the clk_smp port
net carried 49.8 fF of wire to the tree's first inverter (an inv_16), which
the tree builder had placed at the sinks' centre, 544 um north of the pin.
The model takes that wire with the inverter's input as the pin's capacitance
alone (0.0978 pF at clk_smp, against 0.0489 pF at clk_core), so a driving cell
on it sees the whole wire as a lumped load, while in flat timing the wire's
resistance shields part of it.
It is the same effect as the scan input buffer of release 1.0.1 (below), on
a clock port. The clock roots step now puts a root buffer at a clock port's
pin when its one load stands over 100 um away (physical plan, Clocks); on
signoff-12 only clk_smp takes one.

A trial build of the base with that change (rc6, commit bdd9704; its layout
is the same DEF as signoff-12's base) passed sign-off (30 checks) and the own
checks, and its models of the base were within 9.7 ps of flat timing in both
modes and corners, with every clk_smp figure within 2.5 ps.

``make views`` and ``make model-check`` then ran on the build of the whole run
signoff-12 (commit 38b9609) after it, as views-9 and model-check-7, beside the
release runs. Every view of the three levels was written and read back in a
fresh session without a warning::

    views: regen_sync func read back with 238 ports, 37076 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 37094 cells and 3 clocks
    views: regen_sync_meco func read back with 238 ports, 37094 cells and 3 clocks

The model check compared 1,320 figures and passed::

    model_check: regen_sync_func_slow 104 figures, largest difference -9.7 ps (scan_out[1] clk_core max driven inputs)
    model_check: regen_sync_eco_func_slow 104 figures, largest difference -10.0 ps (scan_out[1] clk_core max driven inputs)
    model_check: regen_sync_meco_func_slow 104 figures, largest difference -9.9 ps (scan_out[1] clk_core max driven inputs)
    model_check: PASS 1320 figures within 20 ps

Every clk_smp figure is within 2.6 ps, and with ideal inputs every figure is
within 4.6 ps. The largest difference is again a clk_core scan output's with
the driving cell, as in release 1.2 (9.3 ps in model-check-5).

Release 1.3, signoff-11's build
-------------------------------

``make views`` and ``make model-check`` ran on the build of the whole run
signoff-11 (commit 868143e, the three levels) after it, as views-8 and
model-check-6. Every view of the three levels was written and read back in a
fresh session::

    views: regen_sync func read back with 238 ports, 37044 cells and 3 clocks

The metal-fixed level's views are of a layout that failed sign-off (release
record), and are not for hand-off. The model check compared 1,320 figures and
failed, 42 of them over the 20 ps that the models are held to::

    model_check: regen_sync_func_slow 104 figures, largest difference -22.7 ps (scan_out[8] clk_smp max driven inputs)
    model_check: regen_sync_eco_func_slow 104 figures, largest difference -23.0 ps (scan_out[8] clk_smp max driven inputs)
    model_check: regen_sync_meco_func_slow 104 figures, largest difference -23.0 ps (scan_out[8] clk_smp max driven inputs)
    model_check: FAIL 42 faults

Every figure over 20 ps is of a clk_smp port (smp_*, scan_in[8],
scan_out[8]) at the slow corner, with the hand-off's driving cells on the
inputs; with ideal inputs every figure is within 3.9 ps. The cause, the
clk_smp port wire, and its remedy are in the section above.

Release 1.2 build
-----------------

``make views`` and ``make model-check`` ran on the build of the whole run
signoff-9 (commit fece9a9, the three levels) after it, as views-7 and
model-check-5, beside the release runs. Every view of the three revisions was
written and read back in a fresh session without a warning::

    views: regen_sync func read back with 238 ports, 37785 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 37785 cells and 3 clocks

The three abstracts are the same file (cell regen_sync), and the three
pin lists are the same. The model check compared 1,320 figures, 440 a
revision, and passed::

    model_check: regen_sync_func_slow 104 figures, largest difference -9.1 ps (scan_out[0] clk_core max driven inputs)
    model_check: regen_sync_eco_func_slow 104 figures, largest difference -9.3 ps (scan_out[0] clk_core max driven inputs)
    model_check: regen_sync_meco_func_slow 104 figures, largest difference -9.3 ps (scan_out[0] clk_core max driven inputs)
    model_check: PASS 1320 figures within 20 ps

With ideal inputs every figure is within 3.8 ps, so the rest is the driving
cell's share, as in release 1.1 (largest 8.5 ps in model-check-4).

Release 1.1 build
-----------------

On the build of the whole run signoff-7 (clean checkout of commit 30439b2)
``make views`` ran again (run views-6, about 7 minutes beside the release
and extra-rule DRC runs) and then ``make model-check`` (run model-check-4,
about 9 minutes). Each revision's SPEF at each corner was copied from its own
signoff-7 run, and the read-back passed for both revisions and modes::

    views: regen_sync func read back with 238 ports, 38326 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 38326 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 38344 cells and 3 clocks
    views: regen_sync_eco shift read back with 238 ports, 38344 cells and 3 clocks

The model check passed::

    model_check: regen_sync_func_slow 104 figures, largest difference -8.5 ps (reg_outputs clk_reg max driven inputs)
    model_check: regen_sync_shift_slow 116 figures, largest difference -8.5 ps (reg_outputs clk_reg max driven inputs)
    model_check: regen_sync_eco_func_fast 104 figures, largest difference -5.6 ps (reg_outputs clk_reg max driven inputs)
    model_check: PASS 880 figures within 20 ps

The same check on the build of signoff-6 (commit 1496e4b, views-5,
model-check-3) failed on eight figures, at scan_in[1] with the driving cell::

    model_check: regen_sync func slow scan_in[1] input clk_core hold driven: model 0.6210 ns against flat 0.5931 ns
    model_check: FAIL 8 faults

Placement had put scan_in[1]'s input buffer 1,122 um from its pin, and the
model takes the port net's wire as pin capacitance alone, so it read hold
27.8 ps better than flat timing. Commit 30439b2 moves each input buffer to its
pin before detailed placement (physical plan, Floorplan); on signoff-7 the
scan inputs are within 6.9 ps, and the largest difference anywhere is 8.5 ps.

Release 1.0.1 build
-------------------

On the build of the whole run signoff-5 (clean checkout of commit 6734794,
then the views scripts of commit 0620bf5, which change no layout input) we
ran ``make views`` again (run views-4, 5 min 2 s, beside other runs) and
``make model-check`` (run model-check-2, 21 min 45 s). Each revision's SPEF
at each corner was copied from its own signoff-5 run, and the read-back passed
for both revisions and modes::

    views: slow parasitics from .../build/signoff/regen_sync/parasitics/slow_1p08V_125C.spef
    views: fast parasitics from .../build/signoff/regen_sync/parasitics/fast_1p32V_m40C.spef
    views: regen_sync func read back with 238 ports, 38628 cells and 3 clocks
    views: regen_sync shift read back with 238 ports, 38628 cells and 3 clocks
    views: regen_sync_eco func read back with 238 ports, 38689 cells and 3 clocks
    views: regen_sync_eco shift read back with 238 ports, 38689 cells and 3 clocks
    model_check: PASS 880 figures within 20 ps

The shift models carry setup and hold arcs from scan_en to each of the three
clocks, and the func models carry none, since scan_en is held there. The
clk_core minimum period of the func models is 6.863 ns at the slow corner in
both revisions.

.. list-table::
   :header-rows: 1

   * - revision, mode, corner (model-check-2)
     - figures
     - largest difference, ideal inputs (ps)
     - largest difference, driven inputs (ps)
   * - regen_sync func slow
     - 104
     - −1.3 (sts_* max)
     - +17.6 (scan_in[4] hold)
   * - regen_sync func fast
     - 104
     - −0.9 (scan_out[2] min)
     - +10.8 (scan_in[4] hold)
   * - regen_sync shift slow
     - 116
     - −1.4 (sts_* max)
     - +17.6 (scan_in[4] hold)
   * - regen_sync shift fast
     - 116
     - −0.9 (scan_out[2] min)
     - +10.8 (scan_in[4] hold)
   * - regen_sync_eco func slow
     - 104
     - −1.3 (scan_out[9] max)
     - +17.5 (scan_in[4] hold)
   * - regen_sync_eco func fast
     - 104
     - −0.8 (scan_out[2] min)
     - −11.7 (scan_in[4] setup)
   * - regen_sync_eco shift slow
     - 116
     - −1.4 (sts_* max)
     - +17.5 (scan_in[4] hold)
   * - regen_sync_eco shift fast
     - 116
     - −0.8 (scan_out[2] min)
     - −11.6 (scan_in[4] setup)

The scan_en figures in the shift mode differ by at most 3.1 ps. The largest
differences have the cause found in model-check-1 below: the scan_in[4] port
net is the block's longest, and the model lumps it into the pin's capacitance.
The sections below describe views-3 and model-check-1 on the layouts of
release 1.0.

Parasitics
----------

Each revision's SPEF at each corner is the sign-off's own extraction of the
same DEF at that corner. The view is a byte-for-byte copy of the sign-off's
file, so the hand-off timing and the sign-off timing read the same parasitics.

.. list-table::
   :header-rows: 1

   * - view (views-3)
     - sign-off file
     - extraction
   * - ``regen_sync_slow.spef``, ``regen_sync_eco_slow.spef``
     - ``slow_1p08V_125C.spef`` of each revision's run
     - the kit's rules on the routed database, capacitance scaled by 1.12 (``*C_UNIT 1.12 PF``)
   * - ``regen_sync_fast.spef``, ``regen_sync_eco_fast.spef``
     - ``fast_1p32V_m40C.spef`` of each revision's run
     - the same extraction, capacitance scaled by 0.88 (``*C_UNIT 0.88 PF``)

``views/signoff_parasitics.py`` gives the run's parasitics folder only where
that run's ``report.json`` lists the DEF's digest under the DEF's own path, and
both corner files are there. Otherwise the target stops with the reason, for
example ``signoff_parasitics: the run in build/signoff/regen_sync did not read
build/flow/results/ihp-sg13g2/regen_sync/eco/6_final.def as it stands``. The
session extracts its own parasitics only with ``VIEWS_EXTRACTION=own``, and
then both corners get one file, because the kit's rules hold one model. The
choice is part of the views' stamp, so a change of it rebuilds them.

views-2 had taken that fallback without saying so, because ``make ci`` ran
``signoff run --only`` into ``build/signoff/regen_sync``, which a run empties.
CI's function checks now write to ``build/signoff_ci/regen_sync`` and
``make early`` to ``build/signoff_early/regen_sync``. The function checks were
run once with the new folder in the build folder of views-3 (SIGNOFF PARTIAL,
as for any ``--only`` run), and ``build/signoff/regen_sync`` kept its report
and parasitics, which views-3 then read.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - view, views-3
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
     - 43,714,491
     - 43,782,323
   * - SDC, func and shift
     - 97,597 and 99,514
     - 97,597 and 99,514
   * - Liberty, func slow and fast
     - 600,903 and 623,322
     - 600,860 and 623,220
   * - Liberty, shift slow and fast
     - 606,686 and 629,234
     - 606,642 and 629,319

The two abstracts are identical byte for byte, and so are the two pin lists.
The two revisions' func constraints differ only in the hold uncertainty of
each clock (40 ps against 60 ps) and the maximum transition (1.2 ns against
0.9 ns). The shift models now carry setup and hold arcs from scan_en to each
of clk_core, clk_smp and clk_reg.

.. list-table::
   :header-rows: 1

   * - model arc, func, views-3
     - regen_sync
     - regen_sync_eco
   * - clk_core minimum period, slow
     - 6.840 ns
     - 6.922 ns
   * - tl_valid clock-to-output, first entry, slow
     - 2.073 ns
     - 2.077 ns
   * - tl_valid clock-to-output, first entry, fast
     - 0.884 ns
     - 0.886 ns

Models against flat timing
--------------------------

``make model-check`` (run model-check-1, on the views of views-3) times the
ports of each revision, mode and corner twice in OpenROAD, one corner to a
session. The flat session reads the routed DEF, that corner's libraries, the
view's SPEF and the constraints that the model was written from. The model
session reads a wrapper that ties every port of the model's cell to a top port
of the same name, the model and the same constraints' clocks and port delays.
The port delays count from the clock at a register inside the block, which
the model does not have, so the flat session adds that register's clock
arrival to each delay for the model session. Each session finds the worst
slack of every port group, for every clock that the group's delays name, and
only on paths launched and captured by that clock. Inputs get setup and hold,
outputs the late (max) and early (min) clock-to-output check. The ports are
timed once with ideal inputs, as the model was written, and once with the
hand-off's driving cell (``sg13g2_buf_4``) on every input, clocks included.
``views/model_check.py`` writes ``build/views/model_check.csv`` and fails on
a missing table, an unparsed line, a figure on one side only, a group with no
path and a difference over 20 ps.

The target took 17 min 16 s on four threads, and passed::

    model_check: regen_sync_func_slow 104 figures, largest difference 17.0 ps (scan_in[4] clk_core hold driven inputs)
    model_check: regen_sync_eco_shift_fast 116 figures, largest difference 12.4 ps (scan_in[4] clk_core hold driven inputs)
    model_check: PASS 880 figures within 20 ps

.. list-table::
   :header-rows: 1

   * - revision, mode, corner (model-check-1)
     - figures
     - largest difference, ideal inputs (ps)
     - largest difference, driven inputs (ps)
   * - regen_sync func slow
     - 104
     - −1.5 (sts_* max)
     - +17.0 (scan_in[4] hold)
   * - regen_sync func fast
     - 104
     - −0.8 (scan_out[3] max)
     - +11.5 (scan_in[4] hold)
   * - regen_sync shift slow
     - 116
     - −1.5 (sts_* max)
     - +17.0 (scan_in[4] hold)
   * - regen_sync shift fast
     - 116
     - −0.8 (scan_out[3] max)
     - +11.5 (scan_in[4] hold)
   * - regen_sync_eco func slow
     - 104
     - −1.4 (sts_* max)
     - +16.9 (scan_in[4] hold)
   * - regen_sync_eco func fast
     - 104
     - −0.8 (scan_out[2] min)
     - +12.4 (scan_in[4] hold)
   * - regen_sync_eco shift slow
     - 116
     - −1.5 (sts_* max)
     - +16.9 (scan_in[4] hold)
   * - regen_sync_eco shift fast
     - 116
     - −0.8 (scan_out[3] max)
     - +12.4 (scan_in[4] hold)

A difference is the model's slack less the flat one. The slacks below are the
worst of each group with driven inputs, for the production revision. They are
nominal, without the OCV derate and the clock uncertainty, which the model
leaves to the chip, so they are not the sign-off's figures. Each scan chain is
a group of its own, and the table gives the worst of the ten.

.. list-table::
   :header-rows: 1

   * - regen_sync_eco, model-check-1
     - func setup or max, slow (ns)
     - func hold or min, fast (ns)
     - shift setup or max, slow (ns)
     - shift hold or min, fast (ns)
   * - smp_*
     - 60.696 (−2.3 ps)
     - 0.189 (+5.5 ps)
     - 28.971 (−2.3 ps)
     - 0.189 (+5.5 ps)
   * - reg_req, reg_wr, reg_addr, reg_wdata
     - 9.673 (+5.3 ps)
     - 0.139 (−4.0 ps)
     - 29.240 (+5.3 ps)
     - 0.139 (−4.0 ps)
   * - tl_ready
     - 3.754 (−4.8 ps)
     - 0.218 (+3.8 ps)
     - 29.221 (−4.8 ps)
     - 0.218 (+3.8 ps)
   * - scan_in[n]
     - 6.408 (−9.6 ps)
     - 0.143 (−0.9 ps)
     - 29.075 (−9.6 ps)
     - 0.143 (−0.9 ps)
   * - scan_en, worst of the three clocks
     - held at 0
     - held at 0
     - 25.244 (−5.1 ps)
     - 0.265 (+0.9 ps)
   * - reg_ack, reg_rdata
     - 9.758 (−6.8 ps)
     - 0.232 (+4.2 ps)
     - 29.325 (−6.8 ps)
     - 0.232 (+4.1 ps)
   * - tl_* bus and tl_valid
     - 2.847 (−2.9 ps)
     - 0.256 (+1.4 ps)
     - 28.314 (−2.9 ps)
     - 0.256 (+1.4 ps)
   * - sts_*
     - 3.645 (−3.7 ps)
     - 0.298 (+1.0 ps)
     - 28.612 (−3.8 ps)
     - 0.298 (+1.1 ps)
   * - scan_out[n]
     - 5.727 (−2.6 ps)
     - 0.236 (+1.1 ps)
     - 28.394 (−2.6 ps)
     - 0.236 (+1.1 ps)

With ideal inputs every figure is within 1.5 ps. With driven inputs the
largest differences stand at the scan inputs, and the largest at scan_in[4],
whose port net is the longest of the block (0.091 pF before the corner's
scale and 465 ohm in nine segments). The model carries that net as a lumped
pin capacitance, so the driving cell sees all of it, while the flat session
sees it behind the wire's resistance. The model's data arrives later, so its
setup slack is up to 16 ps lower and its hold slack up to 17 ps higher. The chip
should therefore keep 17 ps of hold margin above the model's figure at the scan
inputs, or time the block flat there.

The first version of the comparison differed by 58 ps on clk_core, 91 ps on
clk_reg and 46 ps on clk_smp, with setup lower and hold higher in the model at
every group. The register arrivals that the model session's port delays count
from had been measured after the driving cells were set, which delays every
clock at its port. They are now measured for each of the two input settings.

The resets and test_mode have no figure in either mode. The resets have no clocked
delay in func and are held in shift, and test_mode is held in both. The
bounds between clocks are not part of the model's constraints, so paths from a
port of one clock to registers of another were not compared.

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

These bad inputs were tried while the views were first built (views-1), the
first one again on the written abstract of views-2, and the last three in
views-3 and model-check-1.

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
   * - the ECO revision's DEF against the base revision's sign-off run
     - ``signoff_parasitics: the run in build/signoff/regen_sync did not read
       ...eco/6_final.def as it stands``, exit 1
   * - the slow func model of regen_sync in the fast model sessions
     - ``model_check: regen_sync func fast tl_*_bus output clk_core min ideal:
       model 1.2596 ns against flat 0.2564 ns`` and 101 more, ``FAIL 102 faults``
   * - a func slow table without flat.csv, one row taken out of
       model_ideal.csv and one slack written as ``-0.0x``
     - ``flat.csv is missing`` and ``unparsed slack -0.0x``, and with
       flat.csv back, ``only in the flat table`` for both rows, exit 1

Not run
-------

No chip read the views, no router used the abstract, and the GDS was only
copied. The models were compared with nominal constraints only, and the
crossing bounds at the ports were not compared. The release must run
``make views`` and ``make model-check`` again on its own build, and the
figures above belong to views-3 and model-check-1 on the signoff-4 layouts.
``check_setup`` was not run on views-3, and the fast-corner reading outside
the target was not repeated after views-1.
