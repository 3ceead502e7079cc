#!/usr/bin/env python3
"""Domain reset copies in the synthesized netlist: one flip-flop of its own per copy"""

import json
import sys

# Top-level reset copy nets and the fewest loads each copy must drive
NETS = {"core_resets": 20, "sdram_resets": 20}


def drivers_of(module):
    """Flip-flop whose Q drives each net bit."""
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "TRELLIS_FF":
            for bit in cell["connections"].get("Q", []):
                drivers[bit] = name
    return drivers


def loads_of(module):
    """Number of cell inputs on each net bit."""
    loads = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    loads[bit] = loads.get(bit, 0) + 1
    return loads


def check(module):
    """PASS and FAIL lines for every copy net."""
    lines = []
    drivers, loads = drivers_of(module), loads_of(module)
    for net, least in NETS.items():
        entry = module["netnames"].get(net)
        if entry is None:
            lines.append(f"FAIL {net}: net not in the netlist")
            continue
        bits = entry["bits"]
        owners = [drivers.get(bit) for bit in bits]
        if None in owners:
            lines.append(f"FAIL {net}: bit {owners.index(None)} is not driven by a flip-flop")
            continue
        distinct = len(set(owners))
        lines.append(f"{'PASS' if distinct == len(bits) else 'FAIL'} {net}: {distinct} flip-flops "
                     f"for {len(bits)} copies")
        light = [index for index, bit in enumerate(bits) if loads.get(bit, 0) < least]
        lines.append(f"{'PASS' if not light else 'FAIL'} {net}: every copy drives {least} loads or more"
                     + (f" (copies {light} do not)" if light else ""))
    return lines


def main():
    if len(sys.argv) != 3:
        print("usage: check_reset_copies.py NETLIST TOP")
        return 2
    print(f"Reset copies in {sys.argv[1]}", flush=True)
    try:
        module = json.load(open(sys.argv[1]))["modules"][sys.argv[2]]
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL cannot read module {sys.argv[2]}: {error}")
        print("0 passed, 1 failed")
        return 1
    lines = check(module)
    for line in lines:
        print(line, flush=True)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
