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

Release 1.0.1 stands on commit 6734794. Both revisions are signed off: one
`make signoff SIGNOFF_ARGS=--record` run on a clean checkout of that commit
(run signoff-5) rebuilt every stage from the RTL to GDS, ECO included, and gave
SIGNOFF PASS at `regen_sync` and at `regen_sync_eco`, with every own check
passing. The release runs of the sign-off command (`--release`) then passed
both revisions on the same build, and sign-off's DRC with the kit's extra
rules passed on both layouts (`make drc-full`). The figures below come from
those runs (`runs/signoff.csv`, `runs/signoff_101.rst`, `runs/drc_full.rst`).
Later commits add the views' use of sign-off's parasitics, the model check,
CI's own sign-off folders, records, documents and pictures, none of which is
an input of the layout or the sign-off runs. The views (views-4) and the model
check (model-check-2) ran with them on the same build. The base revision (`regen_sync`) goes to
the engineering shuttle and the ECO revision (`regen_sync_eco`, 60 ps hold
uncertainty and 0.9 ns transitions, made by a script on the base's routed
database) to production. Release 1.0.1 had nothing open. Release 1.1 (in work) adds a
workload power goal of 19.4 mW at both revisions, open in `tb/pending` until met.
The RTL of release 1.0.1 was frozen at commit 7841a9f, and `doc/release.rst` lists what changed in
each release. `doc/integration.rst` is written for the chip team.

Release 1.0.1 times scan_en in the shift mode as a tester input with the
shift port budget, so its tree is judged by sign-off and the shift models
carry its arcs. The hand-off parasitics are sign-off's own extraction, and
every timing model agrees with flat timing of the same netlist within
17.6 ps (`make model-check`). The layout tool's warning that the outputs'
delays might flatter slacks, printed when the clock tree stage read the
constraints a second time, is gone, and the constraints it kept were shown to
be those of a single reading (physical plan, Output delays read twice).

Left open, with their reasons in the documents: the density check, because
the block carries no metal fill and the chip's fill run owns density; the
ECO's worst transition, 5 ps under its 0.9 ns limit on a net that the ECO's
own estimate read under its aim (ECO record); the scan inputs' models, which
read hold up to 17.6 ps better than flat timing (integration notes); and the
mutant survivors listed in the verification plan.

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | source |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.872 ns | +0.872 ns | sign-off, signoff-5 |
| hold | 40 ps base, 60 ps ECO, fast corner | +0.064 ns | +0.044 ns | sign-off, signoff-5 |
| max transition | 1.2 ns base, 0.9 ns ECO | met, worst 0.895 ns | met, worst 0.895 ns | sign-off electrical check, signoff-5 and ECO record |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns; every port 10 ns in shift, scan_en included | met | met | sign-off, signoff-5 |
| scan_en tree | timed in the shift mode | 1,036 buffers, insertion up to 3.78 ns, hold slack +0.19 ns | hold slack +0.17 ns | own scan enable check, signoff-5 |
| outline | die at most 2,500,000 um² | 1,869.60 x 1,335.60 um, 2,497,038 um² | same | sign-off goals, signoff-5 |
| utilization | 56% within half a point | 56.14% | 56.15% | own outline check and sign-off, signoff-5 |
| aspect | 1.4:1 within 0.5% | die 1.3998 | same | own outline check |
| size | about 30,000 cells, ceiling 60,000 | 31,967 synthesized cells, 30,421 logic cells | same netlist | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,573 cycles in 22 groups (1,026) | same RTL | bench, signoff-5 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,418 | same RTL | bench, signoff-5 |
| hold buffers | under 8% of cell area | 0.55% | 0.62% | own check, ECO record |
| free rows in channels A to D | at least 15% each | 63.6, 56.9, 64.1, 71.9% | 63.2, 56.9, 63.8, 71.6% | own channel check, ECO record |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 140 ps, 1.361 ns | clock tree unchanged | own clock check, signoff-5 |
| SRAM clock against its capture flops | no later | at least 125 ps earlier | unchanged | own clock check, signoff-5 |
| static IR drop | within 3% per rail | 0.050% (0.599 mV) | 0.050% (0.599 mV) | sign-off, signoff-5 |
| power | reported | 21.56 mW on the workload | 21.56 mW | sign-off, signoff-5 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean, extra rules too | clean, extra rules too | sign-off, signoff-5, drc-full-2 |
| coverage | 90% of lines and branches | 99.2% and 98.8% (98.0% and 97.1% by the sign-off bench alone) | same | sign-off coverage check |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | same | sign-off mutants check |
| ECO disturbance | at most 4% of instances | | 0.21% (80 changes to 38,633 instances) | ECO script and [frozen] check |
| timing models | within 20 ps of flat timing | largest difference 17.6 ps | 17.5 ps | `make model-check`, model-check-2 |

The placement by unit and the routing congestion of the channels are in
`runs/regen_sync_placed.png` and `runs/regen_sync_congestion.png`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `regen_sync.sv` is the top |
| `tb/`, `tests/` | the top-level testbench (locked), its list of open items (`tb/pending`), unit benches, and generated test cases |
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
