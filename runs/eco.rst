ECO for hold margin and transition
==================================

The production revision raises the hold uncertainty from 40 to 60 ps and
lowers the transition limit on core nets from 1.2 to 0.9 ns. Setup keeps its
250 ps. Function, clock tree, macros, pins and power grid are frozen, so the
ECO is a script (``eco/eco.tcl``) on the routed database of the base revision
(run outline-1), which make rebuilds from the frozen RTL and scripts. ``make
eco`` wrote the ECO layout of this record (run eco-3).

We timed each layout at both revisions' constraints with sign-off's slack and
electrical checks, over both modes and all three corners, with sign-off's own
extraction. ``make eco-record`` makes the four runs once and prints the tables
below:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - constraints
   * - base40
     - outline-1
     - base (40 ps hold uncertainty, 1.2 ns)
   * - base60
     - outline-1
     - ECO (60 ps, 0.9 ns)
   * - eco60
     - eco-3
     - ECO, with the [frozen] check against outline-1
   * - eco40
     - eco-3
     - base

Release 1.4 layouts, signoff-14
-------------------------------

The release's whole run signoff-14 (commit 2cf2855) rebuilt the base in the
smaller die, and the ECO ran on it unchanged; ``make eco-record`` made the four
runs again on its build (eco-record-8).

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.074 (base40)
     - +0.073 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.054 (base60)
     - +0.053 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.313 (base40)
     - +0.312 (eco60)
   * - worst transition against 0.9 ns, slow corner (ns)
     - 0.940 at ``_34164_/A``, 2 pins over (base60)
     - 0.800 at ``rebuffer6377/A``, none over (eco60)
   * - added, resized, moved, removed
     -
     - 32, 22, 2, 0 of 33,343 base instances (0.16%)
   * - hold buffers, share of cell area
     - 0.48%
     - 0.50%
   * - free rows in channels A to D
     - 67.6, 63.2, 70.9, 69.8%
     - 67.5, 63.1, 70.7, 69.6%

This base missed the ECO's 0.9 ns on two pins of one net (0.940 ns), and the
ECO repaired them; its other added cells are hold buffers (16) and the drivers
and buffers of its transition margin. No endpoint of the base was under 60 ps
of hold at 40 ps uncertainty, and the base's worst hold at 60 ps was already
+0.054 ns, so the ECO's hold stands at +0.053 ns (u_se1's A_DIN[18] at the
fast corner). The [frozen] check of eco60 passed with no change to clock
tree, pins, pin order, ports, outline or logic, and the ECO netlist passed
sign-off's equivalence and rtl checks in signoff-14.

Release 1.3 layouts, signoff-12
-------------------------------

The release's whole run signoff-12 (commit 38b9609) rebuilt the base with a
root buffer at the clk_smp pin, and the ECO ran on it; ``make eco-record`` made
the four runs again on its build (eco-record-7). The ECO script did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.044 (base40)
     - +0.043 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.024 (base60)
     - +0.023 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.256 (base40)
     - +0.224 (eco60)
   * - worst transition against 0.9 ns, slow corner (ns)
     - 1.016 at ``_33152_/B``, 11 pins over (base60)
     - 0.850 at ``u_srch_window.entry[7]$_DFF_P_/D``, none over (eco60)
   * - added, resized, moved, removed
     -
     - 18, 21, 4, 0 of 37,126 base instances (0.11%)
   * - hold buffers, share of cell area
     - 0.48%
     - 0.49%
   * - free rows in channels A to D
     - 68.8, 61.0, 64.7, 66.2%
     - 68.7, 60.9, 64.7, 66.2%

This base missed the ECO's 0.9 ns on 11 pins (the worst 1.016 ns at
``_33152_/B``, 0.895 ns on signoff-11's base), and the ECO repaired them all.
Hold at 60 ps is 24 ps on the base, with no endpoint under 0; at 40 ps,
four SRAM data inputs of u_sb0 and u_sb1 have under 60 ps of slack. The ECO's
hold repair left the worst at 23 ps.
The [frozen] check of eco60 passed with no change to clock tree, pins, pin
order, ports, outline or logic, and the ECO netlist passed sign-off's
equivalence and rtl checks in signoff-12.

