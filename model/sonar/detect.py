"""Power detection and binning."""

import numpy as np

from . import params as p


def power(beam_i, beam_q):
    beam_i = np.asarray(beam_i, dtype=np.int64)
    beam_q = np.asarray(beam_q, dtype=np.int64)
    return beam_i * beam_i + beam_q * beam_q


def bins(beam_i, beam_q, shift, bin_count):
    """Bin k of beam b is min(65535, (P(4k) + .. + P(4k+3)) >> shift).

    beam_i and beam_q are [n, beam] and need at least 4 * bin_count
    samples.  Returns uint16[bin, beam].
    """
    needed = p.SAMPLES_PER_BIN * bin_count
    if len(beam_i) < needed:
        raise ValueError(f"{bin_count} bins need {needed} beam samples, got {len(beam_i)}")
    energy = power(beam_i[:needed], beam_q[:needed])
    summed = energy.reshape(bin_count, p.SAMPLES_PER_BIN, -1).sum(axis=1)
    return np.minimum(summed >> shift, 0xFFFF).astype(np.uint16)
