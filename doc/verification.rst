Verification
============

The top-level testbench drives regen-sync only through its ports. It holds
the block once, as ``dut`` at its default lane count, and every run but one
reads a case that the reference model generated (tests/cases). The bench sends the
case's chip words as samples, programs the registers through the register
port, and compares what the ports and registers show with the case's
expected values. A run passes when its last line is ``BENCH PASS``. Each run
has a watchdog of 30 ms of simulated time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - tb/regen_sync_tb.sv
     - clocks, resets, the case runner, the reset runs and the result checks
   * - tb/reg_master.sv
     - four-phase register master, which also checks the handshake timing
   * - tb/smp_driver.sv
     - sample source, the on-time then the half-chip sample of each chip word
   * - tb/tl_monitor.sv
     - timing-load bus monitor with its assertions
   * - tb/regen_sync_tb_pkg.sv
     - register map, long-code arithmetic and bus stepping
   * - tb/regen_sync_lanes_tb.sv
     - wrapper top whose LANES parameter reaches the block, for other lane
       counts

The register master drives its inputs 1 ns after a clk_reg edge and reads
the outputs there. The sample source and tl_ready are driven from always
blocks with nonblocking assignments at their clock edge. Both simulators then
take every input at the same edge. The sample source sends one sample per
clk_smp cycle at the bench rate (48 MHz) and one in four at the air rate
(9.8304 MHz). After rst_smp_n it starts again with an on-time sample at the
third rising edge, the first that the block takes. tl_ready is held high,
held low, pulsed for one cycle at random while tl_valid is high, or random.

Checks in every run
-------------------

These hold in every run, whatever its case:

- tl_valid never falls without a transfer, and falls right after one, so
  each result is taken exactly once. tl_valid is low while rst_core_n is low.
  The one exception, ABORT in LOAD, is allowed only in the run that tests it.
- From a core reset until the first load the bus outputs are 0 and sts_chip
  is low. The monitor checks this once the resets have acted, and the
  testbench checks it again at every clk_core edge from the third edge of the
  reset on, while the reset is still low too.
- After power-up every register reads as the register map gives it: CAP
  exactly revision 1, four fingers and the lane count, CTRL 0x220, THRESH 64,
  SOFT_SHIFT 7, STATUS, RX_CHIP and every result register 0, PILOT_COARSE 0
  in bits 31:15 (its position has no reset value), and the unmapped
  addresses 0x01C, 0x06C and 0xFFC 0. The status outputs are all low.
- From the load until the next START the bus values step by one chip
  (long-code step, chip phase plus one, system time plus one at the phase
  wrap) at every sts_chip pulse and hold otherwise, also after the transfer.
- No control output (tl_valid, the sts outputs, reg_ack) is unknown once
  the resets have acted. Only the four-state simulator can fail this.
- reg_ack and reg_rdata change only at rising clk_reg edges, unless
  rst_reg_n is low.
- reg_ack rises at the fifth or sixth rising clk_reg edge after reg_req on
  an idle port (eight idle cycles before the request), by the eighth edge
  right after a transfer, and falls at the second edge after reg_req falls.
  A write leaves reg_rdata at the last read data.

At the end of a case the bench stops the samples, waits 400 clk_core cycles
and reads RX_CHIP, which must equal the words sent. It then compares PATH0 to
PATH3, ENERGY0 to ENERGY3, CRC_ERRORS, FRAMES and the message fields with the
case, and checks STATUS (flags and STATE), the status outputs, and sts_irq
with IRQ_EN low, then high, then with the flags cleared.

Every run but the workload and ``test=controls`` then resets the core alone
at its minimum length, with the results of the case still in the registers.
Every register must read its power-up value from the map again, and after
256 noise words at the bench rate the bus must have stayed clear for at
least 1,000 clk_core cycles. In a run that loaded, the bus check must also
have ended at the load.

Value of the transfer
~~~~~~~~~~~~~~~~~~~~~

At rest the bus holds the values of the newest chip word, so with RX_CHIP
reading ``R`` it holds word ``R − 1``. The bench counts the sts_chip pulses
between the accepting edge and the rest, which gives the chip word that was
current at the accepting edge, and compares the transferred values with the
case's values for that word. Those follow from the case's values for word
``E`` by stepping the long code, and the bench first checks that they agree
with LC_STATE, ``3*SYS_TIME`` and phase 0 at the valid instant ``V``. The bus
at rest is compared the same way.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - how it is measured
   * - lanes
     - CAP[7:0]
   * - pass_groups
     - ``ceil(256 / lanes)``
   * - pass_cycles
     - For a search alone, the clk_core edges from the FIFO edge of word
       ``B_d + 1088`` of the last dwell, which lets the dwell start, to the
       edge that raises sts_done. For an acquisition, where no port marks
       the end of the search, STATUS is read back to back, and the figure is
       the time between the acknowledges of the first reads that show the
       last dwell in SEARCH and out of it.
   * - load_latency_cycles
     - from the clk_smp edge that takes the half-chip sample of word ``E``
       to the accepting clk_core edge, rounded up to whole clk_core cycles.
       In the run that holds tl_ready low, it ends at the first edge with
       tl_valid high.

