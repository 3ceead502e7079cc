"""Point echo and focusing table for the smoke tests."""

import numpy as np

from sonar import params as p
from sonar.table_image import RECORD_DTYPE, TableImage

MAX_SINE = np.sin(np.radians(65.0))
FIRST_BOUNDARY = 133


def stave_positions():
    return (np.arange(p.STAVES) - (p.STAVES - 1) / 2) * p.STAVE_PITCH_M


def beam_sines(beams=p.BEAMS):
    return MAX_SINE * (2 * np.arange(beams) / (beams - 1) - 1)


def sample_range(n, sound_speed=p.SOUND_SPEED_MPS):
    return n * sound_speed * p.SAMPLE_PERIOD_S / 2


def exact_delays(n, sines, sound_speed=p.SOUND_SPEED_MPS):
    """Arrival delay of every stave against the centre, in quanta, [beam, stave]."""
    r = sample_range(np.maximum(n, FIRST_BOUNDARY), sound_speed)
    x = stave_positions()[None, :]
    u = sines[:, None]
    path = np.sqrt(r * r - 2 * r * x * u + x * x) - r
    return path / sound_speed / p.QUANTUM_S


def focus_table(samples, beams=p.BEAMS, table_id=0x5A0001):
    """Full-aperture table with Hann weights, one record per decrement."""
    sines = beam_sines(beams)
    codes = np.rint(exact_delays(FIRST_BOUNDARY, sines)).astype(np.int64) + p.DELAY_OFFSET
    initial = codes.copy()

    # Give every beam a record at the first boundary
    boundaries, beam_list, vectors = [], [], []
    for b in range(beams):
        boundaries.append(FIRST_BOUNDARY)
        beam_list.append(b)
        vectors.append(0)
    for n in range(FIRST_BOUNDARY + 1, samples):
        fresh = np.rint(exact_delays(n, sines)).astype(np.int64) + p.DELAY_OFFSET
        step = codes - fresh
        if (step < 0).any() or (step > 1).any():
            raise ValueError("delays must fall by at most one quantum a sample")
        for b in np.nonzero(step.any(axis=1))[0]:
            boundaries.append(n)
            beam_list.append(int(b))
            vectors.append(int(np.sum(step[b].astype(np.uint64) << np.arange(64, dtype=np.uint64))))
        codes = fresh

    records = np.zeros(len(boundaries), dtype=RECORD_DTYPE)
    records["boundary"] = boundaries
    records["beam"] = beam_list
    records["aperture"] = 0
    records["increments"] = np.array(vectors, dtype=np.uint64)

    first = np.zeros(p.APERTURES, dtype=np.uint8)
    last = np.full(p.APERTURES, p.STAVES - 1, dtype=np.uint8)
    weights = np.zeros((p.APERTURES, p.STAVES), dtype=np.uint16)
    weights[:] = np.rint(65535 * np.hanning(p.STAVES + 2)[1:-1]).astype(np.uint16)
    return TableImage(beams, FIRST_BOUNDARY, int(records["boundary"].max()),
                      int(p.SOUND_SPEED_MPS * 1000), table_id, first, last, weights,
                      np.zeros(beams, dtype=np.uint8), initial.astype(np.uint16), records)


def point_staves(samples, target_range, sine, amplitude=4000, cycles=8,
                 sound_speed=p.SOUND_SPEED_MPS, start=0):
    """int16 [samples, 64] echo of a point lit at E0 from the array centre.

    start is the stave sample of the E0 of the ping that lights the point.
    """
    t = (np.arange(samples) - start)[:, None] / p.STAVE_RATE_HZ
    x = stave_positions()[None, :]
    along, across = target_range * sine, target_range * np.sqrt(1 - sine * sine)
    arrival = (target_range + np.hypot(along - x, across)) / sound_speed
    late = t - arrival
    inside = (late >= 0) & (late < cycles / p.CARRIER_HZ)
    wave = amplitude * np.cos(2 * np.pi * p.CARRIER_HZ * late) * inside
    return np.rint(wave).astype(np.int16)
