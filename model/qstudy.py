"""Delay quantum study."""

import argparse
import json
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sonar import beamformer, downconverter, echo, exact, geometry, tables  # noqa: E402
from sonar import params as p  # noqa: E402

MODES = ("half", "full", "whole")
QUANTA = (16, 32, 64, 128)
AMPLITUDE = 8000.0
BEAM_MARGIN = 6
SAMPLE_MARGIN = 8
LOSS_BAR_DB = 0.5
RANGES_M = (1.0, 1.02, 1.1, 1.2, 1.4, 1.7, 2.0, 2.5, 3.0, 4.0, 5.0, 7.0, 10.0, 15.0,
            20.0, 30.0, 50.0, 75.0, 100.0, 125.0)
AZIMUTHS_DEG = (-65.0, -62.0, -55.0, -45.0, -30.0, -15.0, 0.0, 15.0, 30.0, 45.0, 55.0, 62.0, 65.0)


def chain_beams(staves, start, expanded, beam_list, samples, mode):
    """Bit-exact beams [sample][beam] of a stave window, as int64 I and Q.

    Mode half is the design, which interpolates between half-samples 5 us
    apart.  Mode full interpolates straight between down-converter outputs
    10 us apart with a 6-bit fraction, and mode whole takes the nearest
    output, both otherwise as the design.
    """
    if start % p.DECIMATION:
        raise ValueError("window must start on a down-converter output")
    first_output = start // p.DECIMATION
    base_i, base_q = downconverter.decimate(staves)
    codes = np.stack([expanded.at(beam, samples)[0] for beam in beam_list], axis=1)
    apertures = np.stack([expanded.at(beam, samples)[1] for beam in beam_list], axis=1)
    weights = beamformer.stave_weights(expanded.table)
    output = np.asarray(samples) - first_output

    # Keep reads clear of the window's filter start-up
    lowest_output = p.DDC_CENTRE // p.DECIMATION + p.HALFBAND_SIDE_TAPS
    if output.min() - 5 < lowest_output:
        raise IndexError("window starts too late for its first beam sample")

    if mode == "half":
        half_i, half_q = downconverter.halfband(base_i, base_q)
        t_i, t_q = beamformer.beam_terms(half_i, half_q, codes, apertures, weights, output)
    else:
        delay = codes - p.DELAY_OFFSET
        if mode == "full":
            position = output[:, None, None] + (delay >> 6)
            fraction = delay & 63
        else:
            position = output[:, None, None] + ((delay + 32) >> 6)
            fraction = np.zeros_like(delay)
        parts = []
        for base in (base_i, base_q):
            low = beamformer.gather(base, position)
            high = beamformer.gather(base, position + 1)
            parts.append((64 * low + fraction * (high - low) + 32) >> 6)
        u_i, u_q = parts
        phasor = delay & (p.PHASORS - 1)
        cos = beamformer.PHASOR_COS[phasor]
        sin = beamformer.PHASOR_SIN[phasor]
        r_i = (u_i * cos - u_q * sin + (1 << 15)) >> 16
        r_q = (u_i * sin + u_q * cos + (1 << 15)) >> 16
        weight = weights[apertures]
        t_i = (r_i * weight + (1 << 15)) >> 16
        t_q = (r_q * weight + (1 << 15)) >> 16
    return t_i.sum(axis=2), t_q.sum(axis=2)


def chain_bins(beam_i, beam_q):
    power = beam_i.astype(np.float64) ** 2 + beam_q.astype(np.float64) ** 2
    return power.reshape(-1, p.SAMPLES_PER_BIN, power.shape[1]).sum(axis=1)


def measure(target, speed, pulse_cycles, expanded, modes=MODES, quanta_list=()):
    """Peak loss and offsets of each mode against the exact beamformer for one target."""
    beams = expanded.beams
    centre = geometry.range_sample(target.range_m, speed)
    length = pulse_cycles * p.BASEBAND_RATE_HZ / p.CARRIER_HZ
    first_bin = int(math.floor((centre - SAMPLE_MARGIN) / p.SAMPLES_PER_BIN))
    last_bin = int(math.ceil((centre + length + SAMPLE_MARGIN) / p.SAMPLES_PER_BIN))
    samples = np.arange(p.SAMPLES_PER_BIN * first_bin, p.SAMPLES_PER_BIN * (last_bin + 1))

    # Pick the beams around the target
    middle = int(round(geometry.beam_position(target.azimuth_deg, beams)))
    beam_list = list(range(max(0, middle - BEAM_MARGIN), min(beams, middle + BEAM_MARGIN + 1)))

    # Cut a stave window wide enough for the filters and the largest delay
    start = p.DECIMATION * (samples[0] - 16)
    stop = p.DECIMATION * (samples[-1] + 16)
    staves = echo.window([target], speed, pulse_cycles, start, stop)

    reference = exact.bins(exact.form_beams(staves, start, expanded, speed, beam_list, samples))
    peak = np.unravel_index(np.argmax(reference), reference.shape)
    edge_beam = peak[1] in (0, len(beam_list) - 1) and beam_list[peak[1]] not in (0, beams - 1)
    if edge_beam or peak[0] in (0, len(reference) - 1):
        raise RuntimeError(f"exact peak at the window edge for {target}")

    result = {"range_m": target.range_m, "azimuth_deg": target.azimuth_deg,
              "exact_beam": beam_list[peak[1]], "exact_bin": first_bin + int(peak[0]),
              "true_beam": geometry.beam_position(target.azimuth_deg, beams),
              "true_bin": (centre + length / 2) / p.SAMPLES_PER_BIN}
    for quanta in quanta_list:
        rounded = exact.bins(exact.form_beams(staves, start, expanded, speed, beam_list, samples,
                                              p.SAMPLE_PERIOD_S / quanta))
        where = np.unravel_index(np.argmax(rounded), rounded.shape)
        result[f"q{quanta}"] = {
            "loss_db": float(10 * np.log10(reference.max() / rounded.max())),
            "beam_offset": int(beam_list[where[1]] - result["exact_beam"]),
            "bin_offset": int(where[0] - peak[0]),
        }
    for mode in modes:
        binned = chain_bins(*chain_beams(staves, start, expanded, beam_list, samples, mode))
        where = np.unravel_index(np.argmax(binned), binned.shape)
        result[mode] = {
            "loss_db": float(10 * np.log10(reference.max() / binned.max())),
            "beam_offset": int(beam_list[where[1]] - result["exact_beam"]),
            "bin_offset": int(where[0] - peak[0]),
        }
    return result


