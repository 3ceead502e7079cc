#!/usr/bin/env python3
"""Router2 congestion by iteration, unit and wire type"""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path


def unit_of(net):
    parts = net.split(".")
    if len(parts) > 2 and parts[1].startswith("engines["):
        return "beams.chain.engines"
    return ".".join(parts[:2])


def by_net(path):
    units = Counter()
    with open(path) as handle:
        for row in csv.reader(handle):
            if len(row) < 2 or not row[1].strip().isdigit():
                raise ValueError(f"{path}: unparsed line {row}")
            units[unit_of(row[0])] += int(row[1])
    return units


def by_type(path):
    overused = Counter()
    with open(path) as handle:
        rows = list(csv.reader(handle))
    for row in rows[1:]:
        if not row or not row[0]:
            continue
        counts = [int(value) for value in row[1:] if value != ""]
        overused[row[0].replace("WIRE_TYPE_", "")] = sum(counts[2:])
    return overused


def hot_tiles(path, size):
    # nextpnr 0.11.1 writes one line per tile column of the ECP5 grid (128
    # lines of 97 values on the 85k device), so a line is an x
    blocks = Counter()
    with open(path) as handle:
        for x, row in enumerate(csv.reader(handle)):
            for y, value in enumerate(item for item in row if item != ""):
                blocks[(x // size * size, y // size * size)] += int(value)
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="prefix given to --router2-heatmap")
    parser.add_argument("--top", type=int, default=6)
    parser.add_argument("--block", type=int, default=10, help="tiles per side of a hot-spot block")
    args = parser.parse_args()

    pattern = re.compile(re.escape(Path(args.prefix).name) + r"_congestion_by_net_(\d+)\.csv$")
    folder = Path(args.prefix).parent
    iterations = sorted(int(match.group(1)) for path in folder.iterdir()
                        if (match := pattern.match(path.name)))
    if not iterations:
        print(f"FAIL no congestion heatmaps under {args.prefix}")
        return 1

    # Overuse per iteration, and the iteration with the least
    totals = {}
    for iteration in iterations:
        totals[iteration] = sum(by_net(f"{args.prefix}_congestion_by_net_{iteration}.csv").values())
    least = min(totals, key=totals.get)
    last = iterations[-1]
    print("iteration overuse: " + " ".join(f"{i}:{totals[i]}" for i in iterations), flush=True)
    print(f"least at iteration {least} ({totals[least]}), last {last} ({totals[last]})")

    for label, iteration in (("least", least), ("last", last)):
        units = by_net(f"{args.prefix}_congestion_by_net_{iteration}.csv")
        print(f"{label} iteration {iteration}, by unit: "
              + ", ".join(f"{unit} {count}" for unit, count in units.most_common(args.top)))
        types = by_type(f"{args.prefix}_congestion_by_wiretype_{iteration}.csv")
        print(f"{label} iteration {iteration}, overused wires by type: "
              + ", ".join(f"{kind} {count}" for kind, count in types.most_common(args.top)))
        blocks = hot_tiles(f"{args.prefix}_congestion_by_coordinate_{iteration}.csv", args.block)
        print(f"{label} iteration {iteration}, hot blocks (x, y of the corner): "
              + ", ".join(f"({x}, {y}) {count}" for (x, y), count in blocks.most_common(args.top)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