The FIFO edge is the second clk_smp edge after the one that takes the
word's half-chip sample. The bench counts clk_core edges from there instead
of dividing times, so for a search alone the figure is exact, and the run
fails unless it equals the case's figure for the lane count. The model gives
that figure as the interface states it, 22,575 at 12 lanes. In an acquisition
both ends carry the same read latency, and the figure is good to one read
(about 28 clk_core cycles) either way. There the dwell ends two edges before
the model's figure, and that edge must lie between the request of the last
read that shows SEARCH and the acknowledge of the first that does not. The workload
prints this second kind.

Runs
----

Cases whose final frame has no air-rate words get them from the bench: words
``E − 31`` to ``E + 64`` go at the air rate, so the load happens while chips
arrive at their real pace. A loading case stops 32 words after that, because
the rest of its file only matters to the run that holds tl_ready low. The
fading run is the exception: it sends the words after ``E`` at the bench
rate, so that chip words arrive while the loader jumps and catches up, and it
streams on until the result is on the bus.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
     - seconds
   * - ``test=workload``
     - Every clock at its real period: a two-dwell search at the air rate and
       four modulation symbols of demodulation on two fingers. Prints the
       search figures and gives the activity for power.
     - R8, S4
     - 2.0
   * - ``test=resets case=one_path``
     - The reset runs below, then a search on the case's words.
     - R3, S3
     - 1.1
   * - ``test=one_path``
     - One real path and three invalid kept paths. New settings and a second
       START during the search leave its result unchanged.
     - S1
     - 0.4
   * - ``test=two_searches``
     - Two searches back to back with different paths. The second reports
       none of the first's sums.
     - R10, S4
     - 0.9
   * - ``test=full_scale``
     - Clean full-scale pilot over eight dwells at a coherent length of 64.
       The saturated true path is reported first with the model's energies.
     - R4, S4
     - 1.4
   * - ``test=ready_hold case=acq_pn0 ready=random``
     - Whole acquisition at PILOT_PN 0, whose 26-octet message has its CRC
       field in frames 5 and 6. tl_ready stays low for over one PN roll after
       the load (noise words extend the stream), then random. The transfer
       carries the values of the accepting chip.
     - R1, R2, R7, R12, S2
     - 9.1
   * - ``test=acq_pn511 ready=pulse``
     - Whole acquisition at PILOT_PN 511, tl_ready pulsed for one cycle at
       random.
     - R1, R7, R12, S2
     - 8.4
   * - ``test=crc_fail``
     - A 12-octet message, the shortest that the decoder measures, with a
       corrupted CRC: CRC_FAIL, DONE and CRC_ERRORS = 1 after its fourth
       frame, no load and no transfer. The sync channel lies 88 degrees from a
       weak pilot, so each soft symbol comes from a small in-phase product
       while the quadrature data sum is 32 times larger, and a wrong
       quadrature pilot weight reverses the symbols.
     - R2
     - 4.4
   * - ``test=late_strongest ready=random``
     - The strongest path arrives after the earliest valid one, and the bus
       follows the earliest. One invalid kept path lies earlier still, so
       timing from an invalid path would show. The 31-octet message's CRC
       field ends on the last bit of its eighth frame.
     - R2, R6, S1
     - 8.4
   * - ``test=edge_paths``
     - A search alone with DWELLS written as 0, which runs one dwell, at a
       coherent length of 512. The kept paths at hypotheses 1 and 254 lie in
       the first and the last group of the pass.
     - R9, S1
     - 0.2
   * - ``test=controls``
     - On noise at the bench rate: ABORT, then a sample reset, during a
       dwell, where STATE reads 6 (DRAIN) and the acquisition ends with the
       dwell, within one pass of 1,024 cycles a group plus 140. Then a START
       while BUSY, which leaves STATE at 4 (DEMOD), and ABORT and a sample
       reset during demodulation, which end it at once. After each, STATUS
       holds exactly DONE (and SMP_ABORT for the sample reset), and every
       W1C flag is cleared alone while a 0 leaves the others.
     - R3
     - 0.8
   * - ``test=fading abort=load catchup=bench``
     - Whole acquisition of the fading case. The two strongest of four valid
       paths vanish after the search, so the message decodes only if
       fingers 2 and 3 follow their own paths, and timing follows finger 2.
       The words after ``E`` come at the bench rate, so the bus must stay at
       0 while chips arrive during the catch-up. tl_ready stays low, and ABORT
       in LOAD withdraws the result: STATUS reads DONE and MSG_GOOD without
       LOADED, tl_valid is low, no transfer follows with tl_ready high, and
       the bus keeps stepping and at rest holds the model's values. The load
       latency is printed but is not the figure, which belongs to the
       air-rate timeline.
     - R1, R6, S2
     - 7.5

