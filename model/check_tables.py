"""Delay table unit checks."""

import copy
import json
import math
import os
import struct
import sys
import tempfile
import time
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sonar import beamformer, downconverter, echo, exact, geometry, loader, tables  # noqa: E402
from sonar import params as p  # noqa: E402
from sonar.table_image import TableImage  # noqa: E402
import make_cases  # noqa: E402
import qstudy  # noqa: E402

SHORT_LAST = 600
GROWTH_F_NUMBER = 25.0
RESULTS = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def run(name, check, *arguments):
    """Run one check, which returns (ok, detail); an exception fails it."""
    try:
        ok, detail = check(*arguments)
    except Exception as error:
        ok, detail = False, f"{type(error).__name__}: {error}"
        traceback.print_exc(limit=2)
    report(name, bool(ok), detail)
    return ok


def expect_rejected(name, check, *arguments):
    """A check given a bad input must fail; it passes here only when it does."""
    try:
        ok, detail = check(*arguments)
    except Exception as error:
        ok, detail = False, f"{type(error).__name__}: {error}"
    report(f"{name} rejects a bad input", not ok, detail)


# Check the geometry

def check_staves(positions):
    pitch = np.diff(positions)
    ok = np.allclose(pitch, p.STAVE_PITCH_M) and abs(positions.sum()) < 1e-12
    return ok, f"pitch {pitch.mean() * 1e3:.4f} mm, centre {positions.mean() * 1e3:.4f} mm"


def check_beams(sines):
    angles = np.degrees(np.arcsin(sines))
    spacing = np.diff(sines)
    ok = (np.allclose(spacing, spacing[0]) and abs(angles[0] + 65) < 1e-9
          and abs(angles[-1] - 65) < 1e-9)
    return ok, f"{len(sines)} beams, {angles[0]:.3f} to {angles[-1]:.3f} deg, sine step {spacing[0]:.6f}"


def check_first_focus(expected):
    found = {speed: geometry.first_focus_sample(speed) for speed in expected}
    return found == expected, f"N0 {found}"


# Check the tables

def check_codes_exact(table, speed):
    """Every active stave's expanded code equals round(tau / q) + 256."""
    expanded = tables.Expanded(table)
    samples = np.arange(table.first_boundary, table.last_boundary + 1)
    sines = geometry.beam_sines(table.beams)
    worst = 0
    for beam in range(table.beams):
        codes, apertures = expanded.at(beam, samples)
        wanted = tables.delay_codes(tables.exact_delays(sines[beam:beam + 1], samples, speed))[0]
        active = ((np.arange(p.STAVES)[None] >= table.aperture_first[apertures][:, None])
                  & (np.arange(p.STAVES)[None] <= table.aperture_last[apertures][:, None]))
        worst = max(worst, int(np.abs(np.where(active, codes - wanted, 0)).max()))
    return worst == 0, f"largest code error {worst} over {len(samples)} samples and {table.beams} beams"


def check_expansion_matches(table, samples, other=None):
    """The beam model's expander gives the same codes and apertures."""
    expanded = tables.Expanded(other or table)
    mismatches = 0
    for first, codes, apertures in beamformer.expand_blocks(table, samples):
        rows = np.arange(first, first + len(codes))
        for beam in range(0, table.beams, 7):
            mine, mine_apertures = expanded.at(beam, rows)
            mismatches += int(np.sum(mine != codes[:, beam]) + np.sum(mine_apertures != apertures[:, beam]))
    return mismatches == 0, f"{mismatches} mismatches over {samples} samples"


def check_record_form(table):
    records = table.records
    key = records["boundary"].astype(np.int64) * 512 + records["beam"]
    ordered = bool(np.all(np.diff(key) > 0))
    first_beams = np.unique(records["beam"][records["boundary"] == table.first_boundary])
    every_beam = len(first_beams) == table.beams
    last_ok = int(records["boundary"].max()) == table.last_boundary
    ok = ordered and every_beam and last_ok
    return ok, f"sorted {ordered}, beams at N0 {len(first_beams)}, last boundary {table.last_boundary}"


