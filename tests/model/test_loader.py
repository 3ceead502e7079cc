"""Table image and loader tests"""

import zlib

import numpy as np
import pytest

import reference as ref
from handmade import first_records, full_apertures, hand_table, image_bytes
from sonar import datagrams, loader
from sonar.table_image import TableImage


def base_records():
    """Records at N0 for every beam and one bit for every third beam at N0 + 1."""
    return first_records() + [(101, beam, 31, 1 << (beam % 64)) for beam in range(0, 256, 3)]


def fifo_records(tight_count, spacing=1):
    """256 records at N0 and at 16 later boundaries, then tight_count more."""
    rows = first_records()
    boundary = 100
    for _ in range(16):
        boundary += spacing
        rows += [(boundary, beam, 31, 1 << (beam % 64)) for beam in range(256)]
    boundary += spacing
    rows += [(boundary, beam, 31, 1 << (beam % 64)) for beam in range(tight_count)]
    return rows


def expect_reason(image, expected, *arguments, **options):
    got = loader.check(image, *arguments, **options)
    assert got == expected, f"loader gives reason {got}, expected {expected}"


def test_crc32_check_value():
    assert loader.crc32(b"123456789") == 0xCBF43926
    assert datagrams.image_crc(b"123456789") == 0xCBF43926


def test_image_layout_matches_interface():
    generator = np.random.default_rng(4)
    codes = generator.integers(0, 512, (280, 64))
    records = first_records(280, first=120, aperture=20) + [(121, 279, 20, 0x0000_0FF0_0FF0_0000)]
    table = hand_table(beams=280, first=120, records=records[280:], code=codes, aperture=20)
    weights = np.zeros((64, 64), dtype=np.uint16)
    for index in range(64):
        low, high = int(table.aperture_first[index]), int(table.aperture_last[index])
        weights[index, low:high + 1] = 40000
    table.weights = weights
    expected = image_bytes(records, beams=280, first=120, code=codes, aperture=20)
    built = table.to_bytes()
    assert len(built) == len(expected)
    for name, low, high in (("header", 0, 0x40), ("apertures", 0x40, 0x140), ("weights", 0x200, 0x2200),
                            ("initial apertures", 0x2200, 0x2200 + 280),
                            ("initial delays", 0x2400, 0x2400 + 128 * 280), ("records", 0x10000, len(built))):
        assert built[low:high] == expected[low:high], f"{name} differ"


def test_image_reads_back():
    image = image_bytes(base_records())
    table = TableImage.from_bytes(image)
    assert table.beams == 256 and table.first_boundary == 100 and table.last_boundary == 101
    assert table.table_id == 0x1234 and table.sound_speed_mm_s == 1_500_000
    assert len(table.records) == len(base_records())
    row = table.records[256 + 5]
    assert (int(row["boundary"]), int(row["beam"]), int(row["aperture"]), int(row["increments"])) == (101, 15, 31, 1 << 15)


def test_good_image_passes():
    image = image_bytes(base_records())
    expect_reason(image, 0)
    expect_reason(image, 0, len(image), zlib.crc32(image))


def test_280_beam_image_passes():
    expect_reason(image_bytes(first_records(280), beams=280), 0)


def test_reason_1_crc():
    image = image_bytes(base_records())
    expect_reason(image, 1, len(image), zlib.crc32(image) ^ 0x0100)
    expect_reason(image, 1, len(image), zlib.crc32(image[:-1]))


@pytest.mark.parametrize("defect", ["magic", "beams", "no records", "too many records", "records past length",
                                    "length past slot"])
def test_reason_2_header(defect):
    rows = base_records()
    options = {}
    if defect == "magic":
        options["magic"] = 0x32544453
    elif defect == "beams":
        options["beams"] = 257
    elif defect == "no records":
        options["record_count"] = 0
    elif defect == "too many records":
        options["record_count"] = 61_441
    elif defect == "records past length":
        options["record_count"] = len(rows) + 1
    image = image_bytes(rows, **options)
    if defect == "length past slot":
        image = image + bytes((1 << 20) + 4 - len(image))
    expect_reason(image, 2)


def test_full_slot_passes():
    # 61,440 records fill the 1 MiB slot, two samples apart to stay under the prefetch rate
    rows = [(100 + 2 * step, beam, 31, 1 << (beam % 64) if step else 0) for step in range(240) for beam in range(256)]
    image = image_bytes(rows)
    assert len(rows) == 61_440 and len(image) == 1 << 20
    expect_reason(image, 0)