The seconds are processor time of the bench that the sign-off bench check
of release-5 built with Verilator, one run after the other on the shared
15-core machine at a load average of about 27, the least of three tries of
each run. The twelve runs took 44.5 s together. Measured the same way just
after, the bench before the move took 38.5 s for its nine runs and 7.5 s,
0.8 s and 0.2 s for the fading, controls and edge_paths runs beside it, 47.0 s
in all, with crc_fail at 7.3 s on its old case. The sign-off bench check,
which runs four at a time, reported 47 s for the twelve runs in release-5
and 43 s in fold2-eco, where release-4 had reported 45 s for the nine. In the
release's whole run signoff-9 it reported 56 to 57 s at the three levels, and
48 s and 62 s in the release runs of the base and the ECO revision, with other
runs beside them.

The sign-off command asks for under 40 s, because gate-level simulation and
mutants repeat the runs, and both figures are over it. The five whole
acquisitions take 37.7 s of the 44.5, and each needs at least seven frames of
32,768 chips at five clk_core cycles a chip, the fastest that the sample
port's 48 MHz allows (Runs and checks moved into the bench, below). Every run
checks something that no other run does, so none was dropped to meet it.

The four-state simulator ran all twelve runs with two threads each, two runs
at a time, and all passed, in 0.9 s to 11.7 s of wall time a run.

Reset runs
~~~~~~~~~~

Each reset is applied at its minimum length from the interface (rst_core_n
and rst_smp_n three clk_smp cycles, rst_reg_n two clk_reg cycles) with the
samples at the air rate:

- Each reset alone in mid-traffic, with samples flowing and a search
  waiting for its chips. Afterwards the writable registers hold their values
  (or their reset values after rst_core_n), reg_rdata has kept its value,
  STATUS shows what the interface says for that reset, and RX_CHIP counts
  exactly the words sent. After rst_core_n it counts every word whose samples
  all came from the third clk_smp edge on and none completed before the
  reset ended. A register read starts in the first clk_reg cycle after the
  reset ends.
- Each reset in every clk_reg cycle of a register write and of a read. The
  write leaves THRESH at the new value, or at the old value after rst_reg_n,
  or at its reset value after rst_core_n, and never at anything else. The
  other registers keep their values.
- Each reset in each of the 40 clk_core cycles after a chip word's last
  sample. RX_CHIP then reads 0 after rst_core_n, counts the word or not after
  rst_smp_n, and counts it after rst_reg_n, and the next four words are all
  counted.
- All three together from a search with random tl_ready, twice.
- A core reset, then the case's words up to half of ``K``, a sample reset
  after the on-time sample of the next word, and the case's search, whose
  result must match the model.

The run also checks the reset values, that unmapped addresses read 0 and
ignore writes, that writes to CAP and RX_CHIP are ignored, and that START
with ABORT, or ABORT alone, does nothing while idle. Four writes of THRESH
and four reads back are made on an idle port by a requester that changes
reg_wr, reg_addr and reg_wdata right after the second edge, where the port
takes them. The idle time before each request alternates the phase of that
edge against clk_core, and every read must return the written value.

Runs and checks moved into the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until release 1.1 the sign-off configurations ran two more bench entries
beside the testbench's own runs. They counted for coverage and mutants but
not at a release, where only the design's own runs count. Their runs and
checks now stand in the testbench's own runs, and both entries and the
separate directed testbench are gone:

.. list-table::
   :header-rows: 1

   * - check or run
     - where it was
     - where it is now
   * - ``test=edge_paths``
     - second bench entry, same testbench
     - own run, unchanged
   * - ``test=controls``
     - second bench entry, same testbench
     - own run, unchanged
   * - ``test=fading abort=load``
     - second bench entry, same testbench
     - own run ``test=fading abort=load catchup=bench``, with every check it
       had
   * - every register against the register map after power-up
     - directed testbench, cases one_path and fading
     - every run, after power-up
   * - every register against the register map after a core reset, with
       results in the registers
     - directed testbench, after the search of one_path and after the load
       of fading
     - every run but the workload and ``test=controls``, at its end
   * - the bus at 0 and sts_chip low in every clk_core edge from the third
       edge of a core reset until the first load
     - directed testbench
     - every run, by the same check in the testbench beside the monitor's
       assertion
   * - chip words arriving while the loader jumps and catches up
     - directed testbench, fading case with every word at the bench rate
     - ``test=fading abort=load catchup=bench``, with the words after ``E``
       at the bench rate and those up to ``E`` at the air rate as before
   * - the bus clear for at least 1,000 cycles of noise after a core reset
     - directed testbench
     - every run but the workload and ``test=controls``, at its end

No check was loosened. The register map check compares the same values as
the directed testbench did, taken from the interface's register map, with
CAP compared in full where that testbench compared bits 31:8 and the lane
range. The fading run keeps its air-rate words up to ``E``, so its final
frame still ends at the real pace. After ``E`` its chips come five times
faster than in the field, which gives the catch-up more chips to step. The
three other loading runs keep the load at the air rate and give the load
latency figure alone, as before, because sign-off took no figure from a
second bench entry. The only stimulus that changed is the crc_fail case, whose message
is now 12 octets long instead of 26. Its check, a CRC failure with one error
counted and no load, is the same and ends three frames sooner. A good message
of 26 octets is decoded in four other runs, and the shortest length adds a
boundary that no run had. The run still fails on every decoder mutant that the
old case caught (4, 12, 15, 19, 29, 91, 95, 98, 104, 107 and 110), run by hand
from the fold1 mutants check's commands with the new case.

