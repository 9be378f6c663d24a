"""Self-checks of the reference model."""

import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

import channel
import coding
import message
import receiver
import regen_sync_model
import sequences

CHIPS_PER_SUPERFRAME = 3 * sequences.PN_PERIOD


# long code

def companion_power(exponent):
    """x^exponent as a 42 x 42 GF(2) matrix acting on state column vectors."""
    size = sequences.LC_BITS
    matrix = np.zeros((size, size), dtype=np.int64)
    for column in range(size):
        image = sequences.lc_step(1 << column)
        for row in range(size):
            matrix[row, column] = (image >> row) & 1
    result = np.eye(size, dtype=np.int64)
    while exponent:
        if exponent & 1:
            result = (result @ matrix) % 2
        matrix = (matrix @ matrix) % 2
        exponent >>= 1
    return result


def apply_matrix(matrix, state):
    vector = np.array([(state >> k) & 1 for k in range(sequences.LC_BITS)], dtype=np.int64)
    image = (matrix @ vector) % 2
    return sum(int(bit) << k for k, bit in enumerate(image))


def test_polynomial_order():
    assert sequences.lc_jump(1, 0) == 1
    power = 1
    base = 2
    exponent = sequences.LC_PERIOD
    while exponent:
        if exponent & 1:
            power = sequences.gf_multiply(power, base)
        base = sequences.gf_square(base)
        exponent >>= 1
    assert power == 1


def test_jump_against_stepping():
    rng = np.random.default_rng(1)
    for _ in range(6):
        state = int(rng.integers(1, 1 << 42))
        stepped = state
        for distance in range(0, 400):
            assert sequences.lc_jump(state, distance) == stepped
            stepped = sequences.lc_step(stepped)
        back = state
        for distance in range(1, 200):
            back = sequences.lc_step_back(back)
            assert sequences.lc_jump(state, sequences.LC_PERIOD - distance) == back


def test_jump_against_matrix_power():
    rng = np.random.default_rng(2)
    period = sequences.LC_PERIOD
    exponents = [period - 1, period - 2, period - 393216, period - 393216 - 64 * 511,
                 period - 12 * 32768 - 40 * 32768, (1 << 41) + 12345, (1 << 42) - 3]
    exponents += [int(rng.integers(1 << 40, period)) for _ in range(6)]
    for exponent in exponents:
        matrix = companion_power(exponent)
        for _ in range(3):
            state = int(rng.integers(1, 1 << 42))
            assert sequences.lc_jump(state, exponent) == apply_matrix(matrix, state)


def test_bus_values_at_valid_instant():
    lc_state = 0x2AB_CDEF_0123
    sys_time = 0x9_8765_4321
    assert receiver.bus_values(1000, 1000, lc_state, sys_time) == (lc_state, (3 * sys_time) % (1 << 36), 0)
    state, rolls, phase = receiver.bus_values(1000 - 32769, 1000, lc_state, sys_time)
    assert phase == 32767 and rolls == (3 * sys_time - 2) % (1 << 36)
    assert sequences.lc_step(state, 32769) == lc_state


# short codes

def test_short_pn_pair():
    # The chip of phase q is the x^14 coefficient of x^(14 + q) modulo the
    # characteristic polynomial, which ties the recursions to PI(x) and PQ(x).
    for terms, sequence in (((13, 9, 8, 7, 5, 0), sequences.PN_I),
                            ((12, 11, 10, 6, 5, 4, 3, 0), sequences.PN_Q)):
        low = sum(1 << k for k in terms)
        value = 1 << 14
        chips = np.zeros(32767, dtype=np.uint8)
        for phase in range(32767):
            chips[phase] = value >> 14
            value = ((value << 1) & 0x7FFF) ^ (low if value >> 14 else 0)
        assert np.all(sequence[:32767] == chips)

    for sequence in (sequences.PN_I, sequences.PN_Q):
        assert sequence.size == 32768 and int(sequence.sum()) == 16384
        assert np.all(sequence[32768 - 15:] == 0) and sequence[0] == 1
        assert sequence[32768 - 16] == 1
    assert np.all(sequences.walsh_sign(32, np.arange(32)) == 1)
    assert np.all(sequences.walsh_sign(32, np.arange(32, 64)) == -1)
    assert np.all(sequences.walsh_sign(0, np.arange(64)) == 1)


# search

