"""Geometry and delay table tests"""

import math

import numpy as np
import pytest

import reference as ref
from sonar import geometry, loader, tables

PRODUCTION = {
    "table_1500_256": {"speed": 1500.0, "beams": 256, "records": 26_314, "peak": 158, "peak_at": 139,
                       "last": 19_806, "bytes": 486_560, "lowest": 1_792, "rate": 84, "depth": 256},
    "table_1400_280": {"speed": 1400.0, "beams": 280, "records": 30_902, "peak": 172, "peak_at": 150,
                       "last": 19_986, "bytes": 559_968, "lowest": 1_646, "lowest_at": 156,
                       "rate": 99, "depth": 402},
}


def test_stave_positions():
    expected = (np.arange(64) - 31.5) * 1.875e-3
    assert np.allclose(geometry.stave_positions(), expected, rtol=0, atol=1e-15)


@pytest.mark.parametrize("beams, spacing", [(256, 0.00711), (280, 0.00650)])
def test_beam_sines(beams, spacing):
    sines = np.asarray(geometry.beam_sines(beams))
    expected = math.sin(math.radians(65)) * (2 * np.arange(beams) - (beams - 1)) / (beams - 1)
    assert np.allclose(sines, expected, rtol=0, atol=1e-15)
    assert round(float(sines[1] - sines[0]), 5) == spacing
    assert math.isclose(math.degrees(math.asin(sines[0])), -65) and math.isclose(math.degrees(math.asin(sines[-1])), 65)


@pytest.mark.parametrize("speed, first, range_mm", [(1400.0, 143, 1001), (1500.0, 134, 1005), (1600.0, 125, 1000)])
def test_first_boundary(speed, first, range_mm):
    assert ref.first_sample(speed) == first
    assert geometry.first_focus_sample(speed) == first
    assert round(first * speed * 10e-6 / 2 * 1000) == range_mm


def test_aperture_table_and_weights():
    first, last = tables.aperture_staves()
    weights = np.asarray(tables.weight_table(), dtype=np.int64)
    for aperture in range(64):
        a = min(aperture, 31)
        assert (int(first[aperture]), int(last[aperture])) == (31 - a, 32 + a), f"aperture {aperture}"
        count = 2 * a + 2
        taper = ref.hamming(count)
        scaled = 65535 * taper / taper.max()
        inside = weights[aperture, 31 - a:33 + a]
        assert inside.max() == 65535
        assert np.all(np.abs(inside - scaled) <= 0.5 + 1e-9), f"aperture {aperture}"
        assert weights[aperture, :31 - a].sum() == 0 and weights[aperture, 33 + a:].sum() == 0


@pytest.mark.parametrize("name", sorted(PRODUCTION))
def test_production_table_figures(name, request):
    table = request.getfixturevalue(name)
    figures = PRODUCTION[name]
    records = table.records
    counts = np.bincount(records["boundary"].astype(np.int64))
    first = ref.first_sample(figures["speed"])
    assert table.beams == figures["beams"] and table.first_boundary == first
    assert len(records) == figures["records"]
    assert counts[first] == figures["beams"]
    after = counts.copy()
    after[first] = 0
    assert (int(after.max()), int(after.argmax())) == (figures["peak"], figures["peak_at"])
    assert table.last_boundary == figures["last"] == int(records["boundary"].max())
    assert len(table.to_bytes()) == figures["bytes"] == 0x10000 + 16 * figures["records"]


@pytest.mark.parametrize("name", sorted(PRODUCTION) + ["table_short_280", "table_aperture"])
def test_record_form(name, request):
    table = request.getfixturevalue(name)
    records = table.records
    key = records["boundary"].astype(np.int64) * 512 + records["beam"].astype(np.int64)

    # Sorted by boundary then beam, one record per beam and boundary at most
    assert np.all(np.diff(key) > 0)
    first = table.first_boundary
    at_first = records[records["boundary"] == first]
    assert sorted(at_first["beam"].tolist()) == list(range(table.beams))
    assert np.all(at_first["increments"] == 0)
    assert records["boundary"].min() == first and np.all(records["beam"] < table.beams)
    assert loader.check(table.to_bytes()) == 0


@pytest.mark.parametrize("name", sorted(PRODUCTION))
def test_production_aperture_is_full_and_codes_in_range(name, request):
    table = request.getfixturevalue(name)
    full = int(table.initial_aperture[0])
    assert (int(table.aperture_first[full]), int(table.aperture_last[full])) == (0, 63)
    assert np.all(table.initial_aperture == full) and np.all(table.records["aperture"] == full)
    initial = table.initial_codes.astype(np.int64) & 0x1FF
    final = initial.copy()
    np.add.at(final, table.records["beam"].astype(np.int64), -ref.record_bits(table.records))
    assert initial.max() <= 502 and final.min() >= 11