def check_falls_one(table):
    """Expanded codes never fall by more than one between samples."""
    expanded = tables.Expanded(table)
    samples = np.arange(table.first_boundary, table.last_boundary + 1)
    largest, smallest = 0, 0
    for beam in range(table.beams):
        codes, _ = expanded.at(beam, samples)
        falls = codes[:-1] - codes[1:]
        largest, smallest = max(largest, int(falls.max())), min(smallest, int(falls.min()))
    return largest <= 1 and smallest == 0, f"largest fall {largest}, largest rise {-smallest} per sample"


def check_generator_refuses(falls):
    try:
        tables.check_falls(falls, 0)
    except tables.TableError as error:
        return True, str(error)
    return False, "accepted"


def check_round_trip(table, damage=None):
    image = table.to_bytes()
    again = TableImage.from_bytes(image if damage is None else corrupt(image, damage, b"\xff")).to_bytes()
    return image == again, f"{len(image)} bytes"


def check_late_join(table, speed):
    """A stave that joins later starts from its own code at the join sample."""
    samples = np.arange(table.first_boundary, table.last_boundary + 1)
    apertures = tables.aperture_index(geometry.sample_range(samples, speed), GROWTH_F_NUMBER)
    first, _ = tables.aperture_staves()
    joins = 0
    errors = 0
    sines = geometry.beam_sines(table.beams)
    for index in np.nonzero(np.diff(apertures))[0]:
        sample = samples[index + 1]
        stave = int(first[apertures[index + 1]])
        wanted = tables.delay_codes(tables.exact_delays(sines, [sample], speed))[:, 0, stave]
        errors += int(np.sum(table.initial_codes[:, stave] != wanted))
        records = table.records[table.records["boundary"] == sample]
        joins += len(records) == table.beams
    steps = int(np.count_nonzero(np.diff(apertures)))
    ok = errors == 0 and joins == steps and steps > 0
    return ok, f"{steps} aperture steps, {joins} with a record for every beam, {errors} initial code errors"


def check_weights(table):
    weights = table.weights.astype(np.int64)
    outside = 0
    for index in range(p.APERTURES):
        mask = np.ones(p.STAVES, bool)
        mask[table.aperture_first[index]:table.aperture_last[index] + 1] = False
        outside += int(weights[index][mask].sum())
    symmetric = np.array_equal(weights, weights[:, ::-1])
    ok = outside == 0 and symmetric and weights.max() == tables.WEIGHT_PEAK
    return ok, f"weight outside apertures {outside}, symmetric {symmetric}, peak {weights.max()}"


# Check the loader

def check_reason(image, expected, options=None):
    reason = loader.check(image, **(options or {}))
    return reason == expected, f"reason {reason} ({loader.REASONS.get(reason, '?')}), expected {expected}"


def corrupt(image, offset, data):
    image = bytearray(image)
    image[offset:offset + len(data)] = data
    return bytes(image)


def record_offset(index):
    return p.OFFSET_RECORDS + p.RECORD_BYTES * index


def reason_cases(table):
    """One bad image for each loader reason, from a good one."""
    image = table.to_bytes()
    records = table.records
    later = int(np.nonzero((records["boundary"] > table.first_boundary) & (records["increments"] != 0))[0][0])
    cases = {}
    cases[1] = (image, {"crc": loader.crc32(image) ^ 1})
    cases[2] = (corrupt(image, 4, struct.pack("<H", 300)), {})
    swapped = bytearray(image)
    a, b = record_offset(later), record_offset(later + 1)
    swapped[a:a + 16], swapped[b:b + 16] = image[b:b + 16], image[a:a + 16]
    if records["boundary"][later] == records["boundary"][later + 1] and records["beam"][later] == records["beam"][later + 1]:
        raise RuntimeError("no distinct pair to swap")
    cases[3] = (bytes(swapped), {})
    narrow = TableImage.from_bytes(image)
    narrow.records = narrow.records.copy()
    narrow.records["aperture"][later] = 0
    narrow.records["increments"][later] |= np.uint64(1)
    cases[4] = (narrow.to_bytes(), {})
    low = TableImage.from_bytes(image)
    low.initial_codes = low.initial_codes.copy()
    word = int(records["increments"][later])
    stave = (word & -word).bit_length() - 1
    low.initial_codes[records["beam"][later], stave] = 0
    cases[5] = (low.to_bytes(), {})
    cases[6] = (image, {"rate": 1})
    late = TableImage.from_bytes(image)
    late.last_boundary -= 1
    cases[7] = (late.to_bytes(), {})
    return cases


