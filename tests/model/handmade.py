"""Hand-built table images"""

import numpy as np

from sonar import params as p
from sonar.table_image import RECORD_DTYPE, TableImage


def full_apertures():
    """Aperture a holds staves 31 - a to 32 + a, entries past 31 the full array."""
    index = np.minimum(np.arange(p.APERTURES), 31)
    return (31 - index).astype(np.uint8), (32 + index).astype(np.uint8)


def hand_table(beams=256, first=100, last=None, records=(), code=300, aperture=31, weights=None):
    """Table with every beam's record at N0 and the given extra (boundary, beam, aperture, bits)."""
    rows = [(first, beam, aperture, 0) for beam in range(beams)] + list(records)
    rows.sort(key=lambda row: (row[0], row[1]))
    array = np.zeros(len(rows), dtype=RECORD_DTYPE)
    for index, (boundary, beam, record_aperture, bits) in enumerate(rows):
        array[index] = (boundary, beam, record_aperture, bits)
    first_staves, last_staves = full_apertures()
    if weights is None:
        weights = np.zeros((p.APERTURES, p.STAVES), dtype=np.uint16)
        for index in range(p.APERTURES):
            weights[index, first_staves[index]:last_staves[index] + 1] = 40000
    codes = np.full((beams, p.STAVES), code, dtype=np.uint16) if np.isscalar(code) else np.asarray(code, dtype=np.uint16)
    return TableImage(
        beams=beams, first_boundary=first,
        last_boundary=int(array["boundary"].max()) if last is None else last,
        sound_speed_mm_s=1_500_000, table_id=0x1234,
        aperture_first=first_staves, aperture_last=last_staves, weights=weights,
        initial_aperture=np.full(beams, aperture, dtype=np.uint8),
        initial_codes=codes, records=array)


def record_bytes(boundary, beam, aperture, bits):
    """One 128-bit segment record, 16 bytes little-endian."""
    word = bits | (aperture & 0x3F) << 64 | (beam & 0x1FF) << 96 | (boundary & 0xFFFF) << 112
    return word.to_bytes(16, "little")


def image_bytes(records, beams=256, first=100, last=None, code=300, aperture=31, table_id=0x1234,
                speed_mm_s=1_500_000, apertures=None, record_count=None, magic=0x31544453):
    """Table image laid out byte by byte, records given as (boundary, beam, aperture, bits)."""
    image = bytearray(0x10000 + 16 * len(records))
    last = max(row[0] for row in records) if last is None else last
    count = len(records) if record_count is None else record_count
    image[0:4] = magic.to_bytes(4, "little")
    image[4:6] = beams.to_bytes(2, "little")
    image[8:12] = count.to_bytes(4, "little")
    image[12:14] = first.to_bytes(2, "little")
    image[14:16] = last.to_bytes(2, "little")
    image[16:20] = speed_mm_s.to_bytes(4, "little")
    image[20:24] = table_id.to_bytes(4, "little")

    # Aperture table and weights
    first_staves, last_staves = full_apertures() if apertures is None else apertures
    for index in range(64):
        image[0x40 + 4 * index] = int(first_staves[index])
        image[0x40 + 4 * index + 1] = int(last_staves[index])
        for stave in range(int(first_staves[index]), int(last_staves[index]) + 1):
            offset = 0x200 + 2 * (64 * index + stave)
            image[offset:offset + 2] = (40000).to_bytes(2, "little")

    # Initial apertures and delays
    codes = np.full((beams, 64), code, dtype=np.int64) if np.isscalar(code) else np.asarray(code)
    for beam in range(beams):
        image[0x2200 + beam] = aperture
        for stave in range(64):
            offset = 0x2400 + 2 * (64 * beam + stave)
            image[offset:offset + 2] = int(codes[beam, stave]).to_bytes(2, "little")

    # Segment records
    for index, row in enumerate(records):
        image[0x10000 + 16 * index:0x10000 + 16 * (index + 1)] = record_bytes(*row)
    return bytes(image)


def first_records(beams=256, first=100, aperture=31):
    return [(first, beam, aperture, 0) for beam in range(beams)]
