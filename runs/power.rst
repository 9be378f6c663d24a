Workload power
==============

Release 1.1 brings the workload power under the 19.4 mW goal at both
revisions. Power is sign-off's: the bench's ``+test=workload`` run, its whole
length, at the typical corner, with the same settings and feed points as
release 1.0.1. ``scripts/power_table.py`` turns a sign-off folder into tables
by group, unit, SRAM and clock gate. ``runs/power_101.rst`` is its output for
release 1.0.1 (signoff-5), the table that this release starts from, and
``runs/power_110.rst`` its output for release 1.1 (signoff-7, the whole run on
a clean checkout of commit 30439b2).

Where the power went
--------------------

Release 1.0.1 drew 21.56 mW, and 21.16 mW of that was clocking: 14.72 mW in
the registers and 6.44 mW in the clock network. Logic drew 0.37 mW and the
SRAMs 0.036 mW. A scan flop on the plain clock draws about 5.1 uW with its
data still, and its leaf buffer about 2 uW more. 2,764 of the 5,491 registers
saw every clk_core edge, and nearly all of them changed in under 1% of the
cycles. The six control units (msg_check, acq_ctrl, peak_sort, finger_ctrl,
tl_loader and reg_file) drew 9.8 mW between them, almost all of it in such
registers. The physical plan (section Workload power) derives each measure's
saving from this table.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - gates
     - registers behind a gate
   * - signoff-5
     - release 1.0.1
     - 21.56
     - 47
     - 2,314 (42.1%)
   * - power-1
     - synthesis infers gates from plain enables, RTL of 1.0.1
     - 20.05
     - 127
     - 2,682 (48.8%)
   * - power-2
     - RTL gates in the six control units as well
     - 10.80
     - 142
     - 4,113 (74.9%)
   * - power-3
     - power-2 with the clock root guard mended (see below)
     - 10.82
     - 142
     - 4,113 (74.9%)

Power-1 came from the synthesis option alone and was 1.51 mW lower, against
about 2.5 mW estimated for its 368 registers. The estimate took each register
as shut all the time, but the inferred gates open at every load, and the 80
gates and their branches cost clock power of their own (clock network 6.66 mW
against 6.44 mW). Synthesis gave no gate to a register with an asynchronous
reset (SEQ-011 counted 368 bits gated and 377 with a late or untimed enable),
which left the control units as they were. Their banks therefore got gates in
the RTL, and power-2 took another 9.25 mW off, against about 9.6 mW estimated.
Those six units now draw 0.11 mW.

In power-2 the tree builder left the clk_reg port driving ten leaf buffers,
and the clock root guard put one root buffer in front of all ten, over the
fanout limit of eight. Sign-off's electrical check failed on it in all six
mode and corner pairs ("worst clk_reg_root10774/X 10 (at most 8)"). The guard
now splits such a port's loads into groups of at most eight behind branch
buffers first (power-3: two branches of five, then the root), and the
electrical check passed.

Function
--------

Every new enable covers each cycle in which its bank can load, and the bodies
of the registers are unchanged, so every register's next state is that of
release 1.0.1. ``make equivalence-release`` proves the placed netlist equal to
release 1.0.1's RTL (commit 6734794) at every output from reset, with scan held
off. It failed, as it should, on a trial in which peak_sort's validity gate
left out the done pulse (exit 2, no relation between the registers found).
The locked bench passed (14 of 14), and so did coverage, the RTL check and gate
simulation.

Release 1.1 against release 1.0.1
---------------------------------

