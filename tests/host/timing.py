#!/usr/bin/env python3
"""Clock results from nextpnr logs, one check per clock."""
import re
import sys


def main():
    passed = failed = 0
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue

        # Keep the last report of each clock, which is the one after routing
        results = {}
        for match in re.finditer(r"Max frequency for clock\s+'(\S+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
            results[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
        if not results:
            print(f"FAIL {path}: no clock report")
            failed += 1
            continue
        for clock, (achieved, verdict, target) in sorted(results.items()):
            print(f"{verdict} {path.rsplit('/', 1)[-1]} {clock}: {achieved:.1f} MHz against {target:.1f} MHz")
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
