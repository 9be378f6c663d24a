regen-sync specification
========================

regen-sync acquires a cdma2000 1x cell from its Sync Channel. It buffers the
received chips, searches ±64 chips around the coarse pilot position for the four
strongest paths, demodulates the Sync Channel on the valid ones, decodes the
Sync Channel Message, and jumps the 42-bit long-code state from the message's
valid instant to the current chip. The result leaves on the timing-load bus,
so the modem's long-code generator and system time are loaded about 300 ms
earlier than if it waited for the valid instant.

The block is one flat level, ``regen_sync``, in IHP SG13G2 with its core at
132 MHz (7.575 ns; releases 1.0 to 1.2 ran it at 120 MHz). Search and
acquisition keep their cycle counts at this grade, so a pass and an acquisition
take 9% less time than at 120 MHz. The ECO
revision is signed off as a second configuration of the same level,
``regen_sync_eco``, and the metal-fixed production revision as a third,
``regen_sync_meco``. Ports and registers, in both revisions of the register
map, are specified in the interface document. This document gives the
function, the arithmetic that the reference model (``model/``) and the RTL
share, the unit boundaries, and the physical plan.

Conventions
-----------

Chips are counted on the receive chip counter ``rx_chip`` (32 bits, modulo
2^32), which counts chip words written into the sample buffer since the core
reset ended. Half-chip positions are ``2*rx_chip`` for the on-time sample of a
chip word and ``2*rx_chip + 1`` for its half-chip sample. A sample is a signed
8-bit pair (I, Q) in two's complement.

A chip word is 32 bits: ``{i_on, q_on, i_half, q_half}`` from bit 31 down.

PN chips map to ±1 as bit 0 to +1 and bit 1 to −1. Binary code symbols map to
antipodal amplitudes the same way, so a positive soft symbol favours bit 0.

Codes and sequences
-------------------

The sequences follow Physical Layer Standard for cdma2000 Spread Spectrum
Systems (3GPP2 C.S0002), sections on the pilot PN sequences, the long code,
the convolutional encoder, code symbol repetition and block interleaving. We
checked the polynomials, the generators, the interleaver, CRC-30 and the
message layout against public descriptions and implementations of these
standards. The check values given below come from the reference model, whose
self-checks hold them.

Short PN pair
  PI(x) = x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1 and
  PQ(x) = x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1, as linear
  recursions on the output sequence::

      i(n) = i(n−15) ^ i(n−10) ^ i(n−8) ^ i(n−7) ^ i(n−6) ^ i(n−2)
      q(n) = q(n−15) ^ q(n−12) ^ q(n−11) ^ q(n−10) ^ q(n−9) ^ q(n−5) ^ q(n−4) ^ q(n−3)

  A 0 is inserted after the run of 14 zeros of each sequence, so the period
  is 32,768 chips. Phase 0 is the 1 that follows the run of 15 zeros, and
  phase 32,767 is the inserted zero, in both sequences. From phase 0 the first
  16 chips are A93A (I) and 9EBA (Q) in hex, phase 0 in the most significant
  bit.

Walsh
  Walsh 0 is all +1. Walsh 32 of 64 is +1 on chips 0 to 31 of each 64-chip
  period and −1 on chips 32 to 63. Walsh periods start at PN phase 0.

Long code
  P(x) = x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 +
  x^18 + x^17 + x^16 + x^10 + x^7 + x^6 + x^5 + x^3 + x^2 + x + 1
  (40A8E6F04EF in hex). The state is taken as a polynomial s(x) of degree
  below 42 (bit k is the coefficient of x^k), and one chip step multiplies it
  by x modulo P(x). The period is 2^42 − 1 chips.

Convolutional code
  Rate 1/2, K = 9, generators g0 = 753 and g1 = 561 (octal). Each input bit
  gives g0's symbol, then g1's. The most significant octal digit taps the
  newest input bit, so a single 1 after zeros gives the symbol pairs 11 10 11
  11 01 10 00 10 11. The Sync Channel is encoded continuously.

Repetition and interleaving
  Each code symbol is sent twice, so a 26.667 ms frame has 64 code symbols and
  128 modulation symbols. The interleaver sends repeated symbol ``BRO7(i)`` at
  output position ``i``, where ``BRO7`` reverses the 7 bits of ``i`` (the
  block interleaver with m = 7 and J = 1).

Frames and messages
  A frame lasts one PN roll (32,768 chips, 128 modulation symbols of 256
  chips) and starts at PN phase 0. Its first bit is SOM, then 31 message bits.
  Three frames make an 80 ms superframe. A message starts at a superframe
  boundary in the frame whose SOM is 1, and its later frames have SOM 0.
  After the message the frames are filled with zeros to the end of the
  superframe, and the next message follows. MSG_LENGTH (8 bits, in octets)
  counts itself, the body and the 30-bit CRC.

CRC-30
  The CRC follows Data Link Layer Standard for cdma2000 Spread Spectrum
  Systems (3GPP2 C.S0004), section on the Sync Channel message CRC. Its
  generator is x^30 + x^29 + x^21 + x^20 + x^15 + x^13 + x^12 + x^11 + x^8 +
  x^7 + x^6 + x^2 + x + 1. The register starts at all ones and takes
  MSG_LENGTH and the body most significant bit first, and the CRC field is
  the complement of the final register, sent most significant bit first. Run
  over a correct message and its CRC field, the register ends at 34EFA55A
  (the complement of 0B105AA5) whatever the message.

Search
------

A search runs ``DWELLS`` passes (dwells). Hypothesis ``h`` (0 to 255) places PN
phase 0 at half-chip position ``2*P + h − 128``, where ``P`` is the value of the
PILOT_COARSE register. Only ``P`` modulo 32,768 matters anywhere, because the
code repeats every 32,768 chips.

Dwell ``d`` correlates 1,024 code chips. Its first code chip under hypothesis
128 lies at receive chip ``B_d``, with ``B_0`` = (the value of rx_chip when the
search starts) + 64, and ``B_d = B_0 + 1024*d``. A dwell begins only once every
chip it reads is in the buffer (rx_chip > ``B_d + 1024 + 64``), and the code
phase of its first chip under hypothesis 128 is ``(B_d − P) mod 32768``.

