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
macros, or eight in the derivative `regen_sync_m8` from release 1.5.

![routed layout](runs/regen_sync_routed.png)

![the derivative's routed layout](runs/regen_sync_m8_routed.png)

## Status

Release 1.5 adds the eight-macro derivative `regen_sync_m8` and stands on
commit 4604aa1. One `make signoff SIGNOFF_ARGS=--record` run on a clean
checkout of that commit (signoff-15, 102 min) rebuilt every level from
the RTL to GDS at clk_core 7.575 ns and gave SIGNOFF PASS at `regen_sync` (29
checks), `regen_sync_eco` (30), `regen_sync_meco` (30) and `regen_sync_m8`
(29), with every own check passing at each; `tb/pending`, the open list, is
empty. The figures below come from signoff-15 and the runs on its build
(`runs/signoff_150.rst`). Later commits change the CI floorplan check, the
views' and model check's make rules, the unit benches and the records, and
nothing that `make signoff` builds or checks.

| level | revision of the register map | macros | goes to | made by |
|---|---|---|---|---|
| `regen_sync` | 1 | 11 | engineering shuttle | the flow, from the RTL |
| `regen_sync_eco` | 1 | 11 | production | a script on the base's routed database: 60 ps hold uncertainty, 0.9 ns transitions |
| `regen_sync_meco` | 2 | 11 | production, metal-fixed | spare cells and wires on the production revision's routed database |
| `regen_sync_m8` | 2 | 8 | production, lower cost | its own flow settings from revision 2's RTL and a patch, to the production targets in one pass |

Revision 2 adds STATUS[6] START_IGNORED (set when START is written while BUSY
is 1, cleared by writing 1 to it and by a core reset, not part of sts_irq) and
reads 2 in CAP[31:16]. `doc/interface.rst` describes both revisions.

What release 1.5 adds (`doc/release.rst`): the derivative keeps revision 2's
function, grade, ports, pin sides, modes and targets on two
RM_IHPSG13_1P_1024x32 sample buffer banks and one 1024x32 survivor memory,
in a die of 1,790.40 x 1,278.90 um (2,289,743 um², goal at most 2,330,000
um²). Its RTL is a patch (`m8/`) on revision 2's patched copy, its layout
settings are its own (`flow/m8/`), and `rtl/`, `tb/` and the released flow and
constraint files are as in release 1.4, so the three released levels rebuild
to release 1.4's layouts. The 1024x32 read takes 7.25 to 7.55 ns at the slow
corner against 7.325 ns of period less uncertainty, so u_sb0, u_sb1 and u_sv0
take their clock from an early branch of two inverters off the clock root,
0.98 to 0.99 ns ahead of their capture flops. The derivation of the outline,
the west column and the read timing is in the physical plan (section
Derivative regen_sync_m8), the review findings D1 to D6 with what answers each
in the design review (section Release 1.5), and the tree trials in
`runs/clock_tree.rst`.

Release 1.4 stands on commit 2cf2855, release 1.3 on 38b9609, release 1.2 on
fece9a9, release 1.1 on 30439b2 and release 1.0.1 on 6734794, from which
`make signoff` rebuilds their layouts; sign-off holds them to the current
locked limits, under which release 1.3's die is over the die goal.
`doc/integration.rst` is written for the chip team.

Release runs (`--release`, release-10) on signoff-15's build: SIGNOFF PASS at
`regen_sync` (30 checks, mutants 27 of 30 and 19 of 20 by the design's own
bench), at `regen_sync_eco` (31 checks, the same mutants), at
`regen_sync_meco` (31 checks, the same mutants) and at `regen_sync_m8` (30
checks, mutants 27 of 30 and 18 of 20 by the same bench). Sign-off's DRC with
the kit's extra rules (862 rules) found no marker on the derivative's layout
(drc-full-9-m8, `make drc-full`); its runs on the three released layouts were
stopped for memory beside the release runs, and those layouts' GDS files are
signoff-14's apart from the record dates, on which drc-full-8 found no marker
(`runs/drc_full.rst`). On the same build `make views` built and read back every
view of the four levels (views-11), and `make model-check` passed: 1,760
figures within 5.4 ps of flat timing (model-check-9, `runs/views.rst`).
`make eco-record` gave the same ECO figures as eco-record-8 (eco-record-9);
`make meco-equivalence`, `make equivalence-release`, `make m8-equivalence` and
`make sdc-reread` passed, and `make meco-timing` read 0.605 ns as the worst
transition on a touched net. `.ci/run` on a clean clone with an empty HOME passed on 6bf4297 in 17 min 56 s
beside the release runs (ci-29) and on 469661b in 16 min 38 s (ci-30); later
commits hold documents only.

Open:

- clk_core keeps 6 ps of skew and 29 ps of insertion in hand at the ECO and
  metal-fixed levels, where the registers behind the branch round u_pm1 stay
  the latest; the derivative keeps 37 ps and 82 ps (`runs/clock_tree.rst`).
- The derivative's worst setup path is a read of u_sb0 at +0.196 ns, which
  rests on the early branch's 0.98 ns of advance.
- ECO-level hold is +0.053 ns at 60 ps on sign-off's fast corner, passing
  but thin.
- The bench's runs take 77 to 88 s in sign-off's bench check, over the 40 s
  guidance.
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors 21, 23, 26 and control 100 at the released levels, and
  21, 23, 26 and control 99 and 111 at the derivative (verification plan,
  Mutants and Derivative regen_sync_m8). Control 111 (a dwell other than the
  last finishing about ten cycles late) is reachable by reading PATH0 to
  PATH3 during a search or by an ABORT in an early dwell, which no locked run
  does and no case file can add.
- The derivative's macro and pin scripts repeat the released ones' core box,
  macro placement helper, channel row reservation and port lookup (about 50
  lines), because the released flow files stay as they are.
- The metal-only change redrew nine masks (Metal1 to Metal5, Via1 to Via4);
  no metal-only change has been tried on the derivative.
- The metal-only patch's 200 um threshold for a spare buffer on a weak
  driver is set from one net of release 1.3 and has acted on one more, in
  release 1.4's patch (`runs/meco.rst`).
- The workload power covers search and a short demodulation only; the
  decoder, its SRAMs and the loader idle in it, and no decode-phase figure
  was measured (`runs/power.rst`).

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | metal-fixed (`regen_sync_meco`) | derivative (`regen_sync_m8`) | source |
|---|---|---|---|---|---|---|
| workload power | at most 19.4 mW, at the grade's period | 10.65 mW | 10.65 mW | 10.65 mW | 11.33 mW | sign-off, signoff-15 |
| core clock | 132 MHz (7.575 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.313 ns | +0.312 ns | +0.312 ns | +0.196 ns | sign-off, signoff-15 |
| hold | 40 ps base, 60 ps ECO, metal-fixed and derivative, fast corner | +0.074 ns | +0.053 ns | +0.053 ns | +0.082 ns (60 ps) | sign-off, signoff-15 |
| max transition | 1.2 ns base, 0.9 ns ECO, metal-fixed and derivative | met | met, worst 0.800 ns | met, worst 0.798 ns | met, worst 0.817 ns (0.9 ns limit) | sign-off electrical check, signoff-15 |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | met | met | sign-off, signoff-15 |
| metal-only change | no cell added, removed, resized or moved | | | 0, 0, 0, 0; 24 nets rerouted, 9 spares used |  | sign-off frozen check and goals, signoff-15 |
| scan_en tree | timed in the shift mode | 776 buffers in 7 levels, insertion 1.332 to 2.243 ns, hold slack +0.579 ns (fast) | same tree | same tree | 761 buffers in 7 levels, insertion 1.255 to 2.034 ns, hold slack +0.520 ns (fast) | own scan enable check, signoff-15 |
| outline | die at most 2,450,000 um² (derivative 2,330,000 um²) | 1,837.92 x 1,312.92 um, 2,413,042 um² | same | same | 1,790.40 x 1,278.90 um, 2,289,743 um² (goal at most 2,330,000 um²) | sign-off goals, signoff-15 |
| utilization | 56% within half a point | 56.03% | 56.04% | 56.04% | 56.18% | own outline check, signoff-15 |
| aspect | 1.4:1 within 0.5% | die 1.3999 | same | same | die 1.4000 | own outline check |
| spare islands | at least 16, every logic cell within 300 um | 24, worst 276.5 um, 348 spares free | same | 9 used, 339 free | 24, worst 275.0 um, 348 spares free | own spare check, signoff-15 |
| size | about 30,000 cells, ceiling 60,000 | 27,303 synthesized cells | same netlist | 27,372 (revision 2) | 27,747 synthesized cells (revision 2, eight macros) | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,576 cycles in 22 groups (1,026) | same RTL | same | same cycles | bench, signoff-15 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,410 | same RTL | same | same cycles | bench, signoff-15 |
| hold buffers | under 8% of cell area | 0.48% | 0.50% | 0.50% | 0.30% | own check, signoff-15 |
| free rows in channels A to D | at least 15% each | 67.6, 63.2, 70.9, 69.8% | 67.5, 63.1, 70.7, 69.6% | same as ECO | A 62.2, C 64.8, D 64.4% (no channel B) | own channel check, signoff-15 |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 142 ps, 1.469 ns | 144 ps, 1.471 ns | 144 ps, 1.471 ns | 113 ps, 1.418 ns | own clock check, signoff-15 |
| SRAM clock against its capture flops | no later (derivative's 1024x32 macros at least 0.85 ns earlier) | at least 145 ps earlier | same | same | u_sb0, u_sb1, u_sv0 0.977, 0.994, 0.985 ns ahead (at least 0.85 asked); the others at least 99 ps | own clock check, signoff-15 |
| static IR drop | within 0.25% per rail, the block's share of 3% (the chip keeps 2.75%) | 0.072% (0.86 mV) | 0.072% | 0.072% | 0.071% (0.86 mV) | sign-off at the workload's power, signoff-15 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off, signoff-15 |
| coverage | 90% of lines and branches | 98.97% and 97.78% | same | 98.97% and 97.79% | 98.97% and 97.78% | sign-off coverage check |
| mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 19 of 20 | same | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 | sign-off mutants check, design's own bench |
| ECO disturbance | at most 4% of instances | | 0.16% (32 added, 22 resized, 2 moved, of 33,343 instances) | |  | ECO script and [frozen] check, eco-record-8 |
| timing models | within 20 ps of flat timing | 3.8 ps | 3.9 ps | 4.0 ps | 5.4 ps | `make model-check`, model-check-9 |

The placement by unit and the routing congestion of the channels are in
`runs/regen_sync_placed.png` and `runs/regen_sync_congestion.png`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `regen_sync.sv` is the top |
| `tb/`, `tests/` | the top-level testbench, its list of open items (`tb/pending`), unit benches, and generated test cases |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree and routing settings; `flow/m8/` the derivative's own settings |
| `scripts/` | the project's own checks of the placed and routed design, and the metal-only patch and comparison |
| `eco/` | the ECO script, the metal-only stage, revision 2's patches on the RTL and the bench, their make includes and the record helpers |
| `m8/` | the derivative's RTL patch on revision 2's copy and its make include |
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
| `make ci` | the test command: lock, design, bench, mutants and coverage through `signoff`, revision 2's bench and coverage on its copy, the derivative's bench, mutants and coverage on its copy, the base's and the derivative's flow through placement with their checks, the equivalence proofs of the placed netlists, and the early sign-off runs of the four levels |
| `make place`, `make gds` | the layout to placement, or to the final GDS |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, the ECO, the metal-only change and the derivative included, and runs the sign-off command and the own checks at the four levels (`SIGNOFF_ARGS=--record` records the figures) |
| `make m8-src`, `make m8-gds`, `make m8-signoff`, `make m8-equivalence`, `make m8-class-paths` | the derivative: its patched copy, its layout in `build/m8`, its sign-off and own checks, its placed netlist's proof, and its path classes |
| `make eco`, `make eco-record`, `make eco-equivalence` | the ECO revision on the routed base, its before-and-after figures, and its equivalence proof against the RTL |
| `make meco`, `make meco-equivalence`, `make meco-timing` | revision 2 on the production revision's routed database by spares and wires (`make meco-src` patches the copy of the sources that `design_meco.json` names), its proof against revision 2's RTL, and the touched nets' timing before and after |
| `make equivalence-release` | the base's placed netlist against the RTL of the last commit that changed state (b413b86), with the spare cells listed outside the proof |
| `make views` | the hand-off views of the four levels into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlists, sign-off's SPEF, resolved SDC by mode), read back in a fresh session; it needs the sign-off runs of `make signoff` |
| `make model-check` | each timing model against flat timing of the same netlist, parasitics and constraints |
| `make drc-full` | sign-off's DRC of the four levels with the kit's extra rules, side by side (over an hour on one core each) |
| `make sdc-reread` | the constraints kept after the clock tree stage's two readings, against one reading |
| `make pictures`, `make m8-pictures` | the three layout pictures of the base, or of the derivative, under `runs/` (needs ImageMagick) |
| `make routed-timing` | setup and hold of the routed base on the layout session's own extraction |
| `make class-paths`, `make stage-timing` | worst slack of each path class of the timing plan, placed (`CLASS_STAGE=3_place`) or routed, and the timing of a saved stage |
| `python3 -m pytest model/test_model.py` | the reference model's own checks |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes.
