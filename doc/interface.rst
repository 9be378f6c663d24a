regen-sync interface
====================

The block has three asynchronous clocks, three resets, a sample input, a
register port, the timing-load bus, status outputs and scan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - clk_core
     - in
     - 1
     -
     - core clock, 132 MHz (7.575 ns) from release 1.3, 120 MHz before
   * - clk_smp
     - in
     - 1
     -
     - sample clock, 9.8304 MHz (chip x8), the one rate timed
   * - clk_reg
     - in
     - 1
     -
     - register port clock, 48 MHz
   * - rst_core_n, rst_smp_n, rst_reg_n
     - in
     - 1 each
     - async
     - active-low resets of the three domains
   * - smp_i, smp_q
     - in
     - 8 each
     - clk_smp
     - signed sample, taken when smp_valid is high
   * - smp_valid
     - in
     - 1
     - clk_smp
     - qualifies one sample; samples alternate on-time and half-chip
   * - reg_req, reg_wr
     - in
     - 1 each
     - clk_reg
     - request level and write flag
   * - reg_addr
     - in
     - 16
     - clk_reg
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - acknowledge level
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - read data, valid while reg_ack is high
   * - tl_lc_state
     - out
     - 42
     - clk_core
     - long-code state of the current chip
   * - tl_sys_time
     - out
     - 36
     - clk_core
     - system time in PN rolls, modulo 2^36
   * - tl_pilot_pn
     - out
     - 9
     - clk_core
     - PILOT_PN of the message
   * - tl_chip_phase
     - out
     - 15
     - clk_core
     - chip within the PN roll
   * - tl_valid
     - out
     - 1
     - clk_core
     - the bus holds a loaded state
   * - tl_ready
     - in
     - 1
     - clk_core
     - the modem takes the bus at an edge where tl_valid is high
   * - sts_busy, sts_done, sts_msg_good, sts_loaded, sts_irq
     - out
     - 1 each
     - clk_core
     - status (see the STATUS register)
   * - sts_chip
     - out
     - 1
     - clk_core
     - high for one cycle from the edge where the bus values step to a new chip
   * - scan_en, test_mode
     - in
     - 1 each
     -
     - scan shift enable and test mode; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 10 each
     -
     - scan chains

Registers
---------

Registers are 32 bits at byte addresses. Unmapped addresses read 0 and ignore
writes. Fields not listed read 0.

The register map has two revisions, which CAP[31:16] tells apart. Revision 1
is that of the base and ECO revisions of the block (``regen_sync`` and
``regen_sync_eco``). Revision 2 is that of the metal-fixed production revision
(``regen_sync_meco``), and differs from revision 1 only in the revision field
and in STATUS[6], START_IGNORED, which reads 0 in revision 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - CAP
     - RO
     - [7:0] LANES, [11:8] fingers (4), [31:16] revision (1 or 2)
   * - 0x004
     - CTRL
     - RW
     - [0] START (write 1, reads 0), [1] ABORT (write 1, reads 0), [2] SEARCH_ONLY, [5:4] COH_LEN (reset 2), [11:8] DWELLS (reset 2, 0 acts as 1), [16] IRQ_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] BUSY, [1] DONE (W1C), [2] MSG_GOOD, [3] LOADED (W1C), [4] CRC_FAIL (W1C), [5] SMP_ABORT (W1C), [6] START_IGNORED (W1C, revision 2), [11:8] STATE
   * - 0x00C
     - PILOT_COARSE
     - RW
     - [14:0] coarse pilot position, in chips modulo 32,768
   * - 0x010
     - THRESH
     - RW
     - [7:0] path threshold in 1/256 of the strongest energy (reset 64)
   * - 0x014
     - SOFT_SHIFT
     - RW
     - [3:0] soft-symbol shift (reset 7)
   * - 0x018
     - RX_CHIP
     - RO
     - receive chip counter
   * - 0x020 to 0x02C
     - PATH0 to PATH3
     - RO
     - [8:0] hypothesis, [16] valid
   * - 0x030 to 0x03C
     - ENERGY0 to ENERGY3
     - RO
     - energy sum of the path
   * - 0x040
     - MSG0
     - RO
     - [7:0] MSG_LENGTH, [15:8] MSG_TYPE, [23:16] P_REV, [31:24] MIN_P_REV
   * - 0x044
     - MSG1
     - RO
     - [14:0] SID, [31:16] NID
   * - 0x048
     - MSG2
     - RO
     - [8:0] PILOT_PN
   * - 0x04C, 0x050
     - LC_STATE_LO, LC_STATE_HI
     - RO
     - LC_STATE [31:0] and [41:32]
   * - 0x054, 0x058
     - SYS_TIME_LO, SYS_TIME_HI
     - RO
     - SYS_TIME [31:0] and [35:32]
   * - 0x05C
     - MSG3
     - RO
     - [7:0] LP_SEC, [13:8] LTM_OFF, [16] DAYLT, [25:24] PRAT
   * - 0x060
     - MSG4
     - RO
     - [10:0] CDMA_FREQ
   * - 0x064
     - FRAMES
     - RO
     - [15:0] demodulation frames completed
   * - 0x068
     - CRC_ERRORS
     - RO
     - [15:0] messages that failed their check

