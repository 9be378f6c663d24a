"""Base-station transmitter and the multipath channel to 8-bit chip words."""

from dataclasses import dataclass, field

import numpy as np

import coding
import message
import sequences

CHIPS_PER_SUPERFRAME = 3 * sequences.PN_PERIOD
VALID_DELAY_SUPERFRAMES = 4


@dataclass
class Path:
    hypothesis: int
    gain: float
    phase: float = 0.0


@dataclass
class Cell:
    pilot_pn: int = 0
    pilot_gain: float = 1.0
    sync_gain: float = 0.35
    sync_phase: float = 0.0
    others: tuple = ()
    fields: dict = field(default_factory=dict)
    length: int = 26
    reserved: tuple = None
    corrupt_crc: bool = False
    roll_base: int = 0
    message_superframe: int = 0


@dataclass
class Segment:
    first_chip: int
    paths: list
    noise: float = 0.0


def sync_fields(cell, superframe):
    """Fields of the message that starts at the given system superframe."""
    fields = dict(cell.fields)
    fields["MSG_TYPE"] = message.MSG_TYPE_SYNC
    fields["PILOT_PN"] = cell.pilot_pn
    sys_time = superframe + message.superframes_needed(cell.length) + VALID_DELAY_SUPERFRAMES
    fields["SYS_TIME"] = sys_time % (1 << 36)
    fields["LC_STATE"] = sequences.lc_at(sys_time * CHIPS_PER_SUPERFRAME)
    return fields


def sync_stream(cell, first_roll, last_roll, seed):
    """Transmitted frame bits per system roll, messages back to back.

    A message starts at system superframe cell.message_superframe and repeats
    every superframes_needed(length) superframes before and after it.
    """
    period = message.superframes_needed(cell.length)
    first_superframe = first_roll // 3
    start = cell.message_superframe - period * (-(-(cell.message_superframe - first_superframe) // period))
    frames = {}
    roll = 3 * start
    superframe = start
    while roll <= last_roll:
        bits = message.build(sync_fields(cell, superframe), cell.length,
                             cell.reserved, cell.corrupt_crc)
        for frame in message.to_frames(bits):
            frames[roll] = frame
            roll += 1
        superframe += period

    # Encoder state before the first frame comes from earlier bits.
    rng = np.random.default_rng(seed)
    state = int(rng.integers(0, 256))
    symbols = {}
    for roll in sorted(frames):
        code, state = coding.encode(frames[roll], state)
        symbols[roll] = 1 - 2 * coding.interleave(code)
    return frames, symbols


def transmit_chips(cell, pilot_coarse, first, count, seed):
    """Complex chip values for transmit chips first to first + count - 1."""

    # Transmit chip u carries PN phase (u - P + 64) mod 32768, so a path
    # delayed by h half-chips lands on search hypothesis h. Roll r starts at
    # chip P - 64 + 32768*r and is system roll roll_base + r of the cell's own
    # offset frame timing.
    chips = np.arange(first, first + count, dtype=np.int64)
    phase_total = chips - pilot_coarse + 64
    rolls = cell.roll_base + np.floor_divide(phase_total, sequences.PN_PERIOD)
    phase = np.mod(phase_total, sequences.PN_PERIOD)

    frames, symbols = sync_stream(cell, int(rolls.min()), int(rolls.max()), seed)
    sync = np.zeros(count, dtype=np.float64)
    for roll in np.unique(rolls):
        select = rolls == roll
        sync[select] = symbols[int(roll)][phase[select] >> 8]

    sync_weight = cell.sync_gain * np.exp(1j * cell.sync_phase)
    amplitude = cell.pilot_gain + sync_weight * sync * sequences.walsh_sign(32, phase)
    # other users, one symbol per Walsh period
    rng = np.random.default_rng(seed + 1)
    period = np.floor_divide(phase_total, 64)
    period -= period[0]
    for walsh, gain in cell.others:
        data = 1 - 2 * rng.integers(0, 2, size=int(period[-1]) + 1)
        amplitude = amplitude + gain * data[period] * sequences.walsh_sign(walsh, phase)

    pn_i, pn_q = sequences.pn_signs(phase)
    return amplitude * (pn_i + 1j * pn_q), frames


def receive(cell, pilot_coarse, chip_count, segments, seed):
    """Chip words {i_on, q_on, i_half, q_half} of the received signal."""
    margin = 160
    first = -margin
    chips, frames = transmit_chips(cell, pilot_coarse, first, chip_count + 2 * margin, seed)

    # half-chip waveform: on-time chip, then the mean of it and the next
    wave = np.empty(2 * chips.size, dtype=np.complex128)
    wave[0::2] = chips
    wave[1::2] = 0.5 * (chips + np.roll(chips, -1))

    rng = np.random.default_rng(seed + 2)
    samples = np.zeros(2 * chip_count, dtype=np.complex128)
    bounds = [segment.first_chip for segment in segments] + [chip_count]
    for index, segment in enumerate(segments):
        low = 2 * bounds[index]
        high = 2 * bounds[index + 1]
        positions = np.arange(low, high)
        for path in segment.paths:
            taps = positions - path.hypothesis - 2 * first
            samples[low:high] += path.gain * np.exp(1j * path.phase) * wave[taps]
        if segment.noise > 0:
            samples[low:high] += segment.noise * (rng.standard_normal(high - low)
                                                  + 1j * rng.standard_normal(high - low))

    i = np.clip(np.rint(samples.real), -128, 127).astype(np.int64) & 0xFF
    q = np.clip(np.rint(samples.imag), -128, 127).astype(np.int64) & 0xFF
    words = (i[0::2] << 24) | (q[0::2] << 16) | (i[1::2] << 8) | q[1::2]
    return words.astype(np.uint32), frames