def check_codes_window(table, speed, samples, active=None):
    """Running codes equal the exact codes on active staves, and records sit only at changes."""
    codes, apertures = ref.codes_over(table, samples)
    exact, tie = ref.exact_codes(table.beams, speed, samples)
    if active is None:
        active = np.ones(codes.shape, dtype=bool)
    wrong = active & (codes != exact) & (tie > 1e-6)
    assert not wrong.any(), f"{int(wrong.sum())} codes differ, first at {np.argwhere(wrong)[0]}"
    assert int((active & (codes != exact)).sum()) <= 2, "too many codes at rounding ties"

    # Exact codes never rise and fall by one quantum a sample at most
    falls = exact[:, :-1] - exact[:, 1:]
    assert falls.min() >= 0 and falls.max() <= 1

    # A record after N0 sets a bit or changes the aperture
    records = table.records
    inside = (records["boundary"] > max(samples[0], table.first_boundary)) & (records["boundary"] <= samples[-1])
    for record in records[inside]:
        column = samples.index(int(record["boundary"]))
        changed = apertures[record["beam"], column] != apertures[record["beam"], column - 1]
        assert int(record["increments"]) != 0 or changed
    return codes


@pytest.mark.parametrize("window", [(134, 360), (3000, 3040), (19_700, 20_000)])
def test_production_codes_follow_geometry(window, table_1500_256):
    check_codes_window(table_1500_256, 1500.0, list(range(*window)))


def test_short_280_codes_follow_geometry(table_short_280):
    first = table_short_280.first_boundary
    check_codes_window(table_short_280, 1400.0, list(range(first, 441)))


def test_aperture_grows_with_range(table_aperture):
    first = table_aperture.first_boundary
    samples = list(range(first, 441))
    _, apertures = ref.codes_over(table_aperture, samples)
    expected = [ref.aperture_at(n, 1500.0, 25) for n in samples]
    assert np.all(apertures == np.array(expected)[None, :])

    # Twenty staves at 1 m and all 64 from 3 m (sample 400)
    assert 2 * expected[0] + 2 == 20
    assert samples[expected.index(31)] == 400


def test_initial_codes_at_first_activation(table_aperture):
    table = table_aperture
    first = table.first_boundary
    samples = list(range(first, 441))
    apertures = np.array([ref.aperture_at(n, 1500.0, 25) for n in samples])
    stave = np.arange(64)
    active = (stave[None, :] >= 31 - apertures[:, None]) & (stave[None, :] <= 32 + apertures[:, None])
    join = np.argmax(active, axis=0)
    assert active.any(axis=0).all()

    # The initial code of a stave is its exact code where it joins
    exact, tie = ref.exact_codes(table.beams, 1500.0, samples)
    initial = table.initial_codes.astype(np.int64) & 0x1FF
    at_join = exact[:, join, stave]
    wrong = (initial != at_join) & (tie[:, join, stave] > 1e-6)
    assert not wrong.any(), f"beam, stave {np.argwhere(wrong)[:4].tolist()}"
    late = join > 0
    assert late.sum() == 44

    # No stave gets a bit before or at its join sample
    bits = ref.record_bits(table.records)
    boundaries = table.records["boundary"].astype(np.int64)
    for s in range(64):
        assert not bits[boundaries <= samples[join[s]], s].any(), f"stave {s}"

    # Running codes follow the geometry on active staves
    check_codes_window(table, 1500.0, samples, np.broadcast_to(active[None], exact.shape))


@pytest.mark.parametrize("name", sorted(PRODUCTION))
def test_prefetch_figures(name, request):
    table = request.getfixturevalue(name)
    figures = PRODUCTION[name]
    boundaries = table.records["boundary"]
    first = table.first_boundary
    lowest, lowest_at, underflow = ref.fifo(boundaries, first)
    assert underflow is None and lowest == figures["lowest"]
    if "lowest_at" in figures:
        assert lowest_at == figures["lowest_at"]
    assert ref.smallest_passing(lambda rate: ref.fifo(boundaries, first, rate=rate)) == figures["rate"]
    assert ref.smallest_passing(lambda depth: ref.fifo(boundaries, first, depth=depth)) == figures["depth"]

    # The loader's own search agrees
    assert loader.minimum_rate(boundaries, first) == figures["rate"]
    assert loader.minimum_depth(boundaries, first) == figures["depth"]