For code chip ``n`` of the dwell (code phase ``c = (B_d − P + n) mod 32768``),
hypothesis ``h`` reads the sample at half-chip position ``x = 2*(B_d + n) + h −
128`` and despreads it::

    yi = I*pi + Q*pq
    yq = Q*pi − I*pq

where ``pi`` and ``pq`` are the ±1 PN chips at phase ``c``. The dwell falls into
segments of ``Nc`` chips (64, 128, 256 or 512, the COH_LEN register) from
``n = 0``. Each segment's sums ``Ai`` and ``Aq`` are shifted right
arithmetically by ``log2(Nc) − 5`` and saturated to 14 bits (−8,192 to
8,191), giving ``ai`` and ``aq``. The hypothesis's group energy is the sum of
``ai² + aq²`` over the dwell's segments. It is at most 2^31, reached only
with ``Nc`` = 64 and every sum saturated at −8,192.

At the end of each group the energies are written to the energy memory in
ascending hypothesis order. The first dwell writes the group energy without
reading the memory. A later dwell writes ``min(old + group energy, 2^32 −
1)``, where ``old`` is the previous dwell's sum for that hypothesis. Lanes
above hypothesis 255 (in the last group at LANES of 12, 14, 18 or 20) are
masked, so they neither write the memory nor reach the peak sorter.

The peak sorter sees the final dwell's written sums in ascending hypothesis
order and keeps four. A candidate ``h`` is first compared with ``h − 1``: if
``h − 1`` is kept and the candidate's energy is strictly greater, ``h`` takes
its place; if ``h − 1`` is kept and the candidate is not greater, ``h`` is
dropped. Otherwise ``h`` is inserted when fewer than four are kept or its
energy is strictly greater than the smallest kept, which then leaves. Among
equal smallest energies the one with the highest hypothesis leaves. Kept
paths are reported strongest first, ties in ascending hypothesis.

A kept path is valid when ``256*E ≥ THRESH*E_max``, where ``E_max`` is the
strongest path's energy, so the strongest path is always valid.

Fingers and combining
---------------------

Finger ``f`` (0 to 3) follows kept path ``f`` in reported order, and only
valid fingers run. The earliest valid path (smallest hypothesis) is the
timing path. Demodulation counts chips ``T`` from chip ``fing_base`` along
hypothesis 128: chip ``T`` of finger ``f`` is the sample at half-chip position
``2*(fing_base + T) + h_f − 128``. It is despread at PN phase ``T mod 32768``
and Walsh chip ``T mod 64``, and modulation symbol ``m`` of a frame covers
``T mod 32768`` from ``256*m`` to ``256*m + 255``.

Demodulation frame 0 starts at ``fing_base``, the first frame boundary at or
after ``rx_chip + 64``, with rx_chip taken when the last dwell ends::

    fing_base = (rx_chip + 64) + ((P − rx_chip − 64) mod 32768)

At the bench rate the testbench holds the samples back from chip ``B + 1089``
of the last dwell until the search has ended, so rx_chip is then exactly that
chip. At the air rate the search ends up to about 170 chips later, so a
frame boundary within that range may or may not be taken, and the generated
cases keep clear of it.

Over each 256-chip modulation symbol a finger forms the pilot sum ``Pf = Σ
(yi, yq)`` and the data sum ``Df = Σ w32·(yi, yq)``, both complex and 18-bit
signed (no sum can exceed 65,536 in magnitude). The combiner forms, for each
valid finger::

    p = Pf >>> 6
    s = Df >>> 6
    c_f = s.i*p.i + s.q*p.q

and writes ``sat16((Σ c_f) >>> 8)`` to the deinterleaver at address ``BRO7(m)``
of the frame's half, for modulation symbol ``m``. Reading code symbol ``k`` of a
frame gives ``sat6((mem[2k] + mem[2k+1]) >>> SOFT_SHIFT)``.

Decoding
--------

The Viterbi decoder has 256 states and uses the correlation metric: for
hypothesized code bits ``(b0, b1)`` the branch metric is ``±s0 ± s1``, with
``+s`` for bit 0, where ``s0`` and ``s1`` are code symbols ``2t`` and ``2t +
1`` of the frame for trellis step ``t``. It keeps the larger metric. Metrics
wrap at 12 bits and are compared by their 12-bit signed difference, which is
exact because the metrics of one step never lie more than 1,024 apart (any
state is reached from the best one in eight steps of at most 128). Every state
starts at 0 at demodulation frame 0, because the encoder state there is
unknown. At the end of each frame ``n`` from 2 on it traces back from the best
state over 96 steps and releases frame ``n − 2``. At the end of the frame that
ends the message, the same traceback releases every frame not yet released.
Decoded bits must match the transmitted ones at the bench's signal levels. The
decoder's tie-breaking is not part of this specification, and the generated
cases decode the same with either choice on every tie.

Message check and timing load
-----------------------------

The message starts in the first released frame whose SOM is 1 (frame ``f0``).
Its bits are bits 1 to 31 of frames ``f0``, ``f0 + 1`` and so on, MSG_LENGTH
first. Its length is ``nf = ceil(8*MSG_LENGTH / 31)`` frames, so it ends in
frame ``f0 + nf − 1``, and SOM bits inside it are ignored. The CRC-30 field is
message bits ``8*MSG_LENGTH − 30`` to ``8*MSG_LENGTH − 1``. The fields
extracted are, in order after MSG_LENGTH: MSG_TYPE (8), P_REV (8), MIN_P_REV
(8), SID (15), NID (16), PILOT_PN (9), LC_STATE (42), SYS_TIME (36), LP_SEC
(8), LTM_OFF (6), DAYLT (1), PRAT (2), CDMA_FREQ (11). Later body bits are
covered by the CRC and otherwise ignored.

The message is good when its CRC-30 matches and MSG_TYPE is 1. A message of
under 12 octets is rejected as soon as MSG_LENGTH is released. A rejected
message or one that is not good ends the acquisition with CRC_FAIL set and
CRC_ERRORS counted, and the loader does not start.

