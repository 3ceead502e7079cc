"""Acquisition-board link frames and ping sync code."""

from dataclasses import dataclass

import numpy as np

from . import params as p

SYNC_BITS = 8
PAYLOAD_BITS = p.STAVES_PER_LANE * p.SAMPLE_BITS
CRC_FIRST = 141
CRC_LAST = 8
CODE_EDGES = 7
QUIET_EDGES = 8


def crc8(bits):
    """CRC-8, x^8 + x^2 + x + 1, zero start, no inversion, bits in order."""
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ (bit & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= p.CRC8_POLY
    return crc


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | (bit & 1)
    return value


@dataclass
class Frame:
    samples: list
    mark: bool = False
    ping: int = 0
    status: bool = True
    crc_ok: bool = True
    sync_ok: bool = True


def encode_frame(samples, mark=False, ping=0, status=True):
    """150 bits, transmit order (bit 149 first), for the eight staves of a lane."""
    if len(samples) != p.STAVES_PER_LANE:
        raise ValueError("a frame holds eight staves")
    body = [1 if mark else 0] + to_bits(ping & 0xF if mark else 0, 4) + [1 if status else 0]
    for sample in samples:
        body += to_bits(int(sample) & 0xFFFF, p.SAMPLE_BITS)
    return to_bits(p.FRAME_SYNC, SYNC_BITS) + body + to_bits(crc8(body), 8)


def decode_frame(bits):
    """Fields of one 150-bit frame with its sync and CRC verdicts."""
    if len(bits) != p.FRAME_BITS:
        raise ValueError("a frame is 150 bits")
    body = list(bits[SYNC_BITS:p.FRAME_BITS - 8])
    samples = []
    for stave in range(p.STAVES_PER_LANE):
        word = from_bits(body[6 + 16 * stave:22 + 16 * stave])
        samples.append(word - 0x10000 if word & 0x8000 else word)
    return Frame(samples=samples, mark=bool(body[0]), ping=from_bits(body[1:5]),
                 status=bool(body[5]), crc_ok=crc8(body) == from_bits(bits[-8:]),
                 sync_ok=from_bits(bits[:SYNC_BITS]) == p.FRAME_SYNC)


def encode_lanes(staves, marks=None):
    """Bit streams of the eight lanes for int16 staves[t, 64].

    marks maps a sample index t to the ping number whose mark it carries.
    """
    marks = marks or {}
    staves = np.asarray(staves)
    lanes = [[] for _ in range(p.LANES)]
    for t, row in enumerate(staves):
        mark = t in marks
        for lane in range(p.LANES):
            chunk = row[p.STAVES_PER_LANE * lane:p.STAVES_PER_LANE * (lane + 1)]
            lanes[lane] += encode_frame(chunk, mark, marks.get(t, 0))
    return lanes


def find_frame_start(bits, frames=4):
    """First bit offset at which `frames` consecutive frames pass sync and CRC."""
    for offset in range(p.FRAME_BITS):
        good = True
        for k in range(frames):
            chunk = bits[offset + k * p.FRAME_BITS:offset + (k + 1) * p.FRAME_BITS]
            if len(chunk) < p.FRAME_BITS:
                return None
            frame = decode_frame(chunk)
            if not (frame.sync_ok and frame.crc_ok):
                good = False
                break
        if good:
            return offset
    return None


def decode_lanes(lanes):
    """Stave samples back from aligned lane bit streams.

    Returns (staves[t, 64], marks{t: ping}, bad[t, lane]).  A frame with a
    bad sync word or CRC keeps its place and its samples become zero.
    """
    count = min(len(bits) for bits in lanes) // p.FRAME_BITS
    staves = np.zeros((count, p.STAVES), dtype=np.int16)
    bad = np.zeros((count, p.LANES), dtype=bool)
    marks = {}
    for lane, bits in enumerate(lanes):
        for t in range(count):
            frame = decode_frame(bits[t * p.FRAME_BITS:(t + 1) * p.FRAME_BITS])
            if not (frame.sync_ok and frame.crc_ok):
                bad[t, lane] = True
                continue
            staves[t, p.STAVES_PER_LANE * lane:p.STAVES_PER_LANE * (lane + 1)] = frame.samples
            if frame.mark and lane == 0:
                marks[t] = frame.ping
    return staves, marks, bad


def ping_sync_levels(ping):
    """Levels on edges E-6 .. E0 for ping number `ping`."""
    data = [(ping >> bit) & 1 for bit in range(4)]
    return [1] + data + [0, 1]


class PingSyncDecoder:
    """Ping sync decoder of the acquisition board, one level per rising edge.

    It waits for a start bit, takes four data bits, and then needs a low
    guard and a high mark.  A broken code is ignored and the search for a
    start bit resumes on the edge after the one that broke it.
    """

    def __init__(self):
        self.received = []

    def edge(self, level):
        """Returns the 4-bit ping number on the mark edge, otherwise None."""
        level = 1 if level else 0
        if not self.received:
            if level:
                self.received = [1]
            return None
        self.received.append(level)
        position = len(self.received) - 1
        if position == 5 and level != 0:
            self.received = []
        elif position == 6:
            levels, self.received = self.received, []
            if level == 1:
                return from_bits(levels[4:0:-1])
        return None
