"""Delay quantum bar on point targets"""

import math

import numpy as np
import pytest

from sonar import beamformer, downconverter, echo, exact, geometry, tables

BAR_DB = 0.5
PULSE_CYCLES = 8
AMPLITUDE = 8000.0
BEAM_SPAN = 6
SAMPLE_SPAN = 8

TARGETS = [
    ("table_1500_256", 1500.0, 1.05, 0.0), ("table_1500_256", 1500.0, 1.5, -45.0),
    ("table_1500_256", 1500.0, 3.0, 62.0), ("table_1500_256", 1500.0, 10.0, 30.0),
    ("table_1500_256", 1500.0, 40.0, -20.0), ("table_1500_256", 1500.0, 100.0, 50.0),
    ("table_1500_256", 1500.0, 148.0, -64.0),
    ("table_1400_280", 1400.0, 1.1, -30.0), ("table_1400_280", 1400.0, 60.0, 64.0),
    ("table_1400_280", 1400.0, 139.0, -10.0),
]


def chain_bins(staves, start, table, expanded, beam_list, samples):
    """Bit-exact bin power of a stave window that starts on a down-converter output."""
    base_i, base_q = downconverter.decimate(staves)
    half_i, half_q = downconverter.halfband(base_i, base_q)
    codes = np.stack([expanded.at(beam, samples)[0] for beam in beam_list], axis=1)
    apertures = np.stack([expanded.at(beam, samples)[1] for beam in beam_list], axis=1)
    output = np.asarray(samples) - start // 16
    t_i, t_q = beamformer.beam_terms(np.asarray(half_i), np.asarray(half_q), codes, apertures,
                                     beamformer.stave_weights(table), output)
    beam_i = np.asarray(t_i).sum(axis=2).astype(np.float64)
    beam_q = np.asarray(t_q).sum(axis=2).astype(np.float64)
    power = beam_i ** 2 + beam_q ** 2
    return power.reshape(-1, 4, len(beam_list)).sum(axis=1)


@pytest.mark.quantum
@pytest.mark.parametrize("name, speed, range_m, azimuth", TARGETS,
                         ids=[f"{t[1]:.0f}-{t[2]}m-{t[3]}deg" for t in TARGETS])
def test_point_target_against_exact_beamformer(name, speed, range_m, azimuth, request):
    table = request.getfixturevalue(name)
    expanded = tables.Expanded(table)
    target = echo.Target(range_m, azimuth, AMPLITUDE)

    # Cut bins around the echo and beams around its azimuth
    centre = float(geometry.range_sample(range_m, speed))
    length = PULSE_CYCLES / 4
    first_bin = int(math.floor((centre - SAMPLE_SPAN) / 4))
    last_bin = int(math.ceil((centre + length + SAMPLE_SPAN) / 4))
    samples = np.arange(4 * first_bin, 4 * (last_bin + 1))
    middle = int(round(geometry.beam_position(azimuth, table.beams)))
    beam_list = list(range(max(0, middle - BEAM_SPAN), min(table.beams, middle + BEAM_SPAN + 1)))
    start = 16 * (int(samples[0]) - 16)
    staves = echo.window([target], speed, PULSE_CYCLES, start, 16 * (int(samples[-1]) + 16))

    reference = exact.bins(exact.form_beams(staves, start, expanded, speed, beam_list, samples))
    chain = chain_bins(staves, start, table, expanded, beam_list, samples)
    exact_bin, exact_column = np.unravel_index(np.argmax(reference), reference.shape)
    chain_bin, chain_column = np.unravel_index(np.argmax(chain), chain.shape)
    loss = 10 * math.log10(reference.max() / chain.max())
    beam_offset = beam_list[chain_column] - beam_list[exact_column]
    bin_offset = int(chain_bin) - int(exact_bin)
    print(f"  {range_m} m at {azimuth} deg: loss {loss:.3f} dB, {beam_offset} beams, {bin_offset} bins")

    # The exact peak must sit inside the window and on the target
    assert 0 < exact_bin < len(reference) - 1
    assert 0 < exact_column < len(beam_list) - 1 or beam_list[exact_column] in (0, table.beams - 1)
    assert abs(beam_list[exact_column] - geometry.beam_position(azimuth, table.beams)) <= 1
    assert abs(first_bin + exact_bin - (centre + length / 2) / 4) <= 1

    assert loss < BAR_DB
    assert abs(beam_offset) <= 1 and abs(bin_offset) <= 1
