"""Detection, fan and volume tests"""

import struct

import numpy as np
import pytest

from sonar import detect, fans


def fan_header(ping, sweep, sector, flags=fans.FLAG_VALID, beams=256, bins=4):
    return fans.FanHeader(ping=ping, sweep=sweep, sector=sector, slot=1, beams=beams, bins=bins,
                          flags=flags, first_overlap=bins, table_id=77)


def test_bin_formula():
    generator = np.random.default_rng(2)
    beam_i = generator.integers(-(1 << 23), 1 << 23, (40, 9))
    beam_q = generator.integers(-(1 << 23), 1 << 23, (40, 9))
    for shift in (24, 30, 40):
        binned = np.asarray(detect.bins(beam_i, beam_q, shift, 10))
        assert binned.shape == (10, 9)
        for k in range(10):
            for beam in range(9):
                power = sum(int(beam_i[n, beam]) ** 2 + int(beam_q[n, beam]) ** 2 for n in range(4 * k, 4 * k + 4))
                assert binned[k, beam] == min(65535, power >> shift), f"bin {k} beam {beam} shift {shift}"


def test_bin_saturates_at_65535():
    beam_i = np.full((8, 2), (1 << 23) - 1)
    beam_q = np.full((8, 2), -(1 << 23))
    binned = np.asarray(detect.bins(beam_i, beam_q, 24, 2))
    assert np.all(binned == 65535)

    # One count below saturation stays exact
    beam_i = np.zeros((4, 1), dtype=np.int64)
    beam_i[0, 0] = 65535
    assert int(np.asarray(detect.bins(beam_i, np.zeros_like(beam_i), 16, 1))[0, 0]) == 65535 ** 2 >> 16


def test_bins_use_samples_4k_to_4k_plus_3():
    beam_i = np.zeros((12, 1), dtype=np.int64)
    beam_i[7, 0] = 1 << 12
    binned = np.asarray(detect.bins(beam_i, np.zeros_like(beam_i), 0, 3))
    assert binned[:, 0].tolist() == [0, 65535, 0]
    beam_i[7, 0] = 200
    binned = np.asarray(detect.bins(beam_i, np.zeros_like(beam_i), 0, 3))
    assert binned[:, 0].tolist() == [0, 40000, 0]


@pytest.mark.parametrize("order", ["<", ">"])
def test_fan_header_bytes(order):
    header = fans.FanHeader(ping=0x01020304, sweep=0x0A0B0C0D, sector=5, slot=3, beams=280, bins=5000,
                            flags=0x13, first_overlap=4996, table_id=0xCAFEF00D)
    data = header.pack(order)
    assert len(data) == 32
    word = "<" if order == "<" else ">"
    assert struct.unpack(word + "I", data[0:4])[0] == 0x314E4146
    if order == "<":
        assert data[0:4] == b"FAN1"
    assert struct.unpack(word + "I", data[4:8])[0] == 0x01020304
    assert struct.unpack(word + "I", data[8:12])[0] == 0x0A0B0C0D
    assert data[12] == 5 and data[13] == 3
    assert struct.unpack(word + "H", data[14:16])[0] == 280
    assert struct.unpack(word + "H", data[16:18])[0] == 5000
    assert struct.unpack(word + "H", data[18:20])[0] == 0x13
    assert struct.unpack(word + "H", data[20:22])[0] == 4996
    assert data[22:24] == bytes(2) and data[28:32] == bytes(4)
    assert struct.unpack(word + "I", data[24:28])[0] == 0xCAFEF00D
    assert fans.FanHeader.unpack(data, order) == header


def test_fan_flag_bits():
    assert (fans.FLAG_VALID, fans.FLAG_LINK_ERROR, fans.FLAG_UNDERFLOW, fans.FLAG_NOT_LOADED,
            fans.FLAG_LINK_LOST) == (1, 2, 4, 8, 16)


@pytest.mark.parametrize("link_error, underflow, not_loaded, link_lost, fired", [
    (False, False, False, False, True), (True, False, False, False, True), (False, True, False, False, True),
    (False, False, True, False, True), (False, False, False, True, True), (False, False, False, False, False),
    (True, True, True, True, True)])
def test_fan_validity(link_error, underflow, not_loaded, link_lost, fired):
    flags = fans.ping_flags(link_error, underflow, not_loaded, link_lost, fired)
    assert bool(flags & 2) == link_error and bool(flags & 4) == underflow
    assert bool(flags & 8) == not_loaded and bool(flags & 16) == link_lost
    assert bool(flags & 1) == (fired and not (underflow or not_loaded or link_lost))


@pytest.mark.parametrize("ping_samples, bin_count, expected", [(20_000, 5_000, 4_996), (512, 128, 124),
                                                                (30_000, 5_000, 5_000), (20_004, 5_000, 4_997)])