The superframe that holds the end of the message ends at demodulation frame
``f0 + 3*ceil(nf/3)``. The valid instant ``V``, in chips along the timing path,
is that frame boundary plus 393,216 chips less ``64*PILOT_PN``. At ``V`` the
long-code state is LC_STATE, the system time is ``3*SYS_TIME`` PN rolls
(modulo 2^36), and the chip phase is 0. Chip ``T`` of the timing path lies in
chip word ``timing_base + T``, with ``timing_base = fing_base + ((h_t − 128)
>>> 1)`` and the half-chip sample when ``timing_half = (h_t − 128) & 1`` is 1,
so ``V`` falls in chip word ``timing_base + V``.

The loader starts at chip ``L0`` of the timing path, the one held in the newest
chip word (``L0 = rx_chip − 1 − timing_base``). It computes ``d = V − L0`` and
multiplies LC_STATE by ``x^e`` modulo P(x) with ``e = (−d) mod (2^42 − 1)``.
System time and chip phase at ``L0`` follow from ``L0 − V``: the phase is
``(L0 − V) mod 32768`` and the system time ``3*SYS_TIME + floor((L0 − V) /
32768)`` rolls. From then on the loader steps all three once per chip word
written until the bus transfer, so the bus always holds the values of the
newest chip word.

Register map revisions
----------------------

The base and ECO revisions carry revision 1 of the register map, and
``regen_sync_meco`` carries revision 2. Revision 2 is made on the ECO
revision's routed database by spare cells and metal alone, so its RTL is
revision 1's with one patch (``eco/revision2.patch``), and ``rtl/`` stays at
revision 1. ``make meco-src`` applies the patch to a copy of the sources,
which the meco's design file names.

CAP[31:16] comes from a pair of tie cells for each bit (``rev_bit``). The
bit's net is taken from the tie-high or the tie-low cell, and both cells stay
in the netlist side by side, so metal alone can move a bit from one to the
other. Revision 2 moves bits 0 and 1.

START_IGNORED (STATUS[6]) is one flop on the ungated ``clk_core``, reset by
the core reset, whose next state is ``set | (flag & ~clear)``:

- ``set = start_cmd & busy``. acq_ctrl takes START from the registered
  start_cmd, one cycle after the write, and drops it unless it is in IDLE, so
  the flag is set in exactly the cycles in which a START is dropped. A START
  written in the last cycle of an acquisition therefore starts the next one.
- ``clear`` is a write to STATUS with bit 6 high.

A set and a clear in one cycle leave the flag set, as for the other flags,
though the register port cannot bring them together: the set comes a cycle
after a START write, and the next write needs a new handshake. The flop needs
no clock gate, so the status gate is unchanged, and sts_irq does not read it.
In the metal-fixed layout the flop is a spare scan flop on a ``clk_core``
chain, and its logic is made of spare gates.

Unit boundaries
---------------

Every unit runs on ``clk_core`` with the core's synchronized reset, except
``smp_in`` and the write side of ``cdc_fifo`` (``clk_smp``) and ``reg_port``
(``clk_reg``). The signals below cross between the unit groups. Widths are in
brackets. Pulses are one ``clk_core`` cycle long.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - cdc_fifo
     - smp_buffer
     - chip_valid, chip_word[31:0]
     - one chip word, one cycle
   * - smp_buffer
     - all
     - rx_chip[31:0], chip_tick
     - chips written so far, and a pulse in the cycle after each write
   * - acq_ctrl
     - search bank
     - srch_start, srch_first, srch_last, srch_base[31:0], srch_phase[14:0], coh_len[1:0], thresh[7:0]
     - start one dwell at ``B_d`` and code phase ``(B_d − P) mod 32768``
   * - search bank
     - acq_ctrl, reg_file
     - srch_done, path_hyp[35:0], path_energy[127:0], path_valid[3:0]
     - dwell finished; after the last, the kept paths (path 0 in the low bits)
   * - acq_ctrl
     - finger_ctrl
     - fing_start, fing_stop, fing_base[31:0], fing_enable[3:0], fing_hyp[35:0]
     - demodulate from chip ``fing_base`` (``P`` plus the first frame boundary, so ``T`` = 0 there)
   * - lanes 0 to 3
     - rake_comb
     - fsym_valid, fsym_finger[1:0], fsym_index[6:0], fsym_frame[15:0], fsym_pilot_i/q[17:0], fsym_data_i/q[17:0]
     - one finger's sums for one modulation symbol, at most one pulse in any two cycles
   * - acq_ctrl
     - rake_comb, deint, vit_acs, vit_trace
     - fing_start, fing_enable[3:0] (rake_comb), soft_shift[3:0] (deint)
     - clear the demodulation chain; the fingers that run; SOFT_SHIFT
   * - rake_comb
     - deint
     - csym_valid, csym_addr[7:0], csym_value[15:0], csym_last, csym_frame[15:0]
     - one combined symbol and its deinterleaver address
   * - deint
     - vit_acs
     - step_valid, step_ready, step_s0[5:0], step_s1[5:0], step_last, step_frame[15:0]
     - one trellis step, taken at an edge where valid and ready are high
   * - vit_acs
     - vit_trace
     - dec_valid, dec_word[2:0], dec_bits[31:0], end_valid, end_state[7:0], end_frame[15:0]
     - one decision word; the best state at a frame's last step
   * - vit_trace
     - vit_acs
     - trace_busy
     - a traceback runs
   * - vit_trace
     - msg_check
     - dbit_valid, dbit, dbit_frame[15:0], dbit_index[4:0], dframe_done
     - one released bit, and a pulse after a frame's last bit
   * - msg_check
     - vit_trace
     - flush_valid, flush_frame[15:0]
     - the frame that ends the message
   * - msg_check
     - tl_loader, reg_file
     - msg_good, msg_bad, the field registers, msg_end_frame[15:0]
     - message result
   * - acq_ctrl
     - tl_loader
     - tl_go, tl_cancel, timing_base[31:0]
     - start the jump; stop it and withdraw the result; chip word of ``T`` = 0 on the timing path (the loader takes bits 30:0 and does not need timing_half)
   * - tl_loader
     - acq_ctrl
     - tl_loaded
     - the bus transfer happened

