# regen-sync

regen-sync is the cdma2000 1x Sync Channel and timing-acquisition block of a
handset modem. It buffers the received chips, searches ±64 chips around the
coarse pilot position for the four strongest paths, demodulates and decodes the
Sync Channel Message on the valid ones, and jumps the 42-bit long-code state
from the message's valid instant to the current chip. The loaded state leaves on
the timing-load bus, so the modem's generator and system time are loaded about
300 ms earlier than the message alone would allow. The block is one flat level
in IHP SG13G2 with its core at 132 MHz (7.575 ns) from release 1.3, 120 MHz
before, with 12 correlator lanes, about 30,000 logic cells and eleven SRAM
macros.

![routed layout](runs/regen_sync_routed.png)

## Status

Release 1.3, the 132 MHz grade, stands on commit 38b9609 and is signed off at
its three levels. One `make signoff SIGNOFF_ARGS=--record` run on a clean
checkout of that commit (signoff-12, 62 min) rebuilt every level from the RTL
to GDS at clk_core 7.575 ns and gave SIGNOFF PASS at `regen_sync` (29
checks), `regen_sync_eco` (30) and `regen_sync_meco` (30), with every own
check passing at each; `tb/pending`, the open list, is empty. The figures
below come from signoff-12 and the runs on its build
(`runs/signoff_132.rst`). Later commits hold records and documents only.

| level | revision of the register map | goes to | made by |
|---|---|---|---|
| `regen_sync` | 1 | engineering shuttle | the flow, from the RTL |
| `regen_sync_eco` | 1 | production | a script on the base's routed database: 60 ps hold uncertainty, 0.9 ns transitions |
| `regen_sync_meco` | 2 | production, metal-fixed | spare cells and wires on the production revision's routed database |

Revision 2 adds STATUS[6] START_IGNORED (set when START is written while BUSY
is 1, cleared by writing 1 to it and by a core reset, not part of sts_irq) and
reads 2 in CAP[31:16]. `doc/interface.rst` describes both revisions.

What release 1.3 changed (`doc/release.rst`): clk_core at 7.575 ns with the
period defined once in the functional constraints and every one-period bound
using it; SRAM read data held by a clock gate instead of an enable mux; the
add-compare-select choosing its two sums by and-or; both proved equal to
release 1.2's RTL; clock gates placed at their registers, the tree builder's
estimates on the kit's extraction rules, tree cells up to 800 um apart and the
non-default rule on every tree level; a 24th spare island by the north edge,
placed after the tree; a root buffer at the clk_smp pin; and in the
metal-only patch, a spare buffer in front of the taps on a weak driver. The timing plan by path class is in the physical plan.
Release 1.2 stands on commit fece9a9, release 1.1 on commit 30439b2 and
release 1.0.1 on commit 6734794, from which `make signoff` rebuilds them.
`doc/integration.rst` is written for the chip team.

Release runs (`--release`) on signoff-12's build: SIGNOFF PASS at
`regen_sync` (30 checks, mutants 27 of 30 and 19 of 20 by the design's own
bench), at `regen_sync_eco` (31 checks, the same mutants) and at
`regen_sync_meco` (31 checks, the same mutants). Sign-off's DRC with the
kit's extra rules (862 rules) found no marker on any of the three layouts
(drc-full-7). On the same build `make views` built and
read back every view of the three levels (views-9), and `make model-check`
passed: 1,320 figures within 10.0 ps of flat timing, the clk_smp ports within
2.6 ps (model-check-7, `runs/views.rst`). `make eco-record` renewed the ECO
record (eco-record-7); `make meco-equivalence`, `make equivalence-release`
and `make sdc-reread` passed.

Open:

- clk_core keeps 9 ps of skew (141 ps against 150 at the ECO and metal-fixed
  levels) and 23 ps of insertion (1.477 ns against 1.5) in hand; the tree
  builder's result moved by a level with one more spare island placed before
  the tree (`runs/clock_tree.rst`).
- The bench's runs take 56 to 81 s in sign-off's bench check under load, over
  the 40 s guidance.
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors 21, 23, 27 and control 100, which no input reaches
  (verification plan, Mutants).