Register behaviour
------------------

An acquisition starts when START is written while BUSY is 0. It copies
SEARCH_ONLY, COH_LEN, DWELLS, PILOT_COARSE, THRESH and SOFT_SHIFT at that
moment, so these registers can be rewritten at any time and the new values
take effect at the next START. IRQ_EN acts at once. START and ABORT are
commands and always read as 0.

A START written while an acquisition runs is ignored, and in revision 2 it
sets START_IGNORED. The sequencer takes START one clk_core cycle after the
write, so the rule is judged in that cycle: a START written in the last cycle
of an acquisition, where BUSY still reads 1, starts the next acquisition and
leaves START_IGNORED clear.

The acquisition searches, assigns the fingers to the valid paths, demodulates
and decodes until a message is checked, then starts the loader. Its progress
reads in STATUS.STATE.

.. list-table::
   :header-rows: 1

   * - STATE
     - name
     - what runs
   * - 0
     - IDLE
     - nothing, BUSY is 0
   * - 1
     - WAIT
     - waiting until every chip of the next dwell is in the buffer
   * - 2
     - SEARCH
     - one dwell over 256 hypotheses
   * - 3
     - PATHS
     - choosing the timing path and the finger base (four cycles)
   * - 4
     - DEMOD
     - fingers, combiner and decoder run until the message is checked
   * - 5
     - LOAD
     - jump and stepping of the loader until the bus transfer
   * - 6
     - DRAIN
     - an ABORT or a sample reset waits for the running dwell to end

Dwell ``d`` of a search reads chip words up to ``B_d + 1088``, with ``B_d``
as the specification defines it in its section on the search. The dwell
starts at the clk_core edge after the one at which RX_CHIP counts that word,
and STATE goes from WAIT to SEARCH at that edge. For the last dwell, STATE
leaves SEARCH ``1024*ceil(256/LANES) + 35 + (255 mod LANES)`` edges later,
once the sums of hypothesis 255 have left lane ``255 mod LANES`` and the peak
sorter has applied THRESH. For a search alone, DONE is set at the next edge
and sts_done rises at the edge after that. Counted from the FIFO edge of word
``B_d + 1088`` (see the sample input below), sts_done therefore rises at edge
``1024*ceil(256/LANES) + 44 + (255 mod LANES)``, which is 22,575 at 12 lanes
and 16,443 at 16.

The STATUS flags are set by the acquisition and the loader, and
START_IGNORED by the START command. The W1C flags stay set until a 1 is
written to them or the core is reset. DONE marks every end of an acquisition,
and MSG_GOOD, LOADED, CRC_FAIL and SMP_ABORT tell why it ended.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
     - cleared by
   * - BUSY
     - STATE is not 0
     - the end of the acquisition
   * - DONE
     - an acquisition ends, for any reason
     - W1C
   * - MSG_GOOD
     - a message passes its check
     - the next accepted START
   * - LOADED
     - the timing-load bus transfer happens
     - W1C
   * - CRC_FAIL
     - a message fails its check or is rejected, which ends the acquisition
     - W1C
   * - SMP_ABORT
     - a sample reset meets a running acquisition, though not while an ABORT
       drains the dwell
     - W1C
   * - START_IGNORED (revision 2)
     - a START is ignored because an acquisition runs
     - W1C

