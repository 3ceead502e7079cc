#!/usr/bin/env python3
"""Checks of the router2 congestion report"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "congestion_report.py"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, **options)


def report(prefix, *options):
    result = run([sys.executable, str(REPORT), str(prefix)] + list(options), timeout=300)
    return result.returncode, result.stdout + result.stderr


def write_heatmaps(prefix, iteration, nets, grid, types):
    """One iteration of heatmaps in the layout nextpnr writes."""
    Path(f"{prefix}_congestion_by_net_{iteration}.csv").write_text(
        "".join(f"{net},{count}\n" for net, count in nets.items()))
    Path(f"{prefix}_congestion_by_coordinate_{iteration}.csv").write_text(
        "".join("".join(f"{value}," for value in column) + "\n" for column in grid))
    width = max(len(counts) for counts in types.values())
    Path(f"{prefix}_congestion_by_wiretype_{iteration}.csv").write_text(
        "type," + "".join(f"bound={index}," for index in range(width)) + "\n"
        + "".join(f"{kind}," + "".join(f"{count}," for count in counts) + "\n" for kind, counts in types.items()))


def test_routed(work):
    """Heatmaps of a real router2 run of the survey probe are read."""
    netlist = work / "probe.json"
    result = run(["yosys", "-q", "-p", f"read_verilog -sv {ROOT / 'tests/cases/survey_probe.sv'}; "
                  f"synth_ecp5 -top survey_probe -json {netlist}"])
    if not check(result.returncode == 0 and netlist.exists(), "probe synthesized"):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return
    prefix = work / "routed" / "heatmap"
    prefix.parent.mkdir(parents=True)
    log = work / "routed" / "nextpnr.log"
    result = run(["nextpnr-ecp5"] + DEVICE + ["--out-of-context", "--json", str(netlist), "--placer", "static",
                  "--router", "router2", "--router2-heatmap", str(prefix), "--log", str(log), "-q"], timeout=600)
    if not check(result.returncode == 0, f"probe routed with heatmaps (exit {result.returncode})"):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        return
    code, text = report(prefix, "--log", str(log))
    check(code == 0 and "iteration overused wires (log): 1:" in text and "by net pattern" in text,
          f"report reads the heatmaps and log of a routed probe (exit {code})")


def test_hot_spot(work):
    """A planted hot spot is found in its block, row band, net pattern and wire type."""
    prefix = work / "planted" / "heatmap"
    prefix.parent.mkdir(parents=True)
    grid = [[0] * 97 for _ in range(128)]
    for x in range(60, 70):
        grid[x][45] = 30
    grid[10][80] = 5
    nets = {f"beams.chain.engines[{engine}].unit.pair_low_s2[{bit}]": 4 for engine in range(4) for bit in range(8)}
    nets["host.commands.state[0]"] = 3
    write_heatmaps(prefix, 1, nets, grid, {"WIRE_TYPE_H06": [900, 50, 120], "WIRE_TYPE_V02": [900, 80, 7]})
    write_heatmaps(prefix, 2, {"host.commands.state[0]": 1}, [[0] * 97 for _ in range(128)],
                   {"WIRE_TYPE_H06": [950, 60, 1]})
    log = prefix.parent / "nextpnr.log"
    log.write_text("Info:     iter=1 wires=900 overused=127 overuse=130 archfail=NA\n"
                   "Info:     iter=2 wires=910 overused=1 overuse=1 archfail=NA\n")
    code, text = report(prefix, "--log", str(log), "--iteration", "1")
    lines = [line for line in text.splitlines() if line.startswith("chosen iteration 1")]
    joined = "\n".join(lines)
    check(code == 0 and "least at iteration 2" in text, f"least iteration taken from the log (exit {code})")
    check("hot blocks (x, y of the corner): 60, 40: 300" in joined, "hot block found")
    check("busiest row bands of 305: y 44-47 300" in joined, "row band of the hot spot found")
    check("by net pattern: beams.chain.engines[#].unit.pair_low_s#[#] 128" in joined,
          "engine buses folded into one pattern")
    check("by unit: beams.chain.engines 128, host.commands 3" in joined, "units counted")
    check("overused wires by type: H06 120, V02 7" in joined, "overused wires by type")


def test_bad(work):
    """Malformed, missing or partial heatmaps fail the report."""
    source = work / "planted"
    cases = {}

    folder = work / "bad_count"
    shutil.copytree(source, folder)
    path = folder / "heatmap_congestion_by_net_1.csv"
    path.write_text(path.read_text() + "host.commands.state[1],many\n")
    cases["a net count that is not a number"] = (folder, "not a count")

    folder = work / "bad_grid"
    shutil.copytree(source, folder)
    path = folder / "heatmap_congestion_by_coordinate_2.csv"
    path.write_text(path.read_text() + "0,0,0,\n")
    cases["tile columns of unequal length"] = (folder, "unequal length")

    folder = work / "bad_missing"
    shutil.copytree(source, folder)
    (folder / "heatmap_congestion_by_wiretype_2.csv").unlink()
    cases["a missing wire type heatmap"] = (folder, "No such file")

    folder = work / "bad_header"
    shutil.copytree(source, folder)
    path = folder / "heatmap_congestion_by_wiretype_2.csv"
    path.write_text("\n".join(path.read_text().splitlines()[1:]) + "\n")
    cases["a wire type heatmap without its header"] = (folder, "no header line")

    for label, (folder, message) in cases.items():
        code, text = report(folder / "heatmap", "--log", str(folder / "nextpnr.log"))
        check(code != 0 and "FAIL" in text and message in text, f"{label} fails (exit {code})")

    code, text = report(work / "nowhere" / "heatmap")
    check(code != 0 and "FAIL no congestion heatmaps" in text, f"a prefix without heatmaps fails (exit {code})")
    empty = work / "planted" / "empty.log"
    empty.write_text("Info: Program finished normally.\n")
    code, text = report(source / "heatmap", "--log", str(empty))
    check(code != 0 and "no router2 iteration lines" in text, f"a log without iteration lines fails (exit {code})")
    code, text = report(source / "heatmap", "--iteration", "7")
    check(code != 0 and "no heatmap of iteration 7" in text, f"an iteration without heatmaps fails (exit {code})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "congestion"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    print("test_congestion_report: planted heatmaps", flush=True)
    test_hot_spot(work)
    test_bad(work)
    print("test_congestion_report: routing the probe", flush=True)
    test_routed(work)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