def padded_table(table, extra_samples):
    """The table with an empty record for every beam at each sample after N0.

    Empty records are legal, so only the FIFO model can reject this table.
    """
    records = table.records
    extra = np.zeros(table.beams * extra_samples, dtype=records.dtype)
    extra["boundary"] = np.repeat(np.arange(table.first_boundary + 1, table.first_boundary + 1 + extra_samples), table.beams)
    extra["beam"] = np.tile(np.arange(table.beams), extra_samples)
    expanded = tables.Expanded(table)
    for index in range(len(extra)):
        extra["aperture"][index] = expanded.at(int(extra["beam"][index]), [int(extra["boundary"][index])])[1][0]
    key_old = records["boundary"].astype(np.int64) * 512 + records["beam"]
    key_new = extra["boundary"].astype(np.int64) * 512 + extra["beam"]
    keep = ~np.isin(key_new, key_old)
    merged = np.concatenate([records, extra[keep]])
    merged = merged[np.argsort(merged["boundary"].astype(np.int64) * 512 + merged["beam"], kind="stable")]
    padded = copy.copy(table)
    padded.records = merged
    return padded


def check_fifo_figures(table):
    boundaries = table.records["boundary"]
    lowest, where, underflow = loader.fifo_run(boundaries, table.first_boundary)
    rate = loader.minimum_rate(boundaries, table.first_boundary)
    depth = loader.minimum_depth(boundaries, table.first_boundary)
    passes_at_minimum = loader.fifo_run(boundaries, table.first_boundary, p.PREFETCH_RECORDS, rate)[2] is None
    fails_below = loader.fifo_run(boundaries, table.first_boundary, p.PREFETCH_RECORDS, rate - 1)[2] is not None
    depth_ok = (loader.fifo_run(boundaries, table.first_boundary, depth)[2] is None
                and loader.fifo_run(boundaries, table.first_boundary, depth - 1)[2] is not None)
    ok = underflow is None and passes_at_minimum and fails_below and depth_ok
    return ok, (f"lowest level {lowest} at boundary {where}, minimum rate {rate} records per sample "
                f"at depth {p.PREFETCH_RECORDS}, minimum depth {depth} at {p.GUARANTEED_RECORDS_PER_SAMPLE} per sample")


# Check the echo generator

def check_echo_arrival(speed, assumed=None):
    target = echo.Target(2.0, 30.0, 1000.0)
    staves = echo.pings([target], speed, 8, 512)
    times, _ = echo.arrival_times(target, assumed or speed)
    first = np.argmax(staves != 0, axis=0)
    wanted = np.ceil(times * p.STAVE_RATE_HZ).astype(np.int64)
    error = int(np.abs(first - wanted).max())
    return error <= 1, f"largest onset error {error} stave samples"


def check_echo_seed(second_seed=3):
    target = [echo.Target(1.5, 0.0, 500.0)]
    first = echo.pings(target, 1500.0, 4, 256, 2, noise_rms=20.0, seed=3)
    again = echo.pings(target, 1500.0, 4, 256, 2, noise_rms=20.0, seed=second_seed)
    other = echo.pings(target, 1500.0, 4, 256, 2, noise_rms=20.0, seed=4)
    ok = np.array_equal(first, again) and not np.array_equal(first, other) and first.dtype == np.int16
    return ok, f"{first.shape[0]} stave samples, repeatable {np.array_equal(first, again)}"


def check_echo_second_ping(speed, order=(0, 1)):
    target = echo.Target(1.5, 0.0, 1000.0)
    staves = echo.pings([[[], [target]][order[0]], [[], [target]][order[1]]], speed, 8, 512, 2)
    period = 512 * p.DECIMATION
    onset = int(np.argmax(staves[:, 32] != 0)) - period
    wanted = math.ceil(echo.arrival_times(target, speed)[0][32] * p.STAVE_RATE_HZ)
    ok = not staves[:period].any() and abs(onset - wanted) <= 1
    return ok, f"second-ping onset {onset}, expected {wanted}"


