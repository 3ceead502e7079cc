#!/usr/bin/env python3
"""Test suites of the image, side by side where their build folders allow"""

import argparse
import glob
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from build_folders import chains  # noqa: E402

SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")
PYTEST = re.compile(r"^=+ (?:(\d+) failed, )?(\d+) passed(?:, (\d+) failed)?.* in [\d.]+s")
SHOWN = ("PASS", "FAIL", "caught", "missed")

printing = threading.Lock()


def summary_of(lines):
    """Pass and fail counts from the last summary line, or None."""
    for line in reversed(lines):
        match = SUMMARY.match(line)
        if match:
            return int(match.group(1)), int(match.group(2))
        match = PYTEST.match(line)
        if match:
            failed = int(match.group(1) or 0) + int(match.group(3) or 0)
            return int(match.group(2)), failed
    return None


def clock(seconds):
    """Seconds as hours, minutes and seconds."""
    seconds = round(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def run_suite(make, target, counted, logs, timeout):
    """Run one make target into its own log and return its counts, text and shown lines."""
    log = logs / f"{target}.log"
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        # Start a session of its own, so a time-out ends every process of the suite
        process = subprocess.Popen(make + ["--no-print-directory", target], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, bufsize=1, start_new_session=True)

        def read():
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))

        reader = threading.Thread(target=read, daemon=True)
        reader.start()
        try:
            process.wait(timeout=timeout)
            timed_out = False
        except subprocess.TimeoutExpired:
            timed_out = True
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        reader.join(timeout=60)
    elapsed = time.time() - started
    shown = [line for line in lines if line.startswith(SHOWN)]
    if timed_out:
        return 0, 1, f"timed out after {elapsed:.0f} s (log {log})", shown, elapsed
    counts = summary_of(lines)
    if counted and counts is None:
        return 0, 1, f"no pass/fail summary, exit {process.returncode} (log {log})", shown, elapsed
    if counts is None:
        counts = (1, 0) if process.returncode == 0 else (0, 1)
    passed, failed = counts
    if process.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed, f"{passed} passed, {failed} failed in {elapsed:.0f} s", shown, elapsed


def run_chain(chain, make, counted, logs, timeout, results):
    """Run the suites of one chain in order, printing each as it finishes."""
    for target in chain:
        with printing:
            print(f"---- {target} started", flush=True)
        passed, failed, text, shown, elapsed = run_suite(make, target, target in counted, logs, timeout)
        with printing:
            print(f"---- {target}", flush=True)
            for line in shown:
                print("  " + line, flush=True)
            print(("ok   " if failed == 0 else "FAIL ") + f"{target}: {text}", flush=True)
            results[target] = (passed, failed, text, elapsed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counted", nargs="*", default=[], help="targets that print a summary")
    parser.add_argument("--single", nargs="*", default=[], help="targets judged by exit status")
    parser.add_argument("--background", nargs="*", default=[],
                        help="counted targets started at once and collected at the end")
    parser.add_argument("--jobs", type=int, default=1, help="chains run side by side")
    parser.add_argument("--first", nargs="*", default=[], help="suites whose chains start first, in order")
    parser.add_argument("--mk", nargs="*", default=None,
                        help="make files whose build folders decide the chains (default mk/*.mk)")
    parser.add_argument("--make", default="make", help="make command")
    parser.add_argument("--logs", default="build/tests")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a suite may take")
    parser.add_argument("--background-timeout", type=float, default=9000,
                        help="seconds a background suite may take")
    parser.add_argument("--summary", help="file that receives the closing table too")
    arguments = parser.parse_args()
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)
    make = shlex.split(arguments.make)

    # Suites that share a build folder run one after another in a chain
    suites = arguments.single + arguments.counted
    mk = arguments.mk if arguments.mk is not None else sorted(glob.glob("mk/*.mk"))
    groups, _ = chains(suites, mk)
    for group in groups:
        if len(group) > 1:
            print("---- chain " + " -> ".join(group), flush=True)

    # Start the named suites first, then the longest chains by the times of the last run
    durations_file = logs / "durations.json"
    try:
        durations = json.load(open(durations_file))
    except (OSError, ValueError):
        durations = {}

    def rank(group):
        named = [arguments.first.index(target) for target in group if target in arguments.first]
        return (min(named) if named else len(arguments.first), -sum(durations.get(target, 0) for target in group))

    groups.sort(key=rank)

    started = time.time()
    results = {}
    background = {}
    with ThreadPoolExecutor(max_workers=max(1, len(arguments.background))) as long_pool:
        for target in arguments.background:
            print(f"---- {target} started in the background", flush=True)
            background[target] = long_pool.submit(run_suite, make, target, True, logs,
                                                  arguments.background_timeout)

        with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = [pool.submit(run_chain, group, make, set(arguments.counted), logs,
                                   arguments.timeout, results) for group in groups]
            for future in futures:
                future.result()

        for target, future in background.items():
            passed, failed, text, shown, elapsed = future.result()
            print(f"---- {target} (background)", flush=True)
            print((logs / f"{target}.log").read_text(errors="replace").rstrip()[-4000:], flush=True)
            print(("ok   " if failed == 0 else "FAIL ") + f"{target}: {text}", flush=True)
            results[target] = (passed, failed, text, elapsed)

    durations.update({target: round(result[3]) for target, result in results.items()})
    json.dump(durations, open(durations_file, "w"), indent=1, sort_keys=True)

    # One table of every suite, its counts and wall time
    total_passed = total_failed = 0
    table = [f"{'result':<6} {'suite':<22} {'passed':>7} {'failed':>7} {'wall time':>10}"]
    for target in suites + arguments.background:
        passed, failed, text, elapsed = results[target]
        note = "" if re.fullmatch(r"\d+ passed, \d+ failed in \d+ s", text) else "  " + text
        table.append(f"{'ok' if failed == 0 else 'FAIL':<6} {target:<22} {passed:>7} {failed:>7} "
                     f"{clock(elapsed):>10}{note}")
        total_passed += passed
        total_failed += failed
    table.append(f"total wall time {clock(time.time() - started)}")
    table.append(f"{total_passed} passed, {total_failed} failed")
    print("----")
    print("\n".join(table), flush=True)
    if arguments.summary:
        Path(arguments.summary).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.summary).write_text("\n".join(table) + "\n")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
