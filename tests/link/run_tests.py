#!/usr/bin/env python3
"""Run testbench binaries and pass their checks through."""

import pathlib
import re
import subprocess
import sys


def run_one(binary):
    """Run one testbench and return its pass and fail counts."""
    name = pathlib.Path(binary).parent.name
    print(f"run_tests: running {name}", flush=True)
    passed = failed = 0
    summary = None
    try:
        run = subprocess.run([binary], capture_output=True, text=True, timeout=1500)
        lines = run.stdout.splitlines()
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {name} ran: {error}", flush=True)
        return 0, 1
    for line in lines:
        counted = re.fullmatch(r"(\d+) passed, (\d+) failed", line.strip())
        if counted:
            summary = (int(counted.group(1)), int(counted.group(2)))
            continue
        print(line, flush=True)
        if line.startswith("PASS "):
            passed += 1
        elif line.startswith("FAIL "):
            failed += 1
    if run.returncode != 0 or summary is None or summary != (passed, failed) or passed == 0:
        print(f"FAIL {name} finished cleanly (exit {run.returncode}, summary {summary})", flush=True)
        failed += 1
    return passed, failed


def main():
    if len(sys.argv) < 2:
        print("FAIL no testbench given")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for binary in sys.argv[1:]:
        one_passed, one_failed = run_one(binary)
        passed += one_passed
        failed += one_failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