Frame numbers count demodulation frames from 0 at ``fing_base``, modulo
2^16.

Memories
--------

Every SRAM sits behind ``sram_sp``, whose read data is registered at the
macro's pins: an address presented with a read at edge ``t`` gives ``rdata``
after edge ``t + 1``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
     - address
   * - u_sb0 to u_sb3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - chip word
     - bank ``rx_chip[1:0]``, word ``rx_chip[10:2]``
   * - u_se0, u_se1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - energy sum
     - hypothesis
   * - u_di
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - combined symbol
     - ``{frame[0], BRO7(m)}``
   * - u_pm0, u_pm1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - four 12-bit path metrics in 16-bit fields
     - word ``w`` of step ``t`` at address ``w`` of u_pm(``w[5] xor t[0]``)
   * - u_sv0, u_sv1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 32 decision bits
     - ``{step[6:0], word[2:0]}`` across both macros

Search bank
-----------

The search bank is the sample buffer, the window with its lanes and code
generator, the energy accumulation, the peak sorter and the finger
controller. The top instantiates them as ``u_smp_buffer``,
``u_srch_window``, ``u_srch_energy``, ``u_peak_sort`` and ``u_finger_ctrl``.
The floorplan finds the buffer banks as ``u_smp_buffer.u_sb0`` to
``u_smp_buffer.u_sb3``, the energy memories as ``u_srch_energy.u_se0`` and
``u_srch_energy.u_se1``, and lane ``k`` as ``u_srch_window.g_lane[k].u_lane``.
The signals between these units are:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signals
     - meaning
   * - srch_window
     - smp_buffer
     - rd_en, rd_addr[10:0]
     - read the chip word at buffer address ``rd_addr``
   * - smp_buffer
     - srch_window
     - rd_data[31:0]
     - the word read two cycles earlier
   * - finger_ctrl
     - srch_window
     - burst_go, burst_chip[10:0], burst_half, burst_lane[1:0], burst_clear, burst_init, burst_save, burst_tag
     - run one 64-chip burst, taken when burst_ready is high
   * - srch_window
     - finger_ctrl
     - burst_ready, burst_done, done_lane[1:0], done_tag, fing_pilot_i/q[17:0], fing_data_i/q[17:0]
     - a burst can start; a burst's sums are final in this cycle
   * - srch_window
     - srch_energy
     - chain_valid, chain_hyp[8:0], chain_open, chain_close, chain_odd, chain_data[37:0]
     - one hypothesis's segment sums ``{Ai, Aq}``, 19 bits each
   * - srch_energy
     - peak_sort
     - cand_valid, cand_hyp[7:0], cand_energy[31:0], dwell_end
     - a final sum of the last dwell; the dwell's last energy is written

Sample buffer
~~~~~~~~~~~~~

Chip words enter a write queue of two words and are written in arrival
order, at most one per cycle, to bank ``rx_chip[1:0]`` at word
``rx_chip[10:2]``. rx_chip counts the words written to the banks and
chip_tick pulses in the cycle after each write, so a word is in its bank
before rx_chip covers it. The read port takes one address per cycle, and its
word is in rd_data two cycles later.

A read and a write never meet on one bank. When the queue's oldest word
belongs to the bank being read, the read goes ahead and the write waits.
Reads come in streams of consecutive chips, which move to the next bank every
cycle, with at least one idle cycle between streams, so a waiting word is
written in the next cycle. The queue then holds at most two words as long as
no three chip words arrive in consecutive cycles. A third word while two
wait would be lost, but the sample FIFO's words are several cycles apart even
at a 48 MHz sample clock.

Window and read sequencer
~~~~~~~~~~~~~~~~~~~~~~~~~

srch_window reads one chip word per cycle and tags each read with what must
happen when the word reaches the entry register three cycles later: shift or
load the window, shift the shadow window, and the lanes' and the code
generator's commands for that cycle, which we call its window cycle.

In group ``g`` the lanes take hypotheses ``g*LANES`` to ``g*LANES + LANES −
1``, and their chips start at ``c_g = B_d − 64 + g*LANES/2``. In window cycle
``n`` (0 to 1,023) the window holds chips ``c_g + n`` to ``c_g + n +
LANES/2 − 1``, lane ``k`` despreads the on-time (``k`` even) or half-chip
(``k`` odd) sample of window chip ``k/2``, and the entry register holds chip
``c_g + n + LANES/2``, which shifts in at the end of the cycle. The next
group's window, ``c_(g+1)`` onwards, is exactly the first ``LANES/2`` chips
that enter during group ``g``, so the shadow window takes them in window
cycles 0 to ``LANES/2 − 1`` and loads the window at the end of window cycle
1,023. No bank is read for that cycle, and the next group's reads start at
``c_(g+1) + LANES/2`` in the following cycle, so groups follow each other
with no lost cycle.

srch_start is registered and then starts the code jump and the reads. The
first ``LANES/2`` reads fill the window before group 0, and the reads wait
enough cycles for the 16-cycle jump to end before window cycle 0. The code
generator steps in every window cycle of a group and goes back to the
dwell's phase at the end of window cycle 1,023. At 16 lanes the testbench
measures 16,384 + 39 cycles from srch_start to the last energy written, and
16,384 + 49 to srch_done of the last dwell.

Lanes
~~~~~

A lane registers, for each of ``yi`` and ``yq``, which of ``I + Q`` and
``I − Q`` the code chip picks and its sign, and adds or subtracts it in
19-bit coherent sums in the next cycle. A first chip restarts the sums, and
a last chip moves them into the lane's hold register one cycle later. The
hold registers shift one lane per cycle toward lane 0, whose register is
chain_data, so lane ``k``'s sums reach srch_energy ``k`` cycles after lane
0's. Segments are at least 64 chips long, so the chain is empty before the
next segment ends.

Every lane has a clock gate of its own, and its hold register another. All
lanes run from the start of a dwell to its last segment's drain and stop
otherwise, except that lanes 0 to 3 also run for their finger bursts. These
four also keep the Walsh-32 sums and add only chips tagged for them, through a
third clock gate. Lanes above hypothesis 255 in the last group run and are
masked in srch_energy.

Code generator
~~~~~~~~~~~~~~

