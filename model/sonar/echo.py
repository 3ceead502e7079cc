"""Point-target echo generator."""

import math
from dataclasses import dataclass

import numpy as np

from . import geometry
from . import params as p

STAVE_SAMPLES_PER_BASEBAND = p.DECIMATION


@dataclass
class Target:
    range_m: float
    azimuth_deg: float
    amplitude: float

    @classmethod
    def from_dict(cls, entry):
        return cls(float(entry["range_m"]), float(entry["azimuth_deg"]), float(entry["amplitude"]))

    def to_dict(self):
        return {"range_m": self.range_m, "azimuth_deg": self.azimuth_deg, "amplitude": self.amplitude}


def arrival_times(target, speed):
    """Two-way travel time to each stave in seconds, transmitted from the row centre."""
    x_target, z_target = geometry.target_position(target.range_m, target.azimuth_deg)
    outbound = math.hypot(x_target, z_target)
    inbound = np.hypot(x_target - geometry.stave_positions(), z_target)
    return (outbound + inbound) / speed, outbound * inbound


def add_echo(signal, start, target, speed, pulse_cycles, spreading=False, delay_samples=0):
    """Add one target's echo to signal[t][stave], whose row 0 is stave sample start.

    The pulse is pulse_cycles of a sine at the carrier, starting at phase
    zero at the mark, so the echo is continuous at both ends.
    """
    times, paths = arrival_times(target, speed)
    gain = np.full(p.STAVES, target.amplitude)
    if spreading:
        gain = gain / paths
    arrival = times * p.STAVE_RATE_HZ + delay_samples
    length = pulse_cycles * p.STAVE_RATE_HZ / p.CARRIER_HZ
    for stave in range(p.STAVES):
        low = max(int(math.ceil(arrival[stave])), start)
        high = min(int(math.ceil(arrival[stave] + length)), start + len(signal))
        if high <= low:
            continue
        ticks = np.arange(low, high)
        phase = 2 * math.pi * p.CARRIER_HZ / p.STAVE_RATE_HZ * (ticks - arrival[stave])
        signal[low - start:high - start, stave] += gain[stave] * np.sin(phase)


def to_int16(signal):
    return np.clip(np.floor(signal + 0.5), -32768, 32767).astype(np.int16)


def window(targets, speed, pulse_cycles, start, stop, spreading=False):
    """Stave samples start to stop - 1 of a single ping, no noise, int16."""
    speed = geometry.check_speed(speed)
    signal = np.zeros((stop - start, p.STAVES))
    for target in targets:
        add_echo(signal, start, target, speed, pulse_cycles, spreading)
    return to_int16(signal)


def pings(targets, speed, pulse_cycles, ping_samples, count=1, spreading=False,
          noise_rms=0.0, seed=0, total=None, noise_peak=0):
    """Stave samples [t][stave] of count pings back to back.

    targets is one list for every ping or a list of lists, one per ping.
    An echo that reaches past its ping lands in the next one, as it would
    in the water.  total sets the length in stave samples, by default
    the pings alone.  noise_rms adds normal noise and noise_peak uniform
    integer noise from -noise_peak to noise_peak.
    """
    speed = geometry.check_speed(speed)
    if not targets or not isinstance(targets[0], (list, tuple)):
        targets = [list(targets)] * count
    if len(targets) != count:
        raise ValueError("one target list is needed for each ping")
    period = ping_samples * STAVE_SAMPLES_PER_BASEBAND
    signal = np.zeros((count * period if total is None else total, p.STAVES))
    for ping, ping_targets in enumerate(targets):
        for target in ping_targets:
            add_echo(signal, 0, target, speed, pulse_cycles, spreading, delay_samples=ping * period)

    # Add noise from the seed
    generator = np.random.default_rng(seed)
    if noise_rms > 0:
        signal += generator.normal(0.0, noise_rms, signal.shape)
    if noise_peak > 0:
        signal += generator.integers(-noise_peak, noise_peak, size=signal.shape, endpoint=True)
    return to_int16(signal)


def staves_for_case(case, samples):
    """Stave input of a case from its targets, int16 [samples][stave].

    targets is a list of targets for every ping, or one list per ping.
    The optional echo entry holds spreading, noise_rms, noise_peak and seed.
    """
    registers = case.get("registers", {})
    ping_samples = registers.get("PING_SAMPLES", p.DEFAULT_PING_SAMPLES)
    pulse_cycles = registers.get("PULSE_CYCLES", 8)
    count = case.get("pings", 1)
    count = count if isinstance(count, int) else len(count)
    entries = case.get("targets", [])
    if entries and isinstance(entries[0], list):
        targets = [[Target.from_dict(entry) for entry in ping] for ping in entries]
    else:
        targets = [Target.from_dict(entry) for entry in entries]
    options = case.get("echo", {})
    return pings(targets, case.get("sound_speed", p.SOUND_SPEED_MPS), pulse_cycles, ping_samples,
                 count, options.get("spreading", False), options.get("noise_rms", 0.0),
                 options.get("seed", 0), total=samples, noise_peak=options.get("noise_peak", 0))
