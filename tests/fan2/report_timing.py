#!/usr/bin/env python3
"""Out-of-context timing of each unit from its nextpnr log."""

import re
import sys
from pathlib import Path

TARGETS = {"sdram_clk": 133.0, "eth_tx_clk": 166.0, "core_clk": 160.0}
RESULTS = {"passed": 0, "failed": 0}
STEP = re.compile(r"Info:\s+(clk-to-q|logic|routing|setup)\s+([0-9.]+)\s+([0-9.]+)\s+(?:Source|Net)\s+(\S+)")


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print(f"check {name:<48} {'passed' if ok else 'FAILED'}  {detail}", flush=True)


def critical_paths(text):
    """Worst path of each clock after routing: start cell, end cell, logic and routing delay."""
    paths = {}
    for block in re.split(r"(?=Info: Critical path report for )", text)[1:]:
        heading = re.match(r"Info: Critical path report for clock '([^']+)'", block)
        if not heading:
            continue
        steps = STEP.findall(block)
        if not steps:
            continue
        logic = sum(float(curr) for kind, curr, _, _ in steps if kind in ("clk-to-q", "logic", "setup"))
        routing = sum(float(curr) for kind, curr, _, _ in steps if kind == "routing")
        start = steps[0][3].rsplit(".", 1)[0]
        end = steps[-1][3].rsplit(".", 1)[0]
        paths[heading.group(1).split("$")[0]] = (start, end, logic, routing)
    return paths


def main(paths):
    for path in paths:
        unit = Path(path).stem
        try:
            text = Path(path).read_text()
        except OSError as error:
            report(f"{unit} log read", False, str(error))
            continue

        # Take the figures after routing, the last ones in the log
        found = {}
        for clock, figure in re.findall(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz", text):
            found[clock.split("$")[0]] = float(figure)
        report(f"{unit} timing report found", bool(found), ", ".join(found) or "no clock figures")
        worst = critical_paths(text)
        for clock, figure in found.items():
            target = TARGETS.get(clock)
            report(f"{unit} {clock}", target is not None and figure >= target,
                   f"{figure:.1f} MHz against {target} MHz")
            if clock in worst:
                start, end, logic, routing = worst[clock]
                print(f"  {unit} {clock} worst path {start} -> {end}: "
                      f"{logic:.2f} ns logic, {routing:.2f} ns routing", flush=True)
            else:
                report(f"{unit} {clock} critical path found", False, "no path report")
        slices = re.findall(r"TRELLIS_COMB:\s+(\d+)/", text)
        if slices:
            print(f"  {unit}: {slices[-1]} TRELLIS_COMB after packing")
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