code_gen keeps each PN generator in Galois form, where phase ``q`` is the
state ``x^(14+q)`` modulo the polynomial and the chip is the state's top
bit. The run of 14 zeros is then phases 32,753 to 32,766, and phase 0 is the
constant ``x^14``. A phase counter holds the state for one chip at the
inserted zero (phase 32,767) and gives the Walsh chip index. A jump to phase
``p`` squares and multiplies from ``x^14`` over the 15 bits of ``p``, one bit
per cycle, and ends at ``x^(14 + p)`` because ``2^15`` is 1 modulo ``2^15 −
1``. It writes both the running and the saved state. A restore returns to the
saved state, and a step with save stores the state after the step.

Energy
~~~~~~

srch_energy takes one hypothesis per cycle from the chain. It scales both
sums, squares and adds them, and adds the result to the hypothesis's running
sum. The running sums live in the energy memories, which alternate by
segment: even segments of a group read u_se0 and write u_se1, odd segments
read u_se1 and write u_se0. A read and a write in one cycle therefore never
meet on one macro, and since a group has an even number of segments its
final sums land in u_se0, where the next dwell's first segment reads them.
The first segment of the first dwell reads nothing and starts from zero.
Because every energy is positive, adding each segment with saturation gives
the same sum as adding the group energy at the end of the group. The writes
of a group's last segment are the group's final sums, in ascending
hypothesis order, and in the last dwell each of them goes to the peak sorter.
Hypotheses above 255 neither read nor write.

Peak sorter
~~~~~~~~~~~

peak_sort compares a candidate with the four kept energies in one cycle.
Because a leaving entry is never ahead of the candidate, the same four
comparisons place the candidate in the sorted list. After the last dwell's
last candidate it forms ``THRESH*E_max`` one bit per cycle and compares each
kept energy with that product over 256, rounded up, with the same
comparators. srch_done follows dwell_end by one cycle after an earlier dwell
and by ten after the last, when path_valid is set. The kept list is cleared
when the last dwell starts, and entries that were never filled read zero.

Fingers
~~~~~~~

finger_ctrl counts 64-chip Walsh periods from fing_base, and fing_base,
fing_enable and fing_hyp must hold from fing_start to fing_stop. Period
``w`` waits until rx_chip is past ``fing_base + 64*w + hmax/2 − 1``, where
``hmax`` is the highest enabled hypothesis, and then runs one burst per
enabled finger in finger order. A burst is one idle read cycle, in which the
code generator restores the period's phase (or starts at phase 0 for the
first burst), followed by the finger's 64 chip words from ``fing_base + 64*w
+ h_f/2 − 64``. The entry register's on-time or half-chip sample goes to the
finger's lane, and the last burst of a period saves the code state for the
next. The first period of a symbol clears the lane's sums and the last one
tags the burst, so that its burst_done, two cycles after its last window
cycle, hands the lane's sums to fsym. A burst takes about 67 cycles, so four
fingers fit in the 320 cycles of a period at the bench rate. With four
fingers the testbench measures at most 275 cycles from the write of a
period's last chip to its last burst's sums.

Demodulation and decoding
-------------------------

The combiner, deinterleaver, add-compare-select and traceback form one chain
from the finger sums to the released bits. fing_start clears all four, so a
new demodulation starts with empty frames and zero path metrics.

Combiner
~~~~~~~~

rake_comb takes a finger's sums only when the finger's bit is set in
fing_enable, which must not change during demodulation. A symbol is complete
when every enabled finger has delivered it, so all fingers of symbol ``m``
must arrive before any finger of symbol ``m + 1``. They do, because the kept
paths lie within 128 chips of each other and a symbol lasts 256. fsym_valid
may pulse every other cycle, in any finger order.

One 12 x 12 multiplier serves all fingers. In the cycle after a finger
arrives it forms ``s.i*p.i``, in the next ``s.q*p.q``, and each product is
added to the symbol's sum one cycle later. csym_valid follows the last
finger's fsym_valid by four cycles, with ``csym_addr = {frame[0], BRO7(m)}``,
``csym_last`` set for ``m`` = 127 and ``csym_frame`` the symbol's frame.

Deinterleaver
~~~~~~~~~~~~~

A write with csym_last starts the read of that frame half. Trellis step
``t`` reads addresses ``4t`` to ``4t + 3`` of the half, adds each pair of
repeats and gives ``step_s0`` and ``step_s1``. The step is offered on
step_valid until step_ready takes it, and the next one is read right after.
A write from the combiner always takes the port, and a read due in the same
cycle waits one cycle. SOFT_SHIFT must not change while a frame is read.

The reads of a frame end about 2,100 cycles after its last symbol, when the
decoder has taken its last step. The next frame ends one frame later (at
least 163,840 cycles at the bench rate), so a frame never completes while
the previous one is still read, and the half that is read is never written.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State ``S`` holds the last eight input bits with the newest in bit 7. Input
``u`` moves state ``S`` to ``{u, S[7:1]}``, so the predecessors of ``S`` are
``{S[6:0], b}`` and ``b`` is the decision bit. Butterfly ``j`` (0 to 127)
takes old states ``2j`` and ``2j + 1`` to new states ``j`` and ``j + 128``.
Bits 8 and 0 of both generators are set, so the branch metric from ``2j`` to
``j`` is ``m = (c0 ? −s0 : s0) + (c1 ? −s1 : s1)`` with ``c0`` and ``c1`` the
parities of ``j`` under generator bits 7 to 1, the one from ``2j + 1`` to
``j`` is ``−m``, and the new state ``j + 128`` takes ``−m`` and ``+m``.

Path-metric word ``w`` (0 to 63) holds the metrics of states ``2w``,
``2w + 1``, ``2w + 128`` and ``2w + 129`` in bits 11:0, 27:16, 43:32 and
59:48, with the other bits zero, so one read feeds butterflies ``w`` and
``w + 64``. The old metrics of step ``t`` lie at address ``w`` of
u_pm(``w[5] xor t[0]``). In cycle ``c`` (0 to 63) of step ``t`` we read word
``{c[0] xor t[0], c[5:2], c[1]}`` from u_pm(``c[0]``). The results of reads
``4g`` to ``4g + 3`` give new words ``g``, ``g + 16``, ``g + 32`` and
``g + 48``, which are written in cycles ``4g + 5`` to ``4g + 8`` of the step
into the memory that is not read in that cycle:

