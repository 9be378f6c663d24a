"""Sync Channel Message: fields, capsule, frames and the receiver's check."""

from coding import crc30, CRC_BITS

FRAME_BITS = 32
FRAME_PAYLOAD = 31
FRAMES_PER_SUPERFRAME = 3
MIN_LENGTH = 12
MSG_TYPE_SYNC = 1

FIELDS = (
    ("MSG_TYPE", 8),
    ("P_REV", 8),
    ("MIN_P_REV", 8),
    ("SID", 15),
    ("NID", 16),
    ("PILOT_PN", 9),
    ("LC_STATE", 42),
    ("SYS_TIME", 36),
    ("LP_SEC", 8),
    ("LTM_OFF", 6),
    ("DAYLT", 1),
    ("PRAT", 2),
    ("CDMA_FREQ", 11),
)
FIELD_BITS = 8 + sum(width for _, width in FIELDS)


def to_bits(value, width):
    return [(value >> (width - 1 - k)) & 1 for k in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | int(bit)
    return value


def build(fields, length=26, reserved=None, corrupt_crc=False):
    """Message bits (8*length): MSG_LENGTH, fields, reserved body bits, CRC.

    A message shorter than its fields (at least MIN_LENGTH octets) carries
    only their first bits, which the decoder measures and checks the same way.
    """
    assert length >= MIN_LENGTH
    body_bits = 8 * length - CRC_BITS
    bits = to_bits(length, 8)
    for name, width in FIELDS:
        assert 0 <= fields[name] < 1 << width, name
        bits += to_bits(fields[name], width)
    bits = bits[:body_bits]
    spare = body_bits - len(bits)
    if reserved is None:
        reserved = [0] * spare
    bits += list(reserved[:spare])
    check = crc30(bits)
    if corrupt_crc:
        check[CRC_BITS // 2] ^= 1
    return bits + check


def frames_needed(length):
    return -(-8 * length // FRAME_PAYLOAD)


def superframes_needed(length):
    return -(-frames_needed(length) // FRAMES_PER_SUPERFRAME)


def to_frames(bits):
    """Frames of 32 bits, SOM first, padded to the end of the superframe."""
    length = len(bits) // 8
    count = FRAMES_PER_SUPERFRAME * superframes_needed(length)
    padded = list(bits) + [0] * (count * FRAME_PAYLOAD - len(bits))
    frames = []
    for k in range(count):
        som = 1 if k == 0 else 0
        frames.append([som] + padded[k * FRAME_PAYLOAD:(k + 1) * FRAME_PAYLOAD])
    return frames


def parse(bits):
    """Fields of message bits (MSG_LENGTH first) and whether the CRC matches."""
    result = {"MSG_LENGTH": from_bits(bits[:8])}
    position = 8
    for name, width in FIELDS:
        result[name] = from_bits(bits[position:position + width])
        position += width
    length = result["MSG_LENGTH"]
    body = bits[:8 * length - CRC_BITS]
    result["crc_ok"] = crc30(body) == [int(b) for b in bits[8 * length - CRC_BITS:8 * length]]
    return result