The whole acquisitions need their whole message: each checks something at
or after the message's end (the CRC check, the load, the transfer or the
ABORT in LOAD), and a good message carries its fields in 26 octets, seven
frames of 32,768 chips at five clk_core cycles a chip. Only
crc_fail could be shortened, because a failing message need not carry the
fields.

Other lane counts
-----------------

``tests/run_lanes.sh`` runs ``test=full_scale`` and ``test=two_searches`` at
LANES = 12 and 20 through the wrapper top, with ``-GLANES`` on the
simulator's command line and the simulator command in SIMULATOR. It adds the
kit's memory and cell models to the design's files. The bench stretches each
pause to ``1024*ceil(256/LANES) + 616`` cycles below 16 lanes. With the four-state
simulator and the pass checked to the edge, all four runs passed, with
pass_cycles of 22,575 in 22 groups at 12 lanes and 13,371 in 13 groups at
20, the model's figures.

Revision 2 runs
---------------

The metal-fixed level ``regen_sync_meco`` is tested on the copy of the
sources that ``make meco-src`` patches to revision 2 of the register map. In
the copy the testbench expects revision 2 in CAP (in the capability check and
in every register-map check), and the design file keeps the twelve runs of
revision 1's bench with two changes, so that it stays within twelve runs:

- ``test=acq_pn511 ready=pulse start_in_load`` writes START with the case's
  CTRL as soon as sts_msg_good rises, which puts it in LOAD during the
  loader's jump. STATUS must then show START_IGNORED and MSG_GOOD, with STATE
  5 (or 0 once the transfer has happened). The run's own checks of the
  message, the transfer, the bus at rest and the end state must pass as
  before, and its sts_irq checks run with START_IGNORED still set.
- ``test=start_ignored case=one_path`` takes the place of ``test=one_path``
  and runs that case's search. A START while
  idle leaves START_IGNORED clear. In the first dwell a START with the case's
  CTRL sets it and changes no other bit of STATUS or CTRL. A write of 0 to
  STATUS and a write of 1 to every other bit leave it, sts_irq stays low with
  IRQ_EN high, and a 1 on bit 6 clears it. A second START in the dwell sets
  it again, and the search ends with the case's paths and energies and STATUS
  at DONE and START_IGNORED. Once both are cleared, a START while idle starts
  a search that waits for chips, and a second START sets the flag, which
  rst_reg_n and rst_smp_n leave and rst_core_n clears.

The one_path acquisition itself runs at revision 1 only. At revision 2 the
other acquisition runs check the message, the transfer and the bus. The runs
that write START during a search (``two_searches``, ``full_scale`` and
``controls``) set START_IGNORED as well. Their STATUS
checks leave bit 6 out, so they pass unchanged. A set and a clear of the flag
in one cycle cannot be brought together through the register port, so that
rule has no test.

The cycle in which a START is judged is tested by the unit bench
``tests/unit/io/start_edge_tb.sv``, on reg_file and acq_ctrl with the core
side of the register handshake driven directly. It writes a second START at
each of twelve cycles around the end of a search alone. A START written once
BUSY reads 0 is taken, and so is the one written in the acquisition's last
cycle, where BUSY still reads 1. The earlier ones are dropped, and at
revision 2 exactly these set START_IGNORED. ``make -f tests/unit/io/Makefile
start_edge`` runs it on ``rtl/`` and ``start_edge_meco`` on the patched copy,
and both passed. The same bench fails on a revision 2 that sets the flag from
the START write itself, which marks the START of the last cycle as ignored.

Two rules of the interface reach no run of the top-level bench, so the unit
benches of the register path and the sequencer carry them. Both benches print
BENCH PASS and run as extra benches of every level's sign-off configuration,
so the coverage and mutants checks run them at each level and in CI:

- ``reg_path_tb`` (reg_port and reg_file, clk_reg 20.833 ns, clk_core from
  +period_ns) writes PILOT_COARSE against a core reset in 1,410 cases: resets
  of 305 ns and 62.5 ns, starting from before the core can answer to 644 ns
  after reg_ack (0.5 ns steps over the narrow window where a requester drops
  reg_req at once), with reg_req held 0 to 30 cycles after reg_ack. A write
  whose reg_ack rose before the reset or at its first two clk_reg edges must
  read the reset value afterwards, and one answered after the reset the
  written value. The report's case of a CTRL write with START must start no
  acquisition. It also checks reg_ack's fall two edges after reg_req and 24
  back-to-back write and read pairs.
- ``acq_ctrl_tb`` drops smp_alive at 11 points of a dwell, in WAIT, in the
  srch_done cycle and across it, in a two-dwell and a full acquisition, and
  after an ABORT. smp_abort must never come without acq_done, must come with
  it at the edge that takes srch_done after a drained dwell, and must not
  come when ABORT started the drain.

