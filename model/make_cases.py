#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import os
import sys
from dataclasses import dataclass, field

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import channel
import coding
import receiver
import regen_sync_model
import sequences
from channel import Path, Segment

FORMAT_REVISION = 1
EXPECT_WORDS = 104
PAUSE_SLOTS = 16
PAUSE_IDLE_CYCLES = 17000
AIR_SEARCH_CHIPS = 400
AIR_FRAME_MARGIN = 700
BENCH_FRAME_MARGIN = 300
LOAD_TAIL_CHIPS = 1200
GENERATOR = "model/make_cases.py"
FIELD_ORDER = ("MSG_LENGTH", "MSG_TYPE", "P_REV", "MIN_P_REV", "SID", "NID", "PILOT_PN",
               "LC_STATE", "SYS_TIME", "LP_SEC", "LTM_OFF", "DAYLT", "PRAT", "CDMA_FREQ")
COH_CODE = {64: 0, 128: 1, 256: 2, 512: 3}
OTHERS = ((8, 0.3), (45, 0.25), (17, 0.2))
SUPERFRAME_BASE = 6_700_000_000


@dataclass
class Search:
    start_chip: int
    dwells: int = 2
    coh_len: int = 256
    thresh: int = 64
    dwells_field: int = None


@dataclass
class Case:
    name: str
    searches: list
    segments: list
    pilot_pn: int = 0
    search_only: bool = False
    air_search: bool = False
    frames: int = None
    length: int = 26
    corrupt_crc: bool = False
    message_frame: int = 1
    tail: int = LOAD_TAIL_CHIPS
    pilot_coarse: int = None
    sync_gain: float = 0.35
    sync_phase: float = 0.0
    others: tuple = OTHERS
    seed: int = 1
    fields: dict = field(default_factory=lambda: dict(P_REV=6, MIN_P_REV=2, SID=0x1D2C, NID=0x0041,
                                                      LP_SEC=18, LTM_OFF=0x30, DAYLT=0, PRAT=1,
                                                      CDMA_FREQ=283))


def end_chip(search):
    return search.start_chip + 64 + 1024 * (search.dwells - 1) + 1089


def ctrl_word(search, search_only):
    dwells = search.dwells if search.dwells_field is None else search.dwells_field
    return (1 | (int(search_only) << 2) | (COH_CODE[search.coh_len] << 4)
            | ((dwells & 0xF) << 8))


def pause_points(case):
    if case.air_search:
        return []
    points = []
    for search in case.searches:
        base = search.start_chip + 64
        points += [base + 1024 * dwell + 1089 for dwell in range(search.dwells)]
    return points


def plan(case):
    """Coarse pilot, demodulation start, cell timing and the file length."""
    last = case.searches[-1]
    margin = AIR_FRAME_MARGIN if case.air_search else BENCH_FRAME_MARGIN
    pilot_coarse = case.pilot_coarse
    if pilot_coarse is None:
        pilot_coarse = (end_chip(last) + 64 + margin) % sequences.PN_PERIOD
    fing_base = receiver.first_frame_chip(end_chip(last), pilot_coarse)
    rolls_before = (fing_base - pilot_coarse) // sequences.PN_PERIOD

    # Demodulation frame message_frame is the first frame of a superframe
    # and of a message.
    superframe = SUPERFRAME_BASE + case.seed
    roll_base = 3 * superframe - case.message_frame - rolls_before
    cell = channel.Cell(pilot_pn=case.pilot_pn, sync_gain=case.sync_gain, sync_phase=case.sync_phase,
                        others=case.others,
                        fields=case.fields, length=case.length, corrupt_crc=case.corrupt_crc,
                        roll_base=roll_base, message_superframe=superframe)
    return pilot_coarse, fing_base, cell