An acquisition ends in one of these ways:

- SEARCH_ONLY is set and the last dwell has ended. PATH0 to PATH3 and ENERGY0
  to ENERGY3 then hold the search result.
- A good message has been loaded. MSG_GOOD, LOADED and DONE are all set, and
  DONE rises one clk_core cycle after LOADED.
- A message fails its check. CRC_FAIL and DONE are set and CRC_ERRORS counts
  up by one. CRC_FAIL is set, and BUSY falls, one clk_core cycle before DONE.
- ABORT is written. During a dwell the dwell runs to its end first, which takes
  at most one pass (about 22,600 clk_core cycles at 12 lanes). In LOAD the
  loader stops at once and DONE is set.
- The sample side is reset. SMP_ABORT and DONE are set, after the running
  dwell if there is one. In LOAD the loader stops at once.

In WAIT, PATHS and DEMOD, ABORT or a sample reset ends the acquisition at once,
as in LOAD.

The result registers (PATH, ENERGY, the message fields, LC_STATE and
SYS_TIME) keep their values until the unit behind them writes new ones, and a
core reset clears them. From the second clk_core cycle of the last dwell until
the last cycle before STATE leaves SEARCH or DRAIN, PATH0 to PATH3 and ENERGY0
to ENERGY3 show the peak sorter's list as it forms, with the valid bits 0, and
the valid bits are set in that last cycle. A last dwell drained by ABORT or a
sample reset leaves its full result, valid bits included.

FRAMES is cleared by START and counts the demodulation frames whose last
modulation symbol has been demodulated by a finger. CRC_ERRORS counts from the
core reset, modulo 2^16.

The status outputs follow the STATUS flags one clk_core cycle later.
sts_irq is high while IRQ_EN is 1 and any of DONE, LOADED, CRC_FAIL and
SMP_ABORT is set. START_IGNORED does not raise it, and it has no status
output.

Sample input
------------

A sample is taken at every rising clk_smp edge where smp_valid is high. The
first sample taken after the sample reset is an on-time sample, and samples
alternate from there, on-time then half-chip, whatever the gaps between them.
Each half-chip sample completes one chip word, which reaches the sample buffer
through a four-word FIFO. At the air rate smp_valid is high on every fourth
clk_smp cycle. The FIFO is never full while the core runs, because the core
takes one word per clk_core cycle. The function allows a sample clock of up
to 48 MHz, which is not timed. Even then, with smp_valid high in every cycle,
a word comes every second clk_smp cycle and its slot is free again about
100 ns after it was written (three or four clk_core edges to read it, then
two or three clk_smp edges for the write side to see the read), so at most
three words are ever held.

The FIFO takes a chip word at the second rising clk_smp edge after the edge
that takes its half-chip sample. The core writes the word to the sample
buffer, and RX_CHIP counts it, at the sixth rising clk_core edge after that
FIFO edge, or the seventh when a read of the buffer holds the write back. A
synchronizer that resolves late adds one edge.

During a search, chip words must come no faster than one every
ceil(256/LANES) clk_core cycles (22 at 12 lanes), or a dwell reads chips that
newer words have overwritten. At 14 and 18 lanes one more cycle is needed (20
and 16), because a dwell that starts in the cycles in which the one before it
drains runs with its lanes off.

Register port
-------------

The register port is a four-phase handshake on clk_reg:

1. The requester raises reg_req with reg_wr, reg_addr and reg_wdata, and holds
   them until the port has taken them.
2. The block raises reg_ack. For a read, reg_rdata is valid while reg_ack is
   high.
