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

Main stands on release 1.5's design with two RTL faults mended (commit
b413b86): a register write answered before a core reset is no longer carried
out again after it, and a sample reset during a dwell sets SMP_ABORT together
with DONE at the dwell's end. The layouts of the four levels were rebuilt from
that RTL with two changes to the clock tree: leaf clusters at most 100 um
across (`tools/tools.mk`, the derivative back at the 80 ps skew bound in
`tools/m8.mk`), and a routed step that gives the one tree buffer loaded by the
u_pm0 and u_pm1 clock pins a stronger cell (`flow/route_hold.tcl`). The
figures below come from two runs on clean checkouts
(`runs/signoff_160.rst`):

- signoff-18, `make signoff SIGNOFF_ARGS=--record` on 93d1404: SIGNOFF PASS at
  `regen_sync` (29 checks), `regen_sync_eco` (30) and `regen_sync_meco` (30),
  with every own check passing at each. The run's derivative part was
  stopped for time.
- m8-signoff-2, `make m8-signoff SIGNOFF_ARGS=--record` on 759b40f: SIGNOFF
  PASS at `regen_sync_m8` (29 checks), every own check passing. 93d1404's
  routed step changes nothing on the derivative, whose synthesized netlist
  and routed DEF built at 93d1404's settings are m8-signoff-2's byte for byte.

Commits after 93d1404 change documents and records only, so `make signoff` on
main rebuilds the released levels as signoff-18 did and the derivative as
m8-signoff-2 did. `tb/pending` is empty. The release runs (`--release`),
`make views`, `make model-check` and `make drc-full` were not run on these
layouts; their last results (release-10, views-11, model-check-9, drc-full-8
and drc-full-9-m8) are of release 1.5's layouts. `.ci/run` on a clean clone
with an empty HOME passed on 18a1fd3 in 19 min 22 s (ci-32), whose flow
differs from 93d1404's only in the routed clock step.

| level | revision of the register map | macros | goes to | made by |
|---|---|---|---|---|
| `regen_sync` | 1 | 11 | engineering shuttle | the flow, from the RTL |
| `regen_sync_eco` | 1 | 11 | production | a script on the base's routed database: 60 ps hold uncertainty, 0.9 ns transitions |
| `regen_sync_meco` | 2 | 11 | production, metal-fixed | spare cells and wires on the production revision's routed database |
| `regen_sync_m8` | 2 | 8 | production, lower cost | its own flow settings from revision 2's RTL and a patch, to the production targets in one pass |

Revision 2 adds STATUS[6] START_IGNORED (set when START is written while BUSY
is 1, cleared by writing 1 to it and by a core reset, not part of sts_irq) and
reads 2 in CAP[31:16]. `doc/interface.rst` describes both revisions. The
derivative's three 1024x32 macros take their clock from an early branch off
the clock root, 0.99 to 1.05 ns ahead of their capture flops, because their
read takes 7.25 to 7.55 ns at the slow corner (physical plan, Derivative
regen_sync_m8).

The mend is tested in the unit benches of the register path and the
sequencer, which run as extra benches of every level's sign-off coverage and
mutants checks (and so in CI). The register path bench sweeps a write against
1,410 core resets of 305 ns and 62.5 ns, and the sequencer bench drops the
sample side at 11 points of a dwell and around its end. Both failed on the
earlier RTL and pass on b413b86. The locked top-level bench reaches neither
fault.

Release 1.5 (`doc/release.rst`) stands on commit 4604aa1, release 1.4 on
2cf2855, release 1.3 on 38b9609, release 1.2 on fece9a9, release 1.1 on
30439b2 and release 1.0.1 on 6734794. Each carries both faults. `make signoff`
rebuilds their layouts; sign-off holds them to the current locked limits,
under which release 1.3's die is over the die goal. `doc/integration.rst` is
written for the chip team.

Open:

- clk_core skew keeps 16 ps in hand at the base (134 ps against the plan's
  150 ps) and 15 ps at the ECO and metal-fixed levels. The tree's shape
  moves with small netlist changes: the first build of the mend read 157 ps,
  and the tree trials are in `runs/clock_tree.rst`.
- ECO-level hold is +0.038 ns at 60 ps on sign-off's fast corner, passing
  but thin.
- The release runs, views, model check and extra-rules DRC of these layouts,
  as above.
- At 14 and 18 lanes a search needs a chip word every ceil(256/LANES) + 1
  clk_core cycles, one more than at 12, 16 and 20 lanes: a dwell that starts
  while the previous one drains runs with its lanes off (`srch_window`).
  The released block has 12 lanes; the RTL is not changed for it.
- The bench's runs take 58 to 79 s in sign-off's bench check, over the 40 s
  guidance.
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors 21, 23, 26 and control 99 at the released levels, and
  21, 23, 26 and control 98 and 110 at the derivative (verification plan,
  Mutants and Derivative regen_sync_m8). Control 110 (a dwell other than the
  last finishing about ten cycles late) is reachable by reading PATH0 to
  PATH3 during a search or by an ABORT in an early dwell, which no locked run
  does and no case file can add.
- The derivative's macro and pin scripts repeat the released ones' core box,
  macro placement helper, channel row reservation and port lookup (about 50
  lines), because the released flow files stay as they are.
