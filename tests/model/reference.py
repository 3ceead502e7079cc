"""Reference arithmetic for the model tests"""

import math
import re
from fractions import Fraction
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
COEFFS_SVH = ROOT / "rtl" / "generated" / "filter_coeffs.svh"

# Link frame
FRAME_BITS = 150
SYNC_WORD = 0xB8
CRC_POLYNOMIAL = 0x107

# Signal chain
STAVES = 64
DECIMATION = 16
DDC_CENTRE = 96
QUANTUM_S = 10e-6 / 64
DELAY_OFFSET = 256
PITCH_M = 1.875e-3
SAMPLE_PERIOD_S = 10e-6

# Prefetch FIFO model
FIFO_RECORDS = 2048
FIFO_RATE = 150

# Duty limiter
DUTY_RISE = 31
HMAX = 1_587_200
TICKS_PER_CARRIER = 128
A_HIGH = range(4, 60)
B_HIGH = range(68, 124)


def read_coeffs(path=COEFFS_SVH):
    """Integer parameters and tables of filter_coeffs_pkg."""
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(-?\d+)\s*;", text):
        values[name] = int(value)
    pattern = r"localparam\s+logic\s+\[(\d+)\*18-1:0\]\s+(\w+)_BITS\s*=\s*\{(.*?)\}\s*;"
    for count, name, body in re.findall(pattern, text, re.S):
        entries = [entry.strip() for entry in body.split(",") if entry.strip()]
        numbers = []
        for entry in entries:
            match = re.fullmatch(r"(-?)18'sd(\d+)", entry)
            if match is None:
                raise ValueError(f"cannot parse {entry!r} in {name}")
            numbers.append(-int(match.group(2)) if match.group(1) else int(match.group(2)))
        if len(numbers) != int(count):
            raise ValueError(f"{name} has {len(numbers)} entries, expected {count}")
        values[name] = numbers
    return values


# Link

def crc8_division(bits):
    """Remainder of M(x) x^8 divided by x^8 + x^2 + x + 1, first bit highest."""
    message = 0
    for bit in bits:
        message = (message << 1) | (bit & 1)
    dividend = message << 8
    width = dividend.bit_length()
    for position in range(width - 1, 7, -1):
        if dividend >> position & 1:
            dividend ^= CRC_POLYNOMIAL << (position - 8)
    return dividend


def bits_of(value, width):
    return [(value >> (width - 1 - index)) & 1 for index in range(width)]


def frame_field(bits, high, low):
    """Field high:low of a frame listed in transmit order (bit 149 first)."""
    value = 0
    for bit in range(high, low - 1, -1):
        value = (value << 1) | bits[FRAME_BITS - 1 - bit]
    return value


# Down-converter and half-band

def mix(x):
    """I = x c and Q = -x s, with c = 1,0,-1,0 and s = 0,1,0,-1 by t mod 4."""
    x = np.asarray(x, dtype=np.int64)
    cosine = np.array([1, 0, -1, 0])[np.arange(len(x)) % 4]
    sine = np.array([0, 1, 0, -1])[np.arange(len(x)) % 4]
    return x * cosine[:, None], -x * sine[:, None]


def sat16(values):
    return np.clip(values, -32768, 32767)


def ddc_raw(mixed, taps, output):
    """Sum of h[k] m[16j + 96 - k] for output j, zero before t = 0."""
    total = np.zeros(mixed.shape[1], dtype=object)
    for k, tap in enumerate(taps):
        t = DECIMATION * output + DDC_CENTRE - k
        if 0 <= t < len(mixed):
            total = total + int(tap) * mixed[t].astype(object)
    return total


def ddc(x, taps, shift, outputs):
    """Down-converter outputs 0 to outputs - 1, each [stave]."""
    mixed_i, mixed_q = mix(x)
    result = []
    for part in (mixed_i, mixed_q):
        rows = []
        for j in range(outputs):
            raw = ddc_raw(part, taps, j)
            rows.append([min(32767, max(-32768, (int(v) + (1 << (shift - 1))) >> shift)) for v in raw])
        result.append(np.array(rows, dtype=np.int64))
    return result[0], result[1]


