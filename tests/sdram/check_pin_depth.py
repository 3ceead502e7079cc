#!/usr/bin/env python3
"""Logic depth in front of the SDRAM output registers of a synthesized netlist."""

import argparse
import json
import re
import sys

REGISTER_INPUTS = ("DI", "CE")
LOGIC_INPUTS = {
    "LUT4": ("A", "B", "C", "D"),
    "PFUMX": ("ALUT", "BLUT", "C0"),
    "L6MUX21": ("D0", "D1", "SD"),
    "CCU2C": ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"),
}
LOGIC_OUTPUTS = {"LUT4": ("Z",), "PFUMX": ("Z",), "L6MUX21": ("Z",), "CCU2C": ("S0", "S1", "COUT")}
RESULTS = {"passed": 0, "failed": 0}


def report(name, ok, detail=""):
    RESULTS["passed" if ok else "failed"] += 1
    print(f"check {name:<44} {'passed' if ok else 'FAILED'}  {detail}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=int, default=3, help="most logic cells between registers and a pin register")
    arguments = parser.parse_args()

    try:
        design = json.load(open(arguments.netlist))
    except (OSError, ValueError) as error:
        report("netlist read", False, str(error))
        return 1
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    report("netlist has one top module", len(tops) == 1, f"{len(tops)} found")
    if len(tops) != 1:
        return 1
    cells = tops[0]["cells"]
    ports = tops[0]["ports"]

    # Map every net bit to the logic cell that drives it
    driver = {}
    for name, cell in cells.items():
        for pin in LOGIC_OUTPUTS.get(cell["type"], ()):
            for bit in cell["connections"].get(pin, []):
                driver[bit] = name

    # Count logic cells back to a register, a port or a constant; every
    # logic cell counts as one level, so a wide function is taken at its worst
    depth = {}

    def level(bit):
        name = driver.get(bit)
        if name is None:
            return 0, []
        if name in depth:
            return depth[name]
        depth[name] = (0, [])
        cell = cells[name]
        worst = (0, [])
        for pin in LOGIC_INPUTS[cell["type"]]:
            for source in cell["connections"].get(pin, []):
                if isinstance(source, int):
                    found = level(source)
                    if found[0] > worst[0]:
                        worst = found
        depth[name] = (worst[0] + 1, worst[1] + [name])
        return depth[name]

    sys.setrecursionlimit(100000)
    # A pin register drives an sdram_ output port or the data or enable of a
    # bidirectional buffer
    pin_bits = set()
    for port, entry in ports.items():
        if port.startswith("sdram_") and port != "sdram_clk" and entry["direction"] == "output":
            pin_bits.update(bit for bit in entry["bits"] if isinstance(bit, int))
    for cell in cells.values():
        if cell["type"] == "TRELLIS_IO":
            for pin in ("I", "T"):
                pin_bits.update(bit for bit in cell["connections"].get(pin, []) if isinstance(bit, int))
    endpoints = {name: cell for name, cell in cells.items()
                 if cell["type"] == "TRELLIS_FF" and set(cell["connections"].get("Q", [])) & pin_bits}
    driven = set()
    for cell in endpoints.values():
        driven.update(cell["connections"]["Q"])
    report("every pin has its register", bool(pin_bits) and pin_bits <= driven,
           f"{len(endpoints)} registers, {len(pin_bits - driven)} pin bits without one")
    if not endpoints:
        return 1

    rows = []
    for name, cell in sorted(endpoints.items()):
        bits = [bit for pin in REGISTER_INPUTS for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
        found = max((level(bit) for bit in bits), default=(0, []), key=lambda item: item[0])
        rows.append((found[0], name, found[1]))

    rows.sort(key=lambda row: -row[0])
    print()
    print(f"{'Levels':>6}  Output register")
    groups = {}
    for levels, name, _ in rows:
        group = re.sub(r"\[[0-9]+\]", "", name)
        groups.setdefault(group, []).append(levels)
    for group, levels in sorted(groups.items()):
        print(f"{max(levels):>6}  {group} ({len(levels)} registers)")
    print()
    worst_levels, worst_name, worst_path = rows[0]
    print(f"Deepest: {worst_name}, {worst_levels} levels")
    for step in worst_path:
        print(f"  {cells[step]['type']:<8} {step}")
    print()

    over = [name for levels, name, _ in rows if levels > arguments.limit]
    report(f"every pin register within {arguments.limit} logic levels", not over,
           f"{len(over)} over, deepest {worst_levels}")
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
