"""Gate-level smoke test: one short ping through the pins of the synthesized netlist."""

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402
import host_script  # noqa: E402
import run_tb  # noqa: E402

results = run_tb.results
DEFAULT_CASE = ROOT / "tests" / "cases" / "tb_1500.json"


class Labelled:
    """Results whose check names carry the run they belong to."""

    def __init__(self, label):
        self.label = label

    def check(self, ok, name, detail=""):
        return results.check(ok, f"{self.label}_{name}", detail)

    def note(self, text):
        results.note(text)


def smoke_case(base):
    """The first ping of a short top-level case, with only its preloaded table."""
    case = json.loads(base.read_text())
    base_name = case["name"]
    case["name"] = f"gate_{base_name}"
    case["description"] = f"One ping of {base_name} from the preloaded slot, for the netlist"
    case["pings"] = 1
    case["targets"] = case["targets"][:1]
    case["tables"] = [table for table in case["tables"] if table["slot"] == case.get("select", 0)]
    return case


def first_fan_us(case):
    """Longest time from RUN to the first fan, with the duty limiter of the netlist started cooled."""
    return 3 * host_script.ping_us(case) + host_script.PIPELINE_US


def smoke_script(case, model_dir, path):
    """ARP, OPEN, ID, lane lock, registers, table commit and select, RUN, one fan, counters."""
    script = host_script.Script()
    host_script.configure(script, case, model_dir, True, crc_burst=False)
    script.write_registers([(host_script.CONTROL, 1)])
    script.mark("running")
    script.lines.append(f"wait_pings 1 {first_fan_us(case)}")
    host_script.read_counters(script, host_script.counters_with(COUNT_CRC=0))
    script.read_expect(host_script.SLOT_STATE, [host_script.ACTIVE << 4 * case.get("select", 0)])
    script.write(path)


def write_inputs(work, base):
    """Case, the model's expected files and the host script of one run."""
    model_dir = work / "model"
    for stale in list(work.glob("dut_fan*.bin")) + [work / "projector_edges.txt", work / "marks.txt"]:
        stale.unlink(missing_ok=True)
    model_dir.mkdir(parents=True, exist_ok=True)
    case = smoke_case(base)
    case_path = work / "case.json"
    case_path.write_text(json.dumps(case, indent=1) + "\n")
    done = subprocess.run([sys.executable, "-m", "sonar.chain", str(case_path), str(model_dir)],
                          cwd=ROOT / "model", capture_output=True, text=True)
    if not results.check(done.returncode == 0, "model_writes_expected_files", done.stderr[-400:]):
        return None
    smoke_script(case, model_dir, work / "host.script")
    return case


def fan_map(checks, work, marks):
    """Model ping 0 is the image's fan whose number carries the first mark."""
    numbers = compare.dut_ping_numbers(work, "dut_fan")
    first = None
    if marks:
        candidates = [n for n in numbers if n & 0xF == marks[0]["number"]]
        first = candidates[0] if candidates else None
    checks.check(first is not None, "fan_numbers_paired",
                 f"fans {numbers}, first mark {marks[0]['number'] if marks else None}")
    return {0: first}


def compare_with_model(label, work, expected):
    """Fan and projector edges against the model; returns the number of fan checks that failed."""
    checks = Labelled(label)
    marks = compare.read_marks(work)
    mapping = fan_map(checks, work, marks)
    failed_before = results.failed
    compare.compare_fans(checks, expected, mapping, work)
    fan_failures = results.failed - failed_before
    compare.compare_projectors(checks, expected, work, marks)
    return fan_failures


def run_one(arguments, label, folder, target, expected):
    """Build one testbench, run the case through its pins and compare it with the model."""
    started = time.time()
    work = folder / "run"
    case = write_inputs(work, arguments.case)
    if case is None:
        return None
    expected = expected or work / "model"
    model_dir = work / "model"

    # Build, which synthesizes the netlist first if the RTL changed
    results.build = str(folder)
    if arguments.as_built:
        results.note(f"{label}: testbench run as built, the RTL may have moved on since")
    elif not run_tb.build(arguments.make, target, label):
        return None

    # Run one ping through the pins
    samples = case["registers"]["PING_SAMPLES"]
    table = case["tables"][0]["slot"]
    plusargs = [f"+staves={model_dir / 'staves.bin'}", f"+phy_script={work / 'host.script'}",
                f"+data_log={work / 'datagrams.bin'}", f"+reply_log={work / 'replies.txt'}",
                f"+mark_log={work / 'marks.txt'}", f"+out={work}", "+fans=1",
                f"+timeout_us={first_fan_us(case) + 8000}", f"+ping_stave_samples={samples * 16}",
                f"+table{table}={model_dir / ('table_%d.bin' % table)}"]
    run_tb.simulate(folder / "tb_gate", plusargs, f"{label}_{case['name']}", arguments.timeout)
    fan_failures = compare_with_model(label, work, expected)
    results.note(f"{label} case: {time.time() - started:.0f} s of wall time")
    return fan_failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/gate/netlist", help="folder of the netlist and its testbench")
    parser.add_argument("--target", default="gate-build", help="make target that builds the testbench")
    parser.add_argument("--reference", help="folder of the same testbench on the netlist's RTL, run first")
    parser.add_argument("--make", default="make")
    parser.add_argument("--case", type=Path, default=DEFAULT_CASE,
                        help="top-level case whose first ping and preloaded table are run")
    parser.add_argument("--expected", help="model folder to compare with instead of the one written here")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="wall time limit of the simulation, s")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the files of the last gate-level run again, without building or simulating")
    parser.add_argument("--as-built", action="store_true",
                        help="run the testbenches as they are, without bringing the netlist up to date")
    parser.add_argument("--planted-fault", action="store_true",
                        help="the netlist carries a planted fault, which the fan comparison must catch")
    arguments = parser.parse_args()
    folder = Path(arguments.build)
    folder = folder if folder.is_absolute() else (ROOT / folder).resolve()
    expected = Path(arguments.expected).resolve() if arguments.expected else None
    if expected:
        results.note(f"comparing with {expected}")

    if arguments.compare_only:
        print("Comparing the last gate-level run with the model", flush=True)
        fan_failures = compare_with_model("gate", folder / "run", expected or folder / "run" / "model")
    else:
        # The RTL first, which takes minutes and tells a fault of the RTL from one of the netlist
        if arguments.reference:
            print("Running the case on the RTL of the netlist", flush=True)
            reference = Path(arguments.reference)
            reference = reference if reference.is_absolute() else (ROOT / reference).resolve()
            run_one(arguments, "reference", reference, "gate-reference-build", expected)
        print("Running the case on the netlist", flush=True)
        fan_failures = run_one(arguments, "gate", folder, arguments.target, expected)

    if arguments.planted_fault:
        caught = bool(fan_failures)
        print(f"{'caught' if caught else 'missed'}: planted fault, {fan_failures} fan checks failed, "
              f"{results.failed} checks failed in all", flush=True)
        print(f"{int(caught)} passed, {int(not caught)} failed", flush=True)
        sys.exit(0 if caught else 1)
    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
