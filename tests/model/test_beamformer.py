"""Delay expander and beam engine tests"""

import numpy as np
import pytest

import reference as ref
from handmade import hand_table
from sonar import beamformer, tables

STAVE = 37


def random_table(seed, beams=256, first=20, boundaries=range(21, 121)):
    """Hand-built table with random records after N0, every increment inside its aperture."""
    generator = np.random.default_rng(seed)
    records = []
    apertures = {beam: 31 for beam in range(beams)}
    for boundary in boundaries:
        for beam in generator.choice(beams, generator.integers(1, 40), replace=False):
            aperture = int(generator.integers(0, 32)) if generator.random() < 0.2 else apertures[int(beam)]
            apertures[int(beam)] = aperture
            inside = [s for s in range(31 - aperture, 33 + aperture) if generator.random() < 0.1]
            records.append((boundary, int(beam), aperture, sum(1 << s for s in inside)))
    codes = generator.integers(200, 512, (beams, 64))
    return hand_table(beams=beams, first=first, records=records, code=codes)


def test_expander_applies_records_from_their_boundary():
    table = random_table(1)
    checked = [0, 5, 77, 128, 200, 255]
    samples = [0, 19, 20, 21, 22, 50, 63, 64, 65, 100, 119, 120, 121, 150]
    wanted = {}
    for n, codes, apertures in beamformer.expand(table, max(samples) + 1):
        if n in samples:
            wanted[n] = (np.asarray(codes).copy(), np.asarray(apertures).copy())
    assert sorted(wanted) == samples
    for beam in checked:
        for n in samples:
            expected = ref.running_codes(table.initial_codes, table.records, beam, n)
            assert np.array_equal(wanted[n][0][beam], expected), f"beam {beam} sample {n}"
            assert wanted[n][1][beam] == ref.running_aperture(table.initial_aperture, table.records, beam, n)


def test_expanded_table_matches_records():
    table = random_table(2)
    expanded = tables.Expanded(table)
    samples = np.array([0, 20, 21, 40, 99, 120, 130])
    for beam in (3, 64, 254):
        codes, apertures = expanded.at(beam, samples)
        for row, n in enumerate(samples):
            assert np.array_equal(codes[row], ref.running_codes(table.initial_codes, table.records, beam, int(n)))
            assert apertures[row] == ref.running_aperture(table.initial_aperture, table.records, beam, int(n))


def test_aperture_before_first_record_is_initial():
    table = hand_table(first=50, aperture=5)
    table.initial_aperture[:] = 9
    first = next(iter(beamformer.expand(table, 1)))
    assert first[0] == 0 and np.all(first[2] == 9)
    for n, _, apertures in beamformer.expand(table, 52):
        if n >= 50:
            assert np.all(apertures == 5)


def test_stave_outside_aperture_has_zero_weight():
    weights = np.full((64, 64), 1000, dtype=np.uint16) + np.arange(64, dtype=np.uint16)[None, :]
    table = hand_table(weights=weights)
    masked = np.asarray(beamformer.stave_weights(table))
    for aperture in range(64):
        first, last = int(table.aperture_first[aperture]), int(table.aperture_last[aperture])
        for stave in range(64):
            expected = int(weights[aperture, stave]) if first <= stave <= last else 0
            assert masked[aperture, stave] == expected, f"aperture {aperture} stave {stave}"


def one_stave_table(delays, weight=65535, beams=256):
    """Every beam sees stave STAVE alone, beam b at delay delays[b]."""
    codes = np.full((beams, 64), 256, dtype=np.uint16)
    codes[:len(delays), STAVE] = np.asarray(delays) + 256
    weights = np.zeros((64, 64), dtype=np.uint16)
    weights[0, STAVE] = weight
    table = hand_table(beams=beams, first=0, aperture=0, code=codes, weights=weights)
    table.aperture_first[0] = STAVE
    table.aperture_last[0] = STAVE
    return table


def formed(half_i, half_q, table, start, samples):
    beam_i, beam_q = beamformer.form_beams(half_i, half_q, table, start, samples)
    return np.asarray(beam_i, dtype=np.int64), np.asarray(beam_q, dtype=np.int64)


