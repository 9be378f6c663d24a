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

Release 1.0 stands on commit 0224e00. Both revisions are signed off: one
`make signoff SIGNOFF_ARGS=--record` run on a clean checkout of that commit
(run signoff-4) rebuilt every stage from the RTL to GDS, ECO included, and gave
SIGNOFF PASS at `regen_sync` and at `regen_sync_eco`, with every own check
passing. The release runs of the sign-off command (`--release`) then passed
both revisions on the same build. The figures below come from those runs
(`runs/signoff.csv`, `runs/signoff_final.rst`). Later commits add records,
documents, pictures and the equivalence job's verdict line, none of which is
an input of the layout or the sign-off runs. The base revision
(`regen_sync`) goes to the engineering shuttle and the ECO revision
(`regen_sync_eco`, 60 ps hold uncertainty and 0.9 ns transitions, made by a
script on the base's routed database) to production. Nothing is open in
`signoff/pending`. The RTL has been frozen since commit 7841a9f, and
`doc/release.rst` lists what changed after it. `doc/integration.rst` is
written for the chip team.

The kit's extra DRC rules and the density check are left out of the sign-off
and release runs, as the command does above 10,000 cells. The extra rules
passed on the earlier twelve-lane layout of signoff-2 and were not run on this
outline. The block carries no metal fill.

| target | limit | base (`regen_sync`) | ECO (`regen_sync_eco`) | source |
|---|---|---|---|---|
| core clock | 120 MHz (8.333 ns), 250 ps setup uncertainty, 5% OCV | setup slack +0.846 ns | +0.763 ns | sign-off, signoff-4 |
| hold | 40 ps base, 60 ps ECO, fast corner | +0.034 ns | +0.036 ns | sign-off, signoff-4 |
| max transition | 1.2 ns base, 0.9 ns ECO | met | met, worst 0.862 ns | sign-off electrical check, signoff-4 and eco60 |
| port budgets | samples 40 ns, register port 10.4 ns, bus 3.8 ns, status 3.3 ns | met | met | sign-off, signoff-4 |
| outline | die at most 2,500,000 um² | 1,869.60 x 1,335.60 um, 2,497,038 um² | same | sign-off goals, signoff-4 |
| utilization | 56% within half a point | 56.04% | 56.08% | own outline check, signoff-4 and ECO record |
| aspect | 1.4:1 within 0.5% | die 1.3998 | same | own outline check |
| size | about 30,000 cells, ceiling 60,000 | 31,967 synthesized cells, 30,421 logic cells | same netlist | sign-off size check |
| lanes | 12 to 20 | 12 | 12 | bench |
| search pass | at most 1,030 cycles a group | 22,573 cycles in 22 groups (1,026) | same RTL | bench, signoff-4 |
| acquisition latency | at most 4,096 core cycles | 2,396 to 2,418 | same RTL | bench, signoff-4 |
| hold buffers | under 8% of cell area | 0.48% | 0.58% | own check, ECO record |
| free rows in channels A to D | at least 15% each | 64.0, 56.6, 65.1, 72.9% | 63.7, 56.6, 64.2, 72.5% | own channel check, ECO record |
| clk_core skew, insertion | under 150 ps, under 1.5 ns | 129 ps, 1.371 ns | clock tree unchanged | own clock check, signoff-4 |
| SRAM clock against its capture flops | no later | at least 136 ps earlier | unchanged | own clock check, signoff-4 |
| static IR drop | within 3% per rail | 0.055% (0.665 mV) | 0.056% (0.666 mV) | sign-off, signoff-4 |
| power | reported | 21.85 mW on the workload | 21.86 mW | sign-off, signoff-4 |
| layers | signals on Metal1 to Metal5, nothing on TopMetal2 | met | met | sign-off routing check, own TopMetal2 check |
| DRC, LVS | clean | clean | clean | sign-off, signoff-4 |
| coverage | 90% of lines and branches | 99.2% and 98.8% (98.0% and 97.1% by the sign-off bench alone) | same | sign-off coverage check |
| mutants | 26 of 30, and 14 of 20 in control | 27 of 30, 19 of 20 | same | sign-off mutants check |
| ECO disturbance | at most 4% of instances | | 0.39% (149 of 38,252) | ECO script and [frozen] check |

The placement by unit and the routing congestion of the channels are in
`runs/regen_sync_placed.png` and `runs/regen_sync_congestion.png`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `regen_sync.sv` is the top |
| `tb/`, `tests/` | the top-level testbench, unit benches, and generated test cases |
| `model/` | the bit-accurate reference model and the case generator |
| `constraints/` | constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, macro and pin placement, power grid, scan, clock tree and routing settings |
| `scripts/` | the project's own checks of the placed and routed design |
| `eco/` | the ECO script, its make include and its record helpers |
| `views/` | the hand-off views and their read-back |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`pending`) |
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
| `make views` | the hand-off views of both revisions into `build/views/` (GDS, LEF abstract, Liberty at the slow and fast corners, netlists, SPEF, resolved SDC by mode), read back in a fresh session |
| `make pictures` | the three layout pictures under `runs/` (needs ImageMagick) |
| `make routed-timing` | setup and hold of the routed base on the layout session's own extraction |
| `python3 -m pytest model/test_model.py` | the reference model's own checks |

Each stage saves its database under `build/` and is redone when the content of
its inputs changes.
