#!/usr/bin/env python3
"""Write table images and their expected loader reasons for the checker testbench."""

import argparse
import struct
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from sonar import loader, tables  # noqa: E402
from sonar import params as p  # noqa: E402
from sonar.table_image import TableImage  # noqa: E402

SHORT_LAST = 220
PAD_BYTE = 0xEE


def corrupt(image, offset, data):
    image = bytearray(image)
    image[offset:offset + len(data)] = data
    return bytes(image)


def record_offset(index):
    return p.OFFSET_RECORDS + p.RECORD_BYTES * index


def with_header(image, offset, fmt, value):
    return corrupt(image, offset, struct.pack("<" + fmt, value))


def changed(table, **fields):
    """A copy of the table with some fields replaced."""
    copy = TableImage.from_bytes(table.to_bytes())
    for name, value in fields.items():
        setattr(copy, name, value)
    return copy


def padded_table(table, extra_samples):
    """Every beam gets an empty record in each sample after N0, so only the FIFO model fails."""
    records = table.records
    extra = np.zeros(table.beams * extra_samples, dtype=records.dtype)
    extra["boundary"] = np.repeat(np.arange(table.first_boundary + 1,
                                            table.first_boundary + 1 + extra_samples), table.beams)
    extra["beam"] = np.tile(np.arange(table.beams), extra_samples)
    expanded = tables.Expanded(table)
    for index in range(len(extra)):
        extra["aperture"][index] = expanded.at(int(extra["beam"][index]), [int(extra["boundary"][index])])[1][0]
    key_old = records["boundary"].astype(np.int64) * 512 + records["beam"]
    key_new = extra["boundary"].astype(np.int64) * 512 + extra["beam"]
    merged = np.concatenate([records, extra[~np.isin(key_new, key_old)]])
    merged = merged[np.argsort(merged["boundary"].astype(np.int64) * 512 + merged["beam"], kind="stable")]
    return changed(table, records=merged)


