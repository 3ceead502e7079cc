#!/usr/bin/env python3
"""Down-converter and half-band against the model, bit for bit."""

import argparse
import collections
import copy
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
FIRST_READY = SIDE - 1
BUFFER = 64
HISTORY_WORDS = 2 * SIDE * STAVES

# Half-samples from output 0 of a phase that its stave buffers must hold at
# the first sweep, the 12 zeros before it up to the high neighbour of 2n + 8
SWEEP_FIRST = -2 * LEAD
SWEEP_LAST = 2 * SIDE + 1

Segment = collections.namedtuple("Segment", "rows marks rephase")


def sat16(value):
    return max(-32768, min(32767, value))


class Stimulus:
    """Random stave rows and the frame list that carries them."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.frames = []

    def samples(self, count, loud=False):
        t = np.arange(count)[:, None]
        tone = 12000 * np.cos(2 * np.pi * (t / 4.0 + 0.003 * t) + np.arange(STAVES)[None, :] * 0.2)
        noise = self.rng.normal(0, 3000, (count, STAVES))
        rows = tone + noise
        if loud:
            rows = np.where(self.rng.random((count, STAVES)) < 0.5, 32767, -32768)
        return np.clip(np.rint(rows), -32768, 32767).astype(np.int64)

    def add(self, rows, aligned=True, marks=None, gaps=None):
        marks = marks or {}
        for n, row in enumerate(rows):
            gap = 11 if gaps is None else gaps[n]
            self.frames.append((gap, int(aligned), int(n in marks), marks.get(n, 0), 0, row))

    def gaps_for(self, count):
        gaps = np.full(count, 11)
        gaps[self.rng.random(count) < 0.3] = 10
        gaps[self.rng.random(count) < 0.02] = 60
        return gaps


def build_case(seed):
    """Frames of a short run: idle, two phase sets, a re-phase and a retrain."""
    stimulus = Stimulus(seed)
    segments = []

    # Frames before alignment are ignored
    stimulus.add(stimulus.samples(20), aligned=False)

    # First phase set, an on-phase mark of the next ping, then a re-phase
    first = stimulus.samples(16 * 40 + 5)
    marks = {0: 5, 16 * 24: 6}
    stimulus.add(first, marks=marks, gaps=stimulus.gaps_for(len(first)))
    segments.append(Segment(first, marks, False))
    second = stimulus.samples(16 * 30 + 9)
    second[16 * 12:16 * 14] = stimulus.samples(32, loud=True)
    stimulus.add(second, marks={0: 7}, gaps=stimulus.gaps_for(len(second)))
    segments.append(Segment(second, {0: 7}, True))

    # Lose alignment, then set the phase again
    stimulus.add(stimulus.samples(4), aligned=False)
    third = stimulus.samples(16 * 20 + 1)
    stimulus.add(third, marks={0: 8}, gaps=stimulus.gaps_for(len(third)))
    segments.append(Segment(third, {0: 8}, False))
    return stimulus.frames, segments


def build_reset_case(seed):
    """Frames of a ping cut by a core reset in mid-frame, then a new phase set.

    Returns the frames, the segment before the reset cut to the frames that
    were played whole, the segments after it and the frame of the reset.
    """
    stimulus = Stimulus(seed)
    stimulus.add(stimulus.samples(20), aligned=False)

    # Run long enough that every stave buffer address holds output data. The
    # reset falls in frame cut, and the lanes stay aligned through it.
    cut = 16 * 48 + 8
    before = stimulus.samples(16 * 52)
    stimulus.add(before, marks={0: 9}, gaps=stimulus.gaps_for(len(before)))
    reset_frame = 20 + cut

    # Drop the lanes, then align and mark again
    stimulus.add(stimulus.samples(3), aligned=False)
    after = stimulus.samples(16 * 30 + 5)
    stimulus.add(after, marks={0: 10}, gaps=stimulus.gaps_for(len(after)))
    return stimulus.frames, [Segment(before[:cut], {0: 9}, False)], [Segment(after, {0: 10}, False)], reset_frame


def write_frames(path, frames):
    with open(path, "w") as handle:
        for gap, aligned, mark, ping, error, row in frames:
            handle.write(f"{gap} {aligned} {mark} {ping} {error}\n")
            handle.write(" ".join(str(int(v) & 0xFFFF) for v in row) + "\n")


class Expected:
    """Streams that the specification gives for one run from a reset."""

    def __init__(self, segments):
        zero = np.zeros(STAVES, dtype=np.int64)
        self.outputs = []
        self.lead = []
        self.marks = []
        self.phases = []
        for segment in segments:
            start = len(self.outputs)
            blocks = (len(segment.rows) - 1) // 16 + 1
            y_i, y_q = model.decimate(segment.rows)
            self.phases.append((start + LEAD, segment))
            for frame, ping in sorted(segment.marks.items()):
                block = (frame - 1) // 16 + 1
                self.marks.append((start + block + LEAD, ping, int(segment.rephase and frame == 0)))
            for block in range(blocks):
                j = block - LEAD
                self.lead.append(j < 0)
                self.outputs.append((zero, zero) if j < 0 else (y_i[j], y_q[j]))
        self.half, self.ready, self.centres = expected_half(self.outputs, self.lead)


def expected_half(outputs, lead):
    """Half-sample stream, half-ready sequence and written centres in order.

    A centre is written once output centre + 4 has arrived. It is told with
    half-ready when outputs centre - 3 to centre + 4 all came after the
    reset, and a lead output is written as two zeros even without them.
    """
    g = np.asarray(coeffs.HB_COEF, dtype=np.int64)
    half = []
    ready = []
    centres = []
    for j in range(len(outputs) - SIDE):
        full = j >= FIRST_READY
        if not (full or lead[j]):
            continue
        centres.append(j)
        if full:
            ready.append(j)
        for stave in range(STAVES):
            if lead[j]:
                half.append(((2 * j) & 0xFFFF, stave, 0, 0))
                half.append(((2 * j + 1) & 0xFFFF, stave, 0, 0))
                continue
            mids = []
            for part in range(2):
                acc = sum(int(g[i]) * (int(outputs[j - i][part][stave]) + int(outputs[j + 1 + i][part][stave]))
                          for i in range(SIDE))
                mids.append(sat16((acc + (1 << (coeffs.HB_SHIFT - 1))) >> coeffs.HB_SHIFT))
            half.append(((2 * j) & 0xFFFF, stave, int(outputs[j][0][stave]), int(outputs[j][1][stave])))
            half.append(((2 * j + 1) & 0xFFFF, stave, mids[0], mids[1]))
    return half, ready, centres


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


class Log:
    """What the testbench wrote, every row led by its cycle."""

    def __init__(self, bb, half, ready, marks, summary=None, collisions=None, history=None, reset=None,
                 reset_line=None):
        self.bb = bb
        self.half = half
        self.ready = ready
        self.marks = marks
        self.summary = summary
        self.collisions = collisions
        self.history = history
        self.reset = reset
        self.reset_line = reset_line

    def split(self, cycle):
        """The rows before a cycle and those from it on."""
        parts = []
        for keep in (lambda row: row[0] < cycle, lambda row: row[0] >= cycle):
            parts.append(Log(*[[row for row in rows if keep(row)] for rows in (self.bb, self.half, self.ready,
                                                                               self.marks)]))
        return parts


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


def check_bench(log, checks, prefix):
    """Summary lines of one testbench run."""
    summary = log.summary
    checks.check(prefix + "testbench finished", summary is not None, summary or "no summary line")
    checks.check(prefix + "no input bank overrun", summary is not None and "overrun 0" in summary)
    checks.check(prefix + "baseband beats spaced", summary is not None and summary.endswith("close baseband beats 0"))
    checks.check(prefix + "no block RAM read meets a write of its address", log.collisions == 0,
                 "no collision count" if log.collisions is None else f"{log.collisions} collisions")


def check_run(log, expected, checks, prefix):
    """Every stream of one run from a reset against the specification and the model."""
    bb = [row[1:] for row in log.bb]
    half_seen = [row[1:] for row in log.half]
    half_cycles = [row[0] for row in log.half]
    outputs = expected.outputs

    want = len(outputs) * STAVES
    checks.check(prefix + "baseband beat count", len(bb) == want, f"{len(bb)} of {want}")

    order_bad = sum(1 for n, row in enumerate(bb) if row[1] != n % STAVES or row[0] != (n // STAVES) & 0xFFFF)
    checks.check(prefix + "baseband stave order and sample count", order_bad == 0 and len(bb) > 0,
                 f"{order_bad} out of place")

    value_bad = 0
    for n, row in enumerate(bb[:want]):
        expect_i, expect_q = outputs[n // STAVES]
        if (row[2], row[3]) != (int(expect_i[n % STAVES]), int(expect_q[n % STAVES])):
            value_bad += 1
    checks.check(prefix + "baseband bit-equal to the model", value_bad == 0 and len(bb) == want, f"{value_bad} differ")

    # Lead flag on the six outputs before output 0 of each phase
    lead_bad = sum(1 for n, row in enumerate(bb[:want]) if row[4] != int(expected.lead[n // STAVES]))
    lead_count = sum(row[4] for row in bb)
    checks.check(prefix + "baseband lead flag on exactly the six outputs before each output 0",
                 lead_bad == 0 and len(bb) == want,
                 f"{lead_bad} differ, {lead_count // STAVES} outputs flagged of {sum(expected.lead)}")

    checks.check(prefix + "half-sample beat count", len(half_seen) == len(expected.half),
                 f"{len(half_seen)} of {len(expected.half)}")
    half_bad = sum(1 for a, b in zip(half_seen, expected.half) if a != b)
    checks.check(prefix + "half-samples bit-equal", half_bad == 0 and len(half_seen) == len(expected.half),
                 f"{half_bad} differ")

    # Both half-samples of every lead output are zero
    written = {}
    for row in half_seen:
        written.setdefault((row[0], row[1]), []).append(row[2:])
    zero_bad = 0
    for centre, lead in enumerate(expected.lead):
        if not lead or centre + SIDE >= len(outputs):
            continue
        for stave in range(STAVES):
            for index in (2 * centre, 2 * centre + 1):
                if written.get((index & 0xFFFF, stave)) != [(0, 0)]:
                    zero_bad += 1
    checks.check(prefix + "both half-samples of every lead output written once as zero", zero_bad == 0,
                 f"{zero_bad} missing or nonzero")

    # Half-band against the model's own function on each segment
    model_bad = 0
    for output_zero, segment in expected.phases:
        y_i, y_q = model.decimate(segment.rows)
        h_i, h_q = model.halfband(y_i, y_q)
        for m in range(len(h_i)):
            index = (2 * output_zero + m) & 0xFFFF
            for stave in range(STAVES):
                if written.get((index, stave)) != [(int(h_i[m][stave]), int(h_q[m][stave]))]:
                    model_bad += 1
    checks.check(prefix + "half-samples equal model halfband", model_bad == 0, f"{model_bad} differ")

    ready_seen = [row[1] for row in log.ready]
    checks.check(prefix + "half-ready sequence", ready_seen == expected.ready,
                 f"{len(ready_seen)} of {len(expected.ready)}, first "
                 f"{ready_seen[0] if ready_seen else 'none'}")

    # Each ready follows the last beat of its output and precedes the next output
    position = {row[:2]: n for n, row in enumerate(half_seen)}
    late = 0
    for cycle, sample in log.ready:
        last = position.get(((2 * sample + 1) & 0xFFFF, STAVES - 1))
        if last is None or cycle <= half_cycles[last]:
            late += 1
        elif last + 1 < len(half_cycles) and cycle > half_cycles[last + 1]:
            late += 1
    checks.check(prefix + "half-ready after the last beat of its output", late == 0 and len(log.ready) > 0,
                 f"{late} out of place")

    # Zero jobs of outputs 0 to 2 ahead of every half-ready
    first_ready = log.ready[0][0] if log.ready else None
    early = [row for row in log.half if row[1] < 2 * FIRST_READY]
    early_late = sum(1 for row in early if first_ready is None or row[0] >= first_ready)
    want_early = 2 * FIRST_READY * STAVES
    checks.check(prefix + "half-samples 0 to 5 of every stave written before the first half-ready",
                 early_late == 0 and len(early) == want_early and first_ready is not None,
                 f"{len(early)} of {want_early} written, {early_late} not before it")

    marks_seen = [row[1:] for row in log.marks]
    checks.check(prefix + "ping marks with output 0 sample", marks_seen == expected.marks,
                 f"saw {marks_seen}, want {expected.marks}")


class StaveBuffers:
    """Beam path stave buffers, 64 half-samples per stave at half_index mod 64."""

    def __init__(self):
        self.value = np.zeros((STAVES, BUFFER, 2), dtype=np.int64)
        self.cycle = np.full((STAVES, BUFFER), -1, dtype=np.int64)

    def write(self, row):
        cycle, index, stave, value_i, value_q = row
        self.value[stave, index % BUFFER] = (value_i, value_q)
        self.cycle[stave, index % BUFFER] = cycle


def replay(log, probes):
    """Apply the half-sample writes in cycle order and call each probe at its cycle.

    A probe sees every write from before its cycle and none from its cycle
    on, since a half-ready in the cycle of a write does not cover it.
    """
    buffers = StaveBuffers()
    pending = sorted(probes, key=lambda probe: probe[0])
    rows = iter(sorted(log.half))
    row = next(rows, None)
    for cycle, probe in pending:
        while row is not None and row[0] < cycle:
            buffers.write(row)
            row = next(rows, None)
        probe(buffers)


def sweep_view(output_zero, segment):
    """Half-samples that the model gathers for the first sweep of a phase."""
    y_i, y_q = model.decimate(segment.rows)
    h_i, h_q = model.halfband(y_i, y_q)
    view = {}
    for offset in range(SWEEP_FIRST, SWEEP_LAST + 1):
        for stave in range(STAVES):
            value = (0, 0) if offset < 0 else (int(h_i[offset][stave]), int(h_q[offset][stave]))
            view[(2 * output_zero + offset) % BUFFER, stave] = value
    return view


def check_buffers(log, runs, checks, prefix, reset=None):
    """Stave buffers at the first sweep of every phase and across a core reset.

    runs lists (first cycle, Expected, name) of each run from a reset. The
    first sweep of a phase whose output 0 is p waits for half-ready p + 4.
    """
    probes = []
    verdicts = []

    for start, expected, name in runs:
        for output_zero, segment in expected.phases:
            label = f"{name}output 0 at {output_zero}"
            ready = [row[0] for row in log.ready if row[0] >= start and row[1] == output_zero + SIDE]
            view = sweep_view(output_zero, segment)

            def look(buffers, view=view, label=label):
                bad = sum(1 for (address, stave), value in view.items()
                          if tuple(buffers.value[stave, address]) != value)
                verdicts.append((label, bad))

            if ready:
                probes.append((ready[0], look))
            else:
                verdicts.append((label, None))

    # Keep what the buffers held when the reset came, then look again at the
    # first sweep after it
    held = {}
    if reset is not None:
        def hold(buffers):
            held["value"] = buffers.value[:, :2 * LEAD].copy()

        after = [row[0] for row in log.ready if row[0] >= reset and row[1] >= LEAD + SIDE]
        cleared = {}

        def look_after(buffers):
            fresh = buffers.cycle[:, :2 * LEAD] >= reset
            zero = np.all(buffers.value[:, :2 * LEAD] == 0, axis=2)
            cleared["stale"] = int(np.sum(~fresh))
            cleared["bad"] = int(np.sum(~(fresh & zero)))

        probes.append((reset, hold))
        if after:
            probes.append((after[0], look_after))

    replay(log, probes)

    failed = [f"{label}: {'no half-ready' if bad is None else f'{bad} differ'}"
              for label, bad in verdicts if bad != 0]
    checks.check(prefix + "stave buffers hold the model half-samples -12 to 9 of every phase at its first sweep",
                 not failed and len(verdicts) > 0, "; ".join(failed) or f"{len(verdicts)} phases")

    if reset is None:
        return
    value = held.get("value")
    empty = STAVES * 2 * LEAD if value is None else int(np.sum(np.all(value == 0, axis=2)))
    checks.check(prefix + "stave buffer addresses 0 to 11 hold data when the core reset comes", empty == 0,
                 f"{empty} of {STAVES * 2 * LEAD} zero")
    bad = cleared.get("bad")
    checks.check(prefix + "stave buffer addresses 0 to 11 overwritten with zero after the core reset "
                 "before half-ready 10", bad == 0,
                 "no half-ready 10 after the reset" if bad is None else
                 f"{bad} of {STAVES * 2 * LEAD} not zero or not written, {cleared['stale']} still from before")


def compare(stream_log, stream_segments, reset_log, reset_case, checks):
    """Check the power-up case and the core reset case."""
    # Model against the formula
    spot = [(0, 5, 3), (0, 30, 60), (1, 13, 17), (2, 10, 0)]
    mismatched = 0
    for segment, j, stave in spot:
        rows = stream_segments[segment].rows
        y_i, y_q = model.decimate(rows)
        if (int(y_i[j][stave]), int(y_q[j][stave])) != direct_output(rows, j, stave):
            mismatched += 1
    checks.check("model decimate equals the formula", mismatched == 0, f"{mismatched} of {len(spot)} differ")

    expected = Expected(stream_segments)
    check_bench(stream_log, checks, "")
    check_run(stream_log, expected, checks, "")
    check_buffers(stream_log, [(0, expected, "")], checks, "")

    # Core reset in mid-stream
    before_segments, after_segments = reset_case
    prefix = "core reset: "
    check_bench(reset_log, checks, prefix)
    checks.check(prefix + "reset pulsed in mid-frame", reset_log.reset is not None,
                 reset_log.reset_line if reset_log.reset is not None else "no reset line")
    history = reset_log.history
    checks.check(prefix + "half-band history nonzero in every slot of every stave when the reset comes",
                 history == HISTORY_WORDS,
                 "no history line" if history is None else f"{history} of {HISTORY_WORDS} words")
    if reset_log.reset is None:
        return

    before, after = reset_log.split(reset_log.reset)
    cut = Expected(before_segments)

    # Stream before the reset is a prefix of the whole run, at most the
    # output in its filter period is lost
    bb = [row[1:] for row in before.bb]
    flat = [(n & 0xFFFF, s, int(cut.outputs[n][0][s]), int(cut.outputs[n][1][s]), int(cut.lead[n]))
            for n in range(len(cut.outputs)) for s in range(STAVES)]
    differ = sum(1 for a, b in zip(bb, flat) if a != b)
    checks.check(prefix + "baseband before the reset is the model stream up to the cut",
                 differ == 0 and len(bb) <= len(flat) and len(bb) >= (len(cut.outputs) - 1) * STAVES,
                 f"{len(bb)} beats of {len(flat)}, {differ} differ")
    half = [row[1:] for row in before.half]
    differ = sum(1 for a, b in zip(half, cut.half) if a != b)
    checks.check(prefix + "half-samples before the reset are the specified stream up to the cut",
                 differ == 0 and len(half) <= len(cut.half) and len(half) >= (len(cut.centres) - 2) * 2 * STAVES,
                 f"{len(half)} beats of {len(cut.half)}, {differ} differ")
    ready = [row[1] for row in before.ready]
    checks.check(prefix + "half-ready before the reset", ready == cut.ready[:len(ready)] and len(ready) > 0,
                 f"{len(ready)} of {len(cut.ready)}")
    checks.check(prefix + "ping mark before the reset", [row[1:] for row in before.marks] == cut.marks,
                 f"saw {[row[1:] for row in before.marks]}, want {cut.marks}")

    expected = Expected(after_segments)
    check_run(after, expected, checks, prefix + "after the reset: ")
    check_buffers(reset_log, [(0, cut, "before the reset, "), (reset_log.reset, expected, "after it, ")], checks,
                  prefix, reset=reset_log.reset)


def corrupt(logs, which):
    """Plant one fault in a copy of the testbench logs."""
    stream, reset = copy.deepcopy(logs)
    if which == "value":
        row = stream.bb[900]
        stream.bb[900] = row[:3] + (row[3] + 1,) + row[4:]
    elif which == "order":
        stream.bb[10], stream.bb[11] = stream.bb[11], stream.bb[10]
    elif which == "count":
        stream.bb = stream.bb[:-1]
    elif which == "half":
        row = stream.half[500]
        stream.half[500] = row[:4] + (row[4] ^ 1,)
    elif which == "ready":
        stream.ready = stream.ready[1:]
    elif which == "mark":
        row = stream.marks[1]
        stream.marks[1] = row[:1] + (row[1] + 1,) + row[2:]
    elif which == "overrun":
        stream.summary = stream.summary.replace("overrun 0", "overrun 1")
    elif which == "early":
        _, sample = stream.ready[3]
        stream.ready[3] = (stream.half[2 * STAVES * (sample + 1) - 2][0], sample)
    elif which == "collision":
        stream.collisions = 1
    elif which == "lead":
        row = stream.bb[STAVES * LEAD + 3]
        stream.bb[STAVES * LEAD + 3] = row[:5] + (1,)
    elif which == "midpoint":
        # Midpoint of the last lead output before the re-phase
        number = next(n for n, row in enumerate(stream.marks) if row[3] == 1)
        index = 2 * stream.marks[number][1] - 1
        spot = next(n for n, row in enumerate(stream.half) if row[1] == index and row[2] == 40)
        row = stream.half[spot]
        stream.half[spot] = row[:3] + (row[3] + 1,) + row[4:]
    elif which == "stale":
        reset.half = [row for row in reset.half if not (row[0] >= reset.reset and row[1] < 2 and row[2] == 5)]
    elif which == "late zero":
        first = next(row[0] for row in reset.ready if row[0] >= reset.reset)
        reset.half = [(first + 1,) + row[1:] if row[0] >= reset.reset and row[1] == 1 and row[2] == 9 else row
                      for row in reset.half]
    elif which == "history":
        reset.history = HISTORY_WORDS - 1
    return stream, reset


PLANTS = ["value", "order", "count", "half", "ready", "mark", "overrun", "early", "collision",
          "lead", "midpoint", "stale", "late zero", "history"]


def play(sim, work, frames, checks, extra=()):
    """Run the testbench on one frame list and read what it wrote."""
    work.mkdir(parents=True, exist_ok=True)
    write_frames(work / "frames.txt", frames)
    print(f"test_ddc: running testbench in {work}", flush=True)
    summary = collisions = history = reset = reset_line = None
    try:
        result = subprocess.run([sim, f"+frames={work / 'frames.txt'}", f"+out={work}", *extra],
                                capture_output=True, text=True, timeout=600)
        for line in result.stdout.splitlines():
            print("  " + line, flush=True)
            if "frames played, overrun" in line:
                summary = line.strip()
            counted = re.search(r"block RAM read-write collisions (\d+)$", line)
            if counted:
                collisions = int(counted.group(1))
            nonzero = re.search(r"half-band history words nonzero at the reset (\d+) of (\d+)$", line)
            if nonzero:
                history = int(nonzero.group(1))
            pulsed = re.search(r"core reset at cycle (\d+), frame (\d+) stave (\d+)$", line)
            if pulsed:
                reset = int(pulsed.group(1))
                reset_line = line.strip()
        if result.returncode != 0:
            print(result.stderr)
            summary = collisions = history = reset = reset_line = None
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"  testbench did not run: {error}")

    try:
        log = Log(read_rows(work / "bb.txt", 6), read_rows(work / "half.txt", 5), read_rows(work / "ready.txt", 2),
                  read_rows(work / "marks.txt", 4), summary, collisions, history, reset, reset_line)
    except (OSError, ValueError) as error:
        checks.check(f"testbench outputs readable in {work.name}", False, str(error))
        return None
    return log


def run(sim, work, checks, plant=False):
    """Play both cases through the testbench and check every stream."""
    print("test_ddc: writing the power-up case", flush=True)
    frames, segments = build_case(seed=7)
    stream = play(sim, work / "stream", frames, checks)

    print("test_ddc: writing the core reset case", flush=True)
    frames, before, after, reset_frame = build_reset_case(seed=11)
    reset = play(sim, work / "reset", frames, checks, [f"+reset_frame={reset_frame}", "+reset_stave=32"])
    if stream is None or reset is None:
        return

    if plant:
        for kind in PLANTS:
            print(f"test_ddc: planting {kind}", flush=True)
            planted = Checks()
            stream_bad, reset_bad = corrupt((stream, reset), kind)
            compare(stream_bad, segments, reset_bad, (before, after), planted)
            checks.check(f"planted {kind} fault caught", planted.failed > 0)
    else:
        compare(stream, segments, reset, (before, after), checks)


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
