#!/usr/bin/env python3
"""Checks of the timing survey on a small routed design"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SURVEY = ROOT / "scripts" / "timing_survey.py"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]
CLOCKS = {"clk": 400.0, "slow_clk": 50.0}

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, **options)


def survey(folder, *options):
    result = run([sys.executable, str(SURVEY), str(folder)] + list(options), timeout=600)
    return result.returncode, result.stdout + result.stderr


def section(text, title):
    """Lines of one clock section of the survey."""
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(title)), None)
    if start is None:
        return []
    end = next((index for index in range(start + 1, len(lines)) if not lines[index].startswith(" ")), len(lines))
    return lines[start:end]


def route_probe(work):
    """Synthesize and route the probe design, leaving a run folder as the flow does."""
    netlist = work / "probe.json"
    result = run(["yosys", "-q", "-p", f"read_verilog -sv {ROOT / 'tests/cases/survey_probe.sv'}; "
                  f"synth_ecp5 -top survey_probe -json {netlist}"])
    if not check(result.returncode == 0 and netlist.exists(), "probe synthesized"):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return None

    folder = work / "run"
    folder.mkdir(parents=True, exist_ok=True)
    clocks = work / "clocks.py"
    clocks.write_text("".join(f'ctx.addClock("{net}", {mhz})\n' for net, mhz in CLOCKS.items()))
    command = ["nextpnr-ecp5"] + DEVICE + ["--out-of-context", "--placer", "static", "--json", str(netlist),
                                           "--pre-pack", str(clocks), "--write", str(folder / "routed.json"),
                                           "--report", str(folder / "report.json"), "--detailed-timing-report",
                                           "-l", str(folder / "nextpnr.log"), "-q"]
    result = run(command, timeout=900)
    log = (folder / "nextpnr.log").read_text() if (folder / "nextpnr.log").exists() else ""

    # The probe is meant to miss 400 MHz, so nextpnr exits with an error for that alone
    timing_only = result.returncode == 0 or (re.search(r"^ERROR: Max frequency for clock\s+'clk'.*FAIL", log, re.M)
                                             and "1 error" in log)
    written = all((folder / name).exists() for name in ("routed.json", "report.json", "nextpnr.log"))
    if not check(written and timing_only, f"probe routed with a timing report (nextpnr exit {result.returncode})"):
        print(log[-2000:])
        return None
    return folder


def failing_bounds(folder, clock):
    """Endpoints that fail whatever their setup time, and those that may, from nextpnr's own arrivals."""
    report = json.loads((folder / "report.json").read_text())
    period = 1.0e3 / CLOCKS[clock]
    arrival = {}
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["event"] == f"posedge {clock}":
                key = (sink["cell"], sink["port"])
                arrival[key] = max(arrival.get(key, 0.0), sink["delay"][1])
    return (sum(value > period for value in arrival.values()),
            sum(value > period - 0.3 for value in arrival.values()))


def test_good(work, folder):
    print("test_timing_survey: survey of the routed probe", flush=True)
    code, text = survey(folder, "--work", str(work / "sdf"), "--output", str(work / "survey.txt"))
    tally = text.strip().splitlines()[-1] if text.strip() else ""
    check(code == 0 and re.match(r"^\d+ passed, 0 failed$", tally), f"survey passes its own checks ({tally})")
    check(re.search(r"^PASS arrival at (\d+) of \1 endpoints in detailed_net_timings", text, re.M),
          "every endpoint arrival equals nextpnr's")
    check(re.search(r"^PASS slack histogram .* equals the nextpnr log", text, re.M), "slack histogram equals the log")
    for clock in CLOCKS:
        check(re.search(rf"^PASS {clock}: worst path .* \(0\.0%, same endpoint\)", text, re.M),
              f"{clock}: worst path is nextpnr's critical path")
    check((work / "survey.txt").exists() and "Clock clk" in (work / "survey.txt").read_text(), "survey text written")

    fast = section(text, "Clock clk ")
    counts = re.search(r"(\d+) endpoints, (\d+) failing", "\n".join(fast))
    low, high = failing_bounds(folder, "clk")
    failing = int(counts.group(2)) if counts else -1
    check(counts and low <= failing <= high and failing > 0,
          f"clk: {failing} failing endpoints, nextpnr arrivals give between {low} and {high}")
    groups = [line for line in fast if "->" in line and re.match(r"^\s+-?\d+\.\d{3}\s+\d+\s", line)]
    check(any(line.endswith("datapath.memory -> datapath") for line in groups)
          and any(line.endswith("control.sequencer -> control.sequencer") for line in groups),
          f"failing endpoints grouped by unit ({len(groups)} groups)")
    check(not any("(top)" in line for line in groups), "paths into the second clock are left out of clk")
    check(any(re.match(r"^\s+clk-to-q\s+4\.\d{3}\s+4\.\d{3}\s+\(\d+,\d+\)\s+datapath\.memory", line) for line in fast),
          "worst path listed with block RAM clock-to-output and location")
    check(any("Nets with the largest fan-out" in line for line in fast)
          and any("taken out of the graph" in line for line in fast), "fan-out nets and their effect listed")
    slow = section(text, "Clock slow_clk ")
    check(slow and re.search(r" 0 failing", slow[1]), "slow_clk: no failing endpoint")
    return work / "sdf" / "routed.sdf", failing