def test_first_overlapping_bin(ping_samples, bin_count, expected):
    # Beam sample n reaches input 16 n + 208, so bin k reaches 64 k + 256, against the next mark at 16 P
    reach = [64 * k + 256 for k in range(bin_count)]
    first = next((k for k, last in enumerate(reach) if last >= 16 * ping_samples), bin_count)
    assert first == expected
    assert fans.first_overlap_bin(ping_samples, bin_count) == expected


def test_merge_formula():
    generator = np.random.default_rng(9)
    fan_stack = generator.integers(0, 65536, (8, 6, 5))
    weights = generator.integers(0, 12000, (8, 8))
    volume = np.asarray(fans.merge_volume(fan_stack, weights))
    assert volume.shape == (8, 6, 5)
    assert 0 < np.count_nonzero(volume == 65535) < volume.size // 2
    for layer in range(8):
        for k in range(6):
            for beam in range(5):
                total = sum(int(weights[layer, s]) * int(fan_stack[s, k, beam]) for s in range(8))
                assert volume[layer, k, beam] == min(65535, (total + 0x4000) >> 15)


def test_merge_rounding_and_saturation():
    fan_stack = np.zeros((8, 1, 3), dtype=np.int64)
    fan_stack[2, 0] = [1, 1, 65535]
    weights = np.zeros((8, 8), dtype=np.int64)
    weights[0, 2] = 0x4000
    weights[1, 2] = 0x3FFF
    weights[2, 2] = 0xFFFF
    volume = np.asarray(fans.merge_volume(fan_stack, weights))
    assert volume[0, 0].tolist() == [1, 1, 32768]
    assert volume[1, 0].tolist() == [0, 0, (0x3FFF * 65535 + 0x4000) >> 15]
    assert volume[2, 0].tolist() == [2, 2, 65535]


def test_default_weights_copy_each_sector():
    weights = np.asarray(fans.default_weights())
    assert np.array_equal(weights, np.eye(8, dtype=np.int64) * 0x8000)
    fan_stack = np.random.default_rng(1).integers(0, 65536, (8, 3, 4))
    assert np.array_equal(np.asarray(fans.merge_volume(fan_stack, weights)), fan_stack)


def sweep_fans(sweep, value=None):
    order = [(0x00FAC688 >> 3 * position) & 7 for position in range(8)]
    return [(fan_header(8 * sweep + position, sweep, sector),
             np.full((4, 256), sector + 10 * sweep if value is None else value), position)
            for position, sector in enumerate(order)]


def run_sweeps(assembler, entries):
    merged = []
    for header, fan, position in entries:
        merged += assembler.add(header, fan, position)
    return merged


def test_complete_sweep_is_merged():
    assembler = fans.SweepAssembler()
    merged = run_sweeps(assembler, sweep_fans(3))
    assert len(merged) == 1
    sweep, first_ping, volume, headers = merged[0]
    assert sweep == 3 and first_ping == 24
    for layer in range(8):
        assert np.all(np.asarray(volume)[layer] == layer + 30)
    assert [header.sector for header in headers] == list(range(8))
    assert assembler.abandoned == []


def test_sweep_with_invalid_fan_is_abandoned():
    assembler = fans.SweepAssembler()
    entries = sweep_fans(0) + sweep_fans(1)
    header = entries[8 + 4][0]
    header.flags = fans.ping_flags(link_lost=True)
    merged = run_sweeps(assembler, entries)
    assert [entry[0] for entry in merged] == [0]
    assert assembler.abandoned == [1]


def test_stale_fan_of_earlier_sweep_is_not_merged():
    assembler = fans.SweepAssembler()
    entries = sweep_fans(0) + sweep_fans(1)

    # Sector 5 of sweep 1 still holds the fan of sweep 0
    stale_position = [index for index, entry in enumerate(entries[8:]) if entry[0].sector == 5][0]
    stale = sweep_fans(0)[stale_position]
    entries[8 + stale_position] = stale
    merged = run_sweeps(assembler, entries)
    assert all(entry[0] != 1 for entry in merged)
    assert 1 in assembler.abandoned


def test_missing_sector_is_abandoned():
    assembler = fans.SweepAssembler()
    entries = sweep_fans(0) + sweep_fans(1) + sweep_fans(2)

    # The ping at position 7 of sweep 1 never arrives
    del entries[8 + 7]
    merged = run_sweeps(assembler, entries)
    assert [entry[0] for entry in merged] == [0, 2]
    assert assembler.abandoned == [1]


def test_repeated_sector_is_abandoned():
    assembler = fans.SweepAssembler()
    entries = sweep_fans(0)

    # A sector order change inside the sweep gives sector 2 twice and sector 6 never
    header, fan, position = entries[3]
    entries[3] = (fan_header(header.ping, 0, 2 if header.sector == 6 else 6), fan, position)
    sectors = sorted(entry[0].sector for entry in entries)
    assert len(set(sectors)) == 7
    merged = run_sweeps(assembler, entries)
    assert merged == [] and assembler.abandoned == [0]
