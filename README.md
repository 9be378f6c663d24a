# regen-sync

regen-sync is the cdma2000 1x Sync Channel and timing-acquisition block of a
handset modem. It buffers the received chips, searches ±64 chips around the
coarse pilot position for the four strongest paths, demodulates and decodes the
Sync Channel Message on the valid ones, and jumps the 42-bit long-code state
from the message's valid instant to the current chip. The loaded state leaves on
the timing-load bus, so the modem's generator and system time are loaded about
300 ms earlier than the message alone would allow. The block is one flat level
in IHP SG13G2 at 120 MHz, with 12 correlator lanes, about 30,000 logic cells and
eleven SRAM macros.

![routed layout](runs/regen_sync_routed.png)

## Status

Release 1.2 stands on commit fece9a9. One `make signoff SIGNOFF_ARGS=--record`
run on a clean checkout of that commit (signoff-9, 64 minutes) rebuilt every
level from the RTL to GDS and gave SIGNOFF PASS at `regen_sync`,
`regen_sync_eco` and `regen_sync_meco`, with every own check passing at each.
The figures below come from that run and the runs on its build named in the
table (`runs/signoff.csv`, `runs/signoff_120.rst`, `runs/meco.rst`). Later
commits add records and documents, let the four-state reset check read each
level's design file and add `patch` to CI's packages; they change neither the
design nor the flow.

| level | revision of the register map | goes to | made by |
|---|---|---|---|
| `regen_sync` | 1 | engineering shuttle | the flow, from the RTL |
| `regen_sync_eco` | 1 | production | a script on the base's routed database: 60 ps hold uncertainty, 0.9 ns transitions |
| `regen_sync_meco` | 2 | production, metal-fixed | spare cells and wires on the production revision's routed database |

Revision 2 adds STATUS[6] START_IGNORED (set when START is written while BUSY
is 1, cleared by writing 1 to it and by a core reset, not part of sts_irq) and
reads 2 in CAP[31:16]. `doc/interface.rst` describes both revisions.

What release 1.2 changed (`doc/release.rst`): a revision field in CAP[31:16]
built from tie pairs that a metal change can flip; 23 islands of spare cells
(334 cells, scan flops included) within 300 um of every logic cell; synthesis
at the highest effort and clock tree cells up to 600 um apart, to fit the
islands under 56.5% and keep the clock insertion under 1.5 ns; the third
level, made by `make meco` from revision 2's RTL without any cell added,
removed, moved or resized (`runs/meco.rst`); and the design's own bench
carrying the runs and checks that stood beside it. Release 1.1 stands on
commit 30439b2 and release 1.0.1 on commit 6734794, from which `make signoff`
rebuilds them. `doc/integration.rst` is written for the chip team.

The release runs (`--release`) on the same build, where only the design's own
bench counts for mutants, passed at the three levels: 30 checks at
`regen_sync`, 31 at `regen_sync_eco` and 31 at `regen_sync_meco`, with 26 of
30 mutants caught at each (release-6).
On the same build, sign-off's DRC with the kit's extra rules (862 rules) found
no marker on any of the three layouts (drc-full-5), every view of the three
revisions was built and read back (views-7), every timing model came within
9.3 ps of flat timing (model-check-5), and the ECO record was renewed
(eco-record-5).

Open:

- The bench's runs take 44.5 s of processor time together (47 to 62 s in
  sign-off's bench check, under load), over the 40 s guidance. Each of the
  four longest runs checks something at the message's end (verification plan).
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors 18, 21, 23, 27 and control 100, which no input reaches
  (verification plan, Mutants).
- The clock insertion passes by 5 ps (1.495 ns against 1.5), and the tree
  builder's result moves by more than that with small changes of the base
  (`runs/clock_tree.rst`, Release 1.2).
