"""Delay table image: the byte layout uploaded into a table slot."""

import struct
from dataclasses import dataclass, field

import numpy as np

from . import params as p

RECORD_DTYPE = np.dtype([
    ("boundary", np.uint16),
    ("beam", np.uint16),
    ("aperture", np.uint8),
    ("increments", np.uint64),
])

HEADER_FORMAT = "<IHHIHHII40x"


@dataclass
class TableImage:
    beams: int
    first_boundary: int
    last_boundary: int
    sound_speed_mm_s: int
    table_id: int
    aperture_first: np.ndarray
    aperture_last: np.ndarray
    weights: np.ndarray
    initial_aperture: np.ndarray
    initial_codes: np.ndarray
    records: np.ndarray = field(default_factory=lambda: np.zeros(0, RECORD_DTYPE))

    @property
    def length(self):
        return p.OFFSET_RECORDS + p.RECORD_BYTES * len(self.records)

    def to_bytes(self):
        image = bytearray(self.length)
        header = struct.pack(HEADER_FORMAT, p.TABLE_MAGIC, self.beams, 0,
                             len(self.records), self.first_boundary,
                             self.last_boundary, self.sound_speed_mm_s,
                             self.table_id)
        image[0:64] = header

        # Aperture table
        for index in range(p.APERTURES):
            offset = p.OFFSET_APERTURES + 4 * index
            image[offset] = int(self.aperture_first[index])
            image[offset + 1] = int(self.aperture_last[index])

        # Weights, initial apertures, initial delays
        weights = np.asarray(self.weights, dtype="<u2").reshape(p.APERTURES, p.STAVES)
        image[p.OFFSET_WEIGHTS:p.OFFSET_WEIGHTS + weights.nbytes] = weights.tobytes()
        apertures = np.asarray(self.initial_aperture, dtype=np.uint8)
        image[p.OFFSET_INITIAL_APERTURE:p.OFFSET_INITIAL_APERTURE + self.beams] = apertures.tobytes()
        codes = np.asarray(self.initial_codes, dtype="<u2").reshape(self.beams, p.STAVES)
        image[p.OFFSET_INITIAL_DELAYS:p.OFFSET_INITIAL_DELAYS + codes.nbytes] = codes.tobytes()

        # Segment records
        image[p.OFFSET_RECORDS:] = encode_records(self.records)
        return bytes(image)

    @classmethod
    def from_bytes(cls, image):
        (magic, beams, _, count, first, last, speed,
         table_id) = struct.unpack(HEADER_FORMAT, image[0:64])
        if magic != p.TABLE_MAGIC:
            raise ValueError(f"bad table magic 0x{magic:08x}")
        table = np.frombuffer(image, dtype=np.uint8, count=4 * p.APERTURES,
                              offset=p.OFFSET_APERTURES).reshape(p.APERTURES, 4)
        weights = np.frombuffer(image, dtype="<u2", count=p.APERTURES * p.STAVES,
                                offset=p.OFFSET_WEIGHTS).reshape(p.APERTURES, p.STAVES)
        apertures = np.frombuffer(image, dtype=np.uint8, count=beams,
                                  offset=p.OFFSET_INITIAL_APERTURE)
        codes = np.frombuffer(image, dtype="<u2", count=beams * p.STAVES,
                              offset=p.OFFSET_INITIAL_DELAYS).reshape(beams, p.STAVES)
        records = decode_records(image[p.OFFSET_RECORDS:p.OFFSET_RECORDS + p.RECORD_BYTES * count])
        return cls(beams, first, last, speed, table_id,
                   table[:, 0].copy(), table[:, 1].copy(), weights.copy(),
                   apertures.copy(), codes.copy(), records)


def encode_records(records):
    """Pack records into 16-byte little-endian 128-bit words."""
    words = np.zeros((len(records), 2), dtype="<u8")
    words[:, 0] = records["increments"]
    high = (records["aperture"].astype(np.uint64) & np.uint64(0x3F))
    high |= (records["beam"].astype(np.uint64) & np.uint64(0x1FF)) << np.uint64(32)
    high |= records["boundary"].astype(np.uint64) << np.uint64(48)
    words[:, 1] = high
    return words.tobytes()


def decode_records(data):
    words = np.frombuffer(data, dtype="<u8").reshape(-1, 2)
    records = np.zeros(len(words), dtype=RECORD_DTYPE)
    records["increments"] = words[:, 0]
    records["aperture"] = (words[:, 1] & np.uint64(0x3F)).astype(np.uint8)
    records["beam"] = ((words[:, 1] >> np.uint64(32)) & np.uint64(0x1FF)).astype(np.uint16)
    records["boundary"] = (words[:, 1] >> np.uint64(48)).astype(np.uint16)
    return records


def reserved_bits_clear(data):
    """True when every reserved record bit is zero."""
    words = np.frombuffer(data, dtype="<u8").reshape(-1, 2)
    mask = np.uint64(0x0000FE00FFFFFFC0)
    return bool(np.all((words[:, 1] & mask) == 0))