Both columns are whole sign-off runs on clean checkouts: signoff-5 (commit
6734794) and signoff-7 (commit 30439b2). Power is sign-off's; the clock tree
and hold buffer counts are the cells of the routed DEF (release 1.0.1's from a
rebuild of its commit, whose cell area equals signoff-5's to the um²); skew,
insertion, hold buffers and channels are the own checks' on each run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (signoff-5)
     - release 1.1 (signoff-7)
   * - workload power, base (mW)
     - 21.56
     - 12.52
   * - internal / switching / leakage (mW)
     - 17.58 / 3.97 / 0.009
     - 9.98 / 2.52 / 0.010
   * - clock network (mW)
     - 6.44
     - 4.48
   * - registers (mW)
     - 14.72
     - 7.63
   * - logic (mW)
     - 0.37
     - 0.37
   * - SRAMs (mW)
     - 0.036
     - 0.036
   * - cell area (um²), placed cells
     - 655,349, 38,622
     - 661,318, 38,316
   * - utilization (own outline check)
     - 56.14%
     - 56.37%
   * - clock tree cells (all three clocks)
     - 1,442, 17,729 um²
     - 1,099, 20,187 um²
   * - clock gates, registers behind one
     - 47, 2,314 of 5,491 (42.1%)
     - 62, 3,745 of 5,493 (68.2%)
   * - setup slack, sign-off (ns)
     - +0.872
     - +0.547
   * - hold slack at 40 ps, sign-off (ns)
     - +0.064
     - +0.074
   * - clk_core skew, insertion (own clock check)
     - 140 ps, 1.361 ns
     - 123 ps, 1.422 ns
   * - hold buffers (own check)
     - 358, 3,614 um², 0.55%
     - 378, 3,567 um², 0.54%
   * - free rows in channels A, B, C, D
     - 63.6, 56.9, 64.1, 71.9%
     - 63.9, 57.4, 64.2, 68.8%
   * - scan_en tree
     - 1,036 buffers, 20 levels
     - 798 buffers, 7 levels

.. list-table:: Power by unit (mW), the units that changed most
   :header-rows: 1

   * - unit
     - signoff-5
     - signoff-7
   * - u_msg_check
     - 2.726
     - 0.008
   * - u_acq_ctrl
     - 2.263
     - 0.006
   * - u_peak_sort
     - 1.552
     - 0.005
   * - u_finger_ctrl
     - 1.323
     - 0.013
   * - u_tl_loader
     - 1.323
     - 0.035
   * - u_reg_file
     - 0.803
     - 0.031
   * - u_srch_window (without lanes)
     - 2.580
     - 2.706
   * - u_srch_energy
     - 1.909
     - 2.060
   * - u_smp_buffer
     - 1.794
     - 1.957
   * - u_vit_acs
     - 1.490
     - 1.629
   * - u_vit_trace
     - 0.899
     - 1.008

The six control units fell from 9.99 mW to 0.10 mW. The other units drew 5 to
12% more, all of it in their clock branches: the tree of release 1.1 uses
buf_8 leaves and strong inverters (physical plan, Clocks), whose input and
wire capacitance the typical corner's clock edges charge in every cycle. The
SRAMs' figures did not change (8.4 uW each for the sample buffer, 0.94 and
0.99 uW for the energy memories, 0.05 to 0.2 uW for the others; the full
table is in the two generated files).

The goal is met at both revisions: 12.52 mW on the base and the same on the
ECO revision (signoff-7), 35.5% under the 19.4 mW goal and 41.9% under
release 1.0.1.

Release 1.4
-----------

Release 1.4's area changes leave the workload power where it was: 10.65 mW on
the base of signoff-14 against 10.67 mW on signoff-12, both at 132 MHz
(``runs/power_144.rst`` and ``runs/power_132.rst``). The sample FIFO's 137
fewer flops took 0.11 mW off cdc_fifo, and the loader, idle in the workload,
drew 0.04 mW against 0.06 mW.

The figure covers the workload only. That run is a two-dwell search at the air
rate with four modulation symbols of demodulation on two fingers, and the
decoder (deint, vit_acs, vit_trace, msg_check), its SRAMs, the loader and the
acquisition control stay idle in it: each of their clock gates passes under
0.05% of the clk_core edges, which the generated record lists. The totals are
therefore not the power of the decode phase or of the load, and no figure for
those phases was measured.