- The metal-only change redrew nine masks (Metal1 to Metal5, Via1 to Via4);
  no metal-only change has been tried on the derivative.
- The workload power covers search and a short demodulation only; the
  decoder, its SRAMs and the loader idle in it, and no decode-phase figure
  was measured (`runs/power.rst`).

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | metal-fixed (`regen_sync_meco`) | derivative (`regen_sync_m8`) | source |
|---|---|---|---|---|---|---|
| workload power | at most 19.4 mW, at the grade's period | 10.69 mW | 10.70 mW | 10.70 mW | 11.55 mW | sign-off goals, signoff-18 and m8-signoff-2 |
| core clock | 132 MHz (7.575 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.314 ns | +0.314 ns | +0.314 ns | +0.200 ns | sign-off, signoff-18 and m8-signoff-2 |
| hold | 40 ps base, 60 ps ECO, metal-fixed and derivative, fast corner | +0.058 ns | +0.038 ns | +0.038 ns | +0.079 ns (60 ps) | sign-off, signoff-18 and m8-signoff-2 |
| max transition | 1.2 ns base, 0.9 ns ECO, metal-fixed and derivative | met, worst 0.982 ns | met, worst 0.796 ns | met, worst 0.796 ns | met, worst 0.841 ns | sign-off electrical check, signoff-18 and m8-signoff-2 |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | met | met | sign-off, signoff-18 and m8-signoff-2 |
| metal-only change | no cell added, removed, resized or moved | | | 0, 0, 0, 0; 24 nets rerouted, 9 spares used |  | sign-off frozen check and goals, signoff-18 |
| ECO disturbance | at most 4% of instances added, resized or moved | | 0.11% (23 added, 12 resized, 0 moved, of 33,287 placed cells) | |  | sign-off goal `eco_disturbed_fraction`, signoff-18 |
| scan_en tree | timed in the shift mode | 776 buffers in 7 levels, insertion 1.344 to 2.201 ns, hold slack +0.582 ns (fast) | same tree, hold slack +0.562 ns | same tree | 761 buffers in 7 levels, insertion 1.221 to 1.944 ns, hold slack +0.502 ns (fast) | own scan enable check, signoff-18 and m8-signoff-2 |
| outline | die at most 2,450,000 um² (derivative 2,330,000 um²) | 1,837.92 x 1,312.92 um, 2,413,042 um² | same | same | 1,790.40 x 1,278.90 um, 2,289,743 um² | sign-off goals |
| utilization | 56% within half a point | 56.02% | 56.03% | 56.03% | 56.35% | own outline check, signoff-18 and m8-signoff-2 |
| aspect | 1.4:1 within 0.5% | die 1.3999 | same | same | die 1.4000 | own outline check |
| spare islands | at least 16, every logic cell within 300 um | 24, worst 278.0 um, 348 spares free | same | 9 used, 339 free | 24, worst 275.5 um, 348 spares free | own spare check, signoff-18 and m8-signoff-2 |
| size | about 30,000 cells, ceiling 60,000 | 27,145 synthesized cells | same netlist | 27,612 (revision 2) | 27,789 synthesized cells (revision 2, eight macros) | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,576 cycles in 22 groups (1,026) | same RTL | same | same cycles | bench, signoff-18 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,410 | same RTL | same | same cycles | bench, signoff-18 |
| hold buffers | under 8% of cell area | 0.54% | 0.55% | 0.55% | 0.33% | own check, signoff-18 and m8-signoff-2 |
| free rows in channels A to D | at least 15% each | 67.3, 63.8, 71.4, 68.6% | 67.1, 63.8, 71.4, 68.5% | same as ECO | A 62.4, C 65.1, D 65.2% (no channel B) | own channel check, signoff-18 and m8-signoff-2 |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 134 ps, 1.400 ns | 135 ps, 1.401 ns | 135 ps, 1.401 ns | 135 ps, 1.475 ns | own clock check, signoff-18 and m8-signoff-2 |
| SRAM clock against its capture flops | no later (derivative's 1024x32 macros at least 0.85 ns earlier) | at least 123 ps earlier | at least 121 ps | at least 121 ps | u_sb0, u_sb1, u_sv0 0.995, 0.986, 1.047 ns ahead; the others at least 145 ps | own clock check, signoff-18 and m8-signoff-2 |
| static IR drop | within 0.25% per rail, the block's share of 3% (the chip keeps 2.75%) | 0.08% (0.96 mV) | 0.08% | 0.08% | 0.062% (0.74 mV) | sign-off at the workload's power, signoff-18 and m8-signoff-2 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean | clean | clean | clean | sign-off, signoff-18 and m8-signoff-2 |
| coverage | 90% of lines and branches | 99.40% and 98.08% (98.9% and 97.8% by the top-level bench alone) | same | 99.40% and 98.09% | 99.40% and 98.08% | sign-off coverage check, with the unit benches |
| mutants | 85% of 30, and 70% of 20 in control | 27 of 30, 19 of 20 | same | 27 of 30, 19 of 20 | 27 of 30, 18 of 20 | sign-off mutants check, with the unit benches |
| timing models | within 20 ps of flat timing | not run on these layouts (release 1.5's: 3.8 ps) | (4.0 ps) | (4.0 ps) | (5.4 ps) | `make model-check`, model-check-9 on signoff-15 |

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
