"""Link frame and ping sync tests"""

import numpy as np
import pytest

import reference as ref
from sonar import link


def sample_frame(mark=True, ping=0xA, status=True):
    samples = [0x1234, -1, 0x7FFF, -32768, 0, 0x0F0F, -12345, 255]
    return samples, link.encode_frame(samples, mark=mark, ping=ping, status=status)


def test_frame_is_150_bits():
    _, bits = sample_frame()
    assert len(bits) == ref.FRAME_BITS
    assert set(bits) <= {0, 1}


def test_frame_field_layout():
    samples, bits = sample_frame(mark=True, ping=0xA, status=True)

    # Check each field at its documented bits
    assert ref.frame_field(bits, 149, 142) == ref.SYNC_WORD
    assert ref.frame_field(bits, 141, 141) == 1
    assert ref.frame_field(bits, 140, 137) == 0xA
    assert ref.frame_field(bits, 136, 136) == 1
    for stave, sample in enumerate(samples):
        high = 135 - 16 * stave
        assert ref.frame_field(bits, high, high - 15) == sample & 0xFFFF, f"stave {stave}"


def test_ping_echo_zero_without_mark():
    _, bits = sample_frame(mark=False, ping=0xA)
    assert ref.frame_field(bits, 141, 141) == 0
    assert ref.frame_field(bits, 140, 137) == 0


def test_lane_status_bit():
    _, bits = sample_frame(status=False)
    assert ref.frame_field(bits, 136, 136) == 0


def test_ping_echo_keeps_four_bits():
    _, bits = sample_frame(mark=True, ping=0x1D)
    assert ref.frame_field(bits, 140, 137) == 0xD


def test_crc8_check_value():
    # CRC-8 with polynomial 0x07, zero start and no inversion gives 0xF4 on "123456789"
    message = [bit for byte in b"123456789" for bit in ref.bits_of(byte, 8)]
    assert ref.crc8_division(message) == 0xF4
    assert link.crc8(message) == 0xF4


@pytest.mark.parametrize("seed", range(4))
def test_frame_crc_from_polynomial(seed):
    generator = np.random.default_rng(seed)
    samples = generator.integers(-32768, 32768, 8)
    bits = link.encode_frame(list(samples), mark=bool(seed & 1), ping=seed, status=True)
    covered = bits[ref.FRAME_BITS - 1 - 141:ref.FRAME_BITS - 1 - 8 + 1]
    assert len(covered) == 134
    assert ref.frame_field(bits, 7, 0) == ref.crc8_division(covered)


def test_good_frame_decodes():
    samples, bits = sample_frame()
    frame = link.decode_frame(bits)
    assert frame.sync_ok and frame.crc_ok
    assert list(frame.samples) == samples
    assert frame.mark and frame.ping == 0xA and frame.status


def test_every_single_bit_flip_detected():
    _, bits = sample_frame()
    missed = []
    for index in range(ref.FRAME_BITS):
        damaged = list(bits)
        damaged[index] ^= 1
        frame = link.decode_frame(damaged)
        if frame.sync_ok and frame.crc_ok:
            missed.append(ref.FRAME_BITS - 1 - index)
    assert not missed, f"flips of frame bits {missed} pass"


def test_lanes_carry_eight_staves_each():
    staves = (np.arange(3 * 64).reshape(3, 64) * 97 - 9000).astype(np.int16)
    lanes = link.encode_lanes(staves, marks={1: 5})
    assert len(lanes) == 8
    for lane, bits in enumerate(lanes):
        assert len(bits) == 3 * ref.FRAME_BITS
        for t in range(3):
            frame = bits[t * ref.FRAME_BITS:(t + 1) * ref.FRAME_BITS]
            for k in range(8):
                high = 135 - 16 * k
                assert ref.frame_field(frame, high, high - 15) == int(staves[t, 8 * lane + k]) & 0xFFFF
            assert ref.frame_field(frame, 141, 141) == (1 if t == 1 else 0)
            assert ref.frame_field(frame, 140, 137) == (5 if t == 1 else 0)


def test_bad_crc_frame_keeps_its_place_as_zeros():
    staves = (np.arange(4 * 64).reshape(4, 64) + 1).astype(np.int16)
    lanes = link.encode_lanes(staves)

    # Break the CRC of lane 2, sample 1
    lanes[2][ref.FRAME_BITS + 40] ^= 1
    decoded, _, bad = link.decode_lanes(lanes)
    assert decoded.shape == (4, 64)
    assert bad[1, 2] and bad.sum() == 1
    assert np.all(decoded[1, 16:24] == 0)
    expected = staves.copy()
    expected[1, 16:24] = 0
    assert np.array_equal(decoded, expected)


@pytest.mark.parametrize("ping", [0, 1, 5, 10, 15])
def test_ping_sync_levels(ping):
    expected = [1] + [(ping >> bit) & 1 for bit in range(4)] + [0, 1]
    assert list(link.ping_sync_levels(ping)) == expected


def feed(decoder, levels):
    return [decoder.edge(level) for level in levels]


@pytest.mark.parametrize("ping", [0, 3, 9, 15])
def test_board_decodes_ping_on_mark_edge(ping):
    decoder = link.PingSyncDecoder()
    results = feed(decoder, [0] * 10 + link.ping_sync_levels(ping) + [0] * 8)
    hits = [(index, value) for index, value in enumerate(results) if value is not None]
    assert hits == [(10 + 6, ping)]


@pytest.mark.parametrize("broken", ["guard", "mark", "both"])
def test_board_ignores_broken_code(broken):
    levels = link.ping_sync_levels(6)
    if broken in ("guard", "both"):
        levels[5] = 1
    if broken in ("mark", "both"):
        levels[6] = 0
    decoder = link.PingSyncDecoder()
    results = feed(decoder, [0] * 10 + levels + [0] * 8)
    assert all(value is None for value in results)

    # Decode the next good code after the quiet edges
    results = feed(decoder, link.ping_sync_levels(11) + [0] * 8)
    assert [value for value in results if value is not None] == [11]


def test_back_to_back_codes_decode():
    decoder = link.PingSyncDecoder()
    levels = [0] * 4
    for ping in (2, 3, 4):
        levels += link.ping_sync_levels(ping) + [0] * 8
    assert [value for value in feed(decoder, levels) if value is not None] == [2, 3, 4]