def choose_soft_shift(words, pilot_coarse, settings):
    probe = regen_sync_model.acquire(words, [regen_sync_model.Settings(
        **{**settings.__dict__, "soft_shift": 0})], viterbi=coding.Viterbi())
    i, q = receiver.unpack(words)
    sums = [receiver.finger_symbols(i, q, probe.fing_base, 0, h) for h in probe.fingers]
    memory = receiver.deinterleaver_memory(receiver.combine(sums))
    level = np.abs(memory[0::2] + memory[1::2]).mean()
    return int(np.clip(np.round(np.log2(level / 16.0)), 0, 15))


def check_acquisition(case, result, words, settings, frames, cell, pilot_coarse):
    """The decoded bits must not rest on the decoder's tie-breaking, and the
    valid instant must agree with the transmitter's system time."""
    decode = result.decode
    for frame, bits in decode.released.items():
        assert list(bits) == frames[cell.roll_base + frame], (case.name, frame)
    for options in (dict(prefer=1), dict(best_high=True), dict(modulo=False)):
        other = regen_sync_model.acquire(words, settings, viterbi=coding.Viterbi(**options))
        assert {k: list(v) for k, v in other.decode.released.items()} == \
            {k: list(v) for k, v in decode.released.items()}, (case.name, options)
        if not options.get("modulo", True):
            assert other.viterbi_spread <= 1024

    wrong = 0
    total = 0
    state = None
    for frame, soft in enumerate(result.soft):
        sent = frames[cell.roll_base + frame]
        if state is None:
            previous = frames[cell.roll_base + frame - 1]
            _, state = coding.encode(previous[-8:], 0)
        code, state = coding.encode(sent, state)
        wrong += int(np.sum((np.array(soft) < 0) != (np.array(code) == 1)))
        total += len(code)

    if decode.good:
        timing_chip = result.valid_chip - result.timing_base
        transmit = result.fing_base + timing_chip - 64
        system = (transmit - pilot_coarse + 64 + 64 * case.pilot_pn
                  + sequences.PN_PERIOD * cell.roll_base)
        assert system == decode.fields["SYS_TIME"] * 3 * sequences.PN_PERIOD, case.name
        assert sequences.lc_at(system) == decode.fields["LC_STATE"], case.name
    return wrong, total