def search_samples():
    cell = channel.Cell(pilot_pn=3, fields=dict(P_REV=6, MIN_P_REV=2, SID=1, NID=2, LP_SEC=0,
                                                 LTM_OFF=0, DAYLT=0, PRAT=0, CDMA_FREQ=0),
                        others=((8, 0.3),), roll_base=2, message_superframe=1)
    paths = [channel.Path(60, 30.0, 0.4), channel.Path(67, 18.0, 2.0), channel.Path(201, 12.0, -1.0)]
    second = [channel.Path(150, 30.0, 1.0), channel.Path(20, 15.0, 0.0)]
    words, _ = channel.receive(cell, 1234, 6000,
                               [channel.Segment(0, paths, 10.0), channel.Segment(3000, second, 10.0)],
                               seed=5)
    return receiver.unpack(words)


@pytest.fixture(scope="module")
def samples():
    return search_samples()


def test_search_same_at_every_lane_count(samples):
    i, q = samples
    reference = None
    for lanes in range(12, 21, 2):
        bank = receiver.SearchBank(lanes, seed=lanes)
        result = bank.search(i, q, 10, 1234, 2, 256, 64)
        written = [dict(dwell) for dwell in result.dwell_sums]
        assert [sorted(dwell) for dwell in written] == [list(range(256))] * 2
        outcome = (written, result.paths, result.valid)
        if reference is None:
            reference = outcome
        assert outcome == reference

    first = receiver.group_energy(i, q, 74, 1234, np.arange(256), 256)
    second = receiver.group_energy(i, q, 74 + 1024, 1234, np.arange(256), 256)
    assert reference[0][1] == {h: int(first[h] + second[h]) for h in range(256)}
    assert [h for h, _ in reference[1]][:3] == [60, 67, 201]


def test_back_to_back_searches(samples):
    i, q = samples
    bank = receiver.SearchBank(16, seed=3)
    bank.search(i, q, 10, 1234, 2, 256, 64)
    second = bank.search(i, q, 3100, 1234, 2, 256, 64)
    fresh = receiver.SearchBank(16, seed=4).search(i, q, 3100, 1234, 2, 256, 64)
    assert second.dwell_sums == fresh.dwell_sums
    assert second.paths == fresh.paths
    assert {h for h, _ in second.paths[:2]} == {150, 20}
    assert not {60, 67, 201} & {h for h, _ in second.paths}


def test_full_scale_pilot_saturates():
    cell = channel.Cell(pilot_gain=1.0, sync_gain=0.0, roll_base=0, message_superframe=0,
                        fields=dict(P_REV=6, MIN_P_REV=2, SID=1, NID=2, LP_SEC=0, LTM_OFF=0,
                                    DAYLT=0, PRAT=0, CDMA_FREQ=0))
    words, _ = channel.receive(cell, 500, 9600, [channel.Segment(0, [channel.Path(90, 127.0)])], seed=1)
    i, q = receiver.unpack(words)
    result = receiver.SearchBank(16).search(i, q, 0, 500, 8, 64, 64)
    assert result.paths[0] == (90, receiver.ENERGY_MAX)
    assert result.valid == [True, False, False, False]
    single = receiver.group_energy(i, q, 64, 500, [90], 64)[0]
    assert 8 * single > receiver.ENERGY_MAX


def test_pass_cycles():
    # word counted at edge 6, dwell start at 7, srch_done 16,384 + 49 edges
    # later at 16 lanes, then STATE, DONE and sts_done one edge each
    assert receiver.pass_cycles(16) == 7 + 16384 + 49 + 3
    assert receiver.pass_cycles(20) - receiver.pass_cycles(12) == 1024 * (13 - 22) + 12


def test_peak_sort_rules():
    stream = [(h, 0) for h in range(256)]
    stream[10] = (10, 500)
    stream[11] = (11, 600)
    stream[12] = (12, 600)
    stream[40] = (40, 300)
    stream[50] = (50, 300)
    stream[60] = (60, 300)
    assert receiver.peak_sort(stream) == [(11, 600), (40, 300), (50, 300), (60, 300)]
    stream[70] = (70, 301)
    assert receiver.peak_sort(stream) == [(11, 600), (70, 301), (40, 300), (50, 300)]


# coding

def test_interleaver_round_trip():
    rng = np.random.default_rng(4)
    assert np.all(coding.bro7(coding.bro7(np.arange(128))) == np.arange(128))
    code = rng.integers(0, 2, 64)
    sent = coding.interleave(code)
    combined = (1 - 2 * sent) * 100
    memory = receiver.deinterleaver_memory(combined)
    soft = receiver.soft_symbols(memory, 3)
    assert np.all(soft == (1 - 2 * code) * 25)
    assert np.all(coding.deinterleave(sent)[0::2] == code)


