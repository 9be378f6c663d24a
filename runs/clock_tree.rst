Clock tree latency and skew
===========================

The first full sign-off run of the routed block (LANES = 16) passed the
clocks check, but the tree missed the plan's own aims for clk_core: insertion
under 1.5 ns and skew under 150 ps at the slow corner.

::

    clock_latency_ns 2.25230460742847
    clock_skew_ns 0.1743800000000002

The tree was built with a buffer at least every 100 um, which strung twenty
levels of inverters from the south pin to the far corner. The layout tool's
tree builder needs no such distance on this kit, and it spends skew on slack
unless its skew is bounded. We dropped the distance and tried skew bounds on
the LANES = 12 netlist, each time through routing and the sign-off checks
clocks and slack:

.. list-table::
   :header-rows: 1

   * - tree settings
     - insertion (ns)
     - skew (ns)
     - setup slack (ns)
     - hold slack (ns)
   * - 100 um between buffers, LANES = 16
     - 2.25
     - 0.174
     - 1.008
     - 0.004
   * - no bound
     - 1.36
     - 0.159
     - 0.796
     - 0.026
   * - skew bound 0.12 ns
     - 1.37
     - 0.157
     - 0.714
     - 0.033
   * - skew bound 0.10 ns
     - 1.34
     - 0.204
     - 0.680
     - 0.009
   * - skew bound 0.08 ns
     - 1.21
     - 0.134
     - 0.610
     - 0.031

The bound does not act evenly (0.10 ns came out worse than 0.12 ns), so the
flow keeps 0.08 ns, which meets both aims with 0.61 ns of setup slack left.
The first row is the only one on the 16-lane netlist. The setup and hold
figures are sign-off's, with extracted parasitics, over both modes and all
three corners.

Release 1.1: the tree behind the clock gates
--------------------------------------------

Release 1.1 puts 62 clock gates in front of 3,745 of the 5,080 clk_core
flops. With the tree settings above (the tree builder's own choice of cells,
buf_4 at the leaves), the own clock check read 0.181 ns of skew and 1.492 ns
of insertion (run tree-1), against 0.150 and 1.5. The gated flops came last:
the builder balanced the tree on placement estimates that read its branches
behind the gates faster than routing made them, and those branches ran
through one- and two-drive stages (a gate, then inv_2, inv_2 and a buf_4
leaf) on long wires, where estimate and extraction differ most.

Each trial below was taken from the same netlist to GDS. The arrivals are the
earliest and latest clk_core flop clock pins at the slow corner on the flow's
own extraction, with the constraints' derate; the own clock check reads
sign-off's extraction, which put the latest register 0.08 to 0.09 ns later and
the skew within 0.02 ns of these figures. Utilization is the own outline
check's (cells and macros over the core, 56% within half a point).

.. list-table::
   :header-rows: 1

   * - run
     - tree cells; leaves; other
     - arrivals (ns)
     - own clock check
     - utilization
   * - tree-1
     - the builder's own; buf_4
     - 1.215 to 1.397
     - skew 0.181, insertion 1.492
     - 56.46%
   * - tree-2
     - buf_4, buf_8, buf_16; buf_4
     - 1.278 to 1.425
     -
     - 56.41%
   * - tree-3
     - the builder's own without inverters; buf_4
     - 1.304 to 1.506
     -
     - 56.45%
   * - tree-4
     - buf_4, buf_8, buf_16; buf_8
     - 1.261 to 1.391
     -
     - 56.71%
   * - tree-5
     - tree-4 with the area recovery after global route
     - 1.260 to 1.401
     - skew 0.122, insertion 1.482
     - 56.53%
   * - tree-6
     - tree-5, tree built without timing
     - 1.363 to 1.492
     -
     - over 56.5%
   * - tree-7
     - tree-5, non-default rules on every level
     - 1.265 to 1.387
     -
     - over 56.5%
   * - tree-8
     - inv_8, inv_16, buf_8, buf_16; buf_8; area recovery
     - 1.142 to 1.241
     - skew 0.104, insertion 1.328
     - 56.49%
   * - tree-9
     - inv_8, inv_16, buf_8, buf_16; buf_4 or buf_8 by load; area recovery
     - 1.091 to 1.211
     - skew 0.109, insertion 1.302
     - 56.33%

