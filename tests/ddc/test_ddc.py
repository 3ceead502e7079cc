#!/usr/bin/env python3
"""Down-converter and half-band against the model, bit for bit."""

import argparse
import pathlib
import re
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from sonar import coeffs, downconverter as model  # noqa: E402

STAVES = 64
LEAD = 6
SIDE = 4


def sat16(value):
    return max(-32768, min(32767, value))


def build_case(seed):
    """Frames of a short run: idle, two phase sets, a re-phase and a retrain."""
    rng = np.random.default_rng(seed)
    frames = []
    segments = []

    def samples(count, loud=False):
        t = np.arange(count)[:, None]
        tone = 12000 * np.cos(2 * np.pi * (t / 4.0 + 0.003 * t) + np.arange(STAVES)[None, :] * 0.2)
        noise = rng.normal(0, 3000, (count, STAVES))
        rows = tone + noise
        if loud:
            rows = np.where(rng.random((count, STAVES)) < 0.5, 32767, -32768)
        return np.clip(np.rint(rows), -32768, 32767).astype(np.int64)

    def add(rows, aligned=True, marks=None, gaps=None):
        marks = marks or {}
        for n, row in enumerate(rows):
            gap = 11 if gaps is None else gaps[n]
            frames.append((gap, int(aligned), int(n in marks), marks.get(n, 0), 0, row))

    def gaps_for(count):
        gaps = np.full(count, 11)
        gaps[rng.random(count) < 0.3] = 10
        gaps[rng.random(count) < 0.02] = 60
        return gaps

    # Frames before alignment are ignored
    add(samples(20), aligned=False)

    # First phase set, an on-phase mark of the next ping, then a re-phase
    first = samples(16 * 40 + 5)
    add(first, marks={0: 5, 16 * 24: 6}, gaps=gaps_for(len(first)))
    segments.append(first)
    second = samples(16 * 30 + 9, loud=False)
    second[16 * 12:16 * 14] = samples(32, loud=True)
    add(second, marks={0: 7}, gaps=gaps_for(len(second)))
    segments.append(second)

    # Lose alignment, then set the phase again
    add(samples(4), aligned=False)
    third = samples(16 * 20 + 1)
    add(third, marks={0: 8}, gaps=gaps_for(len(third)))
    segments.append(third)
    return frames, segments


def write_frames(path, frames):
    with open(path, "w") as handle:
        for gap, aligned, mark, ping, error, row in frames:
            handle.write(f"{gap} {aligned} {mark} {ping} {error}\n")
            handle.write(" ".join(str(int(v) & 0xFFFF) for v in row) + "\n")


def expected_streams(segments):
    """Baseband outputs in RTL order, marks and the half-sample stream."""
    outputs = []
    marks = []
    for number, rows in enumerate(segments):
        blocks = (len(rows) - 1) // 16 + 1
        y_i, y_q = model.decimate(rows)
        start = len(outputs)
        marks.append((start + LEAD, (5, 7, 8)[number], int(number == 1)))
        if number == 0:
            marks.append((start + 24 + LEAD, 6, 0))
        for block in range(blocks):
            j = block - LEAD
            if j < 0:
                outputs.append((np.zeros(STAVES, dtype=np.int64), np.zeros(STAVES, dtype=np.int64)))
            else:
                outputs.append((y_i[j], y_q[j]))

    g = np.asarray(coeffs.HB_COEF, dtype=np.int64)
    half = []
    ready = []
    for n in range(2 * SIDE - 1, len(outputs)):
        j = n - SIDE
        ready.append(j)
        for stave in range(STAVES):
            mids = []
            for part in range(2):
                acc = sum(int(g[i]) * (int(outputs[j - i][part][stave]) + int(outputs[j + 1 + i][part][stave]))
                          for i in range(SIDE))
                mids.append(sat16((acc + (1 << (coeffs.HB_SHIFT - 1))) >> coeffs.HB_SHIFT))
            half.append(((2 * j) & 0xFFFF, stave, int(outputs[j][0][stave]), int(outputs[j][1][stave])))
            half.append(((2 * j + 1) & 0xFFFF, stave, mids[0], mids[1]))
    return outputs, marks, half, ready


