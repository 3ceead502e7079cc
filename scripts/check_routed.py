#!/usr/bin/env python3
"""Routed netlist check: every net with loads is routed, every buffer on a global line"""

import json
import re
import sys
from pathlib import Path


def net_routing(module):
    """Routing length, driver count and load count of every net bit."""
    routed, drivers, loads, names = {}, {}, {}, {}
    for name, entry in module["netnames"].items():
        length = len(entry.get("attributes", {}).get("ROUTING", "").strip())
        for bit in entry["bits"]:
            if isinstance(bit, int):
                routed[bit] = max(routed.get(bit, 0), length)
                names.setdefault(bit, name)
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = drivers.get(bit, 0) + 1
                elif direction == "input":
                    loads[bit] = loads.get(bit, 0) + 1
    return routed, drivers, loads, names


def global_lines(log_text):
    """Global line of each net that nextpnr routed onto one."""
    lines = {}
    for match in re.finditer(r"routing clock net (\S+) using global (\d+)", log_text):
        lines[match.group(1)] = int(match.group(2))
    return lines


def check(run):
    """PASS and FAIL lines for one routed run folder."""
    lines = []
    try:
        netlist = json.load(open(run / "routed.json"))
        log_text = (run / "nextpnr.log").read_text(errors="replace")
    except (OSError, ValueError) as error:
        return [f"FAIL cannot read the routed run: {error}"]
    module = next(iter(netlist["modules"].values()))

    # Nets with a driver and loads but no routing
    routed, drivers, loads, names = net_routing(module)
    open_nets = sorted(names[bit] for bit in loads
                       if drivers.get(bit) and bit in names and routed.get(bit, 0) == 0)
    lines.append(f"{'PASS' if not open_nets else 'FAIL'} {len(open_nets)} driven nets with loads "
                 f"are unrouted" + (f": {', '.join(open_nets[:8])}" if open_nets else ""))

    # Global buffers and their lines
    assigned = global_lines(log_text)
    if not assigned:
        lines.append("FAIL the log has no global line assignments")
    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "DCCA":
            continue
        output = cell["connections"]["CLKO"]
        net = names.get(output[0]) if output and isinstance(output[0], int) else None
        line = next((number for label, number in assigned.items()
                     if net is not None and label in (net, f"$glbnet${net}")), None)
        lines.append(f"{'PASS' if line is not None else 'FAIL'} {name} drives {net} "
                     + (f"on global line {line}" if line is not None else "on no global line"))
    return lines


def main():
    if len(sys.argv) != 2:
        print("usage: check_routed.py RUN_FOLDER")
        return 2
    run = Path(sys.argv[1])
    print(f"Routing of {run}", flush=True)
    lines = check(run)
    for line in lines:
        print(line, flush=True)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