.. list-table::
   :header-rows: 1

   * - step
     - cycle 4g + 5
     - cycle 4g + 6
     - cycle 4g + 7
     - cycle 4g + 8
   * - even
     - g + 32 (u_pm0)
     - g + 16 (u_pm1)
     - g + 48 (u_pm0)
     - g (u_pm1)
   * - odd
     - g + 16 (u_pm0)
     - g + 32 (u_pm1)
     - g (u_pm0)
     - g + 48 (u_pm1)

Each macro therefore reads in one cycle and writes in the next, the writes of
step ``t`` (up to cycle 68) never meet the reads of step ``t + 1`` on one
macro, and every word is written at least 27 cycles before the next step
reads it. Steps of a frame run back to back at 64 cycles. fing_start writes
zero metrics to u_pm0 words 0 to 31 and u_pm1 words 32 to 63, where step 0
reads, in 32 cycles.

A read issued in cycle ``c`` is in the wrapper's register in cycle ``c + 2``,
where the two butterflies run, and the new metrics are registered at the end
of that cycle. The butterflies and a 2:1 memory select per lane are the only
logic in that cycle, and each lane has its own copy of the select.

The four decisions of read word ``w`` belong to states ``w``, ``w + 64``,
``w + 128`` and ``w + 192``. Decision word ``q`` of a step holds the states
with ``S[4:2] = q``, the decision of ``S`` at bit ``{S[7:5], S[1:0]}``. It is
complete after reads ``8q`` to ``8q + 7`` and leaves on dec_valid in cycle
``8q + 10``.

During a frame's last step the best new metric is found by a running 12-bit
comparison, and end_valid, end_state and end_frame follow five cycles after
the step's last read. The step after a frame's last one waits until end_valid has
passed and trace_busy is low.

Traceback
~~~~~~~~~

vit_trace writes decision word ``q`` of step ``t`` to u_sv(``t[6]``) at
address ``{t[5:0], q}``, so the macros hold the last 128 steps. It counts
the frames that have ended and are not yet released (``p``, 0 to 2) and acts
at each end_valid:

.. list-table::
   :header-rows: 1

   * - frame end
     - traceback
     - released
   * - ``p`` < 2, not the flush frame
     - none
     - none
   * - ``p`` = 2, not the flush frame
     - 96 steps
     - frame ``n − 2``
   * - flush frame
     - ``32*(p + 1)`` steps
     - frames ``n`` down to ``n − p``

The flush frame is taken from flush_valid and flush_frame, pulse or level,
and must arrive before the end_valid of that frame.

The traceback starts from end_state at the frame's last step and takes one
step per cycle. Each decision selects the next state ``{S[6:0], d}``, but the
word of a step needs only ``S[4:2]``, which is known two steps ahead, so two
reads are in flight: with ``n`` reads outstanding the next word index is
``S[4−n:2−n]`` of the oldest step not yet decided. The decoded bit of a step
is ``S[7]`` of that step.

Released bits leave last first on dbit_valid, one per cycle, with dbit_index
from 31 down to 0 and dbit_frame. dframe_done is asserted in the cycle after
bit 0, with dbit_valid low and dbit_frame still naming the frame, and a flush
leaves one idle cycle between frames for it. trace_busy is high from the
cycle after end_valid until the last bit has left.

Latency
~~~~~~~

The unit testbench of the chain measures 2,167 cycles from the final frame's
last finger sum to dframe_done of the last released frame, against 2,700 in
the budget for combining, decoding and traceback:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last finger sum to csym_valid
     - 4
   * - frame's last symbol written to the first step taken
     - 8
   * - 32 trellis steps, from the first taken to end_valid
     - 2,053
   * - traceback of 96 steps and release of three frames
     - 102

Message check and timing loader
-------------------------------

msg_check (``u_msg_check``) turns the released bits into a checked message
and its fields, and tl_loader (``u_tl_loader``) turns the fields into the
values of the current chip on the timing-load bus. Both run on clk_core with
the core reset.

Message check
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - fing_start
     - in
     - clears the unit and starts a new hunt
   * - dbit_valid, dbit, dbit_frame[15:0], dbit_index[4:0], dframe_done
     - in
     - released bits from vit_trace
   * - flush_valid, flush_frame[15:0]
     - out
     - the frame that ends the message, a level from the measurement to the result
   * - msg_good, msg_bad
     - out
     - one-cycle result pulses
   * - msg_end_frame[15:0]
     - out
     - ``f0 + 3*ceil(nf/3)``, valid from flush_valid on
   * - msg_length to cdma_freq
     - out
     - the field registers, one port per field, named after it in lower case

Bit ``i`` of a frame is dbit_index ``i``: bit 0 is SOM and bits 1 to 31 are
the frame's message bits in the order sent. We keep three frame registers
and a base register that holds the next frame to be checked. A released bit
of frame ``base + k`` (``k`` = 0, 1, 2, modulo 2^16) is written into register
``k`` places after the base, and bits of other frames are dropped.
dframe_done marks the frame of the last written bit complete. While we hunt,
every released frame goes to the base register and the base takes its frame
number, so the hunt follows whatever numbers the traceback uses.

A complete base frame is looked at in the next cycle. While hunting, a frame
with SOM 0 is dropped, and a frame with SOM 1 becomes ``f0``. If its
MSG_LENGTH is under 12, msg_bad is pulsed and the hunt goes on. Otherwise we
measure the message: starting from ``8*MSG_LENGTH`` bits we subtract 31 per
cycle while more than 31 remain, so after ``nf − 1`` cycles (at most 65)
flush_frame is ``f0 + nf − 1``, msg_end_frame is set and flush_valid rises.
The remainder ``b`` (1 to 31) is the number of message bits in the last
frame. Frame ``f0`` is released at the end of frame ``f0 + 2`` and ``nf`` is
at least 4, so flush_valid rises about a frame before the flush frame ends.