# Check the exact beamformer

def check_interpolation(skew=0.0):
    t = np.arange(400.0) + skew
    tone = np.exp(2j * np.pi * 50e3 / p.STAVE_RATE_HZ * t)[:, None] * np.ones((1, 2))
    positions = np.array([[100.3, 250.77], [180.5, 301.01]])
    values = exact.interpolate(tone, positions)
    wanted = np.exp(2j * np.pi * 50e3 / p.STAVE_RATE_HZ * positions)
    error = float(np.abs(values - wanted).max())
    return error < 2e-4, f"largest error {error:.2e} at 50 kHz"


def check_exact_gain(table, speed, echo_speed=None):
    """A target on a beam and a sample focuses to the weight sum times its baseband peak."""
    expanded = tables.Expanded(table)
    beam = 170
    sine = geometry.beam_sines(table.beams)[beam]
    sample = 300
    target = echo.Target(float(geometry.sample_range(sample, speed)), math.degrees(math.asin(sine)), 4000.0)
    start = p.DECIMATION * (sample - 40)
    staves = echo.window([target], echo_speed or speed, 16, start, p.DECIMATION * (sample + 60))
    samples = np.arange(sample - 4, sample + 16)
    beams = exact.form_beams(staves, start, expanded, speed, [beam - 1, beam, beam + 1], samples)
    weights = expanded.weights_at(beam, [sample])[0] / p.WEIGHT_SCALE
    signal = exact.baseband(staves, start)
    plateau = np.nanmax(np.abs(signal[:, 32]))
    peak = np.abs(beams).max()
    ratio = peak / (plateau * weights.sum())
    best = int(np.argmax(np.abs(beams).max(axis=0)))
    return abs(ratio - 1) < 0.01 and best == 1, f"gain ratio {ratio:.4f}, best beam offset {best - 1}"


def check_chain_window(table, speed, misplace=0):
    """The windowed chain equals the beam model run over the whole ping."""
    expanded = tables.Expanded(table)
    target = echo.Target(1.6, -20.0, 6000.0)
    staves = echo.pings([target], speed, 8, 512)
    base_i, base_q = downconverter.decimate(staves)
    half_i, half_q = downconverter.halfband(base_i, base_q)
    whole_i, whole_q = beamformer.form_beams(half_i, half_q, table, 0, 480)
    start = p.DECIMATION * 180
    window = staves[start + misplace:p.DECIMATION * 260 + misplace]
    samples = np.arange(200, 236)
    beam_list = list(range(100, 120))
    beam_i, beam_q = qstudy.chain_beams(window, start, expanded, beam_list, samples, "half")
    equal = (np.array_equal(beam_i, whole_i[200:236, 100:120])
             and np.array_equal(beam_q, whole_q[200:236, 100:120]))
    level = int(np.abs(whole_i[200:236, 100:120]).max())
    return equal and level > 0, f"{beam_i.size} beam samples equal {equal}, largest |I| {level}"


def check_study_point(table, speed):
    expanded = tables.Expanded(table)
    result = qstudy.measure(echo.Target(2.3, 41.0, qstudy.AMPLITUDE), speed, 8, expanded)
    half = result["half"]
    ok = half["loss_db"] < qstudy.LOSS_BAR_DB and abs(half["beam_offset"]) <= 1 and abs(half["bin_offset"]) <= 1
    return ok, f"loss {half['loss_db']:.3f} dB, offsets {half['beam_offset']} beams {half['bin_offset']} bins"


def check_study_detects_bad_delays(table, speed):
    """The study's measure must see odd staves half a carrier period off."""
    shifted = copy.copy(table)
    shifted.initial_codes = table.initial_codes.copy()
    shifted.initial_codes[:, 1::2] += 8
    return check_study_point(shifted, speed)


# Check the cases

def check_cases():
    folder = tempfile.mkdtemp(prefix="cases-", dir=os.environ.get("TMPDIR"))
    written = make_cases.write_cases(folder)
    problems = []
    for path in written:
        case = json.load(open(path))
        problems += make_cases.problems(case)
    return not problems and len(written) >= 5, f"{len(written)} cases, problems {problems}"