Release 1.3 layouts, signoff-11
-------------------------------

Release 1.3 runs clk_core at 7.575 ns on a new base (the two speed changes of
the RTL, clock gates at their registers, a new clock tree and a 24th spare
island), so the ECO ran on it in the whole run signoff-11, and ``make
eco-record`` made the four runs again on its build (eco-record-6). The ECO
script did not change.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.058 (base40)
     - +0.057 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.038 (base60)
     - +0.037 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.185 (base40)
     - +0.168 (eco60)
   * - worst transition against 0.9 ns, slow corner (ns)
     - 0.895 at ``_33152_/B``, none over (base60)
     - 0.841 at ``load_slew10365/A``, none over (eco60)
   * - added, resized, moved, removed
     -
     - 22, 20, 2, 0 of 37,092 base instances (0.11%)
   * - hold buffers, share of cell area
     - 0.48%
     - 0.49%
   * - free rows in channels A to D
     - 68.6, 61.1, 64.6, 66.2%
     - 68.6, 61.0, 64.6, 66.2%

The base already met the ECO's targets at 7.575 ns: 38 ps of hold at 60 ps
with 15 endpoints under 60 ps (SRAM data inputs, the worst u_sb1's
A_DIN[15]) and none under 0, and every pin under 0.9 ns, 5 ps from the limit
at ``_33152_/B``. The ECO strengthened the drivers of the nets that its own
extraction read over its 0.72 ns aim, which took the worst transition to
0.841 ns, and its hold repair left the worst hold where it was (37 ps at 60
ps). The [frozen] check of eco60 passed, and the ECO netlist passed
sign-off's equivalence and rtl checks against the RTL in signoff-11.

Release 1.2 layouts
-------------------

Release 1.2's base carries the spare islands and the revision field, is
synthesized at the highest effort and has a new clock tree, so the ECO ran on
a new base in the whole run signoff-9, and ``make eco-record`` made the four
runs again on its build (eco-record-5). The ECO script did not change, and it
leaves the spare cells alone, since they carry dont_touch.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.072 (base40)
     - +0.082 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.052 (base60)
     - +0.062 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.431 (base40)
     - +0.431 (eco60)
   * - worst transition against 0.9 ns, slow corner (ns)
     - 0.961 at ``_30880_/B``, 15 pins over (base60)
     - 0.805 at ``u_vit_trace.u_sv1.rdata[6]/SCD``, none over (eco60)
   * - added, resized, moved, removed
     -
     - 26, 9, 0, 0 of 37,831 base instances (0.09%)
   * - hold buffers, share of cell area
     - 0.52%
     - 0.53%
   * - free rows in channels A to D
     - 61.2, 54.1, 64.5, 71.2%
     - 61.0, 54.0, 64.4, 71.2%