def targets_for(speed, generator, ranges=RANGES_M, azimuths=AZIMUTHS_DEG, beams=p.BEAMS):
    """Nominal grid with random sub-sample and sub-beam offsets, plus the full range."""
    full = float(geometry.sample_range(geometry.full_range_sample(speed) - 3 * SAMPLE_MARGIN, speed))
    step = 2 * math.sin(math.radians(geometry.FAN_HALF_ANGLE_DEG)) / (beams - 1)
    chosen = []
    for range_m in list(ranges) + [full]:
        for azimuth in azimuths:
            edge = math.sin(math.radians(geometry.FAN_HALF_ANGLE_DEG))
            sine = float(np.clip(math.sin(math.radians(azimuth)) + generator.uniform(-0.5, 0.5) * step, -edge, edge))
            offset = generator.uniform(0.0, 1.0) * speed * p.SAMPLE_PERIOD_S / 2
            chosen.append(echo.Target(min(range_m + offset, full), math.degrees(math.asin(sine)), AMPLITUDE))
    return chosen


def worst(results, mode):
    losses = [entry[mode]["loss_db"] for entry in results]
    beams = [abs(entry[mode]["beam_offset"]) for entry in results]
    bins = [abs(entry[mode]["bin_offset"]) for entry in results]
    index = int(np.argmax(losses))
    return {"worst_loss_db": max(losses), "mean_loss_db": float(np.mean(losses)),
            "worst_beam_offset": max(beams), "worst_bin_offset": max(bins),
            "worst_at": (results[index]["range_m"], results[index]["azimuth_deg"])}


def passes(summary):
    return (summary["worst_loss_db"] < LOSS_BAR_DB and summary["worst_beam_offset"] <= 1
            and summary["worst_bin_offset"] <= 1)


def main():
    parser = argparse.ArgumentParser(description="Delay quantum study against the exact beamformer")
    parser.add_argument("--speeds", type=float, nargs="+", default=[1400.0, 1500.0, 1600.0])
    parser.add_argument("--pulses", type=int, nargs="+", default=[1, 2, 3, 4, 6, 8, 16])
    parser.add_argument("--beams", type=int, default=p.BEAMS)
    parser.add_argument("--ranges", type=float, nargs="+", default=list(RANGES_M))
    parser.add_argument("--azimuths", type=float, nargs="+", default=list(AZIMUTHS_DEG))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quantum-pulses", type=int, nargs="*", default=[8],
                        help="pulses at which the quantum alone is also measured")
    parser.add_argument("--output", help="JSON file for every measurement")
    arguments = parser.parse_args()

    began = time.time()
    report = {"beams": arguments.beams, "runs": []}
    expanded = {}
    for speed in arguments.speeds:
        print(f"table: {arguments.beams} beams at {speed:.0f} m/s", flush=True)
        expanded[speed] = tables.Expanded(tables.generate(speed, arguments.beams))

    print(f"{'cycles':>6} {'mode':>5} {'worst dB':>8} {'mean dB':>8} {'beam':>4} {'bin':>4}  worst at", flush=True)
    for pulse in arguments.pulses:
        results = []
        for speed in arguments.speeds:
            print(f"pulse {pulse} cycles at {speed:.0f} m/s", flush=True)
            generator = np.random.default_rng(arguments.seed)
            for target in targets_for(speed, generator, arguments.ranges, arguments.azimuths, arguments.beams):
                entry = measure(target, speed, pulse, expanded[speed],
                                quanta_list=QUANTA if pulse in arguments.quantum_pulses else ())
                entry["speed"] = speed
                results.append(entry)
        studied = list(MODES) + ([f"q{quanta}" for quanta in QUANTA] if pulse in arguments.quantum_pulses else [])
        for mode in studied:
            figures = worst(results, mode)
            verdict = "meets the bar" if passes(figures) else "misses the bar"
            print(f"{pulse:>6} {mode:>5} {figures['worst_loss_db']:>8.3f} {figures['mean_loss_db']:>8.3f} "
                  f"{figures['worst_beam_offset']:>4} {figures['worst_bin_offset']:>4}  "
                  f"{figures['worst_at'][0]:.2f} m {figures['worst_at'][1]:.1f} deg, {verdict}", flush=True)
            report["runs"].append({"pulse_cycles": pulse, "mode": mode, **figures, "passes": passes(figures)})
        report.setdefault("measurements", {})[str(pulse)] = results

    print(f"targets per pulse: {len(results)}, run time {time.time() - began:.0f} s", flush=True)
    if arguments.output:
        with open(arguments.output, "w") as output:
            json.dump(report, output, indent=1)


if __name__ == "__main__":
    main()
