#!/usr/bin/env python3
"""Resource and timing figures of the beam path, checked against its budget."""

import argparse
import json
import re
import sys

# Budget of the beam path within the device
MULTIPLIERS = 112
BLOCK_RAMS = 104
CORE_MHZ = 160.0
SDRAM_MHZ = 133.0

# Line that the multiplier plan prints once it has bound its cells
PLAN_LINE = "dsp plan: 112 engine multipliers bound in 3 rows, 32 stave buffer copies under them"


def cell_counts(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+(\S+)$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    return counts


def report_synth(args):
    passed = failed = 0
    counts = cell_counts(args.stat)
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    print("| Cell | Count |")
    print("|---|---|")
    for name in ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        print(f"| {name} | {counts.get(name, 0)} |")
    print(f"| LUT4 equivalents (LUT4 + 2 CCU2C) | {luts} |")
    checks = [
        ("LUT4" in counts and "TRELLIS_FF" in counts, "statistics section found"),
        (counts.get("MULT18X18D", 0) == MULTIPLIERS, f"{MULTIPLIERS} multipliers, seven per engine"),
        (0 < counts.get("DP16KD", 0) <= BLOCK_RAMS, f"at most {BLOCK_RAMS} block RAMs"),
    ]
    for condition, message in checks:
        print(("PASS " if condition else "FAIL ") + message)
        passed, failed = passed + bool(condition), failed + (not condition)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def slowest_endpoints(report, count=10):
    """Slowest register and block inputs of each clock, one line per group."""
    groups = {}
    for net in report.get("detailed_net_timings", []):
        for sink in net["endpoints"]:
            clock = sink["event"].split()[-1]
            group = re.sub(r"(_\d+)+$", "", re.sub(r"\[\d+\]", "", sink["cell"]))
            arrival = max(sink["delay"])
            key = (clock, group)
            if key not in groups or arrival > groups[key][0]:
                groups[key] = (arrival, sink["cell"], sink["port"], net["driver"])
    by_clock = {}
    for (clock, group), entry in groups.items():
        by_clock.setdefault(clock, []).append((entry[0], group, entry[2], entry[3]))
    for clock in sorted(by_clock):
        print(f"slowest endpoints of {clock}:")
        for arrival, group, port, driver in sorted(by_clock[clock], reverse=True)[:count]:
            print(f"  {arrival:6.2f} ns  {group}.{port}  (driven by {driver})")
    return bool(by_clock)


def report_ooc(args):
    passed = failed = 0
    text = open(args.log).read()
    found = {}
    for clock, mhz in re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz", text):
        found[clock] = float(mhz)
    for clock, mhz in found.items():
        print(f"{clock}: {mhz:.2f} MHz")
    paths = text.split("Critical path report for clock")
    for path in paths[1:]:
        lines = [line for line in path.splitlines() if "Source" in line or "Sink" in line]
        print("critical path for clock" + path.splitlines()[0])
        for line in lines[:4] + lines[-2:]:
            print("  " + line.replace("Info:", "").strip())
    # Figures only count with the engines on the sites of the full device
    condition = PLAN_LINE in open(args.plan).read().splitlines()
    print(("PASS " if condition else "FAIL ") + "multiplier plan applied before placement")
    passed, failed = passed + condition, failed + (not condition)

    report = json.load(open(args.report))
    condition = slowest_endpoints(report)
    print(("PASS " if condition else "FAIL ") + "endpoint timing section found in the report")
    passed, failed = passed + condition, failed + (not condition)
    for clock, target in (("core_clk", CORE_MHZ), ("sdram_clk", SDRAM_MHZ)):
        condition = clock in found and found[clock] >= target
        print(("PASS " if condition else "FAIL ") + f"{clock} at {target:.0f} MHz or more out of context"
              f" ({found.get(clock, 0):.2f})")
        passed, failed = passed + condition, failed + (not condition)
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="step", required=True)
    synth = sub.add_parser("synth")
    synth.add_argument("stat")
    ooc = sub.add_parser("ooc")
    ooc.add_argument("report")
    ooc.add_argument("--log", required=True)
    ooc.add_argument("--plan", required=True, help="standard output of nextpnr, with the plan's line")
    args = parser.parse_args()
    try:
        ok = report_synth(args) if args.step == "synth" else report_ooc(args)
    except (OSError, ValueError) as error:
        print(f"FAIL report readable ({error})")
        print("0 passed, 1 failed")
        ok = False
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
