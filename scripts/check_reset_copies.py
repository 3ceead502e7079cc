#!/usr/bin/env python3
"""Core and sdram resets in the synthesized netlist: one global line each, and the fabric copies"""

import json
import sys

# Top-level reset nets: each bit is the domain's global line, except the
# fabric copies named here, and the fewest loads that the global line drives
NETS = {"core_resets": ([], 1000), "sdram_resets": ([6], 100)}


def drivers_of(module):
    """Cell and type whose output drives each net bit."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell["type"])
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
    """PASS and FAIL lines for every reset net."""
    lines = []
    drivers, loads = drivers_of(module), loads_of(module)
    for net, (local, least) in NETS.items():
        entry = module["netnames"].get(net)
        if entry is None:
            lines.append(f"FAIL {net}: net not in the netlist")
            continue
        bits = entry["bits"]
        global_bits = {bits[index] for index in range(len(bits)) if index not in local}
        buffers = {drivers.get(bit, (None, None)) for bit in global_bits}
        if len(buffers) != 1 or next(iter(buffers))[1] != "DCCA":
            lines.append(f"FAIL {net}: global copies are driven by {sorted(map(str, buffers))}, not one DCCA")
            continue
        buffer = next(iter(buffers))[0]
        source = module["cells"][buffer]["connections"]["CLKI"][0]
        source_type = drivers.get(source, (None, None))[1]
        lines.append(f"{'PASS' if source_type == 'TRELLIS_FF' else 'FAIL'} {net}: DCCA {buffer} "
                     f"is fed by a {source_type}")
        bit = next(iter(global_bits))
        lines.append(f"{'PASS' if loads.get(bit, 0) >= least else 'FAIL'} {net}: the global line drives "
                     f"{loads.get(bit, 0)} loads, at least {least}")
        for index in local:
            name, kind = drivers.get(bits[index], (None, None))
            fabric = kind == "TRELLIS_FF" and bits[index] not in global_bits and bits[index] != source
            lines.append(f"{'PASS' if fabric else 'FAIL'} {net}: copy {index} is a flip-flop of its own "
                         f"({name}, {kind})")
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