def build(case, out):
    pilot_coarse, fing_base, cell = plan(case)
    last = case.searches[-1]
    if case.search_only:
        count = end_chip(last) + 64
    elif case.frames is not None:
        count = fing_base + case.frames * sequences.PN_PERIOD + 256
    else:
        count = None

    settings = [regen_sync_model.Settings(start_chip=s.start_chip, pilot_coarse=pilot_coarse,
                                          dwells=s.dwells, coh_len=s.coh_len, thresh=s.thresh,
                                          search_only=case.search_only, end_chip=end_chip(s))
                for s in case.searches]

    if count is None:
        message_frames = -(-8 * case.length // 31)
        count = fing_base + (case.message_frame + message_frames) * sequences.PN_PERIOD + 64 + case.tail
    words, frames = channel.receive(cell, pilot_coarse, count, case.segments, case.seed)

    if not case.search_only:
        shift = choose_soft_shift(words, pilot_coarse, settings[-1])
        for item in settings:
            item.soft_shift = shift
    result = regen_sync_model.acquire(words, settings)

    # At the air rate the search ends up to about 170 chips late, which must
    # not move demodulation to another frame.
    if case.air_search and not case.search_only:
        for late in (0, AIR_SEARCH_CHIPS):
            assert receiver.first_frame_chip(end_chip(last) + late, pilot_coarse) == fing_base

    report = [case.name]
    for search in result.searches:
        report.append(" ".join(f"{h}:{e}{'' if v else '(invalid)'}"
                               for (h, e), v in zip(search.paths, search.valid)))
    decode = result.decode
    if decode is not None:
        wrong, total = check_acquisition(case, result, words, settings, frames, cell, pilot_coarse)
        report.append(f"soft shift {settings[-1].soft_shift}, {wrong} of {total} code symbols wrong, "
                      f"message frames {decode.first_frame} to {decode.end_frame}, "
                      f"good {decode.good}, failed {decode.failed}")
        if decode.good:
            assert decode.first_frame == case.message_frame
            assert len(words) > result.last_finger_chip + case.tail - 100

    write(case, out, words, settings, result, pilot_coarse)
    return report


def write(case, out, words, settings, result, pilot_coarse):
    header = f"// generated by {GENERATOR} from the reference model, do not edit\n"
    with open(os.path.join(out, case.name + ".chips.hex"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(f"{int(w):08x}" for w in words))
        handle.write("\n")

    values = {}

    def put(address, value, label):
        assert 0 <= value < 1 << 64
        values[address] = (value, label)

    decode = result.decode
    flags = int(case.search_only)
    if decode is not None:
        flags |= int(decode.good) << 1
        flags |= int(decode.failed) << 2
        flags |= int(not decode.finished) << 3

    put(0, FORMAT_REVISION, "format revision")
    put(1, len(words), "chip words")
    put(2, flags, "flags")
    air_end = end_chip(case.searches[-1]) + AIR_SEARCH_CHIPS if case.air_search else 0
    put(3, 0, "air-rate first chip")
    put(4, air_end, "air-rate end chip")
    put(5, len(settings), "searches")
    points = pause_points(case)
    assert len(points) <= PAUSE_SLOTS
    put(6, len(points), "pause points")
    put(7, PAUSE_IDLE_CYCLES if points else 0, "idle core cycles per pause")
    for slot in range(PAUSE_SLOTS):
        put(8 + slot, points[slot] if slot < len(points) else 0, f"pause point {slot}")

    for block in range(2):
        base = 24 + 24 * block
        if block < len(settings):
            item = settings[block]
            search = result.searches[block]
            entries = [
                (item.start_chip, "start chip K"),
                (item.pilot_coarse, "PILOT_COARSE"),
                (ctrl_word(case.searches[block], case.search_only), "CTRL"),
                (item.dwells, "DWELLS"),
                (item.coh_len, "coherent length"),
                (item.thresh, "THRESH"),
                (item.soft_shift, "SOFT_SHIFT"),
                (search.bases[0], "first dwell base B0"),
            ]
            entries += [(h, f"path {k} hypothesis") for k, (h, _) in enumerate(search.paths)]
            entries += [(e, f"path {k} energy") for k, (_, e) in enumerate(search.paths)]
            entries += [(int(v), f"path {k} valid") for k, v in enumerate(search.valid)]
        else:
            entries = []
        entries += [(0, "reserved")] * (24 - len(entries))
        for offset, (value, label) in enumerate(entries):
            put(base + offset, value, f"search {block} {label}")

    fields = decode.fields if decode is not None and decode.fields is not None else {}
    for offset, name in enumerate(FIELD_ORDER):
        put(72 + offset, fields.get(name, 0), name)

    timing = [
        (result.fing_base, "fing_base"),
        (result.timing_hypothesis, "timing path hypothesis"),
        (result.timing_base, "timing_base"),
        (result.timing_half, "timing_half"),
        (decode.first_frame if decode else None, "message first frame"),
        (decode.end_frame if decode else None, "message end frame"),
        (result.valid_chip, "valid instant V"),
        (result.last_finger_chip, "last finger chip E"),
    ]
    bus = result.bus_at_last if result.bus_at_last is not None else (None, None, None)
    timing += [(bus[0], "long-code state at E"), (bus[1], "system time at E"),
               (bus[2], "chip phase at E"),
               (int(decode.failed) if decode else 0, "CRC_ERRORS")]
    for offset, (value, label) in enumerate(timing):
        put(86 + offset, value if value is not None else 0, label)
    for offset, lanes in enumerate(receiver.PASS_LANES):
        put(98 + offset, receiver.pass_cycles(lanes), f"pass cycles at {lanes} lanes")
    for address in range(98 + len(receiver.PASS_LANES), EXPECT_WORDS):
        put(address, 0, "reserved")

    with open(os.path.join(out, case.name + ".expect.hex"), "w") as handle:
        handle.write(header)
        for address in range(EXPECT_WORDS):
            value, label = values[address]
            handle.write(f"{value:016x} // {address:3d} {label}\n")


def cases():
    multipath = [Path(96, 30.0, 0.6), Path(103, 17.0, 2.1), Path(140, 12.0, -1.2)]
    four_paths = [Path(110, 30.0, 0.3), Path(230, 28.0, -1.4), Path(60, 25.0, 2.6), Path(170, 21.0, 1.1)]
    return [
        Case("workload", [Search(120)], [Segment(0, multipath, 12.0)], pilot_pn=212,
             air_search=True, frames=3, seed=11),
        Case("acq_pn0", [Search(100)], [Segment(0, multipath, 14.0)], pilot_pn=0,
             tail=34000, seed=12),
        Case("acq_pn511", [Search(60, dwells=3, coh_len=128)],
             [Segment(0, [Path(77, 20.0, -2.5), Path(52, 8.5, 0.9), Path(61, 12.3, 1.7),
                          Path(200, 3.0, 0.2)], 45.0)],
             pilot_pn=511, sync_gain=0.1, seed=13),
        # The sync channel lies 88 degrees from the pilot, so each soft symbol
        # is a small in-phase product beside a large quadrature data sum.
        # PILOT_COARSE puts every search segment on a Walsh period, where the
        # strong sync channel adds nothing to the pilot's sums. The message has
        # the shortest length that the decoder measures, so it ends in frame 3.
        Case("crc_fail", [Search(70)], [Segment(0, [Path(128, 8.0, 0.0)])],
             pilot_pn=300, sync_gain=4.0, sync_phase=math.radians(-88.0), pilot_coarse=2630,
             length=12, corrupt_crc=True, message_frame=0, seed=15),
        Case("late_strongest", [Search(110, thresh=40)],
             [Segment(0, [Path(121, 17.0, 0.4), Path(129, 30.0, 1.9)], 14.0)],
             pilot_pn=84, length=31, message_frame=0, seed=16),
        Case("full_scale", [Search(40, dwells=8, coh_len=64)],
             [Segment(0, [Path(90, 127.0, 0.0)])], search_only=True, sync_gain=0.0, others=(),
             pilot_coarse=4321, seed=17),
        Case("one_path", [Search(50, thresh=16)], [Segment(0, [Path(170, 20.0, 2.2)], 16.0)],
             search_only=True, pilot_coarse=20000, seed=18),
        Case("edge_paths", [Search(40, dwells=1, coh_len=512, dwells_field=0)],
             [Segment(0, [Path(1, 22.0, 1.3), Path(254, 26.0, -0.7), Path(131, 14.0, 0.4)], 14.0)],
             search_only=True, pilot_coarse=31000, seed=20),
        # The two strongest paths vanish after the search, so only fingers 2
        # and 3 carry the message, and timing follows finger 2.
        Case("fading", [Search(90)],
             [Segment(0, four_paths, 14.0), Segment(end_chip(Search(90)) + 64, four_paths[2:], 14.0)],
             pilot_pn=137, message_frame=0, seed=21),
        Case("two_searches", [Search(30, dwells=2), Search(2500, dwells=3, thresh=32)],
             [Segment(0, [Path(40, 28.0, 0.0), Path(44, 18.0, 1.0)], 12.0),
              Segment(2400, [Path(220, 26.0, 2.0), Path(180, 20.0, -0.5)], 12.0)],
             search_only=True, pilot_coarse=777, seed=19),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    for case in cases():
        if args.only and case.name not in args.only:
            continue
        for line in build(case, args.out):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