Then each complete base frame, in ascending order, enters CRC-30 in one
cycle, 31 bits starting from bit 1, and the base moves on. The register
starts at all ones. In the last frame the bits after bit ``b`` are cleared
before the CRC, so the register ends at ``R·x^p`` modulo the CRC polynomial,
where ``R`` is the register after the whole message and ``p = 31 − b``. We
undo the ``p`` zero bits with ``p`` inverse steps, one per cycle. The CRC
field is sent as the complement of the register after the body, so for a
good message ``R`` equals the residue 0x34EFA55A, which is what we compare.
The result pulse follows in the next cycle: msg_good when the residue matches
and MSG_TYPE is 1, msg_bad otherwise. flush_valid falls with the result.

The first six frames of a measured message also load the field register,
message bit ``m`` from frame ``f0 + m div 31``, bit ``1 + m mod 31``. The
fields lie at fixed message bits, so LC_STATE, for one, straddles frames
``f0 + 2`` and ``f0 + 3``:

.. list-table::
   :header-rows: 1

   * - field
     - message bits
     - field
     - message bits
   * - MSG_LENGTH
     - 0 to 7
     - LC_STATE
     - 72 to 113
   * - MSG_TYPE
     - 8 to 15
     - SYS_TIME
     - 114 to 149
   * - P_REV
     - 16 to 23
     - LP_SEC
     - 150 to 157
   * - MIN_P_REV
     - 24 to 31
     - LTM_OFF
     - 158 to 163
   * - SID
     - 32 to 46
     - DAYLT
     - 164
   * - NID
     - 47 to 62
     - PRAT
     - 165 to 166
   * - PILOT_PN
     - 63 to 71
     - CDMA_FREQ
     - 167 to 177

Each field is sent most significant bit first. The core reset clears the
field register, flush_frame and msg_end_frame, and a message start clears the
fields past frame ``f0 + 3`` (a measured message has at least four frames).
Once a message's check has ended, field bits past message bit
``8*MSG_LENGTH − 1`` read 0. An acquisition that ABORT or a sample reset ends
during the check can leave an earlier message's values in the bits below 124
that the check has not reached. A message rejected for MSG_LENGTH under 12
loads no field, but its start still clears the fields past frame ``f0 + 3``.
After msg_good the unit holds its fields and ignores released bits until the
next fing_start, so the loader and the register file read one message.
After msg_bad it hunts again from the next released frame.

At the flush the traceback releases frames ``F``, ``F − 1`` and ``F − 2``
back to back. Counting from the edge that takes the last dframe_done (edge
0), the result is high in the cycle after edge ``p + 4``, so an edge samples
it at most 35 edges after dframe_done:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 1 to 3
     - frames ``F − 2``, ``F − 1`` and ``F`` enter the CRC
   * - 4 to ``p + 3``
     - inverse steps
   * - ``p + 4``
     - compare, msg_good or msg_bad rises

Timing loader
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - tl_go
     - in
     - start a jump; acq_ctrl pulses it after msg_good
   * - tl_cancel
     - in
     - stop the jump and withdraw the result; acq_ctrl raises it for ABORT or a sample reset in LOAD
   * - timing_base[30:0], rx_chip[30:0], chip_tick
     - in
     - the low 31 bits of the timing path's chip word of ``T`` = 0 and of the chip counter, and the write pulse
   * - msg_end_frame, pilot_pn, lc_state, sys_time
     - in
     - msg_check's registers, stable from msg_good to the next fing_start
   * - tl_lc_state, tl_sys_time, tl_pilot_pn, tl_chip_phase, tl_valid, tl_ready
     - out, in
     - the timing-load bus
   * - tl_loaded
     - out
     - one-cycle pulse after the transfer
   * - sts_chip
     - out
     - high in the first cycle of each new chip on the bus
   * - scan_en
     - in
     - test enable of the two clock gates

The loader works modulo 2^31 chips, because frame numbers wrap at 2^16
frames, and it does not need timing_half, because it counts whole chip words.
rx_chip is taken alone at tl_go and timing_base is added a cycle later, which
keeps the chip counter's path short, so timing_base must not change in that
cycle. Every output is a flop of its own. The jump is a fixed sequence from the edge
that takes tl_go (edge 0):

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - 0
     - take rx_chip
   * - 1
     - ``L0 = rx_chip − 1 − timing_base``
   * - 2
     - ``n = L0 − V`` with ``V = 32768*msg_end_frame + 393216 − 64*PILOT_PN``, a signed 31-bit number
   * - 3
     - exponent ``e = n`` for ``n ≥ 0`` and ``n − 1`` (sign-extended to 42 bits, that is ``n + 2^42 − 1``) otherwise; state ← LC_STATE
   * - 4 to 45
     - bit ``41 − k`` of ``e`` at edge ``4 + k``: state ← state², then state ← state · ``x`` if the bit is 1
   * - 46 on
     - one chip caught up per edge while chips are pending: state ← state · ``x``, ``n ← n + 1``
   * - first edge with none pending and chip_tick low
     - load the bus and raise tl_valid

A chip_tick seen at any edge after edge 0 adds one pending chip, since the
word it marks is not in ``L0``. The jump runs square-and-multiply from the
exponent's top bit down, but starts from LC_STATE rather than from 1. P(x) is
irreducible, so its residues form the field GF(2^42), where 42 squarings take
every element ``s`` to ``s^(2^42) = s``. After the 42 steps the state is
therefore ``LC_STATE · x^e``, and every multiply of the jump is a multiply by
``x``, which is a shift and a conditional fold of the top bit. The bus is loaded with the state, ``3*SYS_TIME + floor(n /
32768)`` rolls modulo 2^36, chip phase ``n mod 32768`` and PILOT_PN. With no
chip arriving tl_valid rises at edge 46, and each chip that arrives during the
jump adds one edge. At the air rate that is edge 46 or 47, and with ready high
the transfer follows at the next edge. At the bench rate, a chip every five
to seven cycles, the unit testbench sees the bus loaded by edge 57.

