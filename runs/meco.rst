Metal-only change: revision 2 at regen_sync_meco
=================================================

Revision 2 of the register map adds STATUS[6] START_IGNORED (set when START
is written while BUSY is 1, cleared by a 1 written to it and by a core
reset, not in sts_irq) and reads 2 in CAP[31:16]. It is built on the
production revision's routed database (``regen_sync_eco``) by spare cells and
wires alone, in ``make meco``. Figures below are of the release run signoff-9 (a clean checkout of
commit fece9a9) and of ``make meco-timing`` on its build.

Release 1.4
-----------

On release 1.4's base (signoff-14) the stage found the same four cones and the
same two tie swaps, and the patch took nine spares in two islands with 33
connections, 2 tie swaps and 24 nets routed again. The buffer step of release
1.3 acted again, on another net: the flag's cone and the STATUS read's cone
tapped an OR2 of drive 1 with 204 um of wire, just over the 200 um threshold,
so spare_06_buf, 92 um from the OR2, drives the taps::

    meco_patch: _02271_ (sg13g2_or2_1) would take 204 um of taps, which spare_06_buf drives from 92 um of its driver

Sign-off passed at the level (30 checks), with the frozen check and the four
metal-only goals at 0 cells added, removed, resized and moved and the worst
transition 0.798 ns on a net of the ECO. ``make meco-timing`` read the worst
transition on a touched net as 0.605 ns (``_02272_``, 0.337 ns before the
patch), and ``make meco-equivalence`` passed. The 200 um threshold has now
acted on one net of each of two patches, both on a drive-1 cell.

Release 1.3
-----------