Strong inverters take a level at about half a buffer's delay, and without the
one- and two-drive cells no weak stage is left behind a gate, so tree-8 and
tree-9 clock the latest register 0.16 to 0.19 ns earlier than tree-1 to
tree-7. The flow keeps tree-9. Two trials with commands of the layout tool's
own (a rebalancing of the routed tree, and estimates made from the extraction
rules before the tree is built) did not help, and are described in the tools
notes. The trials ran at four threads, and the flow's own run of tree-9 at
eight threads gave the same arrivals to the picosecond.

The area recovery after global route (physical plan, Area and outline) came
from the same trials: with buf_8 at every leaf the tree has about 5,000 um2
more than tree-1, which the 56.5% ceiling of the outline does not leave room
for. Trials of the recovery itself:

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - cells before and after (um2)
     - setup slack at global route, routed (ns)
   * - area-1
     - 0.4 ns kept, pins and logic left as they are
     - 669,060 to 664,843
     - 0.551, 0.535
   * - area-2
     - 0.3 ns kept
     - 669,060 to 664,745
     - 0.475, 0.386
   * - area-3
     - 0.4 ns kept, logic rebuilt as well
     - 669,060 to 664,294
     - 0.516, 0.504
   * - area-4
     - 0.3 ns kept, logic rebuilt as well
     - 669,060 to 664,470
     - 0.467, 0.452

A lower margin bought almost no area, and rebuilding logic would make the
equivalence proofs slower for 550 um2, so the flow keeps 0.4 ns and the logic
as synthesized. Also tried, on tree-8: a hold margin of 0.03 ns in place of
0.04 at global route (area-5, more cells than with 0.04, 56.56%), and the
synthesis at high effort (area-6, 2,380 um2 less synthesized area, but its
tree spread the registers from 1.154 to 1.317 ns); neither was kept.

The input port buffers that release 1.1 then moved to their pins (physical
plan, Floorplan) changed the placement a little, and with it the tree: on the
release layout (signoff-7) the own clock check reads 123 ps of skew and
1.422 ns of insertion with the same settings, against 109 ps and 1.302 ns on
tree-9. The builder's result moves by that much with small changes of the
placement, so the release keeps 27 ps of skew and 78 ps of insertion in hand,
not the margins of tree-9.

Release 1.2
-----------

Release 1.2's netlist, synthesized at the highest effort and with the spare
islands and the revision field in the layout, gave a deeper clk_core tree
with the same settings: 8 to 11 levels against 8 to 10, and in the release
rehearsal signoff-8 the own clock check failed::

    clock: FAIL clk_core register skew 0.120 ns over 5092 flops, insertion 1.551 ns with 11 SRAM clock pins, SRAM to capture flop margin +0.082 ns at u_vit_acs.u_pm1.g_64x64.u_mem: insertion over 1.5 ns

The latest registers were peak_sort's list, behind its clock gate, and 2,167
of the 5,567 clock pins came after 1.5 ns, so the whole tree was late, not a
branch. The twelve spare flops arrived at 1.43 to 1.50 ns. Ten trials followed
(tree-12-1 to tree-12-10, in the tools notes with their settings). Without
spare flops, or with them in the inner islands only, the insertion stayed over
1.5 ns or the skew went over 150 ps. A tighter skew limit in the builder made
the tree later. A longer distance between tree cells took the insertion down
step by step (1.527, 1.500 and 1.495 ns at 300, 450 and 600 um), since the
trunk needs fewer stages, while the skew moved by up to 50 ps from one
setting to the next. The flow keeps 600 um (tree-12-9):

.. list-table::
   :header-rows: 1

   * - run
     - skew (ns)
     - insertion (ns)
     - SRAM clock margin (ns)
     - utilization
   * - signoff-8
     - 0.120
     - 1.551
     - +0.082
     - 56.40%
   * - tree-12-9
     - 0.113
     - 1.495
     - +0.140
     - 56.38%

The insertion passes by 5 ps. The builder's result moves by much more than
that with small changes of the netlist or the placement, so a later change of
the base can miss it again, and the own clock check is where that shows.

Release 1.3
-----------

The 132 MHz grade puts a clock gate in front of each SRAM's read data flops
(eleven more gates, 73 in all) and leaves the rest of the netlist as release
1.2's. With release 1.2's settings the own clock check read 174 ps of skew on
the layout session's extraction (trial t2 of the grade's record). Three
changes were kept:

- Each clock gate is placed at the middle of the registers that it gates,
  before detailed placement. The placer had left gates up to 655 um from
  their registers, and the branch behind such a gate began with a long net
  from its one-drive output. Insertion on the session's extraction fell from
  1.430 to 1.356 ns (t4).
