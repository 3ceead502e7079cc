#!/usr/bin/env python3
"""Router2 congestion by iteration, unit, net, wire type and tile"""

import argparse
import csv
import re
import sys
from collections import Counter
from pathlib import Path

ITERATION_LINE = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")


def unit_of(net):
    parts = net.split(".")
    if len(parts) > 2 and parts[1] == "chain" and parts[2].startswith("engines["):
        return "beams.chain.engines"
    return ".".join(parts[:2])


def pattern_of(net, length=72):
    # Fold every index, so that the bus of one stage in all sixteen engines is one entry
    return re.sub(r"\d+", "#", net)[:length]


def number(path, line, value):
    if not re.fullmatch(r"\d+", value.strip()):
        raise ValueError(f"{path}:{line}: not a count: {value!r}")
    return int(value)


def by_net(path):
    nets = {}
    with open(path) as handle:
        for line, row in enumerate(csv.reader(handle), 1):
            if len(row) != 2 or not row[0]:
                raise ValueError(f"{path}:{line}: unparsed line {row}")
            nets[row[0]] = number(path, line, row[1])
    return nets


def by_type(path):
    overused = Counter()
    with open(path) as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0] or rows[0][0] != "type":
        raise ValueError(f"{path}: no header line")
    for line, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if not row[0]:
            raise ValueError(f"{path}:{line}: wire type missing")
        counts = [number(path, line, value) for value in row[1:] if value != ""]
        # Wires bound to two or more nets are the overused ones
        overused[row[0].replace("WIRE_TYPE_", "")] = sum(counts[2:])
    return overused


def by_coordinate(path):
    # nextpnr 0.11.1 writes one line per tile column of the ECP5 grid (128
    # lines of 97 values on the 85k device), so a line is an x
    grid = []
    with open(path) as handle:
        for line, row in enumerate(csv.reader(handle), 1):
            grid.append([number(path, line, value) for value in row if value != ""])
    if not grid or any(len(column) != len(grid[0]) for column in grid):
        raise ValueError(f"{path}: tile columns of unequal length")
    return grid


def hot_blocks(grid, size):
    blocks = Counter()
    for x, column in enumerate(grid):
        for y, value in enumerate(column):
            blocks[(x // size * size, y // size * size)] += value
    return blocks


def row_bands(grid, size):
    bands = Counter()
    for column in grid:
        for y, value in enumerate(column):
            bands[y // size * size] += value
    return bands


def log_iterations(path):
    text = Path(path).read_text(errors="replace")
    found = {int(match.group(1)): int(match.group(3)) for match in ITERATION_LINE.finditer(text)}
    if not found:
        raise ValueError(f"{path}: no router2 iteration lines")
    return found


def listed(counts, top, form="{} {}"):
    entries = [form.format(key, count) for key, count in counts.most_common(top) if count > 0]
    return ", ".join(entries) if entries else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("prefix", help="prefix given to --router2-heatmap")
    parser.add_argument("--log", help="nextpnr log of the same run, for the overused wires of each iteration")
    parser.add_argument("--iteration", type=int, action="append", default=[],
                        help="iteration to break down besides the least and the last")
    parser.add_argument("--top", type=int, default=6)
    parser.add_argument("--block", type=int, default=10, help="tiles per side of a hot-spot block")
    parser.add_argument("--band", type=int, default=4, help="tile rows per band of the row profile")
    args = parser.parse_args()

    pattern = re.compile(re.escape(Path(args.prefix).name) + r"_congestion_by_net_(\d+)\.csv$")
    folder = Path(args.prefix).parent
    iterations = sorted(int(match.group(1)) for path in (folder.iterdir() if folder.is_dir() else [])
                        if (match := pattern.match(path.name)))
    if not iterations:
        print(f"FAIL no congestion heatmaps under {args.prefix}")
        return 1

    try:
        # Overuse per iteration, and the iteration with the least
        totals = {}
        for iteration in iterations:
            totals[iteration] = sum(by_net(f"{args.prefix}_congestion_by_net_{iteration}.csv").values())
        least = min(totals, key=totals.get)
        last = iterations[-1]
        print("iteration overuse on nets: " + " ".join(f"{i}:{totals[i]}" for i in iterations), flush=True)
        if args.log:
            wires = log_iterations(args.log)
            print("iteration overused wires (log): " + " ".join(f"{i}:{wires[i]}" for i in sorted(wires)))
            least = min((i for i in iterations if i in wires), key=wires.get, default=least)
        print(f"least at iteration {least} ({totals[least]}), last {last} ({totals[last]})")

        chosen = [("least", least), ("last", last)]
        for iteration in args.iteration:
            if iteration not in totals:
                raise ValueError(f"no heatmap of iteration {iteration}")
            chosen.append(("chosen", iteration))
        for label, iteration in chosen:
            name = f"{label} iteration {iteration}"
            nets = by_net(f"{args.prefix}_congestion_by_net_{iteration}.csv")
            units = Counter()
            patterns = Counter()
            for net, count in nets.items():
                units[unit_of(net)] += count
                patterns[pattern_of(net)] += count
            print(f"{name}, by unit: {listed(units, args.top)}")
            print(f"{name}, by net pattern: {listed(patterns, args.top)}")
            types = by_type(f"{args.prefix}_congestion_by_wiretype_{iteration}.csv")
            print(f"{name}, overused wires by type: {listed(types, args.top)}")
            grid = by_coordinate(f"{args.prefix}_congestion_by_coordinate_{iteration}.csv")
            blocks = hot_blocks(grid, args.block)
            print(f"{name}, hot blocks (x, y of the corner): {listed(blocks, args.top, '{0[0]}, {0[1]}: {1}')}")
            bands = row_bands(grid, args.band)
            total = sum(bands.values())
            shares = Counter({f"y {y}-{y + args.band - 1}": count for y, count in bands.items()})
            print(f"{name}, busiest row bands of {total}: {listed(shares, args.top)}")
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