On the RTL before b413b86 the first failed 188 cases (the first being the
report's PILOT_COARSE read of 0x6B92 where 0 was due) and the second 79, both
through sign-off's coverage check with a design file pointing at that RTL.

Coverage
--------

The sign-off coverage check of the twelve runs at 12 lanes (run fold1 below)
reaches 98.98% of the RTL's lines (1,655 of 1,672) and 97.64% of its branches
(663 of 679). These are the same points that the whole run signoff-7 reached
with the two bench entries beside the nine runs, where the nine runs alone
reached 98.03% and 96.02% in its release run. The configuration leaves out
17 points that no input can reach, each with its reason:

- the 14-bit saturation of the scaled energy sums, because despread chips of
  8-bit samples keep a scaled segment sum within −8,192 to 8,128 at every
  coherent length;
- the 16-bit saturation of the combined symbol, because with 8-bit samples
  four fingers give at most about 4,096 after the shifts;
- the choice of a first finger other than finger 0, because kept path 0 is
  the strongest and always valid;
- the sequencer's default state.

These points stay uncovered:

.. list-table::
   :header-rows: 1

   * - code
     - why
   * - ABORT in the cycle a dwell ends, and ABORT or a sample reset in the
       four cycles of PATHS
     - reachable, but the register port cannot aim a command at one cycle
   * - the reset synchronizers' bypass in test mode
     - reachable only with test_mode high, which the scan shift simulation
       covers and this bench does not drive
   * - the second word of the buffer's write queue
     - needs two chip words in consecutive cycles, which the FIFO never
       delivers at a sample clock of 48 MHz or less
   * - the default of the window sequencer's mode
     - the two-bit mode holds only its three codes, but its text matches a
       reachable default in the same module, so it is not left out

Mutants
-------

Release 1.0.1
~~~~~~~~~~~~~

The sign-off draw over all modules at 12 lanes has 30 mutants and the
control draw 20. The sign-off mutants check of the base configuration, run
alone with the tests below, caught 27 of 30 (the bar is 26), 26 of them in
the sign-off runs alone, and 19 of 20 in control logic (the bar is 14). The
ECO configuration shares the bench and the draw, and its own mutants check
gave the same verdicts. Three survivors of the earlier bench are now caught
by new tests in the sign-off runs:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 5
     - start_wait[1] inverted in srch_window, which ends the pass 10
       cycles late
     - the pass check in ``test=one_path`` and ``test=resets``, which counts
       22,585 edges where the model gives 22,575
   * - 11
     - the held write data of reg_port loads in every clk_reg cycle
     - the writes in ``test=resets`` whose requester changes the data after
       the port has taken it, where THRESH then reads 0x80 instead of 0x7F
   * - 12
     - bit 2 of the quadrature pilot factor in rake_comb inverted
     - ``test=crc_fail``, whose soft symbols then change sign, so no CRC
       failure is found and CRC_ERRORS reads 0

The survivors that remain:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 21
     - lane 2's hold register clock gate always open
     - Between a dump and the next dump the hold register only reloads
       values that the chain has already passed on, so no output changes.
       The gate's enable is inside the block, and the sign-off bench may
       not reach inside the design (nor do the netlists keep its name), so
       the bench cannot check the cycles in which it opens.
   * - 23
     - bit 6 of hyp_base inverted in every cycle but the dwell start
     - The bit toggles each cycle, and every segment drain and group change
       falls on a window cycle of the same parity, where it is back at its
       right value. The reads never stall and the sequence from the start
       is fixed, so no input moves a drain to the other parity.
   * - 27
     - bit 0 of the Viterbi's end-state candidate metric stuck at 1
     - Every branch metric of a step has the parity of ``s0 + s1``, and all
       metrics start at 0, so the metrics of one step share their lowest bit.
       The best metric is always a candidate's, so both sides of the
       comparison carry the forced bit and pick the same best state.
   * - 99 (control)
     - the FIFO's read data loads when the FIFO is empty
     - It loads the word one cycle before the pointer shows it, which gives
       the same word unless two words wait at once. The read side never
       stalls while the sample side runs, and at 48 MHz or less words are
       five or more core cycles apart, so no input within the interface
       reaches it.

Mutants 21, 23 and 27 change no output, but the proof did not finish within
its time on the whole design.

Release 1.1
~~~~~~~~~~~

Release 1.1's clock gates moved the draw. In the whole run signoff-7 the
mutants check caught 26 of the 30 and 19 of the 20 in control logic, but only
with the two bench entries beside the nine runs. At a release only the
design's own runs count, and they caught 23 of 30, so the release runs
release-4 and release-4-eco failed the mutants check. With those entries'
runs and checks moved into the twelve runs, the design's own bench catches
26 of 30 (86.7%, the bar is 85%) and 19 of 20 in control logic (95%, the bar
is 70%), with three and two more proved equivalent:

.. list-table:: Caught by the moved runs and checks
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 0
     - ``shown`` stuck at 1 in the loader's chip-phase step, so the bus's
       chip phase moves during the catch-up before the first load
     - ``test=fading abort=load catchup=bench``: a chip word arrives during
       the catch-up, and the monitor reads the bus as 1 before the first
       load (chip phase 1)
   * - 1
     - bit 1 of the finger index stuck at 0 in finger_ctrl's burst chip
     - ``test=fading abort=load catchup=bench``: fingers 2 and 3 despread
       the vanished paths, the message fails, and no load comes before the
       ABORT in LOAD
   * - 28
     - peak_sort's list without its reset
     - the register map check after the core reset at the end of
       ``test=edge_paths``, where ENERGY1 still reads 0x00367C24

The runs' names give the first run that failed on each mutant in fold1. The
other mutants that crc_fail caught first before (12 and 107) were caught
there again, and the decoder mutants were caught first by the fading run.

.. list-table:: Survivors of release 1.1's draw
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 18
     - u_sv0's read data register loads in every cycle (``read_q`` stuck at
       1 in sram_sp) instead of only in the cycle after a read
     - The macro changes A_DOUT only at a read, because its output register
       loads only with A_REN, which is ``en & ~we``. Between reads the extra
       loads copy the value that the register already holds, and before the
       first read after power-up both versions hold an unknown value that
       the traceback does not use, since it takes u_sv0's word only at the
       second edge after a read of u_sv0. The proof cuts the macro out and so
       cannot see that A_DOUT holds. No input reaches it.
   * - 21
     - lane 2's hold register clock gate always open
     - as for release 1.0.1 above
   * - 23
     - bit 6 of hyp_base inverted in every cycle but the dwell start
     - as for release 1.0.1 above
   * - 27
     - bit 0 of the Viterbi's end-state candidate metric stuck at 1
     - as for release 1.0.1 above. The candidates of one end-state search
       all come from the same trellis step.
   * - 100 (control)
     - the FIFO's ``!empty`` term inverted in the load of its read data, so
       the read data loads while the FIFO is empty and holds when a word is
       read
     - the change of control survivor 99 of release 1.0.1 above, with the
       same reason: the word is already in storage when the FIFO is empty
       one cycle before its pointer arrives, so the read data is the same
       unless two words wait at once, which no sample clock within the
       interface allows

