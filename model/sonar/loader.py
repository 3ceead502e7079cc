"""Table loader checks and prefetch FIFO model."""

import struct
import zlib

import numpy as np

from . import params as p
from .table_image import HEADER_FORMAT, decode_records

OK = 0
BAD_CRC = 1
BAD_HEADER = 2
BAD_ORDER = 3
BAD_APERTURE = 4
CODE_UNDERFLOW = 5
FIFO_UNDERFLOW = 6
BAD_BOUNDARY = 7

REASONS = {
    OK: "accepted",
    BAD_CRC: "CRC-32 does not match",
    BAD_HEADER: "magic, beam count or record count out of range",
    BAD_ORDER: "records out of order or repeated",
    BAD_APERTURE: "increment outside the aperture, bad aperture or beam",
    CODE_UNDERFLOW: "delay code falls below zero",
    FIFO_UNDERFLOW: "prefetch FIFO underflows",
    BAD_BOUNDARY: "beam without a record at N0, or last boundary above the header",
}

HEADER_BYTES = 64


def crc32(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def fifo_run(boundaries, first_boundary, depth=p.PREFETCH_RECORDS,
             rate=p.GUARANTEED_RECORDS_PER_SAMPLE):
    """Level of the prefetch FIFO model after each boundary takes its records.

    The FIFO is full at the start of sample N0 - 1.  During sample k the
    records of boundary k + 1 leave first and the 150 new records arrive
    after them, so a sample's refill never covers its own boundary.
    Returns the lowest level, the boundary where it occurs and the first
    boundary that underflows (None when none does).
    """
    boundaries = np.asarray(boundaries, dtype=np.int64)
    if len(boundaries) == 0:
        return depth, first_boundary, None
    counts = np.bincount(boundaries - boundaries.min(), minlength=1)
    base = int(boundaries.min())
    level = depth
    lowest, lowest_at, underflow = depth, first_boundary, None
    for boundary in range(min(first_boundary, base), int(boundaries.max()) + 1):
        need = int(counts[boundary - base]) if boundary >= base else 0
        if need > level and underflow is None:
            underflow = boundary
        level -= need
        if level < lowest:
            lowest, lowest_at = level, boundary
        level = min(depth, level + rate)
    return lowest, lowest_at, underflow


def minimum_rate(boundaries, first_boundary, depth=p.PREFETCH_RECORDS):
    """Lowest guaranteed records per sample at which the FIFO never underflows."""
    low, high = 0, depth
    while low < high:
        middle = (low + high) // 2
        if fifo_run(boundaries, first_boundary, depth, middle)[2] is None:
            high = middle
        else:
            low = middle + 1
    return low


def minimum_depth(boundaries, first_boundary, rate=p.GUARANTEED_RECORDS_PER_SAMPLE):
    """Smallest FIFO, in records, that never underflows at this rate."""
    low, high = 1, max(len(boundaries), 1)
    while low < high:
        middle = (low + high) // 2
        if fifo_run(boundaries, first_boundary, middle, rate)[2] is None:
            high = middle
        else:
            low = middle + 1
    return low


def stream_end_sample(boundaries, first_boundary, depth=p.PREFETCH_RECORDS,
                      rate=p.GUARANTEED_RECORDS_PER_SAMPLE):
    """Sample by which the last record has entered the FIFO at the guaranteed rate.

    Each sample period adds up to rate records, and never more than the
    FIFO has room for after that sample's boundary has taken its records.
    """
    boundaries = np.asarray(boundaries, dtype=np.int64)
    total = len(boundaries)
    counts = np.bincount(boundaries, minlength=int(boundaries.max()) + 2)
    read = min(depth, total)
    used = 0
    sample = first_boundary - 1
    while read < total:
        used += int(counts[sample + 1])
        read = min(total, read + rate, used + depth)
        sample += 1
    return sample


def parse_header(image):
    (magic, beams, _, count, first, last, speed, table_id) = struct.unpack(HEADER_FORMAT, bytes(image[:HEADER_BYTES]))
    return {"magic": magic, "beams": beams, "records": count, "first_boundary": first,
            "last_boundary": last, "sound_speed_mm_s": speed, "table_id": table_id}


def check(image, length=None, crc=None, depth=p.PREFETCH_RECORDS,
          rate=p.GUARANTEED_RECORDS_PER_SAMPLE, slot_bytes=p.SLOT_BYTES):
    """Reason code of the first failing loader check, or OK.

    length and crc are those of the commit command and default to the
    image itself.  A length that the slot cannot hold, or that is shorter
    than the header, fails with reason 2 before the CRC is read.
    """
    image = bytes(image)
    length = len(image) if length is None else int(length)
    if length > slot_bytes or length < HEADER_BYTES or length > len(image):
        return BAD_HEADER
    image = image[:length]

    # Check 1, the image CRC
    if crc is not None and crc32(image) != (crc & 0xFFFFFFFF):
        return BAD_CRC

    # Check 2, header ranges and fit
    header = parse_header(image)
    beams, count = header["beams"], header["records"]
    if header["magic"] != p.TABLE_MAGIC or beams not in (p.BEAMS, p.BEAMS_RELEASE_2):
        return BAD_HEADER
    if count == 0 or count > p.MAX_RECORDS:
        return BAD_HEADER
    end = p.OFFSET_RECORDS + p.RECORD_BYTES * count
    if end > length or end > slot_bytes:
        return BAD_HEADER

    records = decode_records(image[p.OFFSET_RECORDS:end])
    boundary = records["boundary"].astype(np.int64)
    beam = records["beam"].astype(np.int64)
    aperture = records["aperture"].astype(np.int64)
    table = np.frombuffer(image, np.uint8, 4 * p.APERTURES, p.OFFSET_APERTURES).reshape(p.APERTURES, 4)
    ap_first = table[:, 0].astype(np.int64)
    ap_last = table[:, 1].astype(np.int64)
    initial_aperture = np.frombuffer(image, np.uint8, beams, p.OFFSET_INITIAL_APERTURE).astype(np.int64)
    initial_codes = np.frombuffer(image, "<u2", beams * p.STAVES,
                                  p.OFFSET_INITIAL_DELAYS).reshape(beams, p.STAVES).astype(np.int64) & 0x1FF

    # Check 3, order by boundary then beam
    key = boundary * 512 + beam
    if np.any(np.diff(key) <= 0):
        return BAD_ORDER

    # Check 4, beams, apertures and increments
    if np.any(beam >= beams):
        return BAD_APERTURE
    bad_aperture = (ap_first > ap_last) | (ap_last >= p.STAVES)
    if np.any(bad_aperture[aperture]) or np.any(bad_aperture[initial_aperture % p.APERTURES]):
        return BAD_APERTURE
    if np.any(initial_aperture >= p.APERTURES):
        return BAD_APERTURE
    width = (ap_last - ap_first + 1)[aperture].astype(np.uint64)
    inside = np.where(width >= 64, np.uint64(0xFFFFFFFFFFFFFFFF),
                      ((np.uint64(1) << (width % np.uint64(64))) - np.uint64(1)))
    inside = inside << ap_first[aperture].astype(np.uint64)
    if np.any(records["increments"] & ~inside):
        return BAD_APERTURE

    # Check 5, running codes at or above zero
    bits = ((records["increments"][:, None] >> np.arange(p.STAVES, dtype=np.uint64)) & np.uint64(1)).astype(np.int64)
    falls = np.zeros((beams, p.STAVES), dtype=np.int64)
    np.add.at(falls, beam, bits)
    if np.any(initial_codes - falls < 0):
        return CODE_UNDERFLOW

    # Check 6, the prefetch FIFO model
    first = header["first_boundary"]
    if fifo_run(boundary, first, depth, rate)[2] is not None:
        return FIFO_UNDERFLOW

    # Check 7, first and last boundaries
    at_first = np.zeros(beams, dtype=bool)
    at_first[beam[boundary == first]] = True
    if not at_first.all() or boundary.min() < first or boundary.max() > header["last_boundary"]:
        return BAD_BOUNDARY
    return OK
