#!/usr/bin/env python3
"""Check the synthesized register file for its setting copies and registered outputs."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_checks import Tally, flip_flop_outputs  # noqa: E402

# Setting copies for the far units, each beside the register it copies
COPIES = {
    "detect_shift_copy": ("detect_shift", 6),
    "bin_count_copy": ("bin_count", 13),
}

# Index copies of the counter read mux, which must not merge
INDEX_COPIES = ("counter_index_low", "counter_index_high")
INDEX_BITS = 4

# Ports that must come straight from flip-flops. The domain resets in
# config_out feed asynchronous reset inputs.
REGISTERED_PORTS = ("reg_rdata", "reg_status", "config_out")


def net_bits(module, net):
    entry = module["netnames"].get(net)
    if entry is None:
        return None
    return [bit for bit in entry["bits"] if isinstance(bit, int)]


def check_copy(tally, module, drivers, copy, original, width):
    copy_bits = net_bits(module, copy)
    original_bits = net_bits(module, original)
    if copy_bits is None or original_bits is None:
        tally.check(False, f"{copy} and {original} present in the netlist")
        return
    copy_cells = {drivers.get(bit) for bit in copy_bits} - {None}
    original_cells = {drivers.get(bit) for bit in original_bits} - {None}
    tally.check(len(copy_cells) == width, f"{copy} held in {len(copy_cells)} flip-flops (expected {width})")
    shared = copy_cells & original_cells
    tally.check(not shared, f"{copy} shares no flip-flop with {original} ({len(shared)} shared)")
    port_bits = set(module["ports"]["config_out"]["bits"])
    outside = [bit for bit in copy_bits if bit not in port_bits]
    tally.check(not outside, f"{copy} drives config_out ({len(outside)} bits do not)")
    leaked = [bit for bit in original_bits if bit in port_bits]
    tally.check(not leaked, f"{original} itself reaches config_out in no bit ({len(leaked)} do)")


def check_index_copies(tally, module, drivers):
    owners = {}
    for net in INDEX_COPIES:
        bits = net_bits(module, net)
        if bits is None:
            tally.check(False, f"{net} present in the netlist")
            continue
        cells = {drivers.get(bit) for bit in bits} - {None}
        tally.check(len(cells) == INDEX_BITS, f"{net} held in {len(cells)} flip-flops (expected {INDEX_BITS})")
        for cell in cells:
            owners.setdefault(cell, []).append(net)
    shared = [cell for cell, names in owners.items() if len(names) > 1]
    tally.check(not shared, f"counter index copies share no flip-flop ({len(shared)} shared)")


def check_registered_ports(tally, module, drivers):
    for port in REGISTERED_PORTS:
        entry = module["ports"].get(port)
        if entry is None:
            tally.check(False, f"port {port} present")
            continue
        bits = [bit for bit in entry["bits"] if isinstance(bit, int)]
        loose = [index for index, bit in enumerate(bits) if bit not in drivers]
        tally.check(bits and not loose, f"every driven bit of {port} comes from a flip-flop "
                    f"({len(loose)} of {len(bits)} from logic)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of register_file from synthesis")
    args = parser.parse_args()

    tally = Tally()
    try:
        design = json.load(open(args.netlist))
        module = design["modules"]["register_file"]
    except (OSError, ValueError, KeyError) as error:
        tally.check(False, f"netlist readable with a register_file module ({error})")
        print(f"{tally.passed} passed, {tally.failed} failed")
        sys.exit(1)

    print(f"reading {args.netlist}", flush=True)
    drivers = flip_flop_outputs(module)
    tally.check(len(drivers) > 0, f"flip-flops found in the netlist ({len(drivers)} outputs)")

    for copy, (original, width) in COPIES.items():
        check_copy(tally, module, drivers, copy, original, width)
    check_index_copies(tally, module, drivers)
    check_registered_ports(tally, module, drivers)

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