No short test reaches these five, so none has a new test, and none is a
miss in tb/pending.

Release 1.3's two RTL changes (the read data clock gate in sram_sp and the
add-compare-select's and-or choice) redrew the mutants. On the grade's RTL the
design's bench caught 27 of 30 and 19 of 20 in control logic (CI's mutants
check, trial t2 of the grade's record), and the release runs on the build of
the release's whole run signoff-12 caught the same at each of the three
levels (release-8). The survivors are 21, 23 and 27 and
control 100, the same changes as above with the same reasons. Mutant 18 of
release 1.1's draw (the read data register loading in every cycle) has no
counterpart among the survivors: the register now loads through a clock gate. The draw has three mutants that the check judged equivalent (8, 19
and 30) and two in control logic (102 and 106).

Release 1.4
~~~~~~~~~~~

Release 1.4's two RTL changes (the sample FIFO of four words and the
loader's jump from the exponent's top bit) redrew the mutants again. CI's
mutants check on commit f82d19f caught 27 of 30 and 19 of 20 in control
logic by the design's own bench. The survivors are 21, 23 and 26 and control
100. Mutant 26 is the change that was 27 before (bit 0 of the Viterbi's
end-state candidate metric stuck at 1), and the other three are the same
changes as before, so every survivor keeps its reason above and none is new.
The release runs on the build of the release's whole run signoff-14 caught
the same at each of the three levels, with the same survivors (release-9). No
run was added to the bench.

The handshake and sequencer mend (b413b86) left the draw over all modules as
it was and moved the control draw by one: with the two unit benches as extra
benches, signoff-17 caught 27 of 30 and 19 of 20 at each released level,
with survivors 21, 23, 26 and control 99 (the change that was control 100),
and m8-signoff-2 caught 27 of 30 and 18 of 20 at the derivative, with
survivors 21, 23, 26 and control 98 and 110 (the changes that were 99 and
111). Every survivor keeps its reason.

The two changes are checked outside the bench as well, since the bench runs
neither a 48 MHz sample clock during a search nor a jump of every distance:

- The sample path bench (``make -f tests/unit/io/Makefile sample_path``) runs
  the FIFO at the air rate and at a 48 MHz sample clock with smp_valid high in
  every cycle, against a 120 MHz core, the slower of the two grades, through
  every reset sweep. It asserts that the FIFO never refuses a word while both
  sides run, and reports the most words held as the write side sees them: 1
  at the air rate and 2 at 48 MHz, of 4. With a 25 MHz core the assertion
  fired.
- The loader's unit bench (``tests/unit/loader/run.sh``) checks the bus in
  every cycle against its reference, as before, and its ``field_check.py``
  shows that P(x) is irreducible and that the top-down and bottom-up jumps
  agree on 500 random states and distances. The check failed on two
  reducible polynomials.

Sign-off runs of the moved bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
     - mutants
     - bench
   * - fold1
     - ``signoff run signoff/regen_sync.toml --only design,bench,coverage,mutants -j 4``,
       before the crc_fail case was shortened
     - SIGNOFF PARTIAL, with design, bench, coverage and mutants passing
     - 26 of 30, 19 of 20 in control logic
     - 54 s
   * - release-5
     - ``signoff run signoff/regen_sync.toml --release -j 4`` on release 1.1's
       RTL, with signoff-7's netlist, DEF and GDS
     - SIGNOFF FAIL, with every check but lock passing. The lock check failed
       on one locked limits file, signoff/regen_sync_meco.limits.toml, which
       this revision of the project does not hold.
     - 26 of 30, 19 of 20 in control logic
     - 47 s
   * - fold2-eco
     - ``signoff run signoff/regen_sync_eco.toml --only design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, with design, bench, coverage and mutants passing
     - 26 of 30, 19 of 20 in control logic, the same survivors
     - 43 s