- The metal-only change redrew nine masks (Metal1 to Metal5, Via1 to Via4).
  Holding the change to fewer layers made the router redraw 11,948 nets
  (`runs/meco.rst`).

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | metal-fixed (`regen_sync_meco`) | source |
|---|---|---|---|---|---|
| workload power | at most 19.4 mW | 12.28 mW | 12.28 mW | 12.28 mW | sign-off, signoff-9 |
| core clock | 120 MHz (8.333 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.431 ns | +0.431 ns | +0.431 ns | sign-off, signoff-9 |
| hold | 40 ps base, 60 ps ECO and metal-fixed, fast corner | +0.072 ns | +0.062 ns | +0.062 ns | sign-off, signoff-9 |
| max transition | 1.2 ns base, 0.9 ns ECO and metal-fixed | met | met, worst 0.805 ns (eco-record-5) | met, worst touched net 0.784 ns | sign-off electrical check, ECO record, `make meco-timing` |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | met | sign-off, signoff-9 |
| metal-only change | no cell added, removed, resized or moved | | | 0, 0, 0, 0; 25 nets rerouted | sign-off frozen check and goals, signoff-9 |
| scan_en tree | timed in the shift mode | 799 buffers in 7 levels, insertion 1.285 to 2.035 ns, hold slack +0.556 ns (fast) | same tree, +0.536 ns | same tree | own scan enable check, signoff-9 |
| outline | die at most 2,500,000 um² | 1,869.60 x 1,335.60 um, 2,497,038 um² | same | same | sign-off goals, signoff-9 |
| utilization | 56% within half a point | 56.38% | 56.39% | 56.39% | own outline check, signoff-9 |
| aspect | 1.4:1 within 0.5% | die 1.3998 | same | same | own outline check |
| spare islands | at least 16, every logic cell within 300 um | 23, worst 286.7 um, 334 spares free | same | 9 used, 325 free | own spare check, signoff-9 |
| size | about 30,000 cells, ceiling 60,000 | 31,550 synthesized cells | same netlist | 31,463 (revision 2) | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,573 cycles in 22 groups (1,026) | same RTL | same | bench, signoff-9 |
| acquisition latency | at most 4,096 core cycles | 2,398 to 2,412 | same RTL | same | bench, signoff-9 |
| hold buffers | under 8% of cell area | 0.52% | 0.53% | 0.53% | own check, signoff-9 |
| free rows in channels A to D | at least 15% each | 61.2, 54.1, 64.5, 71.2% | 61.0, 54.0, 64.4, 71.2% | same as ECO | own channel check, signoff-9 |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 113 ps, 1.495 ns | clock tree unchanged | unchanged | own clock check, signoff-9 |
| SRAM clock against its capture flops | no later | at least 140 ps earlier | unchanged | unchanged | own clock check, signoff-9 |
| static IR drop | within 3% per rail | 0.052% (0.624 mV) | 0.052% | 0.052% | sign-off, signoff-9 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean, extra rules too | clean, extra rules too | clean, extra rules too | sign-off, signoff-9, drc-full-5 |
| coverage | 90% of lines and branches | 98.98% and 97.65% | same | 98.99% and 97.66% | sign-off coverage check |
| mutants | 85% of 30, and 70% of 20 in control | 26 of 30, 19 of 20 | same | 26 of 30, 19 of 20 | sign-off mutants check, design's bench alone |
| ECO disturbance | at most 4% of instances | | 0.09% (26 added, 9 resized, of 37,831 instances) | | ECO script and [frozen] check |
| timing models | within 20 ps of flat timing | largest difference 9.1 ps | 9.3 ps | 9.3 ps | `make model-check`, model-check-5 |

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
| `make equivalence-release` | the base's placed netlist against release 1.1's RTL, with the spare cells listed outside the proof |
| `make views` | the hand-off views of the three levels into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlists, sign-off's SPEF, resolved SDC by mode), read back in a fresh session; it needs the sign-off runs of `make signoff` |
| `make model-check` | each timing model against flat timing of the same netlist, parasitics and constraints |
| `make drc-full` | sign-off's DRC of the three levels with the kit's extra rules, side by side (over an hour on one core each) |
| `make sdc-reread` | the constraints kept after the clock tree stage's two readings, against one reading |
| `make pictures` | the three layout pictures under `runs/` (needs ImageMagick) |
| `make routed-timing` | setup and hold of the routed base on the layout session's own extraction |
| `python3 -m pytest model/test_model.py` | the reference model's own checks |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes.