- The builder's estimates follow the kit's extraction rules. With the
  platform's wire values it read long ungated branches as slower than routing
  made them, and left their registers early: skew fell from 178 to 117 ps on
  the session's extraction (t8).
- Tree cells stand up to 800 um apart, and every level but the nets at the
  registers has the non-default rule.

Sign-off's slow parasitics scale capacitance by 1.12 and take the kit's via
resistance, and read the clock later and wider than the layout session does:
rc1 (the rebuild of the 800 um trial from the committed files) read 137 ps and
1.350 ns on the session's extraction and 155 ps and 1.484 ns on sign-off's,
which fails the skew limit. The trials were read on sign-off's extraction from
then on (tools notes, Clock tree builder, where every trial is listed with its
settings):

.. list-table::
   :header-rows: 1

   * - run
     - skew (ns)
     - insertion (ns)
     - SRAM clock margin (ns)
     - utilization
   * - signoff-9 (release 1.2)
     - 0.113
     - 1.495
     - +0.140
     - 56.38%
   * - rc1
     - 0.155
     - 1.484
     - +0.183
     - 56.04%
   * - t16, rc3
     - 0.132
     - 1.471
     - +0.187
     - 56.09%
   * - rc4
     - 0.135
     - 1.607
     -
     - 56.12%
   * - rc5
     - 0.139
     - 1.476
     - +0.188
     - 56.10%

The flow keeps t16's settings. rc4 added a 24th spare island with the others,
after the first global placement, and the builder built a level more from the
changed placement: every register came about 0.13 ns later. rc5 places that
island after the tree instead (physical plan, Spare cells), and the tree is
rc3's to the picosecond in the builder's report; routing round the island moved
the skew by 7 ps. The builder's result moved by up to 50 ps between
neighbouring settings (700 and 800 um) and by a level with one island, so a
later change of the netlist or the placement can take the margins in hand, and
the own clock check at every level is where that shows. The whole run
signoff-11 read 139 ps and 1.476 ns at the base and 138 ps and 1.475 ns at
the ECO revision, the tree of rc5. The release's run signoff-12 adds a root
buffer at the clk_smp pin after the tree (physical plan, Clocks), which leaves
the clk_core tree as built; rerouting moved it to 136 ps and 1.471 ns at the
base and 141 ps and 1.476 ns at the ECO revision (1.477 ns at the metal-fixed
one).

Release 1.4
-----------

Release 1.4's die is 31.7 um narrower and 22.7 um shorter, and with the same
settings the builder made a new tree. Its first whole run, signoff-13 (commit
3788155), passed sign-off at the three levels but failed the own clock check at
each, with 155, 156 and 156 ps of skew against 150. Every figure below is
the own clock check's on sign-off's extraction of the base (skew, insertion,
least SRAM clock margin, in ns):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - own check
   * - signoff-13
     - release 1.3's settings on the smaller die
     - 0.155, 1.469, +0.145
   * - e
     - a copy of each clock gate whose registers lie on both sides of a macro,
       for the smaller side (eight gates), before detailed placement
     - 0.208, 1.401, +0.108
   * - f
     - after detailed routing, the leaves of the registers clocked more than
       120 ps before the latest on the session's extraction take the next
       weaker buffer (22 leaves)
     - 0.149, 1.468, +0.145
   * - g
     - f, and also a leaf over 25 ps ahead of its siblings' median (31 leaves)
     - 0.142, 1.469, +0.145