3. The requester drops reg_req.
4. The block drops reg_ack at the second rising edge after reg_req falls.

The port takes reg_wr, reg_addr and reg_wdata at the rising clk_reg edge at
which it accepts the request. On an idle port, with reg_req and reg_ack low at
the eight edges before the request, that is the second rising edge after
reg_req rises, and the requester may change them after that edge. Right after
a transfer a synchronizer that resolves late can delay the acceptance by one
edge, so a requester that does not follow the port's state holds them until
reg_ack rises.

With the clocks at their nominal rates and the port idle, reg_ack rises at
the fifth or sixth rising clk_reg edge after reg_req rises, depending on the
phase of clk_core. A new request may be raised as soon as reg_ack has fallen,
and it is answered as on an idle port, because the core closes its side of
the previous handshake while reg_ack is high. Each synchronizer that
resolves late adds one more edge. Each transfer is carried out in one
clk_core cycle, so a read returns a value of one instant, and reg_rdata holds
it until the next read is answered. After a write reg_rdata still holds the
last read data.

Timing-load bus
---------------

tl_valid rises when the loader has jumped the long-code state to the current
chip. From then on tl_lc_state, tl_sys_time and tl_chip_phase step once per
chip word received, and sts_chip pulses for one cycle at each such step, also
after the transfer. A transfer happens at a rising clk_core edge where
tl_valid and tl_ready are both high, and it carries the values of the chip
current at that edge. tl_ready is used directly, so the modem may hold it
high, pulse it for one cycle, or hold it low for as long as it wants. tl_valid
falls after the transfer. Exactly one transfer happens for each good message
whose acquisition is not ended first by ABORT or a sample reset.

ABORT or a sample reset while STATUS.STATE is 5 (LOAD) is the one case in
which tl_valid falls without a transfer. The core stops the loader at the
clk_core edge at which it sees the command or the reset, the same edge that
ends the acquisition, and tl_valid is low after that edge if it had risen at
all. The modem sees tl_valid as it was before that edge, so the edge is
judged like any other. With tl_ready high it is a transfer of the values of
the current chip, and LOADED is set in the same cycle as DONE. With tl_ready
low there is no transfer, and none can follow, because tl_valid stays low.
Either way the bus values stay and keep stepping with sts_chip. After DONE,
LOADED therefore tells the firmware whether the modem took a state.

The chip on the bus is the timing path's chip in the newest chip word that
the core has written. Chip word ``w`` holds the on-time sample of half-chip
position ``2w`` and the half-chip sample of ``2w + 1``, so the bus steps to a
new chip, and sts_chip is high for one cycle, once the half-chip sample of a
word has crossed into the core and the word is written, a few clk_core cycles
that vary with the clock phases. On a timing path at an
odd half-chip position the new chip is that half-chip sample. On a path at an
even position it is the word's on-time sample, taken half a chip earlier. The
modem can therefore count chips from sts_chip and knows, from the transfer
edge, which chip the transferred values belong to. The first load of the bus
after a reset gives no sts_chip, and neither does a later load that replaces
a result while the chip stays the same. From a core reset until that first
load, tl_lc_state, tl_sys_time, tl_pilot_pn and tl_chip_phase are 0 and
sts_chip stays low.

Resets
------

Each reset is asserted asynchronously and released through a reset
synchronizer in its own clock domain, at the second rising edge of that clock
after the reset port rises. Only a domain's own reset acts asynchronously on
its flops. The other domains see it through synchronizers and react on their
own clock edges.

- rst_core_n resets every core unit, the register file and the acquisition.
  Chip words still in the FIFO are lost, and the sample side drops every chip
  word completed while the core is in reset (a word whose half-chip sample is
  presented while rst_core_n is low is never delivered). Chip words whose
  samples are all presented from the third rising clk_smp edge after
  rst_core_n rises are delivered. A register request that has not been
  answered waits and is carried out once the core is out of reset, and an
  answered one is never carried out again, however long reg_req stays high.
  reg_ack may still rise at the first two rising clk_reg edges after
  rst_core_n falls, with an answer given before the reset, and never later
  while the core is in reset. tl_valid is low.
  RX_CHIP starts again from 0.
