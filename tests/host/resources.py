#!/usr/bin/env python3
"""Resource table from Yosys stat reports."""
import re
import sys

CELLS = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "DP16KD", "IDDRX1F", "ODDRX1F"]


def read_stat(path):
    counts = {}
    with open(path) as stat:
        for line in stat:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match and match.group(2) in CELLS:
                counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    passed = failed = 0
    print(f"{'Module':<16}" + "".join(f"{c:>11}" for c in CELLS) + f"{'LUT equiv':>11}")
    for path in sys.argv[1:]:
        name = path.rsplit("/", 1)[-1].replace(".stat", "")
        try:
            counts = read_stat(path)
        except OSError as error:
            print(f"FAIL {name}: {error}")
            failed += 1
            continue
        if not counts.get("LUT4"):
            print(f"FAIL {name}: no LUT4 count in the report")
            failed += 1
            continue
        luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
        print(f"{name:<16}" + "".join(f"{counts.get(c, 0):>11}" for c in CELLS) + f"{luts:>11}")
        passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
