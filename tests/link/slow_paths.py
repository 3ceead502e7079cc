#!/usr/bin/env python3
"""Slowest register-to-register paths from a routed SDF file."""

import argparse
import collections
import json
import re
import sys

CLOCK_PORTS = ("CLK", "CLKA", "CLKB")
MAPPED = re.compile(r"_(?:TRELLIS|LUT4|CCU2C|PFUMX|L6MUX21|DP16KD)")


def clocked_cells(netlist_path, top):
    """Map every clocked cell of the synthesized netlist to its clock and a readable name."""
    module = json.load(open(netlist_path))["modules"][top]
    bit_names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_names or len(name) < len(bit_names[bit])):
                bit_names[bit] = name
    clocks = {}
    labels = {}
    for name, cell in module["cells"].items():
        for port in CLOCK_PORTS:
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], int):
                clocks[name] = bit_names.get(bits[0], "?")
        # Name a register by its source line, since synthesis names
        # flip-flops after whatever net it merged them with
        sources = [item for item in cell.get("attributes", {}).get("src", "").split("|")
                   if item and not item.startswith("/usr")]
        if sources:
            place = sources[0].rsplit("/", 1)[-1].split(".")
            labels[name] = f"{place[0]}.{place[1]}"
        else:
            labels[name] = short_name(name)
    return clocks, labels


def read_sdf(path):
    """Return the net arcs, cell arcs and setup times, all in ns (slow corner)."""
    wires = collections.defaultdict(list)
    arcs = collections.defaultdict(list)
    launches = {}
    setups = {}
    instance = None
    triple = r"\((-?\d+):(-?\d+):(-?\d+)\)"
    for line in open(path):
        text = line.strip().replace("\\", "")
        if text.startswith("(INSTANCE"):
            instance = text[len("(INSTANCE"):].rstrip(")").strip()
            continue
        found = re.match(r"\(INTERCONNECT (\S+) (\S+) " + triple, text)
        if found:
            wires[found.group(1)].append((found.group(2), int(found.group(5)) / 1000))
            continue
        found = re.match(r"\(IOPATH (?:\((?:posedge|negedge) )?(\w+)\)? (\w+) " + triple, text)
        if found:
            source, sink, delay = found.group(1), found.group(2), int(found.group(5)) / 1000
            if source in CLOCK_PORTS:
                launches[f"{instance}/{sink}"] = (instance, delay)
            else:
                arcs[f"{instance}/{source}"].append((f"{instance}/{sink}", delay))
            continue
        found = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\w+)\) \((?:posedge|negedge) (\w+)\) " + triple, text)
        if found:
            key = f"{instance}/{found.group(1)}"
            setups[key] = max(setups.get(key, 0.0), int(found.group(5)) / 1000)
    return wires, arcs, launches, setups


def longest_paths(wires, arcs, launches):
    """Latest arrival at every pin, propagated in topological order."""
    edges = collections.defaultdict(list)
    for source, sinks in wires.items():
        edges[source].extend(sinks)
    for source, sinks in arcs.items():
        edges[source].extend(sinks)
    incoming = collections.Counter()
    for source, sinks in edges.items():
        for sink, _ in sinks:
            incoming[sink] += 1
    arrival = {pin: delay for pin, (_, delay) in launches.items()}
    origin = {pin: cell for pin, (cell, _) in launches.items()}
    ready = [pin for pin in edges if incoming[pin] == 0]
    while ready:
        pin = ready.pop()
        for sink, delay in edges.get(pin, []):
            if pin in arrival and arrival[pin] + delay > arrival.get(sink, -1.0):
                arrival[sink] = arrival[pin] + delay
                origin[sink] = origin[pin]
            incoming[sink] -= 1
            if incoming[sink] == 0:
                ready.append(sink)
    return arrival, origin, sum(incoming.values())


def short_name(cell):
    """Cut the mapped suffixes off a cell name, keeping the signal it came from."""
    return MAPPED.split(cell)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("--top", default="link_receiver")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    print(f"slow_paths: reading {args.sdf}", flush=True)
    try:
        clocks, labels = clocked_cells(args.netlist, args.top)
        wires, arcs, launches, setups = read_sdf(args.sdf)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL inputs read: {error}")
        print("0 passed, 1 failed")
        return 1
    arrival, origin, unvisited = longest_paths(wires, arcs, launches)
    if not launches or not setups or unvisited:
        print(f"FAIL timing graph built ({len(launches)} launches, {len(setups)} checks, "
              f"{unvisited} arcs left in loops)")
        print("0 passed, 1 failed")
        return 1

    # Keep the worst endpoint of every distinct start and end signal
    worst = {}
    for pin, setup in setups.items():
        if pin not in arrival:
            continue
        start = origin[pin]
        end = pin.rsplit("/", 1)[0]
        start_clock = clocks.get(start, "?")
        end_clock = clocks.get(end, "?")
        if start_clock != end_clock:
            continue
        key = tuple(re.sub(r"\[\d+\]", "[*]", labels.get(cell, short_name(cell))) for cell in (start, end))
        delay = arrival[pin] + setup
        if key not in worst or delay > worst[key][0]:
            worst[key] = (delay, start_clock, key[0], key[1])

    ranked = sorted(worst.values(), reverse=True)[:args.count]
    print(f"| Rank | Clock | Delay (ns) | From | To |")
    print(f"|---|---|---|---|---|")
    for rank, (delay, clock, start, end) in enumerate(ranked, 1):
        print(f"| {rank} | {clock} | {delay:.2f} | {start} | {end} |")
    print(f"1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
