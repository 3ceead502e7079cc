#!/usr/bin/env python3
"""Murphi model runs"""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ROOT / "model" / "murphi"
LIMIT_S = 300

HOLD = ("HOLD_PINGING: false", "HOLD_PINGING: true")

# Model, constant edits, text the verifier must print
RUNS = [
    ("host_protocol", [], "No error found"),
    ("host_protocol", [("CHECK_NONCE: true", "CHECK_NONCE: false")], "host took a session of another host"),
    ("host_protocol", [("NEXT_ONLY: true", "NEXT_ONLY: false")], "command ran twice"),
    ("slot_pipeline", [], "No error found"),
    ("slot_pipeline", [("DRAIN_BEFORE_CHECK: true", "DRAIN_BEFORE_CHECK: false")],
     "check passed while writes were still queued"),
    ("slot_pipeline", [("RECHECK_WRITES: true", "RECHECK_WRITES: false")], "No error found"),
    ("slot_pipeline", [("REPLY_FROM_DECISION: true", "REPLY_FROM_DECISION: false")],
     "reply to a select disagrees with its outcome"),
    ("slot_pipeline", [("FORM_ON_APPLIED: true", "FORM_ON_APPLIED: false")],
     "decision applied to states other than those it was formed on"),
    ("slot_pipeline", [HOLD], "No error found"),
    ("slot_pipeline", [HOLD, ("WAIT_FOR_SPARE: true", "WAIT_FOR_SPARE: false")],
     "first ping after the hold missed the table selected when it resumed"),
    ("slot_pipeline", [HOLD, ("RELOAD_WHILE_HELD: true", "RELOAD_WHILE_HELD: false")],
     'liveness property "pinging resumes after the last hold" violated'),
    ("slot_pipeline", [HOLD, ("HELD_UNTIL_PASSED: true", "HELD_UNTIL_PASSED: false")],
     'liveness property "pinging resumes after the last hold" violated'),
]


def run(build, name, edits, expected):
    source = (MODELS / f"{name}.m").read_text()
    label = name if not edits else f"{name} with " + ", ".join(new for _, new in edits)
    for old, new in edits:
        if source.count(old) != 1:
            return False, f"{label}: constant line '{old}' not found once"
        source = source.replace(old, new)
    stem = build / re.sub(r"\W+", "_", label)
    stem.with_suffix(".m").write_text(source)

    # Generate, compile and run the verifier. A run that must find an error
    # takes one thread, because with several the first error found depends
    # on their timing, and a variant that breaks two properties can then
    # report the other one.
    threads = "4" if expected == "No error found" else "1"
    subprocess.run(["rumur", "--threads", threads, "--deadlock-detection", "stuck",
                    str(stem.with_suffix(".m")), "--output", str(stem.with_suffix(".c"))],
                   check=True, capture_output=True)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", str(stem.with_suffix(".c")),
                    "-o", str(stem), "-lpthread"], check=True, capture_output=True)
    try:
        result = subprocess.run([str(stem)], capture_output=True, text=True, timeout=LIMIT_S)
    except subprocess.TimeoutExpired:
        return False, f"{label}: no verdict within {LIMIT_S} s"
    output = result.stdout + result.stderr
    states = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s", output)
    figures = f"{states.group(1)} states in {states.group(3)} s" if states else "no state count"
    if expected not in output:
        found = re.search(r"(?:Assertion|Invariant) failed: \S+ (.*)", output)
        verdict = ("No error found" if "No error found" in output
                   else f"'{found.group(1).strip()}'" if found else "an error")
        return False, f"{label}: expected '{expected}', got {verdict} ({figures})"
    return True, f"{label}: '{expected}' ({figures})"


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else ROOT / "build" / "murphi")
    build.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for name, edits, expected in RUNS:
        try:
            good, text = run(build, name, edits, expected)
        except (OSError, subprocess.CalledProcessError) as error:
            good, text = False, f"{name}: could not run ({error})"
        print(("PASS " if good else "FAIL ") + text, flush=True)
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
