#!/usr/bin/env python3
"""Down-converter, half-band and ping tracker tests."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import test_ddc  # noqa: E402


def run_ping(sim, checks, plant):
    """Run the self-checking ping tracker testbench and take over its lines."""
    print("run_tests: ping tracker testbench", flush=True)
    try:
        run = subprocess.run([sim], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        checks.check("ping tracker testbench ran", False, str(error))
        return
    total = None
    for line in run.stdout.splitlines():
        found = re.match(r"(PASS|FAIL) (.*)", line)
        if found and not plant:
            checks.check(found.group(2), found.group(1) == "PASS")
        counted = re.match(r"(\d+) passed, (\d+) failed", line)
        if counted:
            total = (int(counted.group(1)), int(counted.group(2)))
    if plant:
        return
    checks.check("ping tracker testbench finished", run.returncode == 0 and total is not None and total[0] > 0,
                 "no summary" if total is None else f"{total[0]} passed, {total[1]} failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ddc-sim", required=True)
    parser.add_argument("--dsp-sim", help="testbench built on the DSP instance of the multiplier")
    parser.add_argument("--ping-sim", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--plant", action="store_true")
    args = parser.parse_args()

    checks = test_ddc.Checks()
    test_ddc.run(args.ddc_sim, pathlib.Path(args.work), checks, args.plant)
    if args.dsp_sim and not args.plant:
        print("run_tests: same case on the DSP multiplier instance", flush=True)
        dsp = test_ddc.Checks()
        test_ddc.run(args.dsp_sim, pathlib.Path(args.work) / "dsp", dsp)
        checks.check("DSP instance bit-equal on every check", dsp.failed == 0 and dsp.passed > 0,
                     f"{dsp.passed} passed, {dsp.failed} failed")
    run_ping(args.ping_sim, checks, args.plant)
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
