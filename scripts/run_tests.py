#!/usr/bin/env python3
"""Test suites of the image, run one after another"""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SUMMARY = re.compile(r"^(?:\w+: )?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")
PYTEST = re.compile(r"^=+ (?:(\d+) failed, )?(\d+) passed(?:, (\d+) failed)?.* in [\d.]+s")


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


def run_suite(target, counted, logs, timeout, quiet=False):
    log = logs / f"{target}.log"
    started = time.time()
    if not quiet:
        print(f"---- {target}", flush=True)
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(["make", "--no-print-directory", target], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, bufsize=1)
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip("\n"))
                if not quiet and line.startswith(("PASS", "FAIL", "caught", "missed")):
                    print("  " + line.rstrip(), flush=True)
                if time.time() - started > timeout:
                    process.kill()
                    break
            process.wait(timeout=60)
        except subprocess.TimeoutExpired:
            process.kill()
    elapsed = time.time() - started
    if elapsed > timeout:
        return 0, 1, f"timed out after {elapsed:.0f} s (log {log})"
    counts = summary_of(lines)
    if counted and counts is None:
        return 0, 1, f"no pass/fail summary, exit {process.returncode} (log {log})"
    if counts is None:
        counts = (1, 0) if process.returncode == 0 else (0, 1)
    passed, failed = counts
    if process.returncode != 0 and failed == 0:
        failed = 1
    return passed, failed, f"{passed} passed, {failed} failed in {elapsed:.0f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counted", nargs="*", default=[], help="targets that print a summary")
    parser.add_argument("--single", nargs="*", default=[], help="targets judged by exit status")
    parser.add_argument("--background", nargs="*", default=[],
                        help="counted targets started at once and collected at the end")
    parser.add_argument("--logs", default="build/tests")
    parser.add_argument("--timeout", type=float, default=1800, help="seconds a suite may take")
    parser.add_argument("--background-timeout", type=float, default=9000,
                        help="seconds a background suite may take")
    arguments = parser.parse_args()
    logs = Path(arguments.logs)
    logs.mkdir(parents=True, exist_ok=True)

    total_passed = total_failed = 0
    results = []

    # Start the long runs first, each writing only its own log
    background = {}
    with ThreadPoolExecutor(max_workers=max(1, len(arguments.background))) as pool:
        for target in arguments.background:
            print(f"---- {target} started in the background", flush=True)
            background[target] = pool.submit(run_suite, target, True, logs,
                                             arguments.background_timeout, True)

        suites = [(t, False) for t in arguments.single] + [(t, True) for t in arguments.counted]
        for target, counted in suites:
            passed, failed, text = run_suite(target, counted, logs, arguments.timeout)
            print(("ok   " if failed == 0 else "FAIL ") + f"{target}: {text}", flush=True)
            results.append((target, failed, text))
            total_passed += passed
            total_failed += failed

        for target, future in background.items():
            passed, failed, text = future.result()
            print(f"---- {target} (background)", flush=True)
            print((logs / f"{target}.log").read_text().rstrip()[-4000:], flush=True)
            print(("ok   " if failed == 0 else "FAIL ") + f"{target}: {text}", flush=True)
            results.append((target, failed, text))
            total_passed += passed
            total_failed += failed

    print("----")
    for target, failed, text in results:
        print(f"{'ok  ' if failed == 0 else 'FAIL'} {target:<22} {text}")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
