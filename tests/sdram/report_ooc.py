#!/usr/bin/env python3
"""Out-of-context timing of the SDRAM units from their nextpnr logs."""

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([0-9.]+) MHz")
PATH_START = re.compile(r"Critical path report for clock '([^']+)' \(posedge -> posedge\)")
SUMMARY = re.compile(r"([0-9.]+) ns logic, ([0-9.]+) ns routing")
ENDPOINT = re.compile(r"^Info:\s+(clk-to-q|setup)\s+[0-9.]+\s+[0-9.]+\s+Source\s+(\S+)")
CELL_SUFFIX = re.compile(r"(_TRELLIS|_LUT4|_CCU2C|_PFUMX|_L6MUX21|_DP16KD|_MULT18X18D|\$).*$")
RESULTS = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print(f"check {name:<44} {'passed' if ok else 'FAILED'}  {detail}", flush=True)


def cell_name(pin):
    """The register or RAM behind a nextpnr cell pin, without the packer's suffixes."""
    cell = pin.rsplit(".", 1)[0]
    return CELL_SUFFIX.sub("", cell) or cell


def critical_paths(lines):
    """The last critical path of each clock: start, end, logic and routing delay."""
    paths = {}
    clock = None
    start = end = None
    for line in lines:
        opened = PATH_START.search(line)
        if opened:
            clock, start, end = opened.group(1), None, None
            continue
        if clock is None:
            continue
        point = ENDPOINT.search(line)
        if point and point.group(1) == "clk-to-q" and start is None:
            start = cell_name(point.group(2))
        elif point and point.group(1) == "setup":
            end = cell_name(point.group(2))
        summary = SUMMARY.search(line)
        if summary:
            paths[clock] = (start, end, float(summary.group(1)), float(summary.group(2)))
            clock = None
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="target of a clock, one for every clock in the logs")
    parser.add_argument("logs", nargs="+", metavar="UNIT=LOG")
    arguments = parser.parse_args()

    targets = {}
    for entry in arguments.clock:
        name, _, figure = entry.partition("=")
        targets[name] = float(figure)

    rows = []
    for entry in arguments.logs:
        unit, _, path = entry.partition("=")
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            report(f"{unit} log read", False, str(error))
            continue

        # Take the figures after routing, the last ones in the log
        found = {}
        for line in lines:
            figure = FIGURE.search(line)
            if figure:
                found[figure.group(1)] = float(figure.group(2))
        paths = critical_paths(lines)
        report(f"{unit} routed timing found", bool(found) and any("Routing complete" in line for line in lines),
               ", ".join(found) or "no clock figures")

        for clock, figure in found.items():
            target = targets.get(clock)
            report(f"{unit} {clock}", target is not None and figure >= target,
                   f"{figure:.1f} MHz against {target} MHz" if target else "no target given")
            path = paths.get(clock)
            report(f"{unit} {clock} critical path found", path is not None and None not in path[:2])
            if path:
                rows.append((unit, clock, figure, *path))

    print()
    print(f"{'Unit':<16} {'Clock':<10} {'Fmax':>8}  {'Logic':>6} {'Routing':>8}  Worst path")
    for unit, clock, figure, start, end, logic, routing in rows:
        print(f"{unit:<16} {clock:<10} {figure:>8.1f}  {logic:>6.2f} {routing:>8.2f}  {start} -> {end}")
    print()
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] or not rows else 0


if __name__ == "__main__":
    sys.exit(main())