On release 1.3's base the stage finds the same four cones and the same tie
swaps as release 1.2. It took three attempts to pass sign-off's 0.9 ns
transition limit at ``regen_sync_meco``.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-11 (commit 868143e)
     - signoff-12 (commit 38b9609)
   * - sign-off at regen_sync_meco
     - FAIL, electrical alone
     - PASS, 30 checks
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (sign-off's frozen check and goals passed)
   * - spares used
     - 10 (the flop of spare_02 and nine gates in spare_02 and spare_06)
     - 10 (the flop of spare_06, eight gates in spare_02 and spare_06, and
       spare_06_buf)
   * - nets routed again
     - 24
     - 25
   * - ``_08095_``: transition before and after
     - 0.294 ns, 1.152 ns (limit 0.9)
     - 0.288 ns, 0.609 ns
   * - worst transition on a touched net
     - 1.152 ns
     - 0.641 ns (``_08211_``), ``make meco-timing``
   * - worst transition at the level
     - 1.152 ns
     - 0.850 ns, a net of the ECO (sign-off)

Synthesis now names the SRAM read data nets afresh in each netlist, since the
capture flops take A_DOUT directly, so the stage names those bits by the macro
and pin (commit 2484662); without that, 368 cones read as changed.

First attempt (signoff-11). The flag's cone came out as
inv(aoi21(flag, nand2(a, and2(b, c)), and2(d, START))), with two AND2, which
no island holds, so the stage took the island with the flop and the nearest
second island for the rest. Both cones then tapped ``_08095_``, a NOR2 of
drive 1 with three loads, from spare_02 and spare_06, and its transition
reached 1.152 ns.

Second attempt. An AND2 may be built from the island's MUX2 with the
island's low tie (commit 5e6c9ec), so that the flag's cone fits one island.
``make meco`` on a copy of signoff-11's build then placed the flag's cone in
spare_06 alone, but the STATUS read's cone still tapped the same net from
spare_02, and sign-off's electrical check read 1.148 ns. Leaving nets driven
by a cell of drive 1 with four loads or more out of the search's leaves was
tried as well; the search did not end in 35 minutes and was stopped, and that
change was not kept.

Third attempt (commit 7efac6c). A metal-only change may not resize the NOR2.
The stage now measures the wire that its taps add to each net, from each
tapping spare to the net's nearest pin. Where that wire on a driver of drive 1
would exceed 200 um, the taps hang on a spare buffer from the island nearest
that driver, and the buffer drives them. Here the two taps would have added
526 um to the NOR2. ``spare_06_buf``, 172 um from it, now takes the NOR2's
one new load and drives both taps::

    meco_patch: _08095_ (sg13g2_nor2_1) would take 526 um of taps, which spare_06_buf drives from 172 um of its driver

On a copy of signoff-11's build, sign-off's electrical check then passed at
the level (worst 0.841 ns, a net of the ECO; run ``--only electrical``), and
``make meco-equivalence`` passed. The whole run signoff-12 on commit 38b9609
then gave SIGNOFF PASS at the three levels, with the figures in the second
column above. The 200 um threshold is set from this one net: 526 um raised a
drive-1 transition by 0.86 ns, so 200 um adds about a third of a nanosecond
at most to nets that stood near 0.3 ns. It has not been tried on other
patches.

The sections below are release 1.2's.

Cones
-----

The stage synthesizes the patched RTL as the base is synthesized and simulates
it beside the production layout's netlist, on the same random values of every
register, port and memory output (32,768 vectors, half of them with each bus
holding a small number so that address decodes turn up). Four registers
differ::

    meco_patch: 5494 registers compared, 4 cones differ
    meco_patch: cone next u_reg_file.answer[16]
    meco_patch: cone next u_reg_file.answer[17]
    meco_patch: cone next u_reg_file.answer[6]
    meco_patch: cone new u_reg_file.start_ignored
    meco_patch: revision bit u_reg_file.g_rev[0].u_rev from tie high to tie low
    meco_patch: revision bit u_reg_file.g_rev[1].u_rev from tie low to tie high

Bits 0 and 1 of the revision field come from the tie pairs, so the two CAP
cones need no gate: the stage moves each bit's net to the other tie of its
pair. For the other two cones it searches for the fewest gates of the spare
kinds that rebuild the new next state from nets that the layout already has,
splitting on the new flag's output first::

    meco_patch: u_reg_file.answer[6]: 3 gates, inv(aoi21(u_reg_file.start_ignored, and2(_07295_, _07687_), _07977_))
    meco_patch: u_reg_file.start_ignored: 4 gates, inv(aoi21(u_reg_file.start_ignored, nand2(_21099_, u_reg_port.held_wdata[6]), and2(_03536_, u_reg_file.start_cmd)))

The first is the read of STATUS bit 6: the old next state of the answer bit,
or the flag where a STATUS read is loaded. The second is the flag itself:
START taken by the sequencer while busy, or the flag held unless a 1 is
written to bit 6 of STATUS. Each cone goes whole to the nearest island that
can build it, the new register with its flop.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - cone
     - spares
     - distance
   * - the flag, ``u_reg_file.start_ignored``
     - ``spare_06``: flop, inv_0, AOI21, NAND2, AND2
     - flop 217 um from the middle of the nets and the register that it
       joins, the gates within 26 um of the flop
   * - STATUS[6] into the answer, ``u_reg_file.answer[6]``
     - ``spare_07``: inv_1, AOI21, NAND2 and inv_0 (the AND2, which odd
       islands lack)
     - 114 um from the answer register, the gates within 4 um of each other

The flop's D moved from its tie to the AOI21's inverter and its RESET_B to
a net of the core reset, and its clock, scan input and chain stayed. The two
islands keep their OAI21, buffer and diodes, and ``spare_06`` its MUX2.

Routing and masks
-----------------

The layout step rerouted the 24 nets that the patch touched (the patch's eight
new nets, the tapped nets, the flop's output and reset, and the two revision
bits), and the router moved one neighbour, 25 in all. The two freed ties keep
a net each, without loads, so the comparison counts ten new nets. It found no antenna violation,
so no diode was used, and the cell comparison passed::

    meco_compare: 310098 components expected, 310098 actual: 0 added, 0 removed, 0 moved, 0 resized
    meco_compare: 25 nets routed differently (10 added, 0 removed), 28 with other pins
    meco_compare: mask layers changed: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
    meco_compare: PASS every component as expected in name, master, place, orientation and status

Nine masks changed: Metal1 to Metal5 and Via1 to Via4. TopVia1 and TopMetal1
stayed, and so did every base layer (the frozen check's base_layers). Metal1
and Via1 change with every new pin connection. Metal4, Via4 and Metal5 carry
parts of 9 to 11 nets, the flop's output and the long taps between the islands
and the register file.

A first trial held the rerouted nets to Metal2 and Metal3 by the router's
layer settings (meco-layers-1). The router then redrew 11,948 nets, and setup
fell to -0.330 ns, so the stage keeps the router's own layer choice for the
touched nets and leaves every other net's wiring as it was.

Timing of the touched nets
--------------------------

Slack and slew of every touched net on each level's sign-off parasitics, setup
and slew at the slow corner with the ECO's constraints, hold at the fast
corner with 60 ps of uncertainty (``make meco-timing``). A net marked new
exists only at ``regen_sync_meco``; untimed nets carry constants.

.. list-table::
   :header-rows: 1

   * - net
     - role
     - setup before, after (ns)
     - hold before, after (ns)
     - slew before, after (ns)
   * - meco_net_1, meco_net_2
     - new: answer[6]'s next state
     - new, 2.527
     - new, 0.368
     - new, 0.142
   * - meco_net_3, meco_net_4
     - new: the STATUS read term
     - new, 4.322
     - new, 0.684
     - new, 0.129
   * - meco_net_5 to meco_net_8
     - new: the flag's next state, set and clear
     - new, 4.058 to 5.644
     - new, 0.343 to 0.641
     - new, 0.075 to 0.174
   * - spare_06_flop_scan
     - the flag (the spare flop's output, also its chain's next scan input)
     - 7.340, 6.639
     - 0.175, 0.281
     - 0.128, 0.532
   * - _07977_
     - answer[6]'s old next state, now into the AOI21
     - 3.028, 2.527
     - 0.313, 0.431
     - 0.155, 0.383
   * - _07295_, net10083
     - tapped: the STATUS read decode
     - 4.422 and 3.690, 4.060 and 3.481
     - 0.562, 0.626
     - 0.284 and 0.201, 0.502 and 0.396
   * - _21099_, u_reg_port.held_wdata[6]
     - tapped: the clear's write decode and data bit 6
     - 4.477 and 7.070, 3.977 and 6.776
     - 0.559 and 0.260, 0.641 and 0.285
     - 0.302 and 0.450, 0.784 and 0.564
   * - _03536_, u_reg_file.start_cmd
     - tapped: BUSY and the START command
     - 2.943 and 3.856, 2.467 and 3.545
     - 0.374 and 0.217, 0.451 and 0.282
     - 0.346 and 0.255, 0.732 and 0.533
   * - net9374
     - the core reset, now also at the flop
     - 3.994, 3.900
     - 1.046, 1.074
     - 0.279, 0.363
   * - _08178_, _08192_
     - revision bits 0 and 1
     - untimed
     - untimed
     - 0.003 and 0.028, 0.005 and 0.034

The worst slew on a touched net is 0.784 ns on ``_21099_``, against the
0.9 ns limit: the tap runs about 200 um to ``spare_06``. Every slack stays
positive, the least setup slack on a touched net is 2.467 ns, and the least
hold slack 0.281 ns.

Sign-off
--------

The metal-fixed level passed in the whole run signoff-9, with its own checks::

    SIGNOFF PASS regen_sync_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    spares: PASS 23 islands, 9 spares used, 325 free, worst reach 286.7 um (u_deint.repeat_first[11]$_DFFE_PP_ to spare_19)
    own-checks: PASS

Its frozen check kept base_layers, pins, pin order, ports, outline and the
clock tree with no change, and gave the metal-only goals::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

Its rtl check proved the patched netlist against revision 2's RTL, and
``make meco-equivalence`` proved it again with the equivalence checker::

    equivalence: PASS .../meco/6_final.functional.v equals the RTL with scan_en at 0

Setup slack is +0.431 ns and hold slack +0.062 ns at 60 ps, both the same as
at the production revision, and the workload power 12.28 mW. The own four-state
reset check ran on the patched copy after the whole run (with the level's
design file, a script change made after signoff-9) and passed.

What failed on the way
----------------------

The first whole run of the level (try-meco) and the runs before it found
four faults of the stage, each fixed before the release run:

- Both ties of the two swapped revision bits drove their nets (structure
  check: drivers that can fight). The stage cut the old tie by comparing
  names, and the database writes the bit index with escaped brackets, so the
  compare never matched. It now cuts the pin by its instance and fails unless
  exactly one pin was cut.
- Two existing nets that gained a tap reached nine loads against the kit's
  fanout limit of eight (electrical check, ``_33279_`` and ``_33669_``). The
  patch now taps only nets under the limit and takes another net of the same
  value where one is full.
- The frozen check counted two cells as removed: the freed revision ties,
  left with no net at all. A freed tie now keeps a net of its own, without
  loads, and nets that lose their loads keep their driver.
- The spare ties' nets had no wires in the base layout (parasitics check, 60
  nets), because the base flow had put them under dont_touch, which the router
  honours by leaving them alone. Only the spare cells are under dont_touch
  now.