def check_chain_peaks(name, mirror=False):
    """The chain model's fan of a case peaks at every target, within a beam and a bin."""
    from sonar import chain
    case = json.loads(json.dumps(make_cases.CASES[name]))
    folder = tempfile.mkdtemp(prefix=f"{name}-", dir=os.environ.get("TMPDIR"))
    case["_base"] = folder
    chain.run(case, folder)
    shape = json.load(open(os.path.join(folder, "fan_0.json")))["shape"]
    fan = np.fromfile(os.path.join(folder, "fan_0.bin"), dtype="<u2", count=shape[0] * shape[1]).reshape(shape)
    speed = case["sound_speed"]
    length = case["registers"]["PULSE_CYCLES"] * p.BASEBAND_RATE_HZ / p.CARRIER_HZ
    misses = []
    for entry in case["targets"]:
        azimuth = -entry["azimuth_deg"] if mirror else entry["azimuth_deg"]
        beam = geometry.beam_position(azimuth, case["beams"])
        bin_index = (float(geometry.range_sample(entry["range_m"], speed)) + length / 2) / p.SAMPLES_PER_BIN
        low_beam, low_bin = max(int(beam) - 8, 0), int(bin_index) - 6
        window = fan[low_bin:low_bin + 13, low_beam:int(beam) + 9]
        found_bin, found_beam = np.unravel_index(np.argmax(window), window.shape)
        if abs(low_beam + found_beam - beam) > 1 or abs(low_bin + found_bin - bin_index) > 1:
            misses.append((entry["range_m"], entry["azimuth_deg"], int(low_beam + found_beam), int(low_bin + found_bin)))
    return not misses, f"{len(case['targets'])} targets, misses {misses}"


def check_cases_committed(folder):
    """The committed case files are exactly what the generator writes."""
    stale = []
    for name, case in make_cases.CASES.items():
        path = os.path.join(folder, f"{name}.json")
        if not os.path.exists(path) or json.load(open(path)) != case:
            stale.append(name)
    return not stale, f"{len(make_cases.CASES)} cases, stale or missing {stale}"


def check_case_problems_seen():
    case = json.loads(json.dumps(make_cases.CASES["near_1500"]))
    case["tables"][0]["generator"]["last_sample"] = 20000 - 1
    found = make_cases.problems(case)
    return not found, f"problems {found}"


