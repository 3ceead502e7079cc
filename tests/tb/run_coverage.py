"""RTL line coverage of the top-level testbench over several cases, merged."""

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor, as_completed
from itertools import zip_longest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TALLY = re.compile(r"^(\d+) passed, (\d+) failed$")
CASE_TIMEOUT_S = 2 * 3600


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lock = threading.Lock()

    def show(self, line):
        with self.lock:
            sys.stdout.write(line + "\n")
            sys.stdout.flush()

    def check(self, ok, name, detail=""):
        with self.lock:
            if ok:
                self.passed += 1
            else:
                self.failed += 1
        self.show(f"{'PASS' if ok else 'FAIL'} {name}{'  ' + detail if detail else ''}")
        return ok

    def note(self, text):
        self.show(f"     {text}")


results = Results()


def run_command(name, kind, arguments):
    """Run one case on the coverage build into its own log."""
    data = Path(arguments.build) / "coverage" / f"{name}.dat"
    log = Path(arguments.build) / "coverage" / "logs" / f"{name}.log"
    runner = {"case": "run_tb.py", "scenario": "run_scenario.py"}.get(kind, f"run_{name}.py")
    command = [sys.executable, str(ROOT / "tests" / "tb" / runner), "--build", arguments.build,
               "--make", arguments.make, "--plusarg", f"+verilator+coverage+file+{data}"]
    command += {"case": ["top", name], "scenario": [name]}.get(kind, [])
    results.note(f"{name}: started, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        # Start a session of its own, so a time-out ends the simulation too
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            process.wait(timeout=CASE_TIMEOUT_S)
            timed_out = False
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            timed_out = True
    return name, log, process.returncode, timed_out, time.time() - started


def judge_run(name, log, code, timed_out, elapsed):
    """A run passes on exit code 0 with a final tally that has no failure."""
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    tally = next((TALLY.match(line) for line in reversed(lines) if TALLY.match(line)), None)
    failures = [line for line in lines if line.startswith("FAIL ")]
    ok = not timed_out and code == 0 and tally is not None and int(tally.group(2)) == 0 \
        and int(tally.group(1)) > 0
    detail = "timed out" if timed_out else f"{tally.group(0) if tally else 'no tally'}, exit {code}"
    results.check(ok, f"{name}_run", f"{detail}, {elapsed:.0f} s")
    for line in failures[:20]:
        results.note(f"{name}: {line}")


def run_all(arguments, runs):
    """Every run side by side, at most the given number at once."""
    folder = Path(arguments.build) / "coverage"
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    for name, _ in runs:
        (folder / f"{name}.dat").unlink(missing_ok=True)
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_command, name, kind, arguments) for name, kind in runs]
        for future in as_completed(futures):
            judge_run(*future.result())


def line_counts(info, source):
    """Highest count of every RTL line in the lcov file, by path below the source folder."""
    counts, current = {}, None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = os.path.relpath(os.path.realpath(os.path.join(ROOT, line[3:])), source)
        elif line.startswith("DA:") and current and current.startswith("rtl/"):
            number, count = (int(field) for field in line[3:].split(",")[:2])
            lines = counts.setdefault(current, {})
            lines[number] = max(lines.get(number, 0), count)
    return counts


def blocks(numbers, skipped):
    """Runs of uncovered lines, joined across lines that are not code."""
    spans = []
    for number in sorted(numbers):
        if spans and all(n in skipped for n in range(spans[-1][1] + 1, number)):
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return [f"{a}" if a == b else f"{a}-{b}" for a, b in spans]


