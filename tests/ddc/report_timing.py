#!/usr/bin/env python3
"""Achieved clock figures from nextpnr JSON reports against a target."""

import json
import sys


def main():
    target = float(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        try:
            report = json.load(open(path))
            clocks = report["fmax"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        if not clocks:
            print(f"FAIL {path}: no clock in report")
            failed += 1
            continue
        for name, figures in clocks.items():
            achieved = figures["achieved"]
            good = achieved >= target
            failed += not good
            print(f"{'PASS' if good else 'FAIL'} {path.rsplit('/', 1)[-1]} {name}: "
                  f"{achieved:.1f} MHz against {target:.0f} MHz")
    total = sum(len(json.load(open(p)).get("fmax", {})) or 1 for p in sys.argv[2:] if _readable(p))
    print(f"{max(0, total - failed)} passed, {failed} failed")
    return 1 if failed else 0


def _readable(path):
    try:
        json.load(open(path))
        return True
    except (OSError, ValueError):
        return False


if __name__ == "__main__":
    sys.exit(main())