Checks seen to fail
-------------------

Each kind of check was seen to fail on a bad input. An ENERGY0 one above the
model's in the one_path case failed the search check. Moving the acq_pn511
case's bus values one chip on, with its valid instant moved to match, failed
the transfer and the rest checks while the case's own consistency check
passed. The reset run failed its final search while the sample source still
sent a sample in the first clk_smp cycle after rst_smp_n, which the block
drops. The handshake check failed while the interface still gave six to
eight edges for an idle port. The check that the bus is 0 before its first
load failed in edge_paths on mutant 2, which steps the bus on every chip, and
the fading run failed on mutant 3 with no load before the ABORT. A scratch
copy of the RTL in which ABORT and a sample reset skip DRAIN and are ignored
in LOAD failed the controls run (STATE 0 where 6 was due) and the fading run
(STATUS 0x505 after the ABORT, where 0x6 was due). A scratch copy of the
edge_paths case with PATH0's hypothesis one higher failed the search check.

The sign-off mutants check recorded each new test failing on its mutant, and
the mutant's runs were repeated on its mutated design to read the failure.
The pass check failed in
``test=one_path`` and ``test=resets`` on mutant 5 (22,585 edges where 22,575
were due). It also failed in the workload in the four-state simulator while
the bench still handed the measurement the wrong search index there, which
is fixed. The writes with a late change of address and data failed on
mutant 11 (THRESH read 0x80 where 0x7F was written). ``test=crc_fail`` failed on
mutant 12 (CRC_ERRORS 0 where 1 was due). The model repeats that outcome: with
the quadrature pilot weight's bit 2 inverted, every soft symbol of the case
changes from ±4 to ∓4 and the decoder finds a 226-octet message in frame 1
instead of the failing one in frame 0.

Derivative regen_sync_m8
------------------------

The eight-macro derivative runs revision 2's bench unchanged, with its twelve
runs, on the copy of the sources that ``make m8-src`` patches. The sign-off
bench builds it with Verilator from that copy and leaves the simulator's
assertion checks on, so the patch's three assertions (write_waits_one,
no_word_dropped and write_apart_from_read) are checked in every run, and a
failed one fails the run.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - meco-bench-1
     - ``signoff run signoff/regen_sync_meco.toml -j 2 --only bench``
     - bench passing, 12 runs
   * - m8-function-1
     - ``signoff run signoff/regen_sync_m8.toml -j 3 --only lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL, with lock, design, bench, coverage and mutants passing

Cycle counts
~~~~~~~~~~~~

Every line that the twelve runs print, the figures included, is the same in
meco-bench-1 and in m8-function-1. Only the simulator's own report lines
(source paths and wall time) differ. The figures are:

.. list-table::
   :header-rows: 1

   * - run
     - pass_cycles
     - load_latency_cycles
   * - ``test=workload``
     - 22,576
     -
   * - ``test=resets case=one_path``
     - 22,575
     -
   * - ``test=two_searches``
     - 22,575 and 22,575
     -
   * - ``test=full_scale``
     - 22,575
     -
   * - ``test=edge_paths``
     - 22,575
     -
   * - ``test=ready_hold case=acq_pn0 ready=random``
     -
     - 2,407
   * - ``test=acq_pn511 ready=pulse start_in_load``
     -
     - 2,410
   * - ``test=late_strongest ready=random``
     -
     - 2,396

Every run prints lanes 12 and every pass 22 groups. The other four runs print
no pass or latency figure, and their lines match as well.

Assertions seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

Scratch copies of the derivative's sources, outside the project, were run
through the sign-off bench with a copy of the design file that names them
(``--only bench``). Two of the three assertions failed there:

.. list-table::
   :header-rows: 1

   * - change in the scratch copy
     - result
   * - vit_acs ends a frame without waiting for the final candidate
       (``end_valid <= cand_valid``), so the traceback reads during the last
       step's writes
     - write_apart_from_read failed in five runs (ready_hold, acq_pn511,
       crc_fail, late_strongest, fading)
   * - smp_buffer holds a write one more cycle after a read of its bank
     - write_waits_one failed in seven runs (workload, ready_hold, acq_pn511,
       crc_fail, late_strongest, controls, fading)
   * - vit_acs takes a step while trace_busy is high
     - every run passed
   * - smp_buffer's queue count never falls
     - the RX_CHIP check failed first in eleven runs, and no assertion fired
   * - smp_buffer refuses a write while two words wait and a word arrives
     - every run passed

The bench never offers a trellis step during a traceback, because at the
bench's sample rates a frame's symbols come long after the previous frame's
traceback. The trace_busy wait is therefore exercised only by the unit bench
below. no_word_dropped cannot fail in the sign-off bench, because the queue's
second word is never used there (see Coverage above). It failed in
the unit bench below, whose words come in back-to-back pairs.

