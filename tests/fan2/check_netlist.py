#!/usr/bin/env python3
"""Register copies of the table checker, read from its synthesized netlist."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_checks import Tally, flip_flop_outputs  # noqa: E402

COUNTER_BANKS = 9

# Write port pins of a counter bank in its 36-bit mode: byte enables and address
WRITE_PINS = [f"ADA{bit}" for bit in range(14)] + ["WEA"]


def check_counter_banks(tally, module):
    """Each bank's write enable and address come from flip-flops of its own."""
    drivers = flip_flop_outputs(module)
    owners = {}
    banks = 0
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD" or not name.startswith("counter_banks["):
            continue
        banks += 1
        bank = name.split("]")[0] + "]"
        gated = []
        for pin in WRITE_PINS:
            bits = cell["connections"].get(pin, [])
            if not bits or not isinstance(bits[0], int):
                continue
            source = drivers.get(bits[0])
            if source is None:
                gated.append(pin)
                continue
            owners.setdefault(source, set()).add(bank)
            if not source.startswith(f"{bank}.write_"):
                gated.append(f"{pin} from {source}")
        for line in gated[:3]:
            print(f"  {name}: {line}", flush=True)
        tally.check(not gated, f"{bank}: write enable and address from the bank's own registers "
                    f"({len(gated)} pins from elsewhere)")
    tally.check(banks == COUNTER_BANKS, f"{banks} counter banks (want {COUNTER_BANKS})")
    shared = [source for source, users in owners.items() if len(users) > 1]
    tally.check(not shared, f"no write register shared between banks ({len(shared)} shared"
                + (f", e.g. {shared[0]})" if shared else ")"))


def check_commit_send(tally, module):
    """The commit crossing takes its valid from a flip-flop."""
    drivers = flip_flop_outputs(module)
    entry = module["netnames"].get("send_valid")
    source = drivers.get(entry["bits"][0]) if entry else None
    tally.check(source is not None, f"commit send valid held in a flip-flop ({source})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="table_checker netlist from Yosys")
    args = parser.parse_args()

    tally = Tally()
    try:
        module = json.load(open(args.netlist))["modules"]["table_checker"]
    except (OSError, ValueError, KeyError) as error:
        tally.check(False, f"netlist readable ({error})")
        module = None
    if module is not None:
        print(f"check_netlist: table_checker from {args.netlist}", flush=True)
        check_counter_banks(tally, module)
        check_commit_send(tally, module)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
