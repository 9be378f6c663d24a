"""Receiver arithmetic: search, peak sort, fingers, combining, decoding, timing."""

from dataclasses import dataclass, field

import numpy as np

import coding
import message
import sequences

HYPOTHESES = 256
DWELL_CHIPS = 1024
WINDOW_CHIPS = 64
ENERGY_MAX = (1 << 32) - 1
KEPT = 4
SYMBOL_CHIPS = 256
FRAME_CHIPS = sequences.PN_PERIOD
FRAME_SYMBOLS = 128
FRAME_STEPS = 32
TRACEBACK_STEPS = 96
VALID_DELAY_CHIPS = 12 * FRAME_CHIPS
COH_LENGTHS = (64, 128, 256, 512)


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def unpack(words):
    """Half-chip I and Q samples, on-time at 2n and half-chip at 2n + 1."""
    words = np.asarray(words, dtype=np.int64)

    def signed(value):
        value = value & 0xFF
        return value - ((value & 0x80) << 1)

    i = np.empty(2 * words.size, dtype=np.int64)
    q = np.empty(2 * words.size, dtype=np.int64)
    i[0::2] = signed(words >> 24)
    q[0::2] = signed(words >> 16)
    i[1::2] = signed(words >> 8)
    q[1::2] = signed(words)
    return i, q


def despread(i, q, pn_i, pn_q):
    return i * pn_i + q * pn_q, q * pn_i - i * pn_q


# search

def group_energy(i, q, base, pilot_coarse, hypotheses, coh_len):
    """Energy of one dwell at base chip B for each hypothesis given."""
    n = np.arange(DWELL_CHIPS)
    pn_i, pn_q = sequences.pn_signs(base - pilot_coarse + n)
    hypotheses = np.asarray(hypotheses, dtype=np.int64)
    x = 2 * (base + n)[None, :] + (hypotheses - 128)[:, None]
    yi, yq = despread(i[x], q[x], pn_i[None, :], pn_q[None, :])

    segments = DWELL_CHIPS // coh_len
    shift = coh_len.bit_length() - 1 - 5
    ai = saturate(yi.reshape(-1, segments, coh_len).sum(axis=2) >> shift, 14)
    aq = saturate(yq.reshape(-1, segments, coh_len).sum(axis=2) >> shift, 14)
    return (ai * ai + aq * aq).sum(axis=1)


def peak_sort(stream):
    """Four kept (hypothesis, energy) pairs from the written sums, strongest first."""
    kept = {}
    for hypothesis, energy in stream:
        if hypothesis - 1 in kept:
            if energy > kept[hypothesis - 1]:
                del kept[hypothesis - 1]
                kept[hypothesis] = energy
            continue
        if len(kept) < KEPT:
            kept[hypothesis] = energy
            continue
        smallest = min(kept.values())
        if energy > smallest:
            leaving = max(h for h, e in kept.items() if e == smallest)
            del kept[leaving]
            kept[hypothesis] = energy
    return sorted(kept.items(), key=lambda item: (-item[1], item[0]))


@dataclass
class SearchResult:
    start_chip: int
    bases: list
    dwell_sums: list
    paths: list
    valid: list


