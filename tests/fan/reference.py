"""Reference of the detector and the volume merge, written from the interface."""

import numpy as np


def detect(beams, shift):
    """Bins of one ping: beams is int [sample][beam][2], the result uint16 [bin][beam]."""
    beams = np.asarray(beams, dtype=np.int64)
    power = [[int(i) * int(i) + int(q) * int(q) for i, q in row] for row in beams]
    samples = len(power) - len(power) % 4
    bins = []
    for first in range(0, samples, 4):
        row = []
        for beam in range(beams.shape[1]):
            total = sum(power[first + k][beam] for k in range(4))
            row.append(min(65535, total >> shift))
        bins.append(row)
    return np.array(bins, dtype=np.uint16).reshape(-1, beams.shape[1])


def merge_layer(weights, fans):
    """One volume layer: weights is the eight weights of the layer, fans uint16 [sector][bin][beam]."""
    total = np.zeros(fans.shape[1:], dtype=np.int64)
    for sector, weight in enumerate(weights):
        total += int(weight) * fans[sector].astype(np.int64)
    return np.minimum(65535, (total + 0x4000) >> 15).astype(np.uint16)