The squarer is a fixed XOR network, bit ``i`` of the state adding the
constant ``x^(2i) mod P(x)``, and the multiply by ``x`` follows it in the
same cycle. Bits 41 to 32 of the 42-bit exponent repeat its bit 31, so the
32-bit exponent register holds for the first ten steps and shifts left after
each later one. The state register and the exponent and step count have their
own clock gates, open only while they load. Release 1.3 formed the same result
from the exponent's bottom bit up, with a general 42 x 42 multiplier
(Karatsuba, 83-bit product folded back) and a power register squared every
step. The bus sees the same values at the same edges from both.

Bus and chip count
~~~~~~~~~~~~~~~~~~

Once the bus has been loaded, every edge at which chip_tick is high steps it
by one chip (state times ``x``, phase plus one, system time plus one when the
phase wraps from 32,767 to 0), and sts_chip is high in the cycle after that
edge, together with the new values. This goes on after the transfer and while
a later jump runs. The values launched at an edge belong to chip ``T =
rx_chip − 1 − timing_base`` of the timing path, with rx_chip as seen at that
edge, so the bus always holds the chip of the newest chip word, one cycle
after rx_chip counts it.

Chip word ``w`` holds the on-time sample of half-chip position ``2w`` and the
half-chip sample of ``2w + 1``, and sts_chip marks the step to chip ``T``
after word ``timing_base + T`` has been written, that is after its half-chip
sample has crossed. On a timing path at an odd half-chip position
(``timing_half`` = 1) chip ``T`` is that half-chip sample, the newer of the
two. On an even one (``timing_half`` = 0) it is the word's on-time sample,
and the step comes half a chip after chip ``T``'s own sample, with the next
sample. For example, with ``timing_base`` = 1,000 and ``timing_half`` = 1,
sts_chip marks chip 5 after the sample at half-chip position 2,011 is written.

A transfer takes the values on the bus before the accepting edge, those of
the chip that the last sts_chip marked, even when the bus steps at that same
edge. tl_valid falls at that edge unless a new result is loaded at it, and
tl_loaded is high in the next cycle. A tl_go while tl_valid is high leaves the
earlier result on the bus, still stepping and valid, until the new one is
loaded in its place without a sts_chip, since the chip stays the same.

Cancel
~~~~~~

acq_ctrl raises tl_cancel for one cycle when it sees ABORT or a lost sample
side (smp_alive low) in LOAD. It is decoded from the state register and
those two flops, not registered, so the loader stops at the same edge that
ends the acquisition. At an edge where tl_cancel is high
the loader goes idle from any step of the jump or the catch-up, ignores a
tl_go at that edge, does not load the bus, and clears tl_valid. A result
already on the bus stays there and keeps stepping, with tl_valid low, and a
result still in the jump never appears.

The cancel edge is otherwise an ordinary edge. If tl_valid and tl_ready were
both high at it, the modem has taken the values, so the edge is a transfer
and tl_loaded follows. This keeps tl_ready's path into the transfer logic as
it was, and the block counts every transfer that the modem makes.

acq_ctrl pulses tl_go only on its way into LOAD, and it leaves LOAD only at
tl_loaded, at a cancel or at a core reset, which resets the loader as well.
Each of these leaves the loader idle with tl_valid low, so a tl_go never
meets a waiting result in the block. The loader still handles that case as
described above, and its unit testbench covers it.

Derivative regen_sync_m8
------------------------

``regen_sync_m8`` is a lower-cost production derivative with eight macros
instead of eleven. It has the function of the metal-fixed revision (register
map revision 2, CAP[31:16] = 2), the same 132 MHz grade, ports, modes and
cycle counts, and is built from the kit's 1024-word macros. Its RTL is one
patch (``m8/eight_macros.patch``) on top of revision 2's patched copy, which
``make m8-src`` applies, so ``rtl/`` and the three released levels stay as
they are. The top, the bench and every register are unchanged.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
     - address
   * - u_sb0, u_sb1
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - sample buffer, two banks
     - bank ``rx_chip[0]``, word ``rx_chip[10:1]``
   * - u_se0, u_se1
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - energy sums
     - as released
   * - u_di
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - deinterleaver
     - as released
   * - u_pm0, u_pm1
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - path metrics
     - as released
   * - u_sv0
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - survivor decisions, one macro
     - ``{step[6:0], word[2:0]}``

``sram_sp`` gains a 1024x32 branch with the same registered read data, so a
read at edge ``t`` still gives ``rdata`` after edge ``t + 1``.

Two-bank sample buffer
~~~~~~~~~~~~~~~~~~~~~~

The buffer keeps its 2,048 chips, its two-word write queue and its read
priority. Only the bank select changes, to ``rx_chip[0]`` for writes and
``rd_addr[0]`` for reads. A read stream of consecutive chips still moves to
the other bank every cycle, so a write held back by a read of its bank finds
that bank free in the next cycle. A waiting chip word is therefore written at
most one cycle later, as with four banks, and the queue holds two words only
when a word arrives while a write is held. For example, with chip
100 waiting and a stream reading chips 500, 501 and 502, the write of chip 100
(bank 0) waits in the cycle that reads 500 and goes ahead while 501 (bank 1) is
read.

Single survivor memory
~~~~~~~~~~~~~~~~~~~~~~

u_sv0 holds all 128 steps at address ``{t[6:0], q}`` for decision word ``q``
of step ``t``, and the memory select of the released traceback goes away. The
decoder writes one word every eight cycles of a step and the traceback reads
one word a cycle, on the macro's one port, with no arbitration logic. They
never meet in one cycle. The frame's last decision word is written two
cycles before end_valid and the traceback's first read comes in the cycle
after it. trace_busy is high from that cycle until the last bit has left, and
vit_acs takes the next trellis step only when trace_busy is low, so the next
step's writes wait for the traceback to end. The address takes the write's
when dec_valid is high.

Assertions
~~~~~~~~~~

The patch adds three concurrent assertions, which every RTL simulation of the
derivative checks:

.. list-table::
   :header-rows: 1

   * - assertion
     - unit
     - holds that
   * - write_waits_one
     - smp_buffer
     - a cycle with a word waiting and no write is followed by a write
   * - no_word_dropped
     - smp_buffer
     - no chip word arrives while two words wait and none is written
   * - write_apart_from_read
     - vit_trace
     - no decision word is written in a cycle with a traceback read
