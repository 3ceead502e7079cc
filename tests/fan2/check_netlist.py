#!/usr/bin/env python3
"""Register copies of the table checker and volume merger, read from their synthesized netlists."""

import argparse
import importlib.util
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from netlist_checks import Tally, flip_flop_outputs  # noqa: E402

# Load the beam path checks by file, since they share this file's name
spec = importlib.util.spec_from_file_location("beam_netlist", ROOT / "tests/beam/check_netlist.py")
beam_netlist = importlib.util.module_from_spec(spec)
spec.loader.exec_module(beam_netlist)

COUNTER_BANKS = 9

# Write port pins of a counter bank in its 36-bit mode: byte enables and address
WRITE_PINS = [f"ADA{bit}" for bit in range(14)] + ["WEA"]

# Copies of the picked commit slot: control and each quarter of the message
COMMIT_SLOT_COPIES = ["send_slot"] + [f"slot_copies[{quarter}].message_slot" for quarter in range(4)]

# Weight copies of the merger and the data word half that each one multiplies
WEIGHT_COPIES = {
    "data_weight_low": (0, 16),
    "data_weight_high": (16, 32),
}
WEIGHT_BITS = 16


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


def check_commit_slot(tally, module):
    """The commit message multiplexers select with slot copies held in flip-flops."""
    drivers = flip_flop_outputs(module)
    beam_netlist.check_set(tally, module, drivers, "commit slot copies", COMMIT_SLOT_COPIES, 2)


def operand_pin(pin):
    return pin[0] in "AB" and pin[1:].isdigit()


def check_weight_copies(tally, module):
    """Each weight copy drives only the operand pins of its own multiplier."""
    drivers = flip_flop_outputs(module)
    beam_netlist.check_set(tally, module, drivers, "merger weight copies", list(WEIGHT_COPIES), WEIGHT_BITS)

    # Find the multiplier that takes each half of the data word
    word = module["netnames"].get("data_word", {}).get("bits", [])
    operand_pins = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "MULT18X18D":
            continue
        for pin, bits in cell["connections"].items():
            if operand_pin(pin) and isinstance(bits[0], int):
                operand_pins.setdefault(bits[0], []).append((name, pin))

    # Follow every flip-flop output of each copy to its loads
    for net, (low, high) in WEIGHT_COPIES.items():
        multipliers = {name for bit in word[low:high] for name, _ in operand_pins.get(bit, [])}
        if len(multipliers) != 1:
            tally.check(False, f"{net}: one multiplier takes data word bits {low} to {high - 1} "
                        f"({len(multipliers)} found)")
            continue
        multiplier = multipliers.pop()
        flops = {cell for cell in beam_netlist.copy_bits(module, drivers, net) or [] if cell is not None}
        loads, strays = 0, []
        for name, cell in module["cells"].items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for bit in bits:
                    if drivers.get(bit) not in flops:
                        continue
                    loads += 1
                    if name != multiplier or not operand_pin(pin):
                        strays.append(f"{name}.{pin}")
        for line in strays[:3]:
            print(f"  {net} drives {line}", flush=True)
        tally.check(loads > 0 and not strays, f"{net}: drives only the operands of {multiplier} "
                    f"({loads} loads, {len(strays)} elsewhere)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checker", help="table_checker netlist from Yosys")
    parser.add_argument("merger", help="volume_merger netlist from Yosys")
    args = parser.parse_args()

    tally = Tally()
    checker_checks = [check_counter_banks, check_commit_send, check_commit_slot]
    for top, path, checks in [("table_checker", args.checker, checker_checks),
                              ("volume_merger", args.merger, [check_weight_copies])]:
        try:
            module = json.load(open(path))["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            tally.check(False, f"{top} netlist readable ({error})")
            continue
        print(f"check_netlist: {top} from {path}", flush=True)
        for check in checks:
            check(tally, module)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
