Workload power
==============

Release 1.1 brings the workload power under the 19.4 mW goal at both
revisions. Power is sign-off's: the bench's ``+test=workload`` run, its whole
length, at the typical corner, with the same settings and feed points as
release 1.0.1. ``scripts/power_table.py`` turns a sign-off folder into tables
by group, unit, SRAM and clock gate. ``runs/power_101.rst`` is its output for
release 1.0.1 (signoff-5), the table that this release starts from, and
``runs/power_110.rst`` its output for release 1.1.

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
