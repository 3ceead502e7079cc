"""Down-converter and half-band interpolator."""

import numpy as np

from . import coeffs, params as p

# Mixing sequences for t mod 4
MIX_COS = np.array([1, 0, -1, 0], dtype=np.int64)
MIX_SIN = np.array([0, 1, 0, -1], dtype=np.int64)

BLOCK_OUTPUTS = 256


def sat16(values):
    return np.clip(values, -32768, 32767)


def round_shift(values, shift):
    """Add half an LSB and shift right, floor on two's complement."""
    return (values + (1 << (shift - 1))) >> shift


def mix(staves):
    """fs/4 mixing of int16 staves[t, stave] into (I, Q) with t = 0 on the mark."""
    x = np.asarray(staves, dtype=np.int64)
    phase = np.arange(len(x)) % 4
    return x * MIX_COS[phase][:, None], -x * MIX_SIN[phase][:, None]


def output_count(inputs):
    """Outputs whose every input has arrived after `inputs` stave samples."""
    last = inputs - 1 - p.DDC_CENTRE
    return 0 if last < 0 else last // p.DECIMATION + 1


def decimate(staves):
    """Mix, low-pass and decimate by 16.

    Output j is sat16((sum_k h[k] * m[16j + 96 - k] + 2^(S-1)) >> S), so it
    is centred on input 16j.  Inputs before t = 0 are zero.  Only the
    outputs whose last input is present are returned, which is what the
    RTL has produced once the same inputs have arrived.  Returns int64
    (I, Q), each [j, stave].
    """
    staves = np.asarray(staves)
    count = output_count(len(staves))
    taps = np.asarray(coeffs.DDC_COEF, dtype=np.float64)[::-1]
    result_i = np.zeros((count, staves.shape[1]), dtype=np.int64)
    result_q = np.zeros((count, staves.shape[1]), dtype=np.int64)
    for first in range(0, count, BLOCK_OUTPUTS):
        last = min(count, first + BLOCK_OUTPUTS)

        # Mix the inputs of this block, zero before t = 0
        start = p.DECIMATION * first - p.DDC_CENTRE
        stop = p.DECIMATION * (last - 1) + p.DDC_CENTRE + 1
        window = np.zeros((stop - start, staves.shape[1]), dtype=np.int64)
        window[max(0, -start):] = staves[max(0, start):stop]
        phase = np.arange(start, stop) % 4
        x = window.astype(np.float64)
        mixed = (x * MIX_COS[phase][:, None], -x * MIX_SIN[phase][:, None])

        # Every partial sum is an integer below 2^53, so float64 sums are exact
        offsets = p.DECIMATION * np.arange(last - first)[:, None] + np.arange(p.DDC_TAPS)[None, :]
        for part, result in zip(mixed, (result_i, result_q)):
            sums = np.einsum("jks,k->js", part[offsets], taps)
            result[first:last] = np.rint(sums).astype(np.int64)
    outputs = [sat16(round_shift(result, coeffs.DDC_SHIFT)) for result in (result_i, result_q)]
    return outputs[0], outputs[1]


def halfband(baseband_i, baseband_q):
    """Interleave outputs and their midpoints into half-sample streams.

    Half-sample m = 2j is output j and m = 2j + 1 the midpoint between
    outputs j and j + 1, sat16((sum_i g[i] (y[j-i] + y[j+1+i]) + 2^(H-1))
    >> H).  Outputs before the stream start are zero.  The RTL emits the
    pair of output j once output j + 4 has arrived, so from J outputs the
    2 (J - 4) half-samples that it has emitted are returned, each
    [m, stave].
    """
    side = p.HALFBAND_SIDE_TAPS
    g = np.asarray(coeffs.HB_COEF, dtype=np.int64)
    shift = coeffs.HB_SHIFT
    streams = []
    for y in (baseband_i, baseband_q):
        y = np.asarray(y, dtype=np.int64)
        pairs = max(0, len(y) - side)
        padded = np.concatenate([np.zeros((side - 1, y.shape[1]), dtype=np.int64), y])
        acc = np.zeros((pairs, y.shape[1]), dtype=np.int64)

        # Pair y[j - i] with y[j + 1 + i] for tap i
        for i in range(side):
            before = padded[side - 1 - i:side - 1 - i + pairs]
            after = padded[side + i:side + i + pairs]
            acc += g[i] * (before + after)

        half = np.zeros((2 * pairs, y.shape[1]), dtype=np.int64)
        half[0::2] = y[:pairs]
        half[1::2] = sat16(round_shift(acc, shift))
        streams.append(half)
    return streams[0], streams[1]
