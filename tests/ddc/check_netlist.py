#!/usr/bin/env python3
"""Multiplier inputs and outputs of a synthesized unit, read from its netlist."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_checks import Tally, flip_flop_outputs  # noqa: E402

INPUTS = [f"A{bit}" for bit in range(18)] + [f"B{bit}" for bit in range(18)]
OUTPUTS = [f"P{bit}" for bit in range(36)]

# Load flags kept in one flip-flop for each group of loads
KEPT_FLAGS = {
    "halfband": ["take_first", "take_centre", "take_pair", "take_sum", "take_last", "take_tag"],
}


def drivers_and_loads(module):
    """Map each net bit to the cell that drives it and to the cells it feeds."""
    drivers = {}
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell["type"])
                elif direction == "input":
                    loads.setdefault(bit, []).append((name, cell["type"], port))
    return drivers, loads


def check_kept(tally, module, top):
    """Every kept flag is a flip-flop of its own, shared with no other flag."""
    drivers = flip_flop_outputs(module)
    owners = {}
    for net in KEPT_FLAGS.get(top, []):
        entry = module["netnames"].get(net)
        cells = {drivers.get(bit) for bit in entry["bits"]} - {None} if entry else set()
        tally.check(len(cells) == 1, f"{top}: {net} held in a flip-flop ({len(cells)} found)")
        for cell in cells:
            owners.setdefault(cell, []).append(net)
    shared = [names for names in owners.values() if len(names) > 1]
    if KEPT_FLAGS.get(top):
        tally.check(not shared, f"{top}: no flip-flop shared between kept flags"
                    + (f" ({' and '.join(shared[0])} merged)" if shared else ""))


def check_unit(tally, path, top, expected):
    try:
        module = json.load(open(path))["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        tally.check(False, f"{top}: netlist readable ({error})")
        return
    print(f"check_netlist: {top} from {path}", flush=True)
    check_kept(tally, module, top)
    drivers, loads = drivers_and_loads(module)
    multipliers = sorted(name for name, cell in module["cells"].items() if cell["type"] == "MULT18X18D")
    tally.check(len(multipliers) == expected, f"{top}: {len(multipliers)} multipliers (want {expected})")
    if not multipliers:
        return

    # Every operand bit comes from a flip-flop or is a constant
    gated = []
    for name in multipliers:
        connections = module["cells"][name]["connections"]
        for port in INPUTS:
            bits = connections.get(port)
            if bits is None:
                gated.append(f"{name}.{port} unconnected")
                continue
            bit = bits[0]
            if not isinstance(bit, int):
                continue
            source = drivers.get(bit)
            if source is None or source[1] != "TRELLIS_FF":
                gated.append(f"{name}.{port} from {source[1] if source else 'no driver'}")
    for line in gated[:5]:
        print(f"  {line}", flush=True)
    tally.check(not gated, f"{top}: every multiplier input comes straight from a flip-flop "
                f"({len(gated)} of {len(multipliers) * len(INPUTS)} do not)")

    # Every product bit in use ends at flip-flops alone
    spread = []
    for name in multipliers:
        connections = module["cells"][name]["connections"]
        for port in OUTPUTS:
            bit = connections.get(port, [None])[0]
            for load, kind, load_port in loads.get(bit, []) if isinstance(bit, int) else []:
                if kind != "TRELLIS_FF":
                    spread.append(f"{name}.{port} drives {load}.{load_port} ({kind})")
    for line in spread[:5]:
        print(f"  {line}", flush=True)
    tally.check(not spread, f"{top}: every product bit ends at a flip-flop ({len(spread)} drive logic)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", nargs="+", help="NETLIST:TOP:MULTIPLIERS for each unit")
    args = parser.parse_args()

    tally = Tally()
    for unit in args.unit:
        try:
            path, top, expected = unit.rsplit(":", 2)
            expected = int(expected)
        except ValueError:
            tally.check(False, f"unit argument {unit!r} parsed")
            continue
        check_unit(tally, path, top, expected)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