- rst_smp_n resets the sample capture and the FIFO's write side. The core sees
  it within three clk_core cycles, drops what is left in the FIFO, and ends a
  running acquisition with SMP_ABORT, because the chip count no longer matches
  the air. RX_CHIP keeps its value. The first sample taken afterwards is the
  one presented at the third rising clk_smp edge after rst_smp_n rises (if
  smp_valid is high there), and it is an on-time sample.
- rst_reg_n resets the register side of the port. reg_ack falls at once. A
  write in flight is carried out completely or not at all, because the held
  address and data have no reset and the core reads them only at the edge at
  which it sees the request. The core closes its side of the handshake when
  it sees the request level fall, and a request raised in the first cycle
  after rst_reg_n rises is answered normally. The core and the acquisition
  are not affected.

reg_rdata has no reset, so it keeps the last read data through every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what sets it
   * - rst_core_n
     - 3 clk_smp cycles (305 ns at 9.8304 MHz)
     - the FIFO's write side must see it through its synchronizer (two
       edges) and clear its pointer at the next edge, before the core
       leaves reset
   * - rst_smp_n
     - 3 clk_smp cycles (305 ns at 9.8304 MHz)
     - the same figure as the core reset. The sample side clears at once and
       stays in reset for two more clk_smp edges, and the core needs only
       three clk_core cycles to see it
   * - rst_reg_n
     - 2 clk_reg cycles (41.7 ns)
     - the core must see the request level fall and drop its acknowledge
       (four clk_core cycles, 33.3 ns) before the register side samples it
       again

The resets may be asserted and released in any order and at any time.
Power-up needs the three together, each for its minimum time with its clock
running.

Requests that meet
------------------

Where a register access and the core's own updates meet on one register, or
commands meet the sequencer, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - W1C write to a STATUS flag in the cycle the flag is set
     - the flag stays set
   * - START while an acquisition runs
     - ignored, and START_IGNORED is set in revision 2
   * - START written in the last cycle of an acquisition, with BUSY still 1
     - the next acquisition starts, and START_IGNORED stays clear
   * - START and ABORT in one write
     - only ABORT acts
   * - ABORT while idle
     - no effect
   * - ABORT in the cycle a dwell ends
     - the acquisition ends at once
   * - ABORT in the cycle the message is found good
     - MSG_GOOD is set, the loader does not start, the acquisition ends
   * - ABORT or a sample reset in state LOAD
     - the loader stops and the acquisition ends at once, with DONE, and
       with SMP_ABORT for a sample reset. tl_valid falls, and LOADED is set
       as well when the bus was taken at that edge or at the one before
   * - write to a configuration register during an acquisition
     - stored, used from the next START
   * - write to a read-only or unmapped address
     - ignored
   * - read of a register the core updates in the same cycle
     - the value before that cycle's update
   * - register write pending over a core reset
     - carried out after the reset. If the core had carried it out before
       the reset without the acknowledge reaching the register side, it is
       carried out again, which leaves the written value. A write that
       reg_ack answers, before the reset or at the first two clk_reg edges
       of it, is not carried out again, so the register reads its reset
       value.

Scan
----

scan_en and test_mode are 0 in functional use. In scan shift both are high:
every clock gate is open through its test enable, and the reset
synchronizers pass the reset ports straight to the flops. The ten chains are
stitched after placement, so scan_out is tied low in the RTL.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - length at LANES = 12
   * - 0 to 7
     - clk_core
     - 634 to 639
   * - 8
     - clk_smp
     - 343
   * - 9
     - clk_reg
     - 70

Chain ``i`` runs from scan_in[i] to scan_out[i], and each flop shifts on the
rising edge of its own clock. No chain crosses a clock domain or ends on a
synchronizer's first stage. In shift mode all three clocks run at 40 ns, and
every scan port is budgeted at 10 ns of its 40 ns period. The lengths come
from the routed layout of the sign-off run and move a little with each
placement.
