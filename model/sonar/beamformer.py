"""Delay expander and beam engines."""

import numpy as np

from . import coeffs, params as p

BLOCK_SAMPLES = 32

PHASOR_COS = np.asarray(coeffs.PHASOR_COS, dtype=np.int64)
PHASOR_SIN = np.asarray(coeffs.PHASOR_SIN, dtype=np.int64)


class DelayUnderflow(ValueError):
    """A delay code was decremented below zero."""

    def __init__(self, sample, beam, stave):
        super().__init__(f"delay code below zero at sample {sample}, beam {beam}, stave {stave}")
        self.sample = sample
        self.beam = beam
        self.stave = stave


def increment_bits(records):
    """Increment vectors as [record, stave] 0/1 arrays."""
    words = np.ascontiguousarray(records["increments"].astype("<u8"))
    return np.unpackbits(words.view(np.uint8).reshape(-1, 8), axis=1, bitorder="little")


def expand_blocks(image, samples, block=BLOCK_SAMPLES):
    """Yield (first, codes[n, beam, stave], apertures[n, beam]) by blocks.

    A record applies from its boundary on.  The aperture is that of the
    latest record of the beam at or below the sample, or the initial
    aperture before the first.  Raises DelayUnderflow at the first code
    that would go below zero.
    """
    beams = image.beams
    records = image.records
    order = np.argsort(records["boundary"], kind="stable")
    records = records[order]
    if len(records) and int(records["beam"].max()) >= beams:
        raise ValueError("record names a beam past the beam count")
    boundaries = records["boundary"].astype(np.int64)
    bits = increment_bits(records).astype(np.int32)

    codes = np.asarray(image.initial_codes, dtype=np.int32).reshape(beams, p.STAVES).copy()
    apertures = np.asarray(image.initial_aperture, dtype=np.int32).copy()
    if (codes < 0).any() or (codes >= 1 << p.DELAY_BITS).any():
        raise ValueError("initial delay code out of range")

    for first in range(0, samples, block):
        count = min(block, samples - first)

        # Find the records of this block, boundary 0 holding from sample 0
        lower = 0 if first == 0 else np.searchsorted(boundaries, first, "left")
        upper = np.searchsorted(boundaries, first + count, "left")
        rows = np.maximum(boundaries[lower:upper] - first, 0)
        beam = records["beam"][lower:upper].astype(np.int64)

        # Decrement the running codes
        steps = np.zeros((count, beams, p.STAVES), dtype=np.int32)
        np.add.at(steps, (rows, beam), bits[lower:upper])
        block_codes = codes[None] - np.cumsum(steps, axis=0)
        if (block_codes < 0).any():
            n, b, s = np.argwhere(block_codes < 0)[0]
            raise DelayUnderflow(first + int(n), int(b), int(s))

        # Fill apertures forward from the latest record
        latest = np.full((count, beams), -1, dtype=np.int64)
        latest[rows, beam] = rows
        marks = np.full((count, beams), -1, dtype=np.int32)
        marks[rows, beam] = records["aperture"][lower:upper]
        latest = np.maximum.accumulate(latest, axis=0)
        filled = marks[np.maximum(latest, 0), np.arange(beams)[None, :]]
        block_apertures = np.where(latest >= 0, filled, apertures[None, :])

        codes = block_codes[-1].copy()
        apertures = block_apertures[-1].copy()
        yield first, block_codes, block_apertures


def expand(image, samples):
    """Yield (n, codes[beam, stave], apertures[beam]) for n = 0 .. samples-1."""
    for first, codes, apertures in expand_blocks(image, samples):
        for row in range(len(codes)):
            yield first + row, codes[row], apertures[row]


def stave_weights(image):
    """Weight of every stave for every aperture, zero outside the aperture."""
    staves = np.arange(p.STAVES)
    first = np.asarray(image.aperture_first, dtype=np.int64)[:, None]
    last = np.asarray(image.aperture_last, dtype=np.int64)[:, None]
    inside = (staves[None, :] >= first) & (staves[None, :] <= last)
    weights = np.asarray(image.weights, dtype=np.int64).reshape(p.APERTURES, p.STAVES)
    return np.where(inside, weights, 0)


def gather(half, positions):
    """half[m, stave] at positions[n, beam, stave], zero before the stream."""
    if positions.max() + 1 >= len(half):
        raise IndexError(f"half-sample {int(positions.max()) + 1} not yet produced")
    staves = np.arange(p.STAVES)[None, None, :]
    values = half[np.maximum(positions, 0), staves]
    return np.where(positions >= 0, values, 0)


def beam_terms(half_i, half_q, codes, apertures, weights, output):
    """Weighted stave terms of a block of samples, each [n, beam, stave].

    output[n] is the stream index of down-converter output n of the ping.
    """
    delay = codes.astype(np.int64) - p.DELAY_OFFSET
    position = 2 * output[:, None, None] + (delay >> 5)
    fraction = delay & (p.QUANTA_PER_HALF - 1)
    phasor = delay & (p.PHASORS - 1)

    # Interpolate between adjacent half-samples
    parts = []
    for half in (half_i, half_q):
        low = gather(half, position)
        high = gather(half, position + 1)
        parts.append((32 * low + fraction * (high - low) + 16) >> 5)
    u_i, u_q = parts

    # Rotate by the phasor of the delay
    cos = PHASOR_COS[phasor]
    sin = PHASOR_SIN[phasor]
    r_i = (u_i * cos - u_q * sin + (1 << 15)) >> 16
    r_q = (u_i * sin + u_q * cos + (1 << 15)) >> 16

    # Apply the aperture weight
    weight = weights[apertures]
    t_i = (r_i * weight + (1 << 15)) >> 16
    t_q = (r_q * weight + (1 << 15)) >> 16
    return t_i, t_q


def form_beams(half_i, half_q, image, ping_start_output, samples):
    """Beam samples 0 .. samples-1 of a ping as int64 I[n, beam], Q[n, beam].

    Beam sample n reads the half-samples around stream index
    2 (ping_start_output + n), so samples of the previous ping and, before
    the first ping, zeros are used as they are.
    """
    half_i = np.asarray(half_i, dtype=np.int64)
    half_q = np.asarray(half_q, dtype=np.int64)
    weights = stave_weights(image)
    beam_i = np.zeros((samples, image.beams), dtype=np.int64)
    beam_q = np.zeros((samples, image.beams), dtype=np.int64)
    for first, codes, apertures in expand_blocks(image, samples):
        count = len(codes)
        output = ping_start_output + first + np.arange(count)
        t_i, t_q = beam_terms(half_i, half_q, codes, apertures, weights, output)
        beam_i[first:first + count] = t_i.sum(axis=2)
        beam_q[first:first + count] = t_q.sum(axis=2)

    limit = 1 << (p.BEAM_SUM_BITS - 1)
    if max(np.abs(beam_i).max(initial=0), np.abs(beam_q).max(initial=0)) >= limit:
        raise OverflowError("beam sum exceeds 24 bits")
    return beam_i, beam_q
