#!/usr/bin/env python3
"""Resource lines from Yosys stat reports."""

import re
import sys

CELLS = ("LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21")


def main():
    failed = 0
    for path in sys.argv[1:]:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        counts = {}
        for cell in CELLS:
            found = re.findall(rf"^\s+(\d+)\s+(?:\S+\s+)?{cell}\s*$", text, re.M)
            found = found or re.findall(rf"^\s+{cell}\s+(\d+)\s*$", text, re.M)
            counts[cell] = int(found[-1]) if found else 0
        if counts["LUT4"] == 0:
            print(f"FAIL {path}: no LUT4 count found")
            failed += 1
            continue
        name = path.rsplit("/", 1)[-1].replace(".stat.txt", "")
        print(f"PASS {name}: " + ", ".join(f"{cell} {counts[cell]}" for cell in CELLS if counts[cell]))
    print(f"{len(sys.argv) - 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