def test_margin(work, folder, sdf, failing):
    """With a margin, endpoints that meet their clock are grouped too, and the failing count stays."""
    print("test_timing_survey: survey with a margin", flush=True)
    code, text = survey(folder, "--sdf", str(sdf), "--margin", "100")
    check(code == 0, f"survey with a margin passes its own checks (exit {code})")
    fast = section(text, "Clock clk ")
    counts = re.search(r"(\d+) endpoints, (\d+) failing", "\n".join(fast))
    check(counts and int(counts.group(2)) == failing,
          f"clk: failing count unchanged by the margin ({counts.group(2) if counts else 'none'} against {failing})")
    slow = section(text, "Clock slow_clk ")
    check(slow and re.search(r" 0 failing", slow[1])
          and any("Endpoints with slack under 100.000 ns by source unit" in line for line in slow),
          "slow_clk: endpoints that meet the clock are grouped under the margin")


def copy_run(folder, target):
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    for name in ("routed.json", "report.json", "nextpnr.log"):
        shutil.copy(folder / name, target / name)
    return target


def test_bad(work, folder, sdf):
    print("test_timing_survey: bad inputs", flush=True)

    bad = copy_run(folder, work / "no_detail")
    report = json.loads((bad / "report.json").read_text())
    del report["detailed_net_timings"]
    (bad / "report.json").write_text(json.dumps(report))
    code, text = survey(bad, "--sdf", str(sdf))
    check(code != 0 and re.search(r"^FAIL survey could not run: .*detailed_net_timings missing", text, re.M),
          f"report without detailed net timings fails (exit {code})")

    bad = copy_run(folder, work / "other_report")
    report = json.loads((bad / "report.json").read_text())
    for path in report["critical_paths"]:
        for step in path["path"]:
            step["delay"] *= 1.1
    (bad / "report.json").write_text(json.dumps(report))
    code, text = survey(bad, "--sdf", str(sdf))
    check(code != 0 and re.search(r"^FAIL clk: worst path .* \(9\.\d%", text, re.M)
          and re.search(r"^FAIL \d+ of \d+ steps of the", text, re.M),
          f"critical paths 10% longer than the routed netlist fail (exit {code})")

    bad = copy_run(folder, work / "garbled_log")
    log = (bad / "nextpnr.log").read_text().splitlines()
    rows = [index for index, line in enumerate(log) if line.startswith("Info: [")]
    log[rows[-1]] = log[rows[-1]].replace("|", "| x")
    (bad / "nextpnr.log").write_text("\n".join(log) + "\n")
    code, text = survey(bad, "--sdf", str(sdf))
    check(code != 0 and "histogram line not understood" in text, f"unparsed histogram line fails (exit {code})")

    bad = copy_run(folder, work / "no_netlist")
    (bad / "routed.json").unlink()
    code, text = survey(bad, "--sdf", str(sdf))
    check(code != 0 and re.search(r"^FAIL input .*routed\.json present", text, re.M),
          f"missing routed netlist fails (exit {code})")

    bad = copy_run(folder, work / "bad_sdf")
    lines = sdf.read_text().splitlines()
    index = next(number for number, line in enumerate(lines) if "(IOPATH " in line)
    lines[index] = lines[index].replace("(IOPATH ", "(IOPATH ? ")
    (bad / "broken.sdf").write_text("\n".join(lines) + "\n")
    code, text = survey(bad, "--sdf", str(bad / "broken.sdf"))
    check(code != 0 and "line not understood" in text, f"unparsed SDF line fails (exit {code})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "survey" / "test"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    print("test_timing_survey: routing the probe", flush=True)
    folder = route_probe(work)
    if folder is not None:
        sdf, failing = test_good(work, folder)
        if sdf.exists():
            test_margin(work, folder, sdf, failing)
            test_bad(work, folder, sdf)
        else:
            check(False, "SDF of the probe written")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