def cases_of(short, wide, growing, worst):
    """(name, slot, image, length, crc, intended reason) for every case."""
    image = short.to_bytes()
    records = short.records
    crc = loader.crc32(image)
    later = int(np.nonzero((records["boundary"] > short.first_boundary) & (records["increments"] != 0))[0][0])
    cases = []

    def add(name, slot, data, reason, length=None, crc_value=None):
        length = len(data) if length is None else length
        crc_value = loader.crc32(data[:length]) if crc_value is None else crc_value
        cases.append((name, slot, data, length, crc_value, reason))

    # Good tables
    add("short table, 256 beams", 0, image, 0)
    add("short table, 280 beams", 1, wide.to_bytes(), 0)
    add("growing aperture, late joins", 2, growing.to_bytes(), 0)
    trailing = image + bytes([0x11, 0x22, 0x33])
    add("three bytes past the records", 3, trailing, 0)

    # Reason 1
    add("CRC off by one bit", 1, image, 1, crc_value=crc ^ 1)
    add("CRC of a partial last word", 2, trailing, 1, crc_value=loader.crc32(image + bytes([0x11, 0x22, 0x34])))

    # Reason 2
    add("beam count 300", 0, with_header(image, 4, "H", 300), 2)
    add("bad magic", 1, with_header(image, 0, "I", p.TABLE_MAGIC ^ 0x100), 2)
    add("zero records", 2, with_header(image, 8, "I", 0), 2)
    add("records above 61,440", 3, with_header(image, 8, "I", p.MAX_RECORDS + 1), 2)
    add("records past the image length", 0, image, 2, length=len(image) - 4)
    add("length past the slot", 1, image, 2, length=p.SLOT_BYTES + 4, crc_value=crc)
    add("length inside the header", 2, image, 2, length=63)
    add("zero records and a bad CRC", 3, with_header(image, 8, "I", 0), 1,
        crc_value=loader.crc32(with_header(image, 8, "I", 0)) ^ 0x80000000)

    # Reason 3
    swapped = bytearray(image)
    a, b = record_offset(later), record_offset(later + 1)
    swapped[a:a + 16], swapped[b:b + 16] = image[b:b + 16], image[a:a + 16]
    add("two records swapped", 0, bytes(swapped), 3)
    twice = records.copy()
    twice[later + 1] = twice[later]
    add("one record repeated", 1, changed(short, records=twice).to_bytes(), 3)

    # Reason 4
    narrow = records.copy()
    narrow["aperture"][later] = 0
    narrow["increments"][later] |= np.uint64(1)
    add("increment outside the aperture", 2, changed(short, records=narrow).to_bytes(), 4)
    last = short.aperture_last.copy()
    last[int(records["aperture"][later])] = 64
    add("aperture past stave 63", 3, changed(short, aperture_last=last).to_bytes(), 4)
    first = short.aperture_first.copy()
    first[5] = 40
    initial = short.initial_aperture.copy()
    initial[17] = 5
    add("initial aperture with first past last", 0,
        changed(short, aperture_first=first, initial_aperture=initial).to_bytes(), 4)
    initial = short.initial_aperture.copy()
    initial[short.beams - 1] = 64
    add("initial aperture 64", 1, changed(short, initial_aperture=initial).to_bytes(), 4)
    beyond = records.copy()
    beyond["beam"][-1] = short.beams + 3
    add("beam past the beam count", 2, changed(short, records=beyond).to_bytes(), 4)

    # Reason 5
    low = short.initial_codes.copy()
    word = int(records["increments"][later])
    stave = (word & -word).bit_length() - 1
    low[records["beam"][later], stave] = 0
    add("delay code below zero", 3, changed(short, initial_codes=low).to_bytes(), 5)

    both = changed(short, records=narrow, initial_codes=low)
    add("aperture and code both bad", 0, both.to_bytes(), 4)

    # A zero code on a stave that never falls passes, while a stave that
    # shares its counter word position in the other half of the array falls
    bits = ((records["increments"][:, None] >> np.arange(p.STAVES, dtype=np.uint64)) & np.uint64(1)).astype(np.int64)
    falls = np.zeros((short.beams, p.STAVES), dtype=np.int64)
    np.add.at(falls, records["beam"].astype(np.int64), bits)
    mirror = 4 * (15 - np.arange(p.STAVES) // 4) + np.arange(p.STAVES) % 4
    beam, stave = [int(v[0]) for v in np.nonzero((falls == 0) & (falls[:, mirror] > 0))]
    floor = short.initial_codes.copy()
    floor[beam, stave] = 0
    add("zero code on a stave that never falls", 1, changed(short, initial_codes=floor).to_bytes(), 0)

    # Reason 6
    add("prefetch FIFO underflow", 0, padded_table(short, 40).to_bytes(), 6)

    # Reason 7
    add("last boundary above the header", 1,
        changed(short, last_boundary=short.last_boundary - 1).to_bytes(), 7)
    add("records below N0", 2, changed(short, first_boundary=short.first_boundary + 1).to_bytes(), 7)
    missing = records[1:]
    add("beam 0 missing at N0", 3, changed(short, records=missing).to_bytes(), 7)

    # Full size
    if worst is not None:
        add("worst table, 280 beams at 1,400 m/s", 0, worst.to_bytes(), 0)
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--no-full", action="store_true", help="leave out the full-size table")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    print("checker cases: generating tables", flush=True)
    short = tables.generate(1500.0, p.BEAMS, last_sample=SHORT_LAST, table_id=0x5A000100)
    wide = tables.generate(1500.0, p.BEAMS_RELEASE_2, last_sample=SHORT_LAST, table_id=0x5A000280)
    growing = tables.generate(1500.0, p.BEAMS, f_number=25.0, last_sample=SHORT_LAST, table_id=0x5A000025)
    worst = None
    if not arguments.no_full:
        print("checker cases: generating the worst table, 280 beams at 1,400 m/s", flush=True)
        worst = tables.generate(1400.0, p.BEAMS_RELEASE_2, table_id=0x5A001400)

    failures = 0
    with open(out / "cases.txt", "w") as listing:
        for index, (name, slot, image, length, crc, intended) in enumerate(cases_of(short, wide, growing, worst)):
            reason = loader.check(image, length, crc)
            if reason != intended:
                failures += 1
                print(f"checker cases: {name} gives reason {reason} in the model, not {intended}")
            words = (min(len(image), p.SLOT_BYTES) + 3) // 4
            data = bytes(image[:4 * words]) + bytes([PAD_BYTE] * (4 * words - len(image)))
            values = np.frombuffer(data, "<u4")
            table_id = struct.unpack("<I", image[20:24])[0]
            beams = struct.unpack("<H", image[4:6])[0]
            (out / f"image_{index}.hex").write_text("".join(f"{v:08x}\n" for v in values))
            listing.write(f"{slot} {length} {crc:08x} {reason} {words} {table_id:08x} {beams} "
                          f"image_{index}.hex {name.replace(' ', '_')}\n")
            print(f"checker cases: {index:2d} slot {slot} reason {reason} {length:7d} bytes  {name}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
