"""Exact-delay floating-point beamformer."""

import numpy as np

from . import coeffs, geometry
from . import params as p
from .tables import exact_delays

CARRIER_RADIANS_PER_SECOND = 2 * np.pi * p.CARRIER_HZ


def baseband(staves, start=0):
    """Mixed and low-passed staves at the full stave rate, complex float.

    Row t of the result is the down-converter output centred on stave
    sample start + t, before rounding, saturation and decimation, so it
    has the scale of the bit-exact outputs.  Rows whose filter reaches
    outside the window are NaN.
    """
    x = np.asarray(staves, dtype=np.float64)
    phase = (start + np.arange(len(x))) % 4
    mixed = x * np.array([1, -1j, -1, 1j])[phase][:, None]
    taps = np.asarray(coeffs.DDC_COEF, dtype=np.float64) / (1 << coeffs.DDC_SHIFT)

    # Convolve by FFT along time
    size = 1 << int(np.ceil(np.log2(len(x) + len(taps))))
    spectrum = np.fft.fft(mixed, size, axis=0) * np.fft.fft(taps, size)[:, None]
    full = np.fft.ifft(spectrum, axis=0)[:len(x) + len(taps) - 1]
    result = np.full(mixed.shape, np.nan + 0j)
    centre = p.DDC_CENTRE
    result[centre:len(x) - centre] = full[2 * centre:len(x)]
    return result


def interpolate(signal, positions):
    """Four-point cubic interpolation of signal[t][stave] at positions[..., stave]."""
    base = np.floor(positions).astype(np.int64)
    mu = positions - base
    weights = (-mu * (mu - 1) * (mu - 2) / 6,
               (mu + 1) * (mu - 1) * (mu - 2) / 2,
               -(mu + 1) * mu * (mu - 2) / 2,
               (mu + 1) * mu * (mu - 1) / 6)
    staves = np.arange(signal.shape[1])
    if base.min() - 1 < 0 or base.max() + 2 >= len(signal):
        raise IndexError("exact read outside the stave window")
    total = 0
    for offset, weight in zip(range(-1, 3), weights):
        total = total + weight * signal[base + offset, staves]
    return total


def form_beams(staves, start, expanded, speed, beam_list, samples, quantum_s=None):
    """Beams at the exact delay and phase, complex [sample][beam].

    staves[t] is stave sample start + t of the ping.  The focus of sample n
    is held at N0 below N0, as the table holds its initial delays there,
    and apertures and weights are those of the table at each sample.
    With quantum_s the delays are rounded to that quantum first, which
    isolates the loss of the quantum alone.
    """
    signal = baseband(staves, start)
    samples = np.asarray(samples)
    table = expanded.table
    focus = np.maximum(samples, table.first_boundary)
    sines = geometry.beam_sines(table.beams)
    output = np.zeros((len(samples), len(beam_list)), dtype=complex)
    for column, beam in enumerate(beam_list):
        delays = exact_delays(sines[beam:beam + 1], focus, speed)[0]
        if quantum_s is not None:
            delays = np.floor(delays / quantum_s + 0.5) * quantum_s
        positions = (p.DECIMATION * samples[:, None] - start) + delays * p.STAVE_RATE_HZ
        values = interpolate(signal, positions)
        weights = expanded.weights_at(beam, samples) / p.WEIGHT_SCALE
        rotation = np.exp(1j * CARRIER_RADIANS_PER_SECOND * delays)
        output[:, column] = np.sum(weights * values * rotation, axis=1)
    if np.isnan(output).any():
        raise IndexError("exact beam reads outside the filtered window")
    return output


def bins(beams):
    """Bin power, four samples a bin, of complex beams [sample][beam]."""
    power = np.abs(beams) ** 2
    return power.reshape(-1, p.SAMPLES_PER_BIN, power.shape[1]).sum(axis=1)