class SearchBank:
    """Lanes, energy memories and peak sorter.

    The two energy memories keep their contents between searches, so they
    start out filled with arbitrary values.
    """

    def __init__(self, lanes=16, seed=0):
        assert lanes % 2 == 0 and 12 <= lanes <= 20
        self.lanes = lanes
        rng = np.random.default_rng(seed)
        self.memory = [rng.integers(0, ENERGY_MAX, HYPOTHESES, dtype=np.int64, endpoint=True)
                       for _ in range(2)]

    def search(self, i, q, start_chip, pilot_coarse, dwells, coh_len, thresh):
        dwells = max(dwells, 1)
        groups = -(-HYPOTHESES // self.lanes)
        lane_hypotheses = np.arange(groups * self.lanes)
        base_first = start_chip + WINDOW_CHIPS
        bases = []
        dwell_sums = []
        for dwell in range(dwells):
            base = base_first + DWELL_CHIPS * dwell
            bases.append(base)
            energy = group_energy(i, q, base, pilot_coarse, lane_hypotheses, coh_len)
            target = self.memory[dwell % 2]
            source = self.memory[(dwell + 1) % 2]
            written = []
            for group in range(groups):
                for lane in range(self.lanes):
                    hypothesis = group * self.lanes + lane
                    if hypothesis >= HYPOTHESES:
                        continue
                    address = hypothesis % HYPOTHESES
                    if dwell == 0:
                        value = int(energy[hypothesis])
                    else:
                        value = min(int(source[address]) + int(energy[hypothesis]), ENERGY_MAX)
                    target[address] = value
                    written.append((hypothesis, value))
            dwell_sums.append(written)

        paths = peak_sort(dwell_sums[-1])
        strongest = paths[0][1]
        valid = [256 * energy >= thresh * strongest for _, energy in paths]
        return SearchResult(start_chip, bases, dwell_sums, paths, valid)


# fingers and combining

def finger_symbols(i, q, fing_base, frame, hypothesis):
    """Pilot and Walsh-32 sums of one finger over one frame, 128 symbols."""
    t = np.arange(FRAME_CHIPS)
    x = 2 * (fing_base + FRAME_CHIPS * frame + t) + hypothesis - 128
    pn_i, pn_q = sequences.pn_signs(t)
    yi, yq = despread(i[x], q[x], pn_i, pn_q)
    walsh = sequences.walsh_sign(32, t)
    pilot = (yi.reshape(FRAME_SYMBOLS, SYMBOL_CHIPS).sum(axis=1),
             yq.reshape(FRAME_SYMBOLS, SYMBOL_CHIPS).sum(axis=1))
    data = ((walsh * yi).reshape(FRAME_SYMBOLS, SYMBOL_CHIPS).sum(axis=1),
            (walsh * yq).reshape(FRAME_SYMBOLS, SYMBOL_CHIPS).sum(axis=1))
    for part in pilot + data:
        assert np.all(saturate(part, 18) == part)
    return pilot, data


def combine(finger_sums):
    total = np.zeros(FRAME_SYMBOLS, dtype=np.int64)
    for pilot, data in finger_sums:
        total += (data[0] >> 6) * (pilot[0] >> 6) + (data[1] >> 6) * (pilot[1] >> 6)
    return saturate(total >> 8, 16)


def deinterleaver_memory(combined):
    """Frame half of the deinterleaver: symbol m written at BRO7(m)."""
    memory = np.zeros(FRAME_SYMBOLS, dtype=np.int64)
    memory[coding.bro7(np.arange(FRAME_SYMBOLS))] = combined
    return memory


def soft_symbols(memory, soft_shift):
    return saturate((memory[0::2] + memory[1::2]) >> soft_shift, 6)


# decoding and message check

@dataclass
class Decode:
    released: dict = field(default_factory=dict)
    first_frame: int = None
    end_frame: int = None
    length: int = None
    fields: dict = None
    good: bool = False
    failed: bool = False
    finished: bool = False


def decode_frames(soft_frames, viterbi):
    """Release rule and message check over the frames' soft symbols."""
    result = Decode()
    next_release = 0
    for frame, soft in enumerate(soft_frames):
        viterbi.run(soft)
        last_step = FRAME_STEPS * (frame + 1) - 1
        if result.end_frame is not None and frame == result.end_frame:
            count = frame - next_release + 1
            bits = viterbi.traceback(last_step, FRAME_STEPS * count)
            for k in range(count):
                result.released[next_release + k] = bits[FRAME_STEPS * k:FRAME_STEPS * (k + 1)]
            next_release = frame + 1
            break
        if frame < 2:
            continue
        bits = viterbi.traceback(last_step, TRACEBACK_STEPS)[:FRAME_STEPS]
        released = frame - 2
        result.released[released] = bits
        next_release = released + 1
        if result.first_frame is None and bits[0] == 1:
            result.first_frame = released
            result.length = message.from_bits(bits[1:9])
            if result.length < message.MIN_LENGTH:
                result.failed = True
                result.finished = True
                return result
            result.end_frame = released + message.frames_needed(result.length) - 1

    if result.end_frame is None or next_release <= result.end_frame:
        return result

    payload = []
    for frame in range(result.first_frame, result.end_frame + 1):
        payload += [int(b) for b in result.released[frame][1:]]
    parsed = message.parse(payload[:8 * result.length])
    result.fields = {k: v for k, v in parsed.items() if k != "crc_ok"}
    result.good = parsed["crc_ok"] and parsed["MSG_TYPE"] == message.MSG_TYPE_SYNC
    result.failed = not result.good
    result.finished = True
    return result


# timing

def pass_cycles(lanes):
    """clk_core edges from the FIFO edge of the last dwell's word B + 1,088 to
    the edge that raises sts_done, for a search alone. Hypothesis 255 leaves
    the chain from lane 255 mod LANES."""
    groups = -(-HYPOTHESES // lanes)
    return DWELL_CHIPS * groups + 44 + (HYPOTHESES - 1) % lanes


PASS_LANES = (12, 14, 16, 18, 20)


def search_end_chip(bases):
    """rx_chip when the last dwell ends, at the bench rate: the testbench holds
    the samples back from chip B + 1,089 of the last dwell until it is done."""
    return bases[-1] + DWELL_CHIPS + WINDOW_CHIPS + 1


def first_frame_chip(end_chip, pilot_coarse):
    """Chip of demodulation frame 0: the first frame boundary along hypothesis
    128 at or after rx_chip + 64, rx_chip taken when the last dwell ends."""
    after = end_chip + WINDOW_CHIPS
    return after + ((pilot_coarse - after) % FRAME_CHIPS)


def bus_values(n, valid_chip, lc_state, sys_time):
    """Long-code state, system time in rolls and chip phase of chip word n."""
    delta = n - valid_chip
    state = sequences.lc_distance(lc_state, delta)
    rolls = (3 * sys_time + delta // FRAME_CHIPS) % (1 << 36)
    return state, rolls, delta % FRAME_CHIPS
