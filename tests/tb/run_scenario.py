"""Top-level scenarios through the pins: link loss, duty limit, drifting clocks and the host port."""

import argparse
import fcntl
import json
import os
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402
import host_script  # noqa: E402
import lane_eye  # noqa: E402
import run_tb  # noqa: E402
from run_tb import results  # noqa: E402

SAMPLE_CLOCK_PS = 625000.0
STAVES_PER_SAMPLE = 16
GOOD_FRAMES_TO_RESUME = 1024

# The watchdog stops the outputs four sample periods after the last good
# frame of lane 0. The allowance covers the lane pipeline, the toggle
# synchronizer and the pin register, about 0.2 us together.
STOP_PERIODS = 4
STOP_ALLOWANCE_PS = 250000.0

# Board drops for the link scenarios: 50 us from 10 us into the pulse of
# the fourth ping, and 1.2 ms from 1.5 ms into the reception of the sixth,
# which holds the link down over the announcement of the seventh. A drop
# also touches the tail of the ping before it, so the first two pings are
# the ones compared before the drops.
LINK_DROPS = ["+drop0_mark=3", "+drop0_delay_ns=10000", "+drop0_length_us=50",
              "+drop1_mark=5", "+drop1_delay_ns=1500000", "+drop1_length_us=1200", "+ping_skips"]

# A beam sample looks 208 stave samples past its own, so a ping is touched
# by a drop that starts up to that far past its end
LOOK_AHEAD_PS = 208 * SAMPLE_CLOCK_PS
FILTER_HISTORY_PS = 12 * STAVES_PER_SAMPLE * SAMPLE_CLOCK_PS

SCENARIOS = {
    "link_a": {"case": "link_1500", "script": "link", "drops": 2,
               "plusargs": LINK_DROPS + ["+lane_skew=01210212", "+link_clock_offset_ps=1300"]},
    "link_b": {"case": "link_1500", "script": "link", "drops": 2,
               "plusargs": LINK_DROPS + ["+lane_skew=21012100", "+link_clock_offset_ps=3400"]},
    "link_skew": {"case": "link_1500", "script": "link", "drops": 2,
                  "plusargs": LINK_DROPS + ["+lane_skew=00000022", "+link_clock_offset_ps=600"]},
    # The skews of link_a with part of a bit more on five lanes, and a drop
    # that returns with the clock and the lanes moved, so every lane trains
    # to another eye
    "link_eye": {"case": "link_1500", "script": "eye", "pings": False,
                 "drop": {"length_us": 600, "read_us": 300, "offset_ps": 600,
                          "delays_ps": "1900,0,0,2700,250,0,1300,0"},
                 "plusargs": ["+lane_skew=01210212", "+link_clock_offset_ps=1300",
                              "+lane_delay_ps=0,400,0,1500,2300,0,800,0", "+tail_us=50"]},
    "duty": {"case": "duty_1500", "script": "duty", "plusargs": ["+ping_grid_restarts=2"]},
    "drift_up": {"case": "tb_1500", "script": "drift",
                 "plusargs": ["+osc_ppm=-50", "+tcxo_ppm=50", "+phy_ppm=100"]},
    "drift_down": {"case": "tb_1500", "script": "drift",
                   "plusargs": ["+osc_ppm=50", "+tcxo_ppm=-50", "+phy_ppm=-100"]},
    "host": {"case": "host_1500", "script": "host", "plusargs": []},
}


def read_marks(work):
    """Marks seen by the board: number, edge offset from the first mark, time and period."""
    path = Path(work) / "marks.txt"
    marks = []
    for line in (path.read_text().splitlines() if path.exists() else []):
        index, number, offset, at, period = line.split()
        marks.append({"number": int(number), "offset": int(offset), "time": float(at),
                      "period": float(period)})
    return marks


def read_link_events(work):
    path = Path(work) / "link_events.txt"
    drops = []
    for line in (path.read_text().splitlines() if path.exists() else []):
        fields = line.split()
        if fields[0] == "drop":
            drops.append({"mark": int(fields[1]), "time": float(fields[2]),
                          "last_frame_end": float(fields[3]), "restore": None})
        elif fields[0] == "restore" and drops:
            drops[-1]["restore"] = float(fields[2])
    return drops