In signoff-13 the latest registers were the five of u_vit_acs.u_q_high_gate's
24 that stand in channel D, across u_pm1 from the gate. No signal layer crosses
a macro across its pins, so the net from the branch's first inverter (below
u_pm1) to its channel D inverter ran round u_pm1's east end: 0.145 pF on an
inv_8, which took those registers 105 ps after the median. An inv_16 there,
tried on sign-off's parasitics, clocked them 70 ps later still, because the
gate's one-drive output then drove the larger input. Copying the gates (e)
made the builder build another tree with wider skew, and the equivalence proof
of the placed netlist had not ended after 10 minutes, so the copies were
dropped. The earliest registers in signoff-13 sat behind leaves 40 to 50 ps
ahead of their siblings, where the builder had given a light cluster buf_8 (for
example clkbuf_leaf_5__00489_ in u_deint's branch), and behind the branches of
the ungated registers south of the lanes. f weakened leaves by arrival alone,
which left u_deint's strong leaf as the earliest (149 ps); g also weakens a
leaf that leads its siblings, and is the flow's step. The step adds no cell,
and the routed hold repair that follows it added 61 hold buffers in g.

The release's run signoff-14 reads 142 ps and 1.469 ns at the base and 144 ps
and 1.471 ns at the ECO and metal-fixed revisions (sign-off record of release
1.4). The detour's registers stay the latest, so the
tree keeps 6 to 8 ps of skew and 29 to 31 ps of insertion in hand.

Release 1.5: the derivative's tree
----------------------------------

regen_sync_m8 has the released block's registers (4,943 on clk_core, with 70
clock gates) in a die of 1,790.40 x 1,278.90 um, with eight macros. Three of
them, u_sb0, u_sb1 and u_sv0, take their clock from a branch of their own that
leaves the clock root ahead of the tree (physical plan, Derivative
regen_sync_m8), so the tree builder sees them only as a pin to leave alone:
the flow's step before the tree disconnects their clock pins, and the step
after it hangs them on the branch. On the first build, with the three macros
as sinks of the tree, the builder made a tree of ten levels, against eight
without them.

The trials below ran the derivative's flow through routing at four threads
each and read the registers' arrivals on the layout session's own extraction
(no derate). Sign-off's parasitics and derate read later and wider: on trial
s3 the registers spread over 95 ps here and 112 ps in the own clock check, and
the latest came 106 ps later (1.320 against 1.426 ns). Trials up to r9 had the
sample pins in the gap below the sample buffer and 334 rows, trials s1 to s4
the sample pins in the mouth of channel A and 333 rows, so the two groups
place differently.

.. list-table::
   :header-rows: 1

   * - trial
     - tree builder settings and steps
     - registers, earliest to latest (ns)
   * - c
     - skew bound 120 ps
     - 1.241 to 1.462 (route step weakened 653 leaves)
   * - v10
     - skew bound 100 ps
     - 1.338 to 1.523
   * - v08d600
     - 80 ps, cells at most 600 um apart
     - 1.399 to 1.524
   * - v12dia60
     - 120 ps, sink clusters at most 60 um across
     - 1.245 to 1.434
   * - r1, r3
     - v12dia60, and a route step that hangs a late clock gate one level higher
       and gives a late leaf the next stronger cell
     - 1.244 to 1.443, 1.244 to 1.442
   * - r4
     - r3's step at a 100 ps bound
     - 1.300 to 1.471
   * - r5
     - released settings (80 ps, buf_4 and buf_8 leaves)
     - 1.316 to 1.498
   * - r6, r7
     - r5 and v12dia60 with clk_core's pin at the middle of the south edge
     - 1.334 to 1.497, 1.310 to 1.455
   * - r8
     - 80 ps, buf_8 and buf_16 leaves
     - 1.280 to 1.397
   * - r9
     - 80 ps, trunk of inv_16 and buf_16 only
     - 1.281 to 1.401
   * - s1
     - r8's settings
     - 1.261 to 1.363
   * - s3
     - 100 ps, buf_8 and buf_16 leaves
     - 1.225 to 1.320
   * - s4
     - s3, with two inverters on each early macro branch instead of four
     - 1.222 to 1.316

At the released 80 ps bound the builder balances every branch to the slowest,
which on this outline is the Viterbi branch in channel D, so the whole tree
waits (r5). A looser bound lets the fast branches go early, and the channel D
registers, behind u_vit_acs's gates, come 80 to 110 ps after the median (c,
v12dia60). Moving a late gate one level up helped little, because most of the
nets one level up already drive eight loads (r1 to r4: one or two gates
moved), so the step was dropped. Stronger leaves (buf_8 and buf_16) shorten the
leaf stage, about an eighth of the insertion, and at a 100 ps bound the tree
builder then keeps every branch within 100 ps without waiting for channel D
(s3). The route stage's leaf step found nothing to weaken in s3 and s4 (spread
95 and 94 ps on its extraction). s4 is the derivative's flow; its own clock
figures on sign-off's parasitics are in the sign-off record of release 1.5.

After release 1.5: the handshake mend's netlist
-----------------------------------------------