The base already had 52 ps of hold at 60 ps, one endpoint under 60 ps (an SRAM
data input, u_sb0's A_DIN[25], in the shift mode) and none under 0, so the ECO
added hold margin and repaired the 15 pins over 0.9 ns. The [frozen] check of
eco60 passed clock tree, pins, pin order, ports, outline and logic with no
change. The ECO netlist passed sign-off's equivalence and rtl checks against
the frozen RTL in signoff-9.

Release 1.1 layouts
-------------------

Release 1.1 rebuilt the base layout with clock gates, a new clock tree, the
area recovery after global route and input port buffers at their pins, and
the ECO script now reads each net's slew on the routed extraction as well as
on its estimate. ``make eco-record`` on the build of the whole run signoff-7
(clean checkout of commit 30439b2) gave the figures below, from its four
sign-off runs (run eco-record-4).

.. list-table::
   :header-rows: 1

   * - figure, signoff-7 build
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.074 (base40)
     - +0.074 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.054 (base60)
     - +0.054 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.547 (base40)
     - +0.547 (eco60)
   * - worst transition, slow corner, 0.9 ns limit (ns)
     - 0.946 at ``_51760_/D``, 10 pins over (base60)
     - 0.796 at ``rebuffer5405/A``, none over (eco60)
   * - hold buffers
     - 378, 0.54% of cell area
     - 388, 0.55%
   * - free rows in channels A to D
     - 63.9, 57.4, 64.2, 68.8%
     - 63.8, 57.4, 64.0, 68.8%
   * - cells added, resized, moved, removed
     -
     - 18, 13, 2, 0 (0.08% of 38,327)

The area recovery sizes cells down to 0.4 ns of setup slack, so the base now
has 10 pins over the ECO's 0.9 ns transition limit (worst 0.946 ns); the base
run at the ECO's limits (base60) fails its electrical check for them, and the
record reads that run's figures all the same. The ECO repairs them: none is
over the limit in eco60. Hold at 60 ps is met on both layouts, and its worst
endpoint is the scan input of chain 8 at the clk_smp reset synchronizer's
first flop (+0.054 ns), which the ECO's own extraction read above its 50 ps
aim. Setup is unchanged by the ECO. The [frozen] check found no change to the
clock tree, pins, ports, outline, logic or the supply layers.

Transition margin
~~~~~~~~~~~~~~~~~

In release 1.0.1 the ECO's worst transition stood at 0.895 ns, 5 ps under
the limit, on a net that the ECO's global-route estimate read under its aim.
The ECO now reads each net's slew both on that estimate and on the routed
extraction of its own session, and repairs every net over 0.72 ns by either
reading. The gap between the two readings was measured on each net before the
repair: at most 0.193 ns in a trial on an earlier base of this release, 0.262
and 0.268 ns on the bases of signoff-6 and signoff-7 (net5380 in signoff-7).
Drivers of nets that the extraction read over the aim are then strengthened
until their estimate plus their own gap is under 0.72 ns, and they are held
through the hold repair, which had sized one of them back in a trial
(net10406, where sign-off then read 0.916 ns). Sign-off's extraction read that
net 0.12 ns, or 15%, above the session's own extraction. The aim of 0.72 ns is
20% under the limit, which covers both gaps measured here; on signoff-7 the
worst transition is 0.796 ns, 0.104 ns under the limit.

Release 1.0.1 layouts
---------------------

Release 1.0.1 rebuilt the base layout with the new scan_en constraints, and
the ECO script now holds every net that meets the aimed transition (see Setup
cost of the transition repair). ``make eco-record`` on the build of the whole
run signoff-5 (clean checkout of commit 6734794) gave the figures below, from
its four sign-off runs. The rest of this record describes release 1.0's
layouts (outline-1 and eco-3).

.. list-table::
   :header-rows: 1

   * - figure, signoff-5 build
     - base
     - ECO
   * - hold slack, fast corner, 40 ps (ns)
     - +0.064 (base40)
     - +0.064 (eco40)
   * - hold slack, fast corner, 60 ps (ns)
     - +0.044 (base60)
     - +0.044 (eco60)
   * - setup slack, 250 ps (ns)
     - +0.872 (base40)
     - +0.872 (eco60)
   * - worst transition, slow corner (ns)
     - 0.895 at ``_50682_/C`` (base60)
     - 0.895 at ``_50682_/C`` (eco60)
   * - hold buffers
     - 358, 0.55% of cell area
     - 414, 0.62%
   * - free rows in channels A to D
     - 63.6, 56.9, 64.1, 71.9%
     - 63.2, 56.9, 63.8, 71.6%
   * - cells added, resized, moved, removed
     -
     - 61, 19, 4, 0 (0.21% of 38,633)

The rebuilt base already meets the ECO's targets at sign-off, with no hold
endpoint under 60 ps at the fast corner in either mode and no pin over
0.9 ns. The worst hold endpoint is an SRAM data input
(``u_srch_energy.u_se1`` ``A_DIN[13]``, +0.044 ns at 60 ps in both layouts).
The ECO session's extraction read the worst hold 21 ps better than sign-off
(+0.065 ns against +0.044 ns), and its global-route estimate put other
endpoints under its 50 ps aim, which is where its 56 hold buffers went. Setup
is unchanged by the ECO, against 83 ps lost in eco-3.

The worst transition stands 5 ps under the ECO's limit in both layouts, on a
net whose estimate in the ECO session was under the 0.72 ns aim, so the
repair held it. It passes, but with less room than the aim intended, because
the session's global-route estimate reads that net's slew lower than
sign-off's extraction. ``make eco-equivalence`` proved the ECO netlist equal to
the frozen RTL again (see Equivalence).

Base layout at the ECO targets
------------------------------

The base layout already meets the ECO's targets at sign-off. In base60 the
worst hold slack at the fast corner is +0.014 ns and the worst transition is
0.864 ns, so no pin is over 0.9 ns::

    PASS  electrical   19 of 19 items passed, 166 s
    PASS  slack        36 of 36 items passed, 166 s
    figures: period_ns=8.333 setup_slack_ns=0.84647 hold_slack_ns=0.013782

Its slew item at the slow corner, in both modes, reads "0 pins over; worst
remap11042/B 0.8637 ns (at most 0.9)".

The ECO therefore adds margin where the base had little, and it does not mend
a failure. The sign-off reports keep only a few paths per group, so the hold
endpoints were listed in full by our own script (``scripts/hold_endpoints.tcl``)
on the base layout with base40's fast parasitics, in both modes. Its worst
slack agrees with sign-off's to the printed digit: +0.03378 ns against base40's
+0.033782 ns in functional mode, +0.03381 ns against +0.033807 ns in shift
mode, and +0.01378 ns against base60's +0.013782 ns at 60 ps.

At 40 ps of uncertainty, 37 endpoints had under 60 ps of hold slack, the same
37 in both modes. None of them misses at 60 ps. Nine were under 40 ps, so they
had under 20 ps left at 60 ps. All but one are SRAM address and data inputs,
and the window register has none:

.. list-table:: Hold endpoints under 60 ps at 40 ps (own list, base40's fast parasitics)
   :header-rows: 1

   * - unit
     - channel
     - class
     - endpoints
     - worst (ns)
   * - ``u_vit_acs``
     - D
     - SRAM address and data
     - 18
     - +0.034
   * - ``u_srch_energy``
     - C
     - SRAM address and data
     - 13
     - +0.037
   * - ``u_smp_buffer``
     - A
     - SRAM address and data
     - 2
     - +0.044
   * - ``u_vit_trace``
     - outside the channels
     - SRAM address and data
     - 3
     - +0.046
   * - ``u_reg_file``
     - outside the channels
     - other
     - 1
     - +0.049

In channel D they are nine data bits of each path metric memory (``A_DIN``
25, 32, 33, 38, 43, 50, 51, 53 and 57 of u_pm0 and u_pm1). In channel C they
are six data bits of each search energy memory and one address bit of u_se0.
The other class holds the scan input of the register request synchronizer
(``u_reg_file.u_req.meta``) from ``scan_in[2]``.

Repair
------

The script reads the base database and the ECO constraints, with the scan
inputs open as in the base flow, and routes globally once more so that the
resizer has estimates for every net. Its own extraction read the base more
kindly than sign-off (hold +0.030 ns at 60 ps against base60's +0.014 ns), so
both repairs aim past the limits. ``repair_design`` ran with a 20% slew margin
and ``repair_timing -hold`` with 50 ps of hold margin, setup margin 0 and no
pin swaps. On the global route estimates, the transition repair found 6 nets
over 0.72 ns and 63 at the library's fanout limit, and it inserted 40 buffers
and resized 5 cells. The hold repair found 27 endpoints inside its margin,
inserted 92 hold buffers and resized 12 delay cells, each one step slower.
The script's own lines in eco-3's log::

    eco before: hold WNS 0.030 ns
    eco: base instances 38252 (fill aside)
    eco: added 132, resized 17, moved 4, removed 0
    eco: disturbance 0.39 % of the base instances
    eco: 270 nets routed again
    eco after: hold WNS 0.059 ns
    eco after: max transition violations 0

Only new and resized cells were legalized, with every other cell locked. The
wires of the nets on changed cells were removed and routed again
incrementally. The router and the antenna check found nothing, and the layout
was filled again before it was written.

Results
-------

Slack and transition are sign-off's, worst over both modes. Hold is read at
the fast corner and transition at the slow one.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
     - target
   * - hold slack at 40 ps (ns)
     - +0.034 (base40)
     - +0.056 (eco40)
     - 0, base revision
   * - hold slack at 60 ps (ns)
     - +0.014 (base60)
     - +0.036 (eco60)
     - 0, ECO revision
   * - setup slack at 250 ps (ns)
     - +0.846 (base40)
     - +0.763 (eco60)
     - 0
   * - worst transition (ns)
     - 0.864, none over 0.9 (base60)
     - 0.862 (eco60)
     - 0.9
   * - hold buffers, share of cell area (own check)
     - 315, 0.48% (outline-1)
     - 407, 0.58% (eco-3)
     - under 8%
   * - cell area (um²)
     - 653,081 (outline-1)
     - 654,044 (eco-3)
     -

The hold margin rose by 22 ps at both uncertainties. The worst hold endpoint
is still a path metric memory input (``u_vit_acs.u_pm1`` ``A_DIN[43]`` in
eco60). The worst transition moved by only 2 ps, to the scan input of
``u_msg_check.crc[5]``. Setup lost 83 ps. The new worst setup path, from
``u_peak_sort.limit[1]`` to ``u_peak_sort.list[2][20]``, passes through one
buffer that the transition repair added (``fanout11882``) and two buffers that
it made smaller (``rebuffer10852`` and ``rebuffer10854``).

Setup cost of the transition repair
-----------------------------------

The 83 ps came from the transition repair. In eco-3 it resized five cells and
made four of them smaller: ``rebuffer10852`` and ``rebuffer10854`` from
``sg13g2_buf_2`` to ``sg13g2_buf_1``, ``rebuffer8231`` from ``sg13g2_inv_4``
to ``sg13g2_inv_1`` and ``_31575_`` from ``sg13g2_inv_2`` to
``sg13g2_inv_1``. Each of the four drove exactly eight loads in the base.
Eight is the kit's fanout limit, and a net at the limit passes both the
script's own timing and sign-off. The repair counts it as a violation,
however, so the 63 fanout violations in its log are nets at the limit and
none over it. On these nets it resized the driver for its load and buffered
some of them, which undid the sizes that setup repair had given the two
buffers on the path from ``u_peak_sort.limit[1]``. The slew margin was not
the cause, because a session on the same base without the margin made the
same four cells smaller. Of the six nets over 0.72 ns, only the one driven by
``rebuffer6692`` took a larger driver (``sg13g2_inv_1`` to ``sg13g2_inv_2``).

The script now reads the worst slew of each net on the global route
estimates and marks every net at or under 0.72 ns as not to be touched
while ``repair_design`` runs, then releases them for the hold repair. The
transition repair therefore changes only the nets over the aimed slew.

Run eco-4 is ``make eco`` with this script on the same base as eco-3, in a
build folder of its own. Its script lines::

    eco: 6 nets over 0.72 ns for transition repair, 38714 held
    eco: added 97, resized 13, moved 4, removed 0
    eco: disturbance 0.29 % of the base instances
    eco: 194 nets routed again
    eco after: setup WNS 0.916 ns
    eco after: hold WNS 0.059 ns
    eco after: max transition violations 0

The transition repair inserted 5 buffers and made ``rebuffer6692`` larger.
The hold repair did as in eco-3, with 92 hold buffers and 12 delay cells one
step slower. No cell was made smaller. Sign-off's slack, electrical and
frozen checks at the ECO constraints, run apart from eco-record::

    PASS  electrical   19 of 19 items passed, 291 s
    PASS  slack        36 of 36 items passed, 292 s
    figures: period_ns=8.333 setup_slack_ns=0.84593 hold_slack_ns=0.040709
    PASS  frozen       8 of 8 items passed, 85 s

.. list-table:: ECO layouts at the ECO constraints (sign-off, worst over both modes)
   :header-rows: 1

   * - figure
     - eco-3
     - eco-4
   * - setup slack at 250 ps (ns)
     - +0.763
     - +0.846
   * - hold slack at 60 ps, fast corner (ns)
     - +0.036
     - +0.041
   * - worst transition (ns)
     - 0.862
     - 0.863
   * - cells added, resized, moved
     - 132, 17, 4
     - 97, 13, 4
   * - cells made smaller
     - 4
     - 0
   * - disturbance
     - 0.39%
     - 0.29%

Setup is back at the base's +0.846 ns, and the worst setup path has left
``u_peak_sort`` for ``u_vit_acs`` (``u_pm1.rdata[1]`` to ``result[23]``).
Hold at the slow corner reads +0.182 ns. The worst transition stays on the
scan input of ``u_msg_check.crc[5]``, and sign-off's fanout item reads
"worst _27149_/Y 8 (at most 8)". [frozen] counts the same cells as the
script and 202 nets with changed wiring.

Not run on eco-4: eco40, the own hold lists and channel check, equivalence,
DRC, LVS, routing, antenna, power and IR drop. The base layout will be
rebuilt, so the other sections of this record keep eco-3's figures, and the
release run gives the final before and after figures with this script.

Where the buffers went
----------------------

The 92 hold buffers went where the tight endpoints were: 30 into channel D,
26 into C, 11 into A and 25 outside the channels, most of those ahead of the
survivor memories u_sv0 and u_sv1 on the south edge (read from the nets of
eco-3's DEF). Channel B, which had the least room (56.6% of its rows free),
took none, because no endpoint at u_sb2 or u_sb3 was near the margin. Of the
40 transition repair buffers, 3 went into C and the rest outside the channels.
The own channel check read these free shares:

.. list-table::
   :header-rows: 1

   * - channel
     - outline-1
     - eco-3
   * - A
     - 64.0%
     - 63.7%
   * - B
     - 56.6%
     - 56.6%
   * - C
     - 65.1%
     - 64.2%
   * - D
     - 72.9%
     - 72.5%

Every channel keeps far more than its 15%, so the room left for later hold
buffers was not the limit in this ECO.

Disturbance and frozen parts
----------------------------

Of the 38,252 base instances (fill aside), the ECO added 132 buffers (92 hold
and 40 transition repair buffers) and resized 17 cells, 4 of which moved. No
cell was removed, and no unchanged cell moved. That disturbs 149 instances, or
0.39%, against the allowed 4%. Sign-off's [frozen] check in eco60 counts the
same cells::

    PASS  frozen       8 of 8 items passed, 74 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO script (eco-3's log)
     - [frozen] (eco60)
   * - cells added
     - 132
     - 132
   * - cells resized
     - 17
     - 17
   * - cells moved
     - 4
     - 4
   * - cells removed
     - 0
     - 0
   * - nets routed again
     - 270
     - 287

The script released 270 nets for routing, and [frozen] finds the wiring of 17
more changed. Its items find no change to the clock tree, the pins and their
order, the ports, the outline or the TopMetal1 grid, and only sizes and
buffers in the logic. [frozen] does not compare macros or the lower grid
layers, so ``scripts/eco_record.py`` compares them in the two DEFs. All 11
macros keep their place and orientation, and the supply nets' wiring
(SPECIALNETS) is the same.

Equivalence
-----------

``make eco-equivalence`` proves the ECO netlist against the frozen RTL, as
``make equivalence`` does for the placed base. The netlist is written from the
ECO database without the scan outputs and without fill, decap and antenna
cells (``eco/functional.tcl``). The equivalence checker proved it equivalent
(exit 0), with scan_en held at 0, both sides started from a reset of all three
domains, registers free to pair as they match, and the 11 SRAMs compared at
their pins. Its verdict line stands at the end of
``build/eco-equivalence.log``. Glitches on clocks and resets are not looked
for in this proof. The same proof failed, as it should, on a copy of the
netlist with one hold buffer (``hold11981``) replaced by an inverter.
On the signoff-5 build it passed again, in 13 s::

    equivalence: PASS .../regen_sync/eco/6_final.functional.v equals the RTL with scan_en at 0

What was not run
----------------

The four runs are sign-off's slack, electrical and frozen checks only. DRC,
LVS, routing, antenna, power and IR drop were not run on eco-3 in this record,
and neither was sign-off's own equivalence check. ``scripts/eco_record.py``
failed, as it should, on a hold list whose worst endpoint had been removed and
on a run that had timed another DEF.

Earlier bases
-------------

The ECO first ran on the base of signoff-2 (runs eco-base and eco-1). That
base missed the new transition limit on seven pins (worst 0.909 ns), and the
ECO brought it to 0.852 ns and hold from +0.011 to +0.050 ns at 60 ps, with
148 instances (0.38%) disturbed. On the base of signoff-3 (run eco-2), 0.25%
of instances were disturbed and hold reached +0.045 ns. The sign-off run
after the SRAM clock move records eco-2.