def shown_values(output):
    """Values the host script showed, by name."""
    values = {}
    for line in output:
        words = line.split()
        if len(words) >= 3 and words[1] == "reads" and words[0].isupper():
            values[words[0]] = int(words[2])
    return values


def script_marks(output):
    """Times in ps at which the host script reached each of its marks."""
    times = {}
    for line in output:
        words = line.split()
        if line.strip().startswith("script reached") and len(words) >= 5:
            times[words[2]] = float(words[4]) * 1.0e6
    return times


def ping_slots(marks, ping_samples):
    """Grid slot of every fired ping, from the board's mark offsets."""
    period = ping_samples * STAVES_PER_SAMPLE
    return [mark["offset"] // period if mark["offset"] % period == 0 else None for mark in marks]


def beam_peak(beams):
    power = beams[..., 0].astype(np.float64) ** 2 + beams[..., 1].astype(np.float64) ** 2
    sample, beam = np.unravel_index(np.argmax(power), power.shape)
    return int(sample), int(beam)


def load_beams(path, shape):
    data = np.fromfile(path, dtype="<i4") if Path(path).exists() else np.zeros(0, "<i4")
    if data.size != int(np.prod(shape)):
        return None
    return data.reshape(shape)


def pulse_spans(edges, start, end):
    """Edges of every output in [start, end), as (first rise, last fall, count)."""
    inside = [edge for edge in edges if start <= edge[0] < end]
    if not inside:
        return None
    return inside[0][0], inside[-1][0], len(inside)


def check_link(case, model_dir, work, scenario, output):
    """Projectors stop, no ping while down, pinging resumes, range zero repeats."""
    samples = case["registers"]["PING_SAMPLES"]
    ping_ps = samples * STAVES_PER_SAMPLE * SAMPLE_CLOCK_PS
    marks = read_marks(work)
    drops = read_link_events(work)
    edges = compare.projector_edges(work)
    results.check(len(drops) == scenario["drops"] and all(d["restore"] for d in drops),
                  "link_drops_made", f"{len(drops)} of {scenario['drops']} drops made and restored")
    results.check(len(marks) >= 2, "link_marks_seen", f"{len(marks)} marks")
    if len(marks) < 2:
        return
    tick_ps = marks[0]["period"] / 32.0

    # Disturbed windows: from each drop until the link has had time to deliver
    # its 1,024 good frames after the restore
    blocked = [(d["time"], d["restore"] + GOOD_FRAMES_TO_RESUME * SAMPLE_CLOCK_PS) for d in drops]

    for number, drop in enumerate(drops):
        label = f"link_drop_{number}"
        bound = drop["last_frame_end"] + STOP_PERIODS * SAMPLE_CLOCK_PS + STOP_ALLOWANCE_PS
        before = [m for m in marks if m["time"] <= drop["time"]]
        e0 = before[-1]["time"] if before else 0.0

        # Outputs of the ping that was running stop by the bound
        span = pulse_spans(edges, e0, drop["restore"])
        delays = case["registers"].get("PROJ_DELAY", [[0]])
        full = e0 + (case["registers"]["PULSE_CYCLES"] * 128 + max(map(max, delays))) * tick_ps
        in_pulse = span is not None and span[0] <= drop["time"] < full
        last = span[1] if span else None
        if in_pulse:
            results.check(last <= bound, f"{label}_projectors_stopped",
                          f"last edge {(last - drop['time']) / 1e6:.3f} us after the drop, bound "
                          f"{(bound - drop['time']) / 1e6:.3f} us (last good frame of lane 0 "
                          f"{(drop['time'] - drop['last_frame_end']) / 1e6:.3f} us before the drop)")
            results.check(last < full, f"{label}_pulse_cut",
                          f"pulse ended {(last - e0) / 1e6:.2f} us after E0, a whole pulse ends at "
                          f"{(full - e0) / 1e6:.2f} us")
        else:
            results.note(f"{label}: drop {(drop['time'] - e0) / 1e6:.1f} us after E0, "
                         f"no pulse running")

        # Nothing fires from the stop bound until the link can be up again
        window = (bound, blocked[number][1])
        fired = [m for m in marks if window[0] <= m["time"] < window[1]]
        rising = [e for e in edges if window[0] <= e[0] < window[1]]
        results.check(not fired and not rising, f"{label}_no_ping_while_down",
                      f"{len(fired)} marks and {len(rising)} projector edges from the stop bound to "
                      f"{(window[1] - drop['restore']) / 1e6:.0f} us after the restore")

        # Pinging resumes by itself and the projectors fire again
        later = [m for m in marks if m["time"] >= drop["restore"]]
        fired_again = later and pulse_spans(edges, later[0]["time"], later[0]["time"] + ping_ps)
        results.check(bool(later) and bool(fired_again), f"{label}_pinging_resumed",
                      f"first mark {(later[0]['time'] - drop['restore']) / 1e6:.0f} us after the "
                      f"restore" if later else "no mark after the restore")

    # At least one ping period must have begun while a link was down, or the
    # checks above prove nothing about holding pings off
    period = samples * STAVES_PER_SAMPLE
    offsets = [m["offset"] for m in marks]
    skipped = sum(max(0, (b - a) // period - 1) for a, b in zip(offsets, offsets[1:]))
    results.check(skipped >= 1, "link_ping_held_off", f"{skipped} grid slots without a ping")

    # Ping numbers count only the pings that fired, across the drops
    numbers = [m["number"] for m in marks]
    results.check(numbers == [n & 0xF for n in range(len(marks))], "link_ping_numbers_continue",
                  f"echoed numbers {numbers}")

    # Beams of every ping that no drop touched, against the model at its grid slot
    slots = ping_slots(marks, samples)
    shape = json.loads((Path(model_dir) / "beams_0.json").read_text())["shape"]
    peaks, intact = {}, []
    for number, (mark, slot) in enumerate(zip(marks, slots)):
        start, end = mark["time"], mark["time"] + ping_ps
        touched = any(a < end + LOOK_AHEAD_PS and b > start - FILTER_HISTORY_PS for a, b in blocked)
        seen = load_beams(Path(work) / f"dut_beams_{number}.bin", shape)
        expected_path = Path(model_dir) / f"beams_{slot}.bin"
        if touched or seen is None or slot is None or not expected_path.exists():
            results.note(f"ping {number} (slot {slot}): "
                         f"{'touched by a drop' if touched else 'not compared'}")
            continue
        expected = np.fromfile(expected_path, dtype="<i4").reshape(shape)
        wrong = int(np.count_nonzero(seen != expected))
        results.check(wrong == 0, f"link_ping_{number}_beams_bit_equal",
                      f"grid slot {slot}, {wrong} values differ")
        peaks[number] = beam_peak(seen)
        intact.append(number)

    first_drop = drops[0]["time"] if drops else float("inf")
    before = [n for n in intact if marks[n]["time"] < first_drop]
    after = [n for n in intact if marks[n]["time"] > first_drop]
    results.check(bool(before) and bool(after), "link_pings_either_side",
                  f"intact pings {before} before and {after} after the first drop")
    expected_peak = beam_peak(np.fromfile(Path(model_dir) / "beams_0.bin", dtype="<i4").reshape(shape))
    for n in intact:
        reference = peaks[before[0]] if before else expected_peak
        shift = abs(peaks[n][0] - reference[0])
        results.check(shift <= 1 and abs(peaks[n][1] - reference[1]) <= 1, f"link_ping_{n}_range_zero",
                      f"peak at sample {peaks[n][0]} beam {peaks[n][1]}, first ping {reference}, "
                      f"model {expected_peak}")
    (Path(work) / "range_zero.json").write_text(json.dumps(
        {"peaks": {str(n): peaks[n] for n in intact}, "model": expected_peak}) + "\n")


def compare_range_zero(works):
    """Peak sample of the point target across runs, each from its own power-up."""
    seen, found = [], 0
    for work in works:
        path = Path(work) / "range_zero.json"
        if not results.check(path.exists(), "range_zero_record", str(path)):
            continue
        found += 1
        record = json.loads(path.read_text())
        seen += [(Path(work).name, int(n), tuple(peak)) for n, peak in record["peaks"].items()]
    samples = [peak[0] for _, _, peak in seen]
    spread = max(samples) - min(samples) if samples else None
    results.check(len(works) >= 2 and found == len(works) and spread is not None and spread <= 1,
                  "range_zero_across_power_ups",
                  f"{len(seen)} pings in {len(works)} runs, peak samples {sorted(set(samples))}")


def check_duty(case, model_dir, work, output):
    """First pulse whole, then every ping refused across both resets."""
    marks = read_marks(work)
    edges = compare.projector_edges(work)
    times = script_marks(output)
    values = shown_values(output)
    ping_ps = case["registers"]["PING_SAMPLES"] * STAVES_PER_SAMPLE * SAMPLE_CLOCK_PS
    if not results.check(len(marks) >= 1, "duty_first_ping_seen", f"{len(marks)} marks"):
        return
    record = json.loads((Path(model_dir) / "tx_0.json").read_text())
    tick_ps = marks[0]["period"] / 32.0
    span = pulse_spans(edges, marks[0]["time"], marks[0]["time"] + ping_ps)
    model_span = max(falls[-1] for projector in record["projectors"] for falls in
                     (projector["a"]["fall"], projector["b"]["fall"]) if falls)
    results.check(span is not None and not record["refused"] and record["cut_tick"] is None and
                  abs((span[1] - marks[0]["time"]) / tick_ps - model_span) <= 1,
                  "duty_first_pulse_whole", f"last edge {(span[1] - marks[0]['time']) / tick_ps:.1f} "
                  f"ticks after E0, model {model_span}" if span else "no pulse")

    # Pings after the first fire but drive nothing, before and after both resets
    refused = [m for m in marks[1:] if not pulse_spans(edges, m["time"], m["time"] + ping_ps)]
    results.check(len(refused) == len(marks) - 1, "duty_later_pings_refused",
                  f"{len(refused)} of {len(marks) - 1} later pings drove no output")
    for name in ("tx_reset", "tcxo_stop"):
        after = [m for m in marks if name in times and m["time"] > times[name]]
        results.check(len(after) >= 1, f"duty_pinging_after_{name}",
                      f"{len(after)} pings fired after it, none driven")
    # COUNT_DUTY is read before the rewrite clears it; a refusal comes at E0
    hot = [m for m in refused if "rewrite" in times and m["time"] < times["rewrite"]]
    results.check(values.get("COUNT_DUTY_HOT") == len(hot), "duty_refusals_counted",
                  f"COUNT_DUTY {values.get('COUNT_DUTY_HOT')} before the rewrite, {len(hot)} "
                  f"refused pings seen at the pins by then")


def scenario_script(name, scenario, case, model_dir, path):
    kind = scenario["script"]
    if kind == "drift":
        counters = [(n, 0 if n in ("COUNT_REALIGN", "COUNT_LINK_LOST") else v)
                    for n, v in host_script.EXPECTED_COUNTERS]
        host_script.case_script(case, model_dir, path, True, counters=counters)
        return None
    if kind == "link":
        return host_script.link_script(case, model_dir, path, scenario["drops"])
    if kind == "duty":
        return host_script.duty_script(case, model_dir, path)
    if kind == "host":
        return host_script.host_port_script(case, model_dir, path)
    if kind == "eye":
        return host_script.eye_script(case, model_dir, path, scenario["drop"])
    raise ValueError(kind)


def run_scenario(arguments, name):
    scenario = SCENARIOS[name]
    case_path = ROOT / "tests" / "cases" / f"{scenario['case']}.json"
    if not results.check(case_path.exists(), f"{name}_case_present", str(case_path.relative_to(ROOT))):
        return
    case = json.loads(case_path.read_text())
    work = Path(arguments.build) / "top" / f"run_{name}"
    model_dir = work / "model"
    model_dir.mkdir(parents=True, exist_ok=True)
    for old in list(work.glob("dut_*.bin")) + list(work.glob("*.txt")):
        old.unlink()
    done = subprocess.run([sys.executable, "-m", "sonar.chain", str(case_path), str(model_dir)],
                          cwd=ROOT / "model", capture_output=True, text=True)
    if not results.check(done.returncode == 0, f"{name}_model_files", done.stderr[-400:]):
        return
    script_path = work / "host.script"
    kind = scenario["script"]
    script_pings = scenario_script(name, scenario, case, model_dir, script_path)
    samples = case["registers"]["PING_SAMPLES"]
    slots = host_script.ping_count(case)
    run_us = 8000 + (slots + 3) * samples * host_script.SAMPLE_US
    plusargs = [f"+staves={model_dir / 'staves.bin'}", f"+phy_script={script_path}",
                f"+data_log={work / 'datagrams.bin'}", f"+reply_log={work / 'replies.txt'}",
                f"+mark_log={work / 'marks.txt'}", f"+out={work}",
                f"+pings={slots if script_pings is None else script_pings}", f"+timeout_us={run_us}"]
    if scenario.get("pings", True):
        plusargs.append(f"+ping_stave_samples={samples * STAVES_PER_SAMPLE}")
    if kind == "eye":
        plusargs += [f"+lane_cell_log={work / 'lane_cells.txt'}", f"+identity_log={work / 'identity_ram.txt'}"]
    plusargs += [f"+table{t['slot']}={model_dir / ('table_%d.bin' % t['slot'])}"
                 for t in case.get("tables", []) if t.get("preload", True)]
    plusargs += scenario["plusargs"] + arguments.plusarg
    results.note(f"{name}: case {scenario['case']}, {' '.join(scenario['plusargs'])}")
    # Build under a lock, so that two runs sharing a build folder never
    # compile into the same objects at once
    Path(arguments.build).mkdir(parents=True, exist_ok=True)
    with open(Path(arguments.build) / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        built = run_tb.build(arguments.make, "tb-build", "top")
    if not built:
        return
    started = time.time()
    output = []
    run_tb.simulate(Path(arguments.build) / "top" / "tb_top", plusargs, name, 3600, lines=output)
    results.note(f"{name}: simulation took {time.time() - started:.0f} s")

    if kind == "link":
        check_link(case, model_dir, work, scenario, output)
    elif kind == "eye":
        print("Judging the lane eyes and the identity words", flush=True)
        values = shown_values(output)
        lane_eye.check_identity(results, work, values)
        lane_eye.check_eye(results, work, values, script_marks(output))
    elif kind == "duty":
        check_duty(case, model_dir, work, output)
    else:
        compare.compare_run(results, model_dir, work)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--make", default="make")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--range-zero", nargs="+", metavar="RUN",
                        help="compare range zero across earlier runs of these scenarios")
    parser.add_argument("scenarios", nargs="*")
    arguments = parser.parse_args()
    arguments.build = str((ROOT / arguments.build).resolve()) if not os.path.isabs(arguments.build) \
        else arguments.build
    results.build = arguments.build
    unknown = [name for name in arguments.scenarios if name not in SCENARIOS]
    if unknown:
        parser.error(f"unknown scenarios {unknown}, known {sorted(SCENARIOS)}")

    if len(arguments.scenarios) == 1:
        print(f"Running scenario {arguments.scenarios[0]}", flush=True)
        run_scenario(arguments, arguments.scenarios[0])
    elif arguments.scenarios:
        command = [sys.executable, str(Path(__file__).resolve()), "--build", arguments.build,
                   "--make", arguments.make] + [f"--plusarg={plusarg}" for plusarg in arguments.plusarg]
        print(f"Running {len(arguments.scenarios)} scenarios side by side", flush=True)
        started = time.time()
        run_tb.run_side_by_side([(name, command + [name]) for name in arguments.scenarios])
        results.note(f"scenarios {' '.join(arguments.scenarios)}: {time.time() - started:.0f} s of wall time")
    if arguments.range_zero:
        print("Comparing range zero across runs", flush=True)
        compare_range_zero([Path(arguments.build) / "top" / f"run_{name}" for name in arguments.range_zero])
    if not arguments.scenarios and not arguments.range_zero:
        results.check(False, "scenario_given")

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