- The metal-only change redrew nine masks (Metal1 to Metal5, Via1 to Via4).
- The metal-only patch's 200 um threshold for a spare buffer on a weak
  driver is set from one net and has been tried on this one patch only
  (`runs/meco.rst`).

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | metal-fixed (`regen_sync_meco`) | source |
|---|---|---|---|---|---|
| workload power | at most 19.4 mW, at the grade's period | 10.67 mW | 10.67 mW | 10.67 mW | sign-off, signoff-12 |
| core clock | 132 MHz (7.575 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.256 ns | +0.224 ns | +0.224 ns | sign-off, signoff-12 |
| hold | 40 ps base, 60 ps ECO and metal-fixed, fast corner | +0.044 ns | +0.023 ns | +0.023 ns | sign-off, signoff-12 |
| max transition | 1.2 ns base, 0.9 ns ECO and metal-fixed | met | met, worst 0.850 ns | met, worst 0.850 ns | sign-off electrical check, signoff-12 |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | met | sign-off, signoff-12 |
| metal-only change | no cell added, removed, resized or moved | | | 0, 0, 0, 0; 25 nets rerouted | sign-off frozen check and goals, signoff-12 |
| scan_en tree | timed in the shift mode | 802 buffers in 7 levels, insertion 1.386 to 2.188 ns, hold slack +0.601 ns (fast) | same tree | same tree | own scan enable check, signoff-12 |
| outline | die at most 2,500,000 um² | 1,869.60 x 1,335.60 um, 2,497,038 um² | same | same | sign-off goals, signoff-12 |
| utilization | 56% within half a point | 56.11% | 56.11% | 56.11% | own outline check, signoff-12 |
| aspect | 1.4:1 within 0.5% | die 1.3998 | same | same | own outline check |
| spare islands | at least 16, every logic cell within 300 um | 24, worst 282.0 um, 348 spares free | same | 10 used, 338 free | own spare check, signoff-12 |
| size | about 30,000 cells, ceiling 60,000 | 30,739 synthesized cells | same netlist | 30,750 (revision 2) | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,576 cycles in 22 groups (1,026) | same RTL | same | bench, signoff-12 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,410 | same RTL | same | bench, signoff-12 |
| hold buffers | under 8% of cell area | 0.48% | 0.49% | 0.49% | own check, signoff-12 |
| free rows in channels A to D | at least 15% each | 68.8, 61.0, 64.7, 66.2% | 68.7, 60.9, 64.7, 66.2% | same as ECO | own channel check, signoff-12 |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 136 ps, 1.471 ns | 141 ps, 1.476 ns | 141 ps, 1.477 ns | own clock check, signoff-12 |
| SRAM clock against its capture flops | no later | at least 181 ps earlier | same | same | own clock check, signoff-12 |
| static IR drop | within 3% per rail | 0.069% (0.83 mV) | 0.069% | 0.069% | sign-off, signoff-12 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean | clean | clean | sign-off, signoff-12 |
| coverage | 90% of lines and branches | 98.98% and 97.64% | same | 98.99% and 97.64% | sign-off coverage check |
| mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 19 of 20 | same | 27 of 30, 19 of 20 | sign-off mutants check, design's bench alone |
| ECO disturbance | at most 4% of instances | | 0.11% (18 added, 21 resized, 4 moved, of 37,126 instances) | | ECO script and [frozen] check, eco-record-7 |
| timing models | within 20 ps of flat timing | 9.7 ps | 10.0 ps | 9.9 ps | `make model-check`, model-check-7 |

The placement by unit and the routing congestion of the channels are in
`runs/regen_sync_placed.png` and `runs/regen_sync_congestion.png`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `regen_sync.sv` is the top |
| `tb/`, `tests/` | the top-level testbench, its list of open items (`tb/pending`), unit benches, and generated test cases |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree and routing settings |
| `scripts/` | the project's own checks of the placed and routed design, and the metal-only patch and comparison |
| `eco/` | the ECO script, the metal-only stage, revision 2's patches on the RTL and the bench, their make includes and the record helpers |
| `views/` | the hand-off views and their read-back |
| `signoff/` | the sign-off configuration of each level and the locked limits |
| `doc/` | specification, interface, physical plan, integration notes, design review, verification plan and release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, revision 2's bench on its copy, the flow through placement with its checks, the equivalence proofs of the placed netlist, and the early sign-off runs of the three levels |
| `make place`, `make gds` | the layout to placement, or to the final GDS |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, the ECO and the metal-only change included, and runs the sign-off command and the own checks at the three levels (`SIGNOFF_ARGS=--record` records the figures) |
| `make eco`, `make eco-record`, `make eco-equivalence` | the ECO revision on the routed base, its before-and-after figures, and its equivalence proof against the RTL |
| `make meco`, `make meco-equivalence`, `make meco-timing` | revision 2 on the production revision's routed database by spares and wires (`make meco-src` patches the copy of the sources that `design_meco.json` names), its proof against revision 2's RTL, and the touched nets' timing before and after |
| `make equivalence-release` | the base's placed netlist against release 1.2's RTL, with the spare cells listed outside the proof |
| `make views` | the hand-off views of the three levels into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlists, sign-off's SPEF, resolved SDC by mode), read back in a fresh session; it needs the sign-off runs of `make signoff` |
| `make model-check` | each timing model against flat timing of the same netlist, parasitics and constraints |
| `make drc-full` | sign-off's DRC of the three levels with the kit's extra rules, side by side (over an hour on one core each) |
| `make sdc-reread` | the constraints kept after the clock tree stage's two readings, against one reading |
| `make pictures` | the three layout pictures under `runs/` (needs ImageMagick) |
| `make routed-timing` | setup and hold of the routed base on the layout session's own extraction |
| `make class-paths`, `make stage-timing` | worst slack of each path class of the timing plan, placed (`CLASS_STAGE=3_place`) or routed, and the timing of a saved stage |
| `python3 -m pytest model/test_model.py` | the reference model's own checks |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes.