def main():
    began = time.time()
    speed = 1500.0
    print("tables: generating short tables", flush=True)
    short = tables.generate(speed, p.BEAMS, last_sample=SHORT_LAST)
    growing = tables.generate(speed, p.BEAMS, f_number=GROWTH_F_NUMBER, last_sample=SHORT_LAST)

    run("stave positions", check_staves, geometry.stave_positions())
    expect_rejected("stave positions", check_staves, geometry.stave_positions() * 1.01)
    run("beam fan 256", check_beams, geometry.beam_sines(256))
    run("beam fan 280", check_beams, geometry.beam_sines(280))
    expect_rejected("beam fan", check_beams, np.sin(np.radians(np.linspace(-65, 65, 256))))
    run("first boundary", check_first_focus, {1400.0: 143, 1500.0: 134, 1600.0: 125})
    expect_rejected("first boundary", check_first_focus, {1500.0: 133})

    run("codes equal the exact delay", check_codes_exact, short, speed)
    broken = copy.copy(short)
    broken.records = short.records.copy()
    broken.records["increments"][len(broken.records) // 2] ^= np.uint64(1 << 31)
    expect_rejected("codes equal the exact delay", check_codes_exact, broken, speed)
    run("codes with growing aperture", check_codes_exact, growing, speed)
    run("expansion matches the beam model", check_expansion_matches, short, SHORT_LAST + 8)
    expect_rejected("expansion", check_expansion_matches, short, SHORT_LAST + 8, growing)
    run("record order and N0", check_record_form, short)
    unsorted = copy.copy(short)
    unsorted.records = short.records[::-1].copy()
    expect_rejected("record order and N0", check_record_form, unsorted)
    run("falls of one quantum", check_falls_one, short)
    doubled = copy.copy(short)
    twice = np.concatenate([short.records, short.records[short.records["boundary"] > short.first_boundary]])
    twice = twice[np.argsort(twice["boundary"], kind="stable")]
    doubled.records = twice
    expect_rejected("falls of one quantum", check_falls_one, doubled)
    run("generator refuses a fall of two", check_generator_refuses, np.array([[[0, 2, 0]]]))
    expect_rejected("generator fall check", check_generator_refuses, np.array([[[0, 1, 0]]]))
    run("image round trip", check_round_trip, short)
    expect_rejected("image round trip", check_round_trip, short, p.OFFSET_WEIGHTS + 1)
    run("late joins and aperture records", check_late_join, growing, speed)
    wrong_join = copy.copy(growing)
    wrong_join.initial_codes = growing.initial_codes.copy()
    wrong_join.initial_codes[:, 0] += 1
    expect_rejected("late joins and aperture records", check_late_join, wrong_join, speed)
    run("weights", check_weights, short)
    leaky = copy.copy(short)
    leaky.weights = short.weights.copy()
    leaky.weights[0, 0] = 5
    expect_rejected("weights", check_weights, leaky)

    run("loader accepts the short table", check_reason, short.to_bytes(), loader.OK)
    run("loader accepts the growing table", check_reason, growing.to_bytes(), loader.OK)
    for reason, (image, options) in reason_cases(short).items():
        run(f"loader reason {reason}", check_reason, image, reason, options)
    expect_rejected("loader reason check", check_reason, short.to_bytes(), loader.BAD_ORDER)

    print("tables: generating the worst table, 280 beams at 1,400 m/s", flush=True)
    worst = tables.generate(1400.0, p.BEAMS_RELEASE_2)
    run("loader accepts the worst table", check_reason, worst.to_bytes(), loader.OK)
    run("FIFO figures of the worst table", check_fifo_figures, worst)
    padded = padded_table(worst, 40)
    run("loader rejects an underflowing table", check_reason, padded.to_bytes(), loader.FIFO_UNDERFLOW)
    expect_rejected("FIFO figures", check_fifo_figures, padded)
    rate = loader.minimum_rate(worst.records["boundary"], worst.first_boundary)
    run("loader rejects the worst table below its rate", check_reason, worst.to_bytes(),
        loader.FIFO_UNDERFLOW, {"rate": rate - 1})

    run("echo onset", check_echo_arrival, speed)
    expect_rejected("echo onset", check_echo_arrival, speed, 1490.0)
    run("echo onset at 1,400 m/s", check_echo_arrival, 1400.0)
    run("echo seed", check_echo_seed)
    expect_rejected("echo seed", check_echo_seed, 5)
    run("echo of the second ping", check_echo_second_ping, 1600.0)
    expect_rejected("echo of the second ping", check_echo_second_ping, 1600.0, (1, 0))
    run("cubic interpolation", check_interpolation)
    expect_rejected("cubic interpolation", check_interpolation, 0.01)
    run("exact beamformer gain and beam", check_exact_gain, short, speed)
    expect_rejected("exact beamformer gain", check_exact_gain, short, speed, 1480.0)
    run("windowed chain equals the beam model", check_chain_window, short, speed)
    expect_rejected("windowed chain", check_chain_window, short, speed, p.DECIMATION)
    run("study point meets the bar", check_study_point, short, speed)
    expect_rejected("study point", check_study_detects_bad_delays, short, speed)
    run("chain peaks of near_1500", check_chain_peaks, "near_1500")
    expect_rejected("chain peaks", check_chain_peaks, "near_1500", True)
    run("chain peaks of aperture_1500", check_chain_peaks, "aperture_1500")
    run("cases", check_cases)
    expect_rejected("case problems", check_case_problems_seen)
    committed = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    run("committed cases are current", check_cases_committed, committed)
    expect_rejected("committed cases", check_cases_committed, tempfile.mkdtemp(dir=os.environ.get("TMPDIR")))

    print(f"tables: run time {time.time() - began:.0f} s", flush=True)
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed", flush=True)
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        report("check run", False, f"{type(error).__name__}: {error}")
        print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed", flush=True)
        sys.exit(1)
