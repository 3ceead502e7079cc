"""Array, beam and range geometry."""

import math

import numpy as np

from . import params as p

SPEED_MIN_MPS = 1400.0
SPEED_MAX_MPS = 1600.0
FAN_HALF_ANGLE_DEG = 65.0
FIRST_FOCUS_M = 1.0


def check_speed(speed):
    if not SPEED_MIN_MPS <= speed <= SPEED_MAX_MPS:
        raise ValueError(f"sound speed {speed} m/s is outside 1,400 to 1,600 m/s")
    return float(speed)


def stave_positions():
    """Stave centres along the column in metres, centred on the array."""
    return (np.arange(p.STAVES) - (p.STAVES - 1) / 2) * p.STAVE_PITCH_M


def projector_positions():
    """Projector centres along the row in metres, centred on the array."""
    return (np.arange(p.PROJECTORS) - (p.PROJECTORS - 1) / 2) * p.PROJECTOR_PITCH_M


def beam_sines(beams):
    """Beams are spaced uniformly in sine, beam 0 at -65 degrees."""
    if beams not in (p.BEAMS, p.BEAMS_RELEASE_2):
        raise ValueError(f"beam count {beams} is not 256 or 280")
    edge = math.sin(math.radians(FAN_HALF_ANGLE_DEG))
    return edge * (2 * np.arange(beams) - (beams - 1)) / (beams - 1)


def beam_angles_deg(beams):
    return np.degrees(np.arcsin(beam_sines(beams)))


def beam_position(azimuth_deg, beams):
    """Fractional beam index of an azimuth."""
    edge = math.sin(math.radians(FAN_HALF_ANGLE_DEG))
    sine = math.sin(math.radians(azimuth_deg))
    return (sine / edge + 1) * (beams - 1) / 2


def sample_range(sample, speed):
    """Range of baseband sample n, counted from the mark: n c T / 2."""
    return np.asarray(sample) * speed * p.SAMPLE_PERIOD_S / 2


def range_sample(range_m, speed):
    """Fractional baseband sample of a range."""
    return np.asarray(range_m) * 2 / (speed * p.SAMPLE_PERIOD_S)


def first_focus_sample(speed, first_range_m=FIRST_FOCUS_M):
    """First baseband sample at or beyond the first focus range."""
    return int(math.ceil(float(range_sample(first_range_m, speed)) - 1e-9))


def full_range_sample(speed, bins=p.DEFAULT_BINS):
    """Last baseband sample of the last bin."""
    return p.SAMPLES_PER_BIN * bins - 1


def wavelength(speed):
    return speed / p.CARRIER_HZ


def focal_points(sines, ranges):
    """Points at each range on each beam, as (x along the column, z broadside)."""
    sines = np.asarray(sines, dtype=float)
    ranges = np.asarray(ranges, dtype=float)
    cosines = np.sqrt(1 - sines ** 2)
    return np.multiply.outer(sines, ranges), np.multiply.outer(cosines, ranges)


def target_position(range_m, azimuth_deg):
    angle = math.radians(azimuth_deg)
    return range_m * math.sin(angle), range_m * math.cos(angle)
