#!/usr/bin/env python3
"""Resource figures of each unit from its Yosys statistics."""

import re
import sys
from pathlib import Path

CELLS = ["LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
RESULTS = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print(f"check {name:<48} {'passed' if ok else 'FAILED'}  {detail}", flush=True)


def cells_of(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s+(\d+)\s+([A-Z0-9_]+)\s*$", line)
        if found and found.group(2) in CELLS:
            counts[found.group(2)] = int(found.group(1))
    return counts


def main(paths):
    rows = []
    for path in paths:
        unit = Path(path).name.replace("_stat.txt", "")
        try:
            counts = cells_of(path)
        except OSError as error:
            report(f"{unit} statistics read", False, str(error))
            continue
        report(f"{unit} statistics read", "LUT4" in counts and "TRELLIS_FF" in counts,
               f"{len(counts)} cell types")
        rows.append((unit, counts))

    print(f"{'unit':<16}" + "".join(f"{cell:>17}" for cell in CELLS))
    for unit, counts in rows:
        print(f"{unit:<16}" + "".join(f"{counts.get(cell, 0):>17}" for cell in CELLS))
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
