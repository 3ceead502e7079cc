#!/usr/bin/env python3
"""Achieved clock figures from nextpnr JSON reports against a target."""

import json
import sys


def worst_path(report, clock):
    """Start, end, logic and routing delay of the critical path of one clock."""
    edge = f"posedge {clock}"
    for entry in report.get("critical_paths", []):
        if entry.get("from") != edge or entry.get("to") != edge or not entry.get("path"):
            continue
        steps = entry["path"]
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        logic = sum(step["delay"] for step in steps if step["type"] != "routing")
        return steps[0]["from"]["cell"], steps[-1]["to"]["cell"], logic, routing
    return None


def main():
    target = float(sys.argv[1])
    passed = failed = 0
    for path in sys.argv[2:]:
        name = path.rsplit("/", 1)[-1]
        try:
            report = json.load(open(path))
            clocks = report["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if not clocks:
            print(f"FAIL {name}: no clock in report")
            failed += 1
            continue
        for clock, figures in clocks.items():
            achieved = figures["achieved"]
            good = achieved >= target
            found = worst_path(report, clock)
            if found is None:
                good = False
                detail = "no critical path in report"
            else:
                start, end, logic, routing = found
                detail = f"worst {start} -> {end}, logic {logic:.2f} ns, routing {routing:.2f} ns"
            passed += good
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} {name} {clock}: {achieved:.1f} MHz against {target:.0f} MHz, {detail}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