def test_encoder_and_viterbi_on_clean_symbols():
    rng = np.random.default_rng(6)
    bits = rng.integers(0, 2, 32 * 12)
    symbols, _ = coding.encode(bits, state=int(rng.integers(0, 256)))
    soft = (1 - 2 * np.array(symbols)) * 31
    for modulo in (True, False):
        for prefer in (0, 1):
            decoder = coding.Viterbi(modulo=modulo, prefer=prefer)
            decoder.run(soft)
            assert np.all(decoder.traceback(len(bits) - 1, len(bits)) == bits)
    assert decoder.spread <= 1024

    noisy = np.clip(soft // 2 + rng.normal(0, 8, soft.size).astype(int), -32, 31)
    decoder = coding.Viterbi()
    decoder.run(noisy)
    assert np.all(decoder.traceback(len(bits) - 1, len(bits))[:-8] == bits[:-8])


def test_crc_residue():
    # The register run over a message and its CRC, then complemented, leaves
    # the fixed residue 0x0B105AA5 of this CRC-30.
    rng = np.random.default_rng(7)
    for length in (12, 26, 31):
        bits = list(rng.integers(0, 2, 8 * length - 30))
        register = coding.CRC_MASK
        for bit in bits + coding.crc30(bits):
            feedback = ((register >> 29) ^ int(bit)) & 1
            register = (register << 1) & coding.CRC_MASK
            if feedback:
                register ^= coding.CRC_POLY & coding.CRC_MASK
        assert register ^ coding.CRC_MASK == 0x0B105AA5
    assert coding.crc30([0] * 8) != coding.crc30([0] * 9)


def test_message_round_trip():
    fields = dict(MSG_TYPE=1, P_REV=6, MIN_P_REV=2, SID=0x5A5A, NID=0xFFFF, PILOT_PN=511,
                  LC_STATE=(1 << 42) - 1, SYS_TIME=(1 << 36) - 1, LP_SEC=18, LTM_OFF=63,
                  DAYLT=1, PRAT=3, CDMA_FREQ=2047)
    fields["SID"] &= 0x7FFF
    bits = message.build(fields, 31)
    parsed = message.parse(bits)
    assert parsed.pop("crc_ok") and parsed == dict(fields, MSG_LENGTH=31)
    frames = message.to_frames(bits)
    assert len(frames) == 9 and [f[0] for f in frames] == [1] + [0] * 8
    assert not message.parse(message.build(fields, 26, corrupt_crc=True))["crc_ok"]

    # shortest message: the first 66 bits of the fields, then the CRC
    short = message.build(fields, message.MIN_LENGTH)
    assert len(short) == 96 and message.frames_needed(message.MIN_LENGTH) == 4
    assert message.parse(short)["crc_ok"] and message.parse(short)["MSG_LENGTH"] == 12
    assert not message.parse(message.build(fields, message.MIN_LENGTH, corrupt_crc=True))["crc_ok"]


# whole acquisition

def test_acquisition_against_transmitter():
    start, dwells = 80, 2
    end_chip = start + 64 + 1024 * (dwells - 1) + 1089
    pilot_coarse = end_chip + 64 + 500
    fing_base = receiver.first_frame_chip(end_chip, pilot_coarse)
    assert fing_base == pilot_coarse
    superframe = 123_456_789
    cell = channel.Cell(pilot_pn=317, others=((8, 0.3), (45, 0.2)), roll_base=3 * superframe - 1,
                        message_superframe=superframe,
                        fields=dict(P_REV=6, MIN_P_REV=2, SID=99, NID=7, LP_SEC=18, LTM_OFF=5,
                                    DAYLT=0, PRAT=1, CDMA_FREQ=384))
    paths = [channel.Path(110, 20.0, 0.5), channel.Path(103, 30.0, 2.5)]
    count = fing_base + 8 * 32768 + 200
    words, frames = channel.receive(cell, pilot_coarse, count, [channel.Segment(0, paths, 14.0)], seed=9)
    settings = regen_sync_model.Settings(start_chip=start, pilot_coarse=pilot_coarse, dwells=dwells,
                                         soft_shift=4)
    result = regen_sync_model.acquire(words, [settings])

    decode = result.decode
    assert result.timing_hypothesis == 103 and decode.good and decode.first_frame == 1
    for frame, bits in decode.released.items():
        assert list(bits) == frames[cell.roll_base + frame]
    assert decode.fields["PILOT_PN"] == 317

    # transmit chip u of the timing path is system chip u - P + 64 + 64*PILOT_PN + 32768*roll_base
    timing_chip = result.valid_chip - result.timing_base
    transmit = result.fing_base + timing_chip - 64
    system = transmit - pilot_coarse + 64 + 64 * 317 + 32768 * cell.roll_base
    assert system == decode.fields["SYS_TIME"] * CHIPS_PER_SUPERFRAME
    assert sequences.lc_at(system) == decode.fields["LC_STATE"]