def test_read_position_for_every_whole_phasor_delay():
    delays = list(range(-256, 256, 16))
    table = one_stave_table(delays)
    half_i = np.zeros((200, 64), dtype=np.int64)
    half_i[:, STAVE] = 64 * np.arange(200)
    half_q = np.zeros_like(half_i)
    start = 20
    beam_i, beam_q = formed(half_i, half_q, table, start, 6)

    # A ramp of 64 per half-sample reads back 64 (2N + d / 32)
    for n in range(6):
        for beam, d in enumerate(delays):
            assert beam_i[n, beam] == 64 * 2 * (start + n) + 2 * d, f"d = {d}, n = {n}"
            assert beam_q[n, beam] == 0


def test_negative_delay_uses_arithmetic_shift():
    delays = [-1, -31, -32, -33, -255, -256, 1, 31, 32, 255]
    table = one_stave_table(delays)
    half_i = np.zeros((200, 64), dtype=np.int64)
    half_i[:, STAVE] = 64 * np.arange(200)
    half_q = np.zeros_like(half_i)
    start = 30
    beam_i, beam_q = formed(half_i, half_q, table, start, 1)
    for beam, d in enumerate(delays):
        m0 = 2 * start + (d >> 5)
        f = d & 31
        assert m0 == 2 * start + np.floor(d / 32) and 0 <= f < 32
        expected = ref.stave_term(half_i[:, STAVE], half_q[:, STAVE], 2 * start, d + 256, 65535)
        assert (beam_i[0, beam], beam_q[0, beam]) == expected, f"d = {d}"


@pytest.mark.parametrize("low", [False, True])
def test_phasor_index_is_delay_and_15(low):
    delays = list(range(-256, 0)) if low else list(range(0, 256))
    table = one_stave_table(delays)
    half_i = np.zeros((100, 64), dtype=np.int64)
    half_i[:, STAVE] = 30000
    half_q = np.zeros_like(half_i)
    beam_i, beam_q = formed(half_i, half_q, table, 20, 1)
    for beam, d in enumerate(delays):
        cosine, sine = ref.phasor(d & 15)
        r_i = (30000 * cosine + (1 << 15)) >> 16
        r_q = (30000 * sine + (1 << 15)) >> 16
        expected = ((r_i * 65535 + (1 << 15)) >> 16, (r_q * 65535 + (1 << 15)) >> 16)
        assert (beam_i[0, beam], beam_q[0, beam]) == expected, f"d = {d}"


# Cases that land exactly on half an LSB at one rounding step
ROUNDING_CASES = [
    ("interpolation +1/2", 16, (0, 1), (0, 0), 65535),
    ("interpolation -1/2", 16, (0, -1), (0, 0), 65535),
    ("interpolation -3/2", 16, (-1, -2), (0, 0), 65535),
    ("rotation +1/2", 2, (16384, 16384), (-16384, -16384), 65535),
    ("rotation -1/2", 2, (-16384, -16384), (16384, 16384), 65535),
    ("rotation at 90 degrees", 4, (-7, -7), (5, 5), 65535),
    ("weight +1/2", 0, (1, 1), (3, 3), 32768),
    ("weight -1/2", 0, (-1, -1), (-3, -3), 32768),
    ("weight -5/2", 0, (-5, -5), (5, 5), 32768),
    ("negative delay fraction", -17, (-101, 77), (55, -9), 12345),
]


@pytest.mark.parametrize("name, d, pair_i, pair_q, weight", ROUNDING_CASES, ids=[case[0] for case in ROUNDING_CASES])
def test_rounding_steps_on_one_stave(name, d, pair_i, pair_q, weight):
    table = one_stave_table([d], weight=weight)
    start = 20
    m0 = 2 * start + (d >> 5)
    half_i = np.zeros((100, 64), dtype=np.int64)
    half_q = np.zeros_like(half_i)
    half_i[m0:m0 + 2, STAVE] = pair_i
    half_q[m0:m0 + 2, STAVE] = pair_q
    beam_i, beam_q = formed(half_i, half_q, table, start, 1)
    expected = ref.stave_term(half_i[:, STAVE], half_q[:, STAVE], 2 * start, d + 256, weight)
    assert (beam_i[0, 0], beam_q[0, 0]) == expected


def test_rounding_reference_values():
    # Check the reference itself on hand-worked cases
    column = np.zeros(100, dtype=np.int64)

    def term(d, pair_i, pair_q, weight):
        half_i, half_q = column.copy(), column.copy()
        m0 = 40 + (d >> 5)
        half_i[m0:m0 + 2] = pair_i
        half_q[m0:m0 + 2] = pair_q
        return ref.stave_term(half_i, half_q, 40, d + 256, weight)

    assert term(16, (0, 1), (0, 0), 65535) == (1, 0)
    assert term(16, (0, -1), (0, 0), 65535) == (0, 0)
    assert term(16, (-1, -2), (0, 0), 65535) == (-1, 0)
    assert term(2, (16384, 16384), (-16384, -16384), 65535)[0] == (23171 * 65535 + 32768) >> 16
    assert term(2, (-16384, -16384), (16384, 16384), 65535)[0] == (-23170 * 65535 + 32768) >> 16
    assert term(0, (-1, -1), (-3, -3), 32768) == (0, -1)
    assert term(0, (-5, -5), (5, 5), 32768) == (-2, 3)


