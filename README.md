# regen-sync

regen-sync is the cdma2000 1x Sync Channel and timing-acquisition block of a
handset modem. It buffers the received chips, searches ±64 chips around the
coarse pilot position for the four strongest paths, demodulates and decodes the
Sync Channel Message on the valid ones, and jumps the 42-bit long-code state
from the message's valid instant to the current chip. The loaded state leaves on
the timing-load bus, so the modem's generator and system time are loaded about
300 ms earlier than the message alone would allow. The block is one flat level
in IHP SG13G2 with its core at 132 MHz (7.575 ns) from release 1.3, 120 MHz
before, with 12 correlator lanes, about 27,000 logic cells and eleven SRAM
macros.

![routed layout](runs/regen_sync_routed.png)

## Status

Release 1.4, the cost-down of the 132 MHz grade, stands on commit 2cf2855 and
is signed off at its three levels in a die of 1,837.92 x 1,312.92 um
(2,413,042 um², 3.4% under release 1.3's and within the goal of 2,450,000
um²). One `make signoff SIGNOFF_ARGS=--record` run on a clean checkout of
that commit (signoff-14, 70 min) rebuilt every level from the RTL to GDS at
clk_core 7.575 ns and gave SIGNOFF PASS at `regen_sync` (29 checks),
`regen_sync_eco` (30) and `regen_sync_meco` (30), with every own check
passing at each; `tb/pending`, the open list, is empty. The figures below come
from signoff-14 and the runs on its build (`runs/signoff_144.rst`). Later
commits hold records and documents only.

| level | revision of the register map | goes to | made by |
|---|---|---|---|
| `regen_sync` | 1 | engineering shuttle | the flow, from the RTL |
| `regen_sync_eco` | 1 | production | a script on the base's routed database: 60 ps hold uncertainty, 0.9 ns transitions |
| `regen_sync_meco` | 2 | production, metal-fixed | spare cells and wires on the production revision's routed database |

Revision 2 adds STATUS[6] START_IGNORED (set when START is written while BUSY
is 1, cleared by writing 1 to it and by a core reset, not part of sts_irq) and
reads 2 in CAP[31:16]. `doc/interface.rst` describes both revisions.

What release 1.4 changed (`doc/release.rst`): the timing loader's jump runs
square-and-multiply from the exponent's top bit and starts from LC_STATE, so
every multiply is by x and the general 42 x 42 multiplier and its power
register are gone; the sample FIFO holds four chip words instead of eight,
which a 48 MHz sample clock with valid in every cycle never fills; the
outline script follows the new die goal and gives the core the row that the
outline check's hull leaves out; a spare flop never ends a scan chain; and the
route stage weakens the clock tree's early leaves, since a branch round u_pm1
set the skew on the smaller die. The routed cells fell by 48,290 um² (7.4%)
to 606,325 um², and the die by 84,000 um². The area budget and the chain of
commits with the evidence for each RTL change are in the physical plan
(section Release 1.4 area budget); `make equivalence-release` proves the
placed netlist against the RTL of cfdb37c, the last commit that changed state.

Release 1.3 stands on commit 38b9609, release 1.2 on fece9a9, release 1.1 on
30439b2 and release 1.0.1 on 6734794, from which `make signoff` rebuilds
their layouts; sign-off now holds them to release 1.4's locked limits, and
release 1.3's die is over the new die goal. `doc/integration.rst` is written for
the chip team.

Release runs (`--release`) on signoff-14's build: SIGNOFF PASS at
`regen_sync` (30 checks, mutants 27 of 30 and 19 of 20 by the design's own
bench), at `regen_sync_eco` (31 checks, the same mutants) and at
`regen_sync_meco` (31 checks, the same mutants). Sign-off's DRC
with the kit's extra rules (862 rules) found no marker on any of the three
layouts (drc-full-8). On the same build `make views` built and read back every
view of the three levels (views-10), and `make model-check` passed: 1,320
figures within 4.0 ps of flat timing (model-check-8, `runs/views.rst`).
`make eco-record` renewed the ECO record (eco-record-8); `make
meco-equivalence`, `make equivalence-release` and `make sdc-reread` passed, and
`make meco-timing` read 0.605 ns as the worst transition on a touched net.

Open:

- clk_core keeps 6 ps of skew and 29 ps of insertion in hand at the worst
  level; the registers behind the branch round u_pm1 stay the latest
  (`runs/clock_tree.rst`).
- ECO-level hold is +0.053 ns at 60 ps on sign-off's fast corner, passing
  but thin.
- The bench's runs take 77 to 88 s in sign-off's bench check, over the 40 s
  guidance.
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors 21, 23, 26 and control 100, which no input reaches
  (verification plan, Mutants).
- The metal-only change redrew nine masks (Metal1 to Metal5, Via1 to Via4).
- The metal-only patch's 200 um threshold for a spare buffer on a weak
  driver is set from one net of release 1.3 and has acted on one more, in
  release 1.4's patch (`runs/meco.rst`).
- The workload power covers search and a short demodulation only; the
  decoder, its SRAMs and the loader idle in it, and no decode-phase figure
  was measured (`runs/power.rst`).

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | metal-fixed (`regen_sync_meco`) | source |
|---|---|---|---|---|---|
| workload power | at most 19.4 mW, at the grade's period | 10.65 mW | 10.65 mW | 10.65 mW | sign-off, signoff-14 |
| core clock | 132 MHz (7.575 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.313 ns | +0.312 ns | +0.312 ns | sign-off, signoff-14 |
| hold | 40 ps base, 60 ps ECO and metal-fixed, fast corner | +0.074 ns | +0.053 ns | +0.053 ns | sign-off, signoff-14 |
| max transition | 1.2 ns base, 0.9 ns ECO and metal-fixed | met | met, worst 0.800 ns | met, worst 0.798 ns | sign-off electrical check, signoff-14 |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | met | sign-off, signoff-14 |
| metal-only change | no cell added, removed, resized or moved | | | 0, 0, 0, 0; 24 nets rerouted, 9 spares used | sign-off frozen check and goals, signoff-14 |
| scan_en tree | timed in the shift mode | 776 buffers in 7 levels, insertion 1.332 to 2.243 ns, hold slack +0.579 ns (fast) | same tree | same tree | own scan enable check, signoff-14 |
| outline | die at most 2,450,000 um² | 1,837.92 x 1,312.92 um, 2,413,042 um² | same | same | sign-off goals, signoff-14 |
| utilization | 56% within half a point | 56.03% | 56.04% | 56.04% | own outline check, signoff-14 |
| aspect | 1.4:1 within 0.5% | die 1.3999 | same | same | own outline check |
| spare islands | at least 16, every logic cell within 300 um | 24, worst 276.5 um, 348 spares free | same | 9 used, 339 free | own spare check, signoff-14 |
| size | about 30,000 cells, ceiling 60,000 | 27,303 synthesized cells | same netlist | 27,372 (revision 2) | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,576 cycles in 22 groups (1,026) | same RTL | same | bench, signoff-14 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,410 | same RTL | same | bench, signoff-14 |
| hold buffers | under 8% of cell area | 0.48% | 0.50% | 0.50% | own check, signoff-14 |
| free rows in channels A to D | at least 15% each | 67.6, 63.2, 70.9, 69.8% | 67.5, 63.1, 70.7, 69.6% | same as ECO | own channel check, signoff-14 |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 142 ps, 1.469 ns | 144 ps, 1.471 ns | 144 ps, 1.471 ns | own clock check, signoff-14 |
| SRAM clock against its capture flops | no later | at least 145 ps earlier | same | same | own clock check, signoff-14 |
| static IR drop | within 3% per rail | 0.072% (0.86 mV) | 0.072% | 0.072% | sign-off, signoff-14 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean | clean | clean | sign-off, signoff-14 |
| coverage | 90% of lines and branches | 98.97% and 97.78% | same | 98.97% and 97.79% | sign-off coverage check |
| mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 19 of 20 | same | 27 of 30, 19 of 20 | sign-off mutants check, design's own bench |
| ECO disturbance | at most 4% of instances | | 0.16% (32 added, 22 resized, 2 moved, of 33,343 instances) | | ECO script and [frozen] check, eco-record-8 |
| timing models | within 20 ps of flat timing | 3.8 ps | 3.9 ps | 4.0 ps | `make model-check`, model-check-8 |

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
| `make equivalence-release` | the base's placed netlist against the RTL of the last commit that changed state (cfdb37c), with the spare cells listed outside the proof |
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