@pytest.mark.parametrize("defect", ["swapped boundaries", "swapped beams", "repeated beam"])
def test_reason_3_order(defect):
    rows = base_records()
    if defect == "swapped boundaries":
        rows[255], rows[256] = rows[256], rows[255]
    elif defect == "swapped beams":
        rows[10], rows[11] = rows[11], rows[10]
    else:
        rows.insert(257, rows[256])
    expect_reason(image_bytes(rows), 3)


@pytest.mark.parametrize("defect", ["bit outside aperture", "inverted aperture", "beam past count"])
def test_reason_4_aperture(defect):
    rows = base_records()
    apertures = None
    if defect == "bit outside aperture":
        rows.append((102, 7, 0, 1 << 33 | 1 << 40))
    elif defect == "inverted aperture":
        first, last = [list(part) for part in full_apertures()]
        first[40], last[40] = 40, 20
        apertures = (first, last)
        rows.append((102, 7, 40, 0))
    else:
        rows.append((101, 256, 31, 0))
    expect_reason(image_bytes(rows, apertures=apertures), 4)


def test_bit_inside_narrow_aperture_passes():
    rows = base_records() + [(102, 7, 0, 1 << 31 | 1 << 32)]
    expect_reason(image_bytes(rows), 0)


def test_reason_5_code_below_zero():
    codes = np.full((256, 64), 300)
    codes[7, 7] = 1
    rows = base_records() + [(102, 7, 31, 1 << 7)]
    expect_reason(image_bytes(rows, code=codes), 0)

    # A second fall takes the code below zero
    rows.append((103, 7, 31, 1 << 7))
    expect_reason(image_bytes(rows, code=codes), 5)


def test_fifo_model_on_built_tables():
    for count, expected in ((246, None), (247, 117)):
        boundaries = [row[0] for row in fifo_records(count)]
        assert ref.fifo(boundaries, 100)[2] == expected
        assert loader.fifo_run(boundaries, 100)[2] == expected


def test_reason_6_prefetch_underflow():
    # The level before boundary 117 is exactly 246 records
    expect_reason(image_bytes(fifo_records(246)), 0)
    expect_reason(image_bytes(fifo_records(247)), 6)


def test_spread_records_pass_prefetch():
    rows = fifo_records(247, spacing=2)
    assert ref.fifo([row[0] for row in rows], 100)[2] is None
    expect_reason(image_bytes(rows), 0)


def test_generated_table_rejected_with_shallow_fifo(table_short_280):
    image = table_short_280.to_bytes()
    boundaries = table_short_280.records["boundary"]
    depth = ref.smallest_passing(lambda depth: ref.fifo(boundaries, table_short_280.first_boundary, depth=depth))
    expect_reason(image, 0, depth=depth)
    expect_reason(image, 6, depth=depth - 1)


@pytest.mark.parametrize("defect", ["beam missing at N0", "last boundary", "record below N0"])
def test_reason_7_boundaries(defect):
    rows = base_records()
    last = None
    if defect == "beam missing at N0":
        del rows[9]
    elif defect == "last boundary":
        last = 100
    else:
        rows.insert(0, (99, 0, 31, 0))
    expect_reason(image_bytes(rows, last=last), 7)


@pytest.mark.parametrize("first_defect, second_defect, expected", [
    ("crc", "magic", 1), ("order", "aperture", 3), ("aperture", "code", 4), ("code", "fifo", 5), ("fifo", "n0", 6)])
def test_first_failing_reason_wins(first_defect, second_defect, expected):
    defects = {first_defect, second_defect}
    rows = fifo_records(248) if "fifo" in defects else base_records()
    options = {}
    codes = np.full((256, 64), 300)
    if "magic" in defects:
        options["magic"] = 0
    if "order" in defects:
        rows[10], rows[11] = rows[11], rows[10]
    if "aperture" in defects:
        rows.append((200, 3, 0, 1 << 50))
    if "code" in defects:
        codes[3, 3] = 0
        rows.append((201, 3, 31, 1 << 3))
    if "n0" in defects:
        del rows[20]
    image = image_bytes(rows, code=codes, **options)
    crc = zlib.crc32(image) ^ (1 if "crc" in defects else 0)
    expect_reason(image, expected, len(image), crc)
