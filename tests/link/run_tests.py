#!/usr/bin/env python3
"""Run the link receiver testbench and pass its checks through."""

import re
import subprocess
import sys


def main():
    print("test_link: running testbench", flush=True)
    passed = failed = 0
    summary = None
    try:
        run = subprocess.run([sys.argv[1]], capture_output=True, text=True, timeout=1500)
        lines = run.stdout.splitlines()
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL testbench ran: {error}")
        print("0 passed, 1 failed")
        return 1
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
        print(f"FAIL testbench finished cleanly (exit {run.returncode}, summary {summary})")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
