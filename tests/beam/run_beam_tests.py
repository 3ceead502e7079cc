#!/usr/bin/env python3
"""Run the beam path testbench on its cases and count the checks."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.dirname(__file__))

import beam_cases  # noqa: E402
import slot_rules  # noqa: E402

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
            print(f"PASS {message}", flush=True)
        else:
            self.failed += 1
            print(f"FAIL {message}", flush=True)


class QuietTally(Tally):
    """A tally that keeps its failures instead of printing every check."""

    def __init__(self):
        super().__init__()
        self.failures = []

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            self.failures.append(message)


def check_phasor_table(tally, text=None):
    """The package's phasor table must be the rounded cos and sin."""
    if text is None:
        text = open(os.path.join(ROOT, "rtl", "beam", "beam_pkg.sv")).read()
    cos, sin = beam_cases.phasor_table()
    for name, expected in (("PHASOR_C", cos), ("PHASOR_S", sin)):
        # Take the table as an unpacked array or as a flat vector with entry
        # 0 in the top bits, both listed from entry 0 on
        match = (re.search(name + r"\s*\[0:15\]\s*=\s*'\{([^}]*)\}", text)
                 or re.search(name + r"_BITS\s*=\s*\{([^}]*)\}", text))
        if not match:
            tally.check(False, f"{name} found in beam_pkg.sv")
            continue
        values = [int(item.replace("18'sd", "").replace(" ", ""))
                  for item in match.group(1).replace("\n", "").split(",")]
        tally.check(values == [int(v) for v in expected], f"{name} equals round(65536 trig(2 pi p / 16))")


def load_case(directory):
    """Tables and half-samples of a written case."""
    import numpy as np
    from model.sonar.table_image import TableImage
    tables, words, slot = {}, [], None
    for line in open(os.path.join(directory, "sdram.hex")):
        line = line.strip()
        if line.startswith("@"):
            if slot is not None:
                tables[slot] = TableImage.from_bytes(np.array(words, dtype="<u4").tobytes())
            slot, words = int(line[1:], 16) // beam_cases.SLOT_WORDS, []
        else:
            words.append(int(line, 16))
    tables[slot] = TableImage.from_bytes(np.array(words, dtype="<u4").tobytes())
    values = np.loadtxt(os.path.join(directory, "half.hex"), dtype=str)
    values = np.array([int(value, 16) for value in values], dtype=np.int64).reshape(-1, 64)
    half_i = ((values >> 16) ^ 0x8000) - 0x8000
    half_q = ((values & 0xFFFF) ^ 0x8000) - 0x8000
    return tables, half_i, half_q


def check_model(tally, directory, names):
    """The shared model must give the same beams as this reference."""
    import json
    try:
        from model.sonar import beamformer
    except ImportError as error:
        tally.check(False, f"model/sonar/beamformer.py importable ({error})")
        return
    header = os.path.join(ROOT, "rtl", "generated", "filter_coeffs.svh")
    cos, sin = beam_cases.phasor_table()
    tally.check(os.path.exists(header) and all(f"18'sd{abs(int(v))}" in open(header).read() for v in cos),
                "generated phasor table holds the same values")
    for name in names:
        case = json.load(open(os.path.join(directory, name, "case.json")))
        tables, half_i, half_q = load_case(os.path.join(directory, name))
        for ping in case["pings"]:
            if ping["kind"] != beam_cases.KIND_FORMED:
                continue
            table = tables[ping["slot"]]
            ours = beam_cases.form_ping(table, half_i, half_q, ping["start"], ping["samples"])
            model_i, model_q = beamformer.form_beams(half_i, half_q, table, ping["start"], ping["samples"])
            same = bool((ours[:, :, 0] == model_i).all() and (ours[:, :, 1] == model_q).all())
            tally.check(same, f"{name}: ping {ping['number']} reference equals model form_beams")


def run_case(tally, binary, directory, name, timeout):
    """Run one case and take over its check lines."""
    print(f"case {name}", flush=True)
    run_binary(tally, [binary, f"+case={os.path.join(directory, name)}"], name, timeout)


def run_binary(tally, command, name, timeout):
    try:
        result = subprocess.run(command,
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        tally.check(False, f"{name}: testbench finished within {timeout} s")
        return None
    except OSError as error:
        tally.check(False, f"{name}: testbench started ({error})")
        return None
    summary = None
    for line in result.stdout.splitlines():
        if line.startswith("PASS ") or line.startswith("FAIL "):
            tally.check(line.startswith("PASS "), f"{name}: {line[5:]}")
        elif re.fullmatch(r"\d+ passed, \d+ failed", line):
            summary = line
        elif line.startswith("cycle ") or line.startswith("  ") or line.startswith("stream "):
            print(f"  {line.strip()}", flush=True)
    counted = summary is not None and int(summary.split()[0]) > 0
    tally.check(counted and result.returncode == 0,
                f"{name}: testbench ran to its summary ({summary}, exit {result.returncode})")
    return result


def check_same_slot(tally, binary, timeout):
    """Drive a host write and a select of one slot in one cycle, which the
    request checks must stop. The run is judged as every other bench run is,
    and passes here only if that judgement fails it through the assertion."""
    print("slot write and select in one cycle, expected to stop", flush=True)
    judged = QuietTally()
    result = run_binary(judged, [binary, "+same_slot"], "same_slot", timeout)
    if result is None:
        tally.check(False, "same_slot: testbench started and finished")
        return
    output = result.stdout + result.stderr
    fired = [line for line in output.splitlines() if "Assertion failed" in line]
    reported = [line for line in result.stdout.splitlines()
                if line.startswith("FAIL stream control decided a host write and a select")]
    for line in judged.failures:
        print(f"  judged FAIL {line}", flush=True)
    for line in fired[:1]:
        print(f"  {line.strip()}", flush=True)
    ran_past = any("ran 10 cycles past" in line for line in judged.failures)
    tally.check(bool(fired) and bool(reported) and judged.failed > 0 and not ran_past
                and result.returncode != 0,
                f"same_slot: assertion fired on a write and a select of slot 2 in one cycle and failed "
                f"the run ({judged.failed} FAIL, exit {result.returncode}, "
                f"{reported[0][5:] if reported else 'no FAIL line from the checks'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--model", action="store_true", help="compare the reference with model/sonar")
    parser.add_argument("--slot-binary", help="slot state testbench")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    tally = Tally()
    check_phasor_table(tally)
    slot_rules.check_rules(tally)
    if args.model:
        check_model(tally, args.cases, args.names)
    if args.slot_binary:
        print("slot states", flush=True)
        run_binary(tally, [args.slot_binary], "slots", args.timeout)
        check_same_slot(tally, args.slot_binary, args.timeout)
    for name in args.names:
        run_case(tally, args.binary, args.cases, name, args.timeout)
    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