def report(arguments, names):
    folder = Path(arguments.build) / "coverage"
    data = [folder / f"{name}.dat" for name in names]
    for name, path in zip(names, data):
        results.check(path.exists() and path.stat().st_size > 0, f"{name}_coverage_data", str(path))
    present = [str(path) for path in data if path.exists() and path.stat().st_size > 0]
    if not present:
        return

    # Merge the runs and write them as lcov and as annotated sources
    merged, info = folder / "merged.dat", folder / "coverage.info"
    merged.unlink(missing_ok=True)
    info.unlink(missing_ok=True)
    done = subprocess.run(["verilator_coverage", "--write", str(merged)] + present,
                          capture_output=True, text=True, cwd=ROOT)
    if not results.check(done.returncode == 0 and merged.exists(), "coverage_merged",
                         f"{len(present)} files " + done.stderr[-300:]):
        return
    done = subprocess.run(["verilator_coverage", "--write-info", str(info),
                           "--annotate", str(folder / "annotated"), str(merged)],
                          capture_output=True, text=True, cwd=ROOT)
    if not results.check(done.returncode == 0 and info.exists(), "coverage_info_written",
                         done.stderr[-300:]):
        return

    # Line numbers refer to the copy of the RTL that was built
    source = os.path.realpath(arguments.source)
    counts = line_counts(info, source)
    missing = [name for name in counts if not os.path.exists(os.path.join(source, name))]
    results.check(bool(counts) and not missing, "rtl_sources_found",
                  f"{len(counts)} files below {source}{', missing: ' + ' '.join(missing) if missing else ''}")
    if missing or not counts:
        return

    not_code = [re.compile(pattern) for pattern in arguments.not_code]
    total = covered = excluded = 0
    uncovered = {}
    for name in sorted(counts):
        text = Path(source, name).read_text(errors="replace").splitlines()
        skipped = {n for n in counts[name] if n > len(text) or
                   any(p.match(text[n - 1]) for p in not_code)}
        lines = {n: c for n, c in counts[name].items() if n not in skipped}
        hit = sum(1 for c in lines.values() if c > 0)
        missed = [n for n, c in lines.items() if c == 0]
        total, covered, excluded = total + len(lines), covered + hit, excluded + len(skipped)
        share = 100.0 * hit / len(lines) if lines else 100.0
        results.note(f"{name}: {hit} of {len(lines)} lines, {share:.1f} %"
                     f"{f', {len(skipped)} not code' if skipped else ''}")
        if missed:
            uncovered[name] = (len(missed), blocks(missed, skipped | (set(range(1, len(text) + 1)) -
                                                                   set(counts[name]))))

    # Uncovered blocks of every file, largest first
    listing = folder / "uncovered.txt"
    with open(listing, "w") as handle:
        for name, (missed, spans) in sorted(uncovered.items(), key=lambda item: -item[1][0]):
            handle.write(f"{name} {missed} lines: {' '.join(spans)}\n")
    share = 100.0 * covered / total if total else 0.0
    results.note(f"{excluded} lines left out as not code, uncovered blocks in {listing}")
    if share < arguments.minimum:
        for name, (missed, spans) in sorted(uncovered.items(), key=lambda item: -item[1][0])[:12]:
            results.note(f"uncovered {name} ({missed} lines): {' '.join(spans)}")
    results.check(total > 0 and share >= arguments.minimum,
                  f"rtl_line_coverage_{arguments.minimum:g}_percent",
                  f"{covered} of {total} lines, {share:.1f} % over {len(present)} runs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the coverage build")
    parser.add_argument("--source", default=str(ROOT), help="folder holding the rtl/ tree that was built")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--cases", nargs="*", default=[], help="cases of run_tb.py")
    parser.add_argument("--scenarios", nargs="*", default=[], help="scenarios of run_scenario.py")
    parser.add_argument("--runners", nargs="*", default=[], metavar="NAME",
                        help="cases with a runner of their own, tests/tb/run_NAME.py")
    parser.add_argument("--not-code", action="append", default=[], metavar="REGEX",
                        help="source lines matching this are left out of the count")
    parser.add_argument("--report-only", action="store_true",
                        help="merge and report the data of the last run without running again")
    arguments = parser.parse_args()
    arguments.build = str((ROOT / arguments.build).resolve())

    # Alternate the lists, so that the long runs at their heads start first
    lists = [[(name, kind) for name in names] for names, kind in
             ((arguments.cases, "case"), (arguments.scenarios, "scenario"), (arguments.runners, "runner"))]
    runs = [run for group in zip_longest(*lists) for run in group if run]
    binary = Path(arguments.build) / "top" / "tb_top"

    started = time.time()
    if results.check(bool(runs), "coverage_runs_given", " ".join(name for name, _ in runs)) and \
            results.check(binary.exists(), "coverage_build_present", str(binary)):
        binary_time = binary.stat().st_mtime
        if not arguments.report_only:
            print(f"Running {len(runs)} cases on the coverage build, {arguments.jobs} at a time", flush=True)
            run_all(arguments, runs)
            results.check(binary.stat().st_mtime == binary_time, "coverage_build_kept",
                          "no case rebuilt the binary while others ran")
        print("Merging the coverage data", flush=True)
        report(arguments, [name for name, _ in runs])
    results.note(f"wall time {time.time() - started:.0f} s")
    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