The register handshake and sequencer mend (b413b86) added one flop and
changed a few gates, and the first whole run on it (signoff-16 on 2cd09a6)
failed the own clock check at the base and the ECO revision::

    clock: FAIL clk_core register skew 0.157 ns over 5046 flops, insertion 1.539 ns
    clock: FAIL clk_core register skew 0.156 ns over 5046 flops, insertion 1.538 ns
    clock: FAIL clk_core register skew 0.143 ns over 4944 flops, insertion 1.511 ns   (derivative)

On sign-off's parasitics the base's registers lay at a median of 1.436 ns,
with 1,471 over 1.45 ns. The latest were u_vit_acs.s2_from_pm1, behind
u_stage_gate: the gate and its branch buffer stand south of u_pm1 and two of
the branch's seven leaves north of it, so the branch net (0.191 pF on a buf_8)
runs round u_pm1's west end and the far leaves took 230 ps from a 0.24 ns
edge. The next latest were buf_4 and buf_8 leaves of eight sinks spread over
83 to 200 um (u_vit_acs.hold_q_low, hold_p_low, u_srch_window lane 1).

Trials from signoff-16's synthesized netlist, each through routing at 8
threads, judged by the sign-off command's parasitics (``signoff run --only
parasitics``) and the own clock check:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew, insertion (ns)
   * - t45, t70
     - routed step: next stronger leaf for the registers within 45 or 70 ps
       of the latest on the session's extraction (65 and 241 leaves)
     - 0.171, 1.553; 0.172, 1.553
   * - clone
     - tree builder allowed to copy clock gates (it made none)
     - 0.157, 1.539
   * - diam
     - leaf clusters at most 100 um across
     - 0.149, 1.416
   * - diam2, a070, a060
     - diam, and the routed step's weaker-leaf aim at 85, 70 or 60 ps (37,
       165, 315 leaves)
     - 0.149, 1.416; 0.150, 1.416; 0.150, 1.416
   * - s06
     - diam, with a 60 ps skew bound
     - 0.188, 1.355
   * - lb15
     - diam, and the next stronger leaf within 15 ps of the latest (27 leaves)
     - 0.170, 1.436
   * - lag
     - diam, and the next stronger leaf for a leaf 25 ps behind its siblings'
       median on the session's extraction (2 leaves, neither of them the
       latest at sign-off)
     - 0.149, 1.416
   * - pc
     - diam, and each driver onto whose net an SRAM clock pin moves ahead of
       its leaf takes the next stronger cell (6 buf_8 to buf_16)
     - 0.154, 1.395 (the derivative: 0.218, 1.486)
   * - pc2
     - diam, and only a driver that gets two or more SRAM clock pins takes the
       next stronger cell (4 buf_8 to buf_16); on signoff-17's layout, with its
       parasitics, the one under u_pm0 and u_pm1 alone read 134 ps
     - 0.164, 1.407 (the derivative: 0.146, 1.487)
   * - tce
     - diam, and after routing the parent of a leaf within 15 ps of the latest
       takes the next stronger cell where its net carries a macro clock pin
       (clkbuf_7_26__f_clk_core, buf_8 to buf_16)
     - 0.134, 1.400 (the derivative: no buffer changed)
   * - m8d, m8d150
     - the derivative's settings with clusters at most 100 or 150 um across
     - 0.166, 1.444; 0.174, 1.605
   * - m8d08
     - m8d with the released 80 ps skew bound
     - 0.135, 1.475

With the bound the base's registers lie at a median of 1.323 ns (10% at
1.296, 90% at 1.359), from 1.266 ns (u_msg_check.head behind u_head_gate) to
1.416 ns (u_pm0.read_q and u_pm1.read_q behind one buf_4 leaf in channel D).
A stronger leaf loads its parent and delays its siblings, so t45, t70 and
lb15 came later. In diam the two latest leaves share a buf_8 net with the
clock pins of u_pm0 and u_pm1, which the step after the tree hangs one level
up; a stronger driver there (pc) took them earlier but the tree's earliest
registers earlier still. A buf_2 in place of a buf_4 on seven sinks added 3 ps at
sign-off (0.163 against 0.160 ns), so the weaker-leaf step barely moves this
tree's early registers. A tighter skew bound made the builder give up
balancing (its own estimate went from 75 to 100 ps). The released levels take
diam and, from 93d1404, tce's step: the timing-only probe picked the one
buffer that matters, and the step finds it on the session's extraction
because its leaves are among the latest there too. The derivative takes m8d08:
with short leaf nets the released 80 ps bound no longer makes its tree wait
for the channel D branch, and its 1024x32 macros stay 0.986 to 1.047 ns ahead
of their capture flops.