Unit benches
~~~~~~~~~~~~

``tests/unit/m8/run.sh`` lints smp_buffer and vit_trace of the patched copy
and runs five benches on it with the kit's 1024x32 model. bank, vit and chain
are the released benches, unchanged. The released sample buffer bench picks
one of four banks, so two_banks takes its place, and trace_stall is new
because no released bench offers a step while the traceback runs. Both take
their stimulus from the released benches' include files: two_banks the chip
words, read streams and read check of ``smp_buffer_traffic.svh``, and
trace_stall the decoder pair of ``vit_pair.svh`` and the coded frames and
released-bit check of ``vit_frames.svh``.

.. list-table::
   :header-rows: 1

   * - bench
     - checks
     - result
   * - two_banks
     - each chip word at bank ``chip[0]``, word ``chip[10:1]`` of the macro
       model; each waiting word written at most one cycle after it could be;
       no write to the bank being read; read data; rx_chip and the write count
     - BENCH PASS, 30,000 words, 62,809 reads checked
   * - bank (tests/unit/search)
     - window, lanes, energies, kept paths and finger symbols at 12 lanes
     - BENCH PASS
   * - trace_stall
     - ten frames offered back to back: no step taken while trace_busy is
       high, and some step waits for it; each decision word at ``{step,
       word}`` of the macro model; released bits against the sent bits, their
       order, dframe_done and the frames released
     - BENCH PASS, 693 cycles of steps waiting on tracebacks
   * - vit (tests/unit/decode)
     - decision words against a reference add-compare-select, decoded bits,
       release order
     - BENCH PASS, 9,289 checks
   * - chain (tests/unit/decode)
     - combiner, deinterleaver and decoder together, latency of the last frame
     - BENCH PASS, 2,167 cycles

The whole script takes about a minute, mostly building. Each new check was
seen to fail on a scratch copy of the patched sources:

.. list-table::
   :header-rows: 1

   * - change
     - check that failed
   * - both buffer addresses take ``{chip[1], chip[10:2]}`` as the word
     - two_banks, bank and word of each chip (reads still pass)
   * - a write held one more cycle after a read of its bank
     - write_waits_one, and with the assertions off the bench's own wait check
   * - read data taken from the bank read one cycle earlier
     - two_banks, read data
   * - a write that ignores the read of its bank
     - two_banks, write and read on one bank
   * - the queue count never falls
     - two_banks, a write with no word waiting, then no_word_dropped
   * - vit_acs takes a step while trace_busy is high
     - trace_stall, step taken while the traceback is busy
   * - survivor addresses ``{word, step}`` for writes and reads
     - trace_stall, decision word not at its address
   * - the traceback starts from the step before the last
     - trace_stall, decoded bit wrong
   * - the flush never releases all frames
     - trace_stall, frames released
   * - decision word numbers inverted
     - trace_stall, decision word numbered wrong
   * - frames offered 400 cycles apart (``+frame_gap=400``)
     - trace_stall, no step waited for a traceback

The checks of rx_chip against the write count, of a released frame outside
the run and of the number of decision words were not seen to fail on their own.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

In m8-function-1 the twelve runs reach 98.97% of the lines (1,636 of 1,653)
and 97.78% of the branches (662 of 677), with the same exclusions as the
released levels. vit_trace is covered in full. In smp_buffer only the
queue's second word stays uncovered, as at the released levels.

The mutants check caught 27 of 30 (the bar is 26) and 18 of 20 in control
logic (the bar is 14), with four and two more proved equivalent. The
survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - 21
     - lane 2's hold register clock gate always open
     - as for release 1.0.1 above
   * - 23
     - bit 6 of hyp_base inverted in every cycle but the dwell start
     - as for release 1.0.1 above
   * - 26
     - bit 0 of the Viterbi's end-state candidate metric stuck at 1
     - as for mutant 26 of release 1.4 above
   * - 99 (control)
     - the FIFO's ``!empty`` term inverted in the load of its read data
     - as for control mutant 100 of release 1.1 above
   * - 111 (control)
     - peak_sort's ``dwell_end && !last_dwell`` stuck at 0, so a dwell other
       than the last runs the threshold product before srch_done
     - srch_done of that dwell comes about ten cycles late, and PATH0 to
       PATH3's valid bits are formed again from the kept list of the previous
       search. During a search chips come at the air rate, so the next dwell
       waits for its chips anyway and no cycle count moves. The valid bits
       change only if THRESH was written since the previous search, and the
       bench reads PATH0 to PATH3 only after a search.

Mutant 111 is new in this draw, and inputs do reach it: a PATH read during
a later dwell of a search that follows a THRESH write, or an ABORT in a dwell
other than the last, which then sets DONE about ten cycles later (within the
bound of one pass). The bench makes neither measurement, whatever the case
file holds. The control bar is met, so the mutant has no row in tb/pending.

The release run of the derivative on signoff-15's build (``--release``, where
only the design's own bench counts) passed with 30 checks, and its mutants
check caught 27 of 30 and 18 of 20 in control logic, with the same survivors as
m8-function-1: 21, 23 and 26, and control 99 and 111.