def midpoint(y, j, g, shift):
    """Half-band midpoint between outputs j and j + 1 of y[j][stave]."""
    total = np.zeros(y.shape[1], dtype=np.int64)
    for i, tap in enumerate(g):
        total += int(tap) * (y[j - i] + y[j + 1 + i])
    return sat16((total + (1 << (shift - 1))) >> shift)


# Beam engine

def phasor(index):
    angle = 2 * math.pi * index / 16
    return round(65536 * math.cos(angle)), round(65536 * math.sin(angle))


def stave_term(half_i, half_q, m_base, code, weight):
    """Weighted term (t_i, t_q) of one stave read around half-sample 2n = m_base."""
    d = code - DELAY_OFFSET
    m0 = m_base + (d >> 5)
    f = d & 31

    def at(half, m):
        return int(half[m]) if m >= 0 else 0

    u_i = (32 * at(half_i, m0) + f * (at(half_i, m0 + 1) - at(half_i, m0)) + 16) >> 5
    u_q = (32 * at(half_q, m0) + f * (at(half_q, m0 + 1) - at(half_q, m0)) + 16) >> 5
    cosine, sine = phasor(d & 15)
    r_i = (u_i * cosine - u_q * sine + (1 << 15)) >> 16
    r_q = (u_i * sine + u_q * cosine + (1 << 15)) >> 16
    return (r_i * weight + (1 << 15)) >> 16, (r_q * weight + (1 << 15)) >> 16


def running_codes(initial_codes, records, beam, sample):
    """Initial code minus the set bits of the beam's records at or below the sample."""
    codes = np.asarray(initial_codes[beam], dtype=np.int64) & 0x1FF
    codes = codes.copy()
    for record in records:
        if int(record["beam"]) == beam and int(record["boundary"]) <= sample:
            word = int(record["increments"])
            for stave in range(STAVES):
                codes[stave] -= word >> stave & 1
    return codes


def running_aperture(initial_aperture, records, beam, sample):
    """Aperture of the latest record of the beam at or below the sample."""
    latest = None
    for record in records:
        if int(record["beam"]) == beam and int(record["boundary"]) <= sample:
            if latest is None or int(record["boundary"]) >= int(latest["boundary"]):
                latest = record
    return int(initial_aperture[beam]) if latest is None else int(latest["aperture"])


# Geometry and delay codes

def stave_positions():
    return (np.arange(STAVES) - 31.5) * PITCH_M


def beam_sines(beams):
    return math.sin(math.radians(65.0)) * (2 * np.arange(beams) - (beams - 1)) / (beams - 1)


def exact_codes(beams, speed, samples):
    """Delay codes [beam][sample][stave] and each one's distance from a rounding tie."""
    x = stave_positions()[None, None, :]
    sine = beam_sines(beams)[:, None, None]
    distance = np.asarray(samples, dtype=float)[None, :, None] * speed * SAMPLE_PERIOD_S / 2
    offset = x * x - 2 * distance * x * sine
    path = np.sqrt(distance * distance + offset)
    quanta = offset / (path + distance) / speed / QUANTUM_S + 0.5
    codes = np.floor(quanta).astype(np.int64) + DELAY_OFFSET
    tie = np.abs(quanta - np.round(quanta))
    return codes, tie


def first_sample(speed, range_m=1.0):
    """First baseband sample at or beyond a range, in exact arithmetic."""
    per_sample = Fraction(int(speed * 1000), 1000) * Fraction(1, 100_000) / 2
    return math.ceil(Fraction(range_m) / per_sample)


