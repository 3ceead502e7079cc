#!/usr/bin/env python3
"""Synthesis utilization summary"""

import re
import sys

# Device resources of the LFE5U-85F
DEVICE = {"LUT": 83640, "FF": 83640, "DP16KD": 208, "MULT18X18D": 156, "EHXPLLL": 4}


def main():
    text = open(sys.argv[1]).read()
    counts = {}
    for number, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", text, re.M):
        counts[cell] = counts.get(cell, 0) + int(number)
    if "LUT4" not in counts:
        print("FAIL no LUT4 count in the statistics")
        return 1

    # LUT4 plus two per carry cell
    figures = {
        "LUT": counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0),
        "FF": counts.get("TRELLIS_FF", 0),
        "DP16KD": counts.get("DP16KD", 0),
        "MULT18X18D": counts.get("MULT18X18D", 0),
        "EHXPLLL": counts.get("EHXPLLL", 0),
    }
    status = 0
    for name, used in figures.items():
        share = 100.0 * used / DEVICE[name]
        verdict = "PASS" if used <= DEVICE[name] else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} {name:<11} {used:>7} of {DEVICE[name]:>6} ({share:5.1f} %)")
    print(f"{len(figures) - status} passed, {status} failed")
    return status


if __name__ == "__main__":
    sys.exit(main())
