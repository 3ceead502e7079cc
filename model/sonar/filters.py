"""Down-converter and half-band filter design."""

import numpy as np

from . import params as p

COEF_BITS = 18
COEF_MAX = (1 << (COEF_BITS - 1)) - 1

# Low-pass of the down-converter
DDC_CUTOFF_HZ = 50_000.0
DDC_KAISER_BETA = 8.5
DDC_SHIFT = 20
DDC_DC_GAIN = 1.5

# Half-band interpolator
HB_SHIFT = 17
HB_BAND_HZ = 30_000.0

# Specification of both filters
PASSBAND_HZ = 25_000.0
PASSBAND_RIPPLE_DB = 0.1
STOPBAND_HZ = 75_000.0
STOPBAND_DB = 60.0


def design_lowpass():
    """Kaiser-windowed sinc, real taps normalised to a DC gain of one."""
    taps = np.arange(p.DDC_TAPS) - p.DDC_CENTRE
    cutoff = 2.0 * DDC_CUTOFF_HZ / p.STAVE_RATE_HZ
    h = cutoff * np.sinc(cutoff * taps) * np.kaiser(p.DDC_TAPS, DDC_KAISER_BETA)
    return h / h.sum()


def design_halfband():
    """Least-squares midpoint interpolator over the band, DC gain held at one.

    The midpoint is sum g[i] * (y[j-i] + y[j+1+i]), so a tone at w radians
    per sample sees 2 * sum g[i] * cos(w * (i + 1/2)).  The fit minimises
    the error against one up to HB_BAND_HZ with sum g = 1/2 exactly.
    """
    omega = np.linspace(0.0, 2 * np.pi * HB_BAND_HZ / p.BASEBAND_RATE_HZ, 2001)
    basis = 2 * np.cos(np.outer(omega, np.arange(p.HALFBAND_SIDE_TAPS) + 0.5))

    # Eliminate the last tap with the DC constraint
    reduced = basis[:, :-1] - basis[:, -1:]
    target = 1.0 - 0.5 * basis[:, -1]
    head, *_ = np.linalg.lstsq(reduced, target, rcond=None)
    return np.append(head, 0.5 - head.sum())


def quantize(taps, total):
    """Round to integers whose sum is exactly total, fixing the largest tap."""
    scaled = np.asarray(taps) * total / np.sum(taps)
    q = np.round(scaled).astype(np.int64)
    q[np.argmax(np.abs(scaled))] += int(total) - int(q.sum())
    if np.abs(q).max() > COEF_MAX:
        raise ValueError("coefficient does not fit 18 bits")
    return q


def ddc_coefficients():
    return quantize(design_lowpass(), round(DDC_DC_GAIN * (1 << DDC_SHIFT)))


def halfband_coefficients():
    return quantize(design_halfband(), 1 << (HB_SHIFT - 1))


def phasor_table():
    angle = 2 * np.pi * np.arange(p.PHASORS) / p.PHASORS
    cos = np.round(p.PHASOR_SCALE * np.cos(angle)).astype(np.int64)
    sin = np.round(p.PHASOR_SCALE * np.sin(angle)).astype(np.int64)
    return cos, sin


def lowpass_response(h, frequencies_hz, rate_hz=p.STAVE_RATE_HZ):
    """Magnitude of the taps at each frequency, normalised to DC."""
    taps = np.arange(len(h)) - (len(h) - 1) / 2
    phase = np.exp(-2j * np.pi * np.outer(np.asarray(frequencies_hz) / rate_hz, taps))
    return np.abs(phase @ np.asarray(h, dtype=float)) / np.sum(h)


def halfband_response(g, frequencies_hz):
    """Midpoint gain of the interpolator for a tone at each frequency."""
    omega = 2 * np.pi * np.asarray(frequencies_hz) / p.BASEBAND_RATE_HZ
    basis = 2 * np.cos(np.outer(omega, np.arange(len(g)) + 0.5))
    return basis @ (np.asarray(g, dtype=float) / np.sum(2 * np.asarray(g)))


def lowpass_figures(h):
    """Passband ripple and worst stopband level, both in dB."""
    passband = lowpass_response(h, np.linspace(0, PASSBAND_HZ, 1001))
    stopband = lowpass_response(h, np.linspace(STOPBAND_HZ, p.STAVE_RATE_HZ / 2, 20001))
    ripple = 20 * np.log10(passband.max() / passband.min())
    return ripple, 20 * np.log10(stopband.max())


def halfband_error_db(g, band_hz):
    """Worst midpoint error against a perfect interpolator, in dB."""
    gain = halfband_response(g, np.linspace(0, band_hz, 1001))
    return 20 * np.log10(np.abs(gain - 1).max())