def test_random_one_stave_terms():
    generator = np.random.default_rng(5)
    delays = list(generator.integers(-256, 256, 256))
    weight = 54321
    table = one_stave_table(delays, weight=weight)
    half_i = np.zeros((120, 64), dtype=np.int64)
    half_q = np.zeros_like(half_i)
    half_i[:, STAVE] = generator.integers(-32768, 32768, 120)
    half_q[:, STAVE] = generator.integers(-32768, 32768, 120)
    start = 25
    beam_i, beam_q = formed(half_i, half_q, table, start, 4)
    for n in range(4):
        for beam, d in enumerate(delays):
            expected = ref.stave_term(half_i[:, STAVE], half_q[:, STAVE], 2 * (start + n), int(d) + 256, weight)
            assert (beam_i[n, beam], beam_q[n, beam]) == expected, f"beam {beam} d {d} n {n}"


def test_previous_ping_samples_are_read():
    table = one_stave_table([-256, -200])
    half_i = np.zeros((100, 64), dtype=np.int64)
    half_i[:, STAVE] = 64 * np.arange(100)
    beam_i, _ = formed(half_i, np.zeros_like(half_i), table, 10, 1)

    # Beam sample 0 of a ping starting at output 10 reads half-sample 12 for d = -256
    assert beam_i[0, 0] == 64 * 12
    assert beam_i[0, 1] == ref.stave_term(half_i[:, STAVE], np.zeros(100, dtype=np.int64), 20, 56, 65535)[0]


def test_full_scale_sum_fits_24_bits():
    codes = np.full((256, 64), 258, dtype=np.uint16)
    weights = np.full((64, 64), 65535, dtype=np.uint16)
    table = hand_table(first=0, aperture=31, code=codes, weights=weights)
    half_i = np.full((100, 64), 32767, dtype=np.int64)
    half_q = np.full((100, 64), -32768, dtype=np.int64)
    beam_i, beam_q = formed(half_i, half_q, table, 20, 2)
    term_i, term_q = ref.stave_term(half_i[:, 0], half_q[:, 0], 40, 258, 65535)
    assert np.all(beam_i == 64 * term_i) and np.all(beam_q == 64 * term_q)
    assert 64 * abs(term_i) > 2 ** 21
    assert np.all(np.abs(beam_i) < 2 ** 23) and np.all(np.abs(beam_q) < 2 ** 23)


@pytest.mark.parametrize("beams", [256, 280])
def test_random_table_beams_match_reference(beams):
    generator = np.random.default_rng(beams)
    table = random_table(beams, beams=beams, first=0, boundaries=range(1, 24))
    weights = generator.integers(0, 65536, (64, 64)).astype(np.uint16)
    table.weights[:] = weights
    half_i = generator.integers(-32768, 32768, (120, 64))
    half_q = generator.integers(-32768, 32768, (120, 64))
    start, samples = 20, 24
    beam_i, beam_q = formed(half_i, half_q, table, start, samples)
    assert beam_i.shape == (samples, beams) and beam_q.shape == (samples, beams)
    masked = beamformer.stave_weights(table)
    for beam in (0, 1, 100, beams - 2, beams - 1):
        for n in (0, 1, 7, 12, 23):
            codes = ref.running_codes(table.initial_codes, table.records, beam, n)
            aperture = ref.running_aperture(table.initial_aperture, table.records, beam, n)
            first, last = int(table.aperture_first[aperture]), int(table.aperture_last[aperture])
            total_i = total_q = 0
            for stave in range(first, last + 1):
                t_i, t_q = ref.stave_term(half_i[:, stave], half_q[:, stave], 2 * (start + n),
                                          int(codes[stave]), int(weights[aperture, stave]))
                total_i += t_i
                total_q += t_q
            assert (beam_i[n, beam], beam_q[n, beam]) == (total_i, total_q), f"beam {beam} n {n}"
            assert masked[aperture, :first].sum() == 0 and masked[aperture, last + 1:].sum() == 0