def aperture_at(sample, speed, f_number):
    """Widest aperture a with (2a + 2) pitches at most R / F, exact."""
    range_m = Fraction(sample) * Fraction(int(speed * 1000), 1000) * Fraction(1, 100_000) / 2
    limit = range_m / Fraction(f_number).limit_denominator(1000) / Fraction(1875, 1_000_000)
    return min(31, max(0, math.floor(limit / 2) - 1))


def hamming(count):
    position = (np.arange(count) + 0.5) / count
    return 0.54 - 0.46 * np.cos(2 * np.pi * position)


# Prefetch FIFO model

def fifo(boundaries, first, depth=FIFO_RECORDS, rate=FIFO_RATE):
    """(lowest level, its boundary, first boundary that underflows or None)."""
    counts = {}
    for boundary in boundaries:
        counts[int(boundary)] = counts.get(int(boundary), 0) + 1
    level = depth
    lowest, lowest_at = depth, None
    for sample in range(first - 1, max(counts) if counts else first):
        need = counts.get(sample + 1, 0)
        if need > level:
            return lowest, lowest_at, sample + 1
        level -= need
        if level < lowest:
            lowest, lowest_at = level, sample + 1
        level = min(depth, level + rate)
    return lowest, lowest_at, None


def smallest_passing(run):
    """Smallest integer argument in 1 to 4096 for which run() does not underflow."""
    low, high = 1, 4096
    while low < high:
        middle = (low + high) // 2
        if run(middle)[2] is None:
            high = middle
        else:
            low = middle + 1
    return low


# Duty limiter

def driven_ticks(delays, pulse_cycles):
    """Per projector, the set of ticks from E0 in which A or B is high."""
    driven = []
    for delay in delays:
        ticks = set()
        for cycle in range(pulse_cycles):
            start = delay + cycle * TICKS_PER_CARRIER
            ticks.update(start + tick for tick in A_HIGH)
            ticks.update(start + tick for tick in B_HIGH)
        driven.append(ticks)
    return driven


def limiter_pulse(level, delays, pulse_cycles):
    """Run one granted pulse tick by tick from E0.

    Returns (cut tick or None, level at the end of the pulse window).  The
    outputs are low from the tick after the one in which H reaches HMAX.
    """
    driven = set().union(*driven_ticks(delays, pulse_cycles))
    end = max(driven) + 1
    cut = None
    for tick in range(end):
        if tick in driven and cut is None:
            level += DUTY_RISE
            if level >= HMAX:
                cut = tick + 1
        else:
            level = max(0, level - 1)
    return cut, level


def record_bits(records):
    """Increment vectors as [record][stave] of 0 and 1."""
    words = np.asarray(records["increments"], dtype=np.uint64)
    return ((words[:, None] >> np.arange(STAVES, dtype=np.uint64)) & np.uint64(1)).astype(np.int64)


def codes_over(table, samples):
    """Running codes [beam][sample][stave] and apertures [beam][sample] at increasing samples."""
    records = table.records
    boundaries = records["boundary"].astype(np.int64)
    beams = records["beam"].astype(np.int64)
    bits = record_bits(records)
    codes = (np.asarray(table.initial_codes, dtype=np.int64) & 0x1FF).copy()
    apertures = np.asarray(table.initial_aperture, dtype=np.int64).copy()
    latest = np.full(table.beams, -1, dtype=np.int64)
    out_codes = np.zeros((table.beams, len(samples), STAVES), dtype=np.int64)
    out_apertures = np.zeros((table.beams, len(samples)), dtype=np.int64)
    done = np.zeros(len(records), dtype=bool)
    for column, sample in enumerate(samples):
        take = ~done & (boundaries <= sample)
        np.add.at(codes, beams[take], -bits[take])
        for index in np.nonzero(take)[0]:
            if boundaries[index] >= latest[beams[index]]:
                latest[beams[index]] = boundaries[index]
                apertures[beams[index]] = int(records["aperture"][index])
        done |= take
        out_codes[:, column] = codes
        out_apertures[:, column] = apertures
    return out_codes, out_apertures
