#!/usr/bin/env python3
"""Write random beam input and the expected bins for the detector testbench."""

import math
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reference import detect  # noqa: E402

out = Path(sys.argv[1])
seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
out.mkdir(parents=True, exist_ok=True)
generator = np.random.default_rng(seed)

# Pings of a few sizes and shifts, with the extreme sums among them
limit = 1 << 23
pings = [(24, 16, 12, 0), (0, 8, 9, 0), (40, 6, 16, 0), (47, 4, 8, 0), (30, 280, 8, 0)]

# Short pings for more byte and bit steps of the shift, with sums spread
# around the saturation point (a bin sum is about 8/3 of the squared scale)
for shift in [2, 9, 12, 19, 28, 36, 45, 54, 61, 63]:
    pings.append((shift, 8, 8, min(limit, math.isqrt((3 << (16 + shift)) // 8))))

with open(out / "detector_in.txt", "w") as beams_file, open(out / "detector_expected.txt", "w") as bins_file:
    beams_file.write(f"{len(pings)}\n")
    total = 0
    for shift, beam_count, samples, scale in pings:
        if scale == 0:
            scale = generator.choice([1 << 8, 1 << 16, limit])
        beams = generator.integers(-scale, scale, size=(samples, beam_count, 2))
        beams[0, 0] = (-limit, -limit)
        beams[1, 0] = (limit - 1, -limit)
        beams_file.write(f"{shift} {beam_count} {samples}\n")
        for row in beams:
            for i, q in row:
                beams_file.write(f"{int(i) & 0xFFFFFF:06x} {int(q) & 0xFFFFFF:06x}\n")
        bins = detect(beams, shift)
        for index, row in enumerate(bins):
            for beam, value in enumerate(row):
                bins_file.write(f"{beam} {index} {int(value)}\n")
                total += 1
print(f"detector case: {len(pings)} pings, {total} bins, seed {seed}")
