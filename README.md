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

Release 1.1 stands on commit 30439b2. Both revisions are signed off: one
`make signoff SIGNOFF_ARGS=--record` run on a clean checkout of that commit
(run signoff-7) rebuilt every stage from the RTL to GDS, ECO included, and gave
SIGNOFF PASS at `regen_sync` and at `regen_sync_eco`, with every own check
passing. The workload power fell from 21.56 mW (release 1.0.1) to 12.52 mW at
both revisions, against the goal of at most 19.4 mW. The figures below come from that run and the runs on its build named
in the table (`runs/signoff.csv`, `runs/signoff_110.rst`, `runs/power.rst`).
Later commits add records and documents only.

What release 1.1 changed: clock gates on the register banks of six control
units that held between events (RTL frozen again at commit 0fdf38c, and proved
equal to release 1.0.1's RTL by `make equivalence-release`), a clock tree of
strong inverters and buffers, cell area given back after global route so that
the cells fit the die's ceiling, a designed scan_en tree, a routed hold repair
at 60 ps, input port buffers at their pins, and an ECO that holds its
strengthened drivers (`doc/release.rst`). Release 1.0.1 stands on commit
6734794, from which `make signoff` rebuilds it. The base revision
(`regen_sync`) goes to the engineering shuttle and the ECO revision
(`regen_sync_eco`, 60 ps hold uncertainty and 0.9 ns transitions, made by a
script on the base's routed database) to production. `doc/integration.rst` is
written for the chip team.

Open:

- The release runs of release 1.1 (`--release`), which count only the runs in
  design.json, failed the mutants check at both revisions at 23 of 30
  (`runs/signoff_110.rst`). The runs and checks of the benches beside it now
  stand in design.json's twelve runs, and the base revision's release run on
  signoff-7's build (release-5) passes the mutants check at 26 of 30, the bar
  being 85%. It fails only the lock check, on a locked limits file that this
  revision does not hold (`runs/bench_fold.rst`). The ECO revision's mutants
  check on the same bench gave 26 of 30 too (fold2-eco), and its release run
  was not repeated.
- The twelve bench runs take 44.5 s of processor time (47 s in the sign-off
  bench check), over the 40 s that sign-off asks for (verification plan,
  Runs).
- The density check, because the block carries no metal fill and the chip's
  fill run owns density.
- The mutant survivors listed in the verification plan (18, 21, 23, 27 and
  control 100), which no input within the interface reaches.

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | source |
|---|---|---|---|---|
| workload power | at most 19.4 mW (release 1.1) | 12.52 mW | 12.52 mW | sign-off, signoff-7 |
| core clock | 120 MHz (8.333 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.547 ns | +0.547 ns | sign-off, signoff-7 |
| hold | 40 ps base, 60 ps ECO, fast corner | +0.074 ns | +0.054 ns | sign-off, signoff-7 |
| max transition | 1.2 ns base, 0.9 ns ECO | met | met, worst 0.796 ns | sign-off electrical check, signoff-7 and ECO record |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | sign-off, signoff-7 |
| scan_en tree | timed in the shift mode | 798 buffers in 7 levels, insertion 1.297 to 2.048 ns, hold slack +0.582 ns (fast) | same tree, hold slack +0.562 ns (fast) | own scan enable check, signoff-7 |
| outline | die at most 2,500,000 um² | 1,870.08 x 1,335.60 um, 2,497,678 um² | same | sign-off goals, signoff-7 |
| utilization | 56% within half a point | 56.37% | 56.37% | own outline check and sign-off, signoff-7 |
| aspect | 1.4:1 within 0.5% | die 1.4002 | same | own outline check |
| size | about 30,000 cells, ceiling 60,000 | 32,485 synthesized cells | same netlist | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,573 cycles in 22 groups (1,026) | same RTL | bench, signoff-7 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,418 | same RTL | bench, signoff-7 |
| hold buffers | under 8% of cell area | 0.54% | 0.55% | own check, ECO record |
| free rows in channels A to D | at least 15% each | 63.9, 57.4, 64.2, 68.8% | 63.8, 57.4, 64.0, 68.8% | own channel check, ECO record |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 123 ps, 1.422 ns | clock tree unchanged | own clock check, signoff-7 |
| SRAM clock against its capture flops | no later | at least 123 ps earlier | unchanged | own clock check, signoff-7 |
| static IR drop | within 3% per rail | 0.048% (0.577 mV) | 0.049% (0.592 mV) | sign-off, signoff-7 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean, extra rules too | clean, extra rules too | sign-off, signoff-7, drc-full-4 |
| coverage | 90% of lines and branches | 99.0% and 97.6% | 99.0% and 97.6% | sign-off coverage check (release-5, fold2-eco) |
| mutants | 85% of 30, and 70% of 20 in control | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off mutants check (release-5, fold2-eco) |
| ECO disturbance | at most 4% of instances | | 0.08% (18 added, 13 resized, 2 moved, of 38,327 instances) | ECO script and [frozen] check |
| timing models | within 20 ps of flat timing | largest difference 8.5 ps | 8.5 ps | `make model-check`, model-check-4 |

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
| `scripts/` | the project's own checks of the placed and routed design |
| `eco/` | the ECO script, its make include and its record helpers |
| `views/` | the hand-off views and their read-back |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, physical plan, integration notes, design review, verification plan and release note |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit in `$PDK_ROOT`, OpenROAD-flow-scripts in `$FLOW_HOME`, and the
`signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants through `signoff`, the flow through placement with its checks, the equivalence proof of the placed netlist, and the early sign-off run |
| `make place`, `make gds` | the layout to placement, or to the final GDS |
| `make signoff` | rebuilds every stage from a clean checkout to GDS, ECO included, and runs the sign-off command on both revisions and the own checks (`SIGNOFF_ARGS=--record` records the figures) |
| `make eco`, `make eco-record`, `make eco-equivalence` | the ECO revision on the routed base, its before-and-after figures, and its equivalence proof against the RTL |
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlists, sign-off's SPEF, resolved SDC by mode), read back in a fresh session; it needs the sign-off runs of `make signoff` |
| `make model-check` | each timing model against flat timing of the same netlist, parasitics and constraints |
| `make drc-full` | sign-off's DRC of both revisions with the kit's extra rules (over an hour on one core each) |
| `make sdc-reread` | the constraints kept after the clock tree stage's two readings, against one reading |
| `make pictures` | the three layout pictures under `runs/` (needs ImageMagick) |
| `make routed-timing` | setup and hold of the routed base on the layout session's own extraction |
| `python3 -m pytest model/test_model.py` | the reference model's own checks |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes.