def direct_output(rows, j, stave):
    """One output straight from the formula, without the model."""
    h = coeffs.DDC_COEF
    acc_i = acc_q = 0
    for k in range(193):
        t = 16 * j + 96 - k
        x = int(rows[t][stave]) if 0 <= t < len(rows) else 0
        acc_i += h[k] * x * (1, 0, -1, 0)[t % 4]
        acc_q += h[k] * -x * (0, 1, 0, -1)[t % 4]
    shift = coeffs.DDC_SHIFT
    return (sat16((acc_i + (1 << (shift - 1))) >> shift), sat16((acc_q + (1 << (shift - 1))) >> shift))


def read_rows(path, columns):
    rows = []
    for line in open(path):
        fields = line.split()
        if len(fields) != columns:
            raise ValueError(f"{path}: unparsed line {line.strip()!r}")
        rows.append(tuple(int(v) for v in fields))
    return rows


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, good, detail=""):
        if good:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if good else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)


def compare(results, segments, checks):
    outputs, marks, half, ready = expected_streams(segments)
    bb, half_seen, ready_seen, marks_seen, summary, half_cycles, ready_cycles, collisions = results

    # Model against the formula
    spot = [(0, 5, 3), (0, 30, 60), (1, 13, 17), (2, 10, 0)]
    mismatched = 0
    for segment, j, stave in spot:
        y_i, y_q = model.decimate(segments[segment])
        if (int(y_i[j][stave]), int(y_q[j][stave])) != direct_output(segments[segment], j, stave):
            mismatched += 1
    checks.check("model decimate equals the formula", mismatched == 0, f"{mismatched} of {len(spot)} differ")

    checks.check("testbench finished", summary is not None, summary or "no summary line")
    overrun = summary is not None and "overrun 0" in summary
    checks.check("no input bank overrun", overrun)
    close = summary is not None and summary.endswith("close baseband beats 0")
    checks.check("baseband beats spaced", close)
    checks.check("no block RAM read meets a write of its address", collisions == 0,
                 "no collision count" if collisions is None else f"{collisions} collisions")

    want = len(outputs) * STAVES
    checks.check("baseband beat count", len(bb) == want, f"{len(bb)} of {want}")

    order_bad = sum(1 for n, row in enumerate(bb) if row[1] != n % STAVES or row[0] != (n // STAVES) & 0xFFFF)
    checks.check("baseband stave order and sample count", order_bad == 0 and len(bb) > 0, f"{order_bad} out of place")

    value_bad = 0
    for n, row in enumerate(bb[:want]):
        expect_i, expect_q = outputs[n // STAVES]
        if (row[2], row[3]) != (int(expect_i[n % STAVES]), int(expect_q[n % STAVES])):
            value_bad += 1
    checks.check("baseband bit-equal to the model", value_bad == 0 and len(bb) == want, f"{value_bad} differ")

    checks.check("half-sample beat count", len(half_seen) == len(half), f"{len(half_seen)} of {len(half)}")
    half_bad = sum(1 for a, b in zip(half_seen, half) if a != b)
    checks.check("half-samples bit-equal", half_bad == 0 and len(half_seen) == len(half), f"{half_bad} differ")

    # Half-band against the model's own function on each segment
    model_bad = 0
    first = 0
    for rows in segments:
        blocks = (len(rows) - 1) // 16 + 1
        y_i, y_q = model.decimate(rows)
        h_i, h_q = model.halfband(y_i, y_q)
        for m in range(len(h_i)):
            newest = first + LEAD + m // 2 + SIDE
            if newest < 2 * SIDE - 1:
                continue
            base = (newest - (2 * SIDE - 1)) * 2 * STAVES
            for stave in range(STAVES):
                beat = base + 2 * stave + m % 2
                if beat >= len(half_seen) or half_seen[beat][2:] != (int(h_i[m][stave]), int(h_q[m][stave])):
                    model_bad += 1
        first += blocks
    checks.check("half-samples equal model halfband", model_bad == 0, f"{model_bad} differ")

    checks.check("half-ready sequence", ready_seen == [(r,) for r in ready], f"{len(ready_seen)} of {len(ready)}")

    # Each ready follows the last beat of its output and precedes the next output
    late = 0
    for n, cycle in enumerate(ready_cycles):
        last = 2 * STAVES * (n + 1) - 1
        if last >= len(half_cycles) or cycle <= half_cycles[last]:
            late += 1
        elif last + 1 < len(half_cycles) and cycle > half_cycles[last + 1]:
            late += 1
    checks.check("half-ready after the last beat of its output", late == 0 and len(ready_cycles) > 0,
                 f"{late} out of place")
    checks.check("ping marks with output 0 sample", marks_seen == marks, f"saw {marks_seen}, want {marks}")


def corrupt(results, which):
    bb, half_seen, ready_seen, marks_seen, summary, half_cycles, ready_cycles, collisions = \
        [list(r) if isinstance(r, list) else r for r in results]
    if which == "value":
        row = bb[900]
        bb[900] = row[:2] + (row[2] + 1, row[3])
    elif which == "order":
        bb[10], bb[11] = bb[11], bb[10]
    elif which == "count":
        bb = bb[:-1]
    elif which == "half":
        row = half_seen[500]
        half_seen[500] = row[:3] + (row[3] ^ 1,)
    elif which == "ready":
        ready_seen = ready_seen[1:]
    elif which == "mark":
        marks_seen = marks_seen[:1] + [(marks_seen[1][0] + 1,) + marks_seen[1][1:]] + marks_seen[2:]
    elif which == "overrun":
        summary = summary.replace("overrun 0", "overrun 1")
    elif which == "early":
        ready_cycles[3] = half_cycles[2 * STAVES * 4 - 2]
    elif which == "collision":
        collisions = 1
    return bb, half_seen, ready_seen, marks_seen, summary, half_cycles, ready_cycles, collisions


def run(sim, work, checks, plant=False):
    """Play the case through the testbench and check every stream."""
    work.mkdir(parents=True, exist_ok=True)
    print("test_ddc: writing case", flush=True)
    frames, segments = build_case(seed=7)
    write_frames(work / "frames.txt", frames)

    print("test_ddc: running testbench", flush=True)
    summary = None
    collisions = None
    try:
        result = subprocess.run([sim, f"+frames={work / 'frames.txt'}", f"+out={work}"],
                                capture_output=True, text=True, timeout=600)
        for line in result.stdout.splitlines():
            print("  " + line, flush=True)
            if "frames played, overrun" in line:
                summary = line.strip()
            counted = re.search(r"block RAM read-write collisions (\d+)$", line)
            if counted:
                collisions = int(counted.group(1))
        if result.returncode != 0:
            print(result.stderr)
            summary = None
            collisions = None
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"  testbench did not run: {error}")

    try:
        half_rows = read_rows(work / "half.txt", 5)
        ready_rows = read_rows(work / "ready.txt", 2)
        results = ([row[1:] for row in read_rows(work / "bb.txt", 5)], [row[1:] for row in half_rows],
                   [row[1:] for row in ready_rows], read_rows(work / "marks.txt", 3), summary,
                   [row[0] for row in half_rows], [row[0] for row in ready_rows], collisions)
    except (OSError, ValueError) as error:
        checks.check("testbench outputs readable", False, str(error))
        return

    if plant:
        for kind in ["value", "order", "count", "half", "ready", "mark", "overrun", "early", "collision"]:
            print(f"test_ddc: planting {kind}", flush=True)
            planted = Checks()
            compare(corrupt(results, kind), segments, planted)
            checks.check(f"planted {kind} fault caught", planted.failed > 0)
    else:
        compare(results, segments, checks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true", help="corrupt each result once and expect failures")
    args = parser.parse_args()
    checks = Checks()
    run(args.sim, pathlib.Path(args.work), checks, args.plant)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
