#!/usr/bin/env python3
"""Check the synthesized register file and host port for their kept copies, registered outputs and session number."""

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

# Header index copies of the datagram sender, one per byte lane, which must
# not merge
LANE_COPIES = tuple(f"sender.lanes[{lane}].index_copy" for lane in range(4))
LANE_BITS = 4

# Table memory output register, the only load of the block RAM read port.
# The image identity words sit in a block RAM of their own.
TABLE_HOLD = "table_read_hold"
TABLE_BITS = 16

# Reply descriptor of the command processor, written into its FIFO from
# flip-flops that drive nothing else
DESCRIPTOR = "reply_descriptor_in"
DESCRIPTOR_BITS = 28
DESCRIPTOR_FIFO = "reply_descriptor_fifo."

# Session number of the command processor, which no reset clears and
# configuration starts at zero
SESSION = "commands.session"
SESSION_BITS = 16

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


def check_lane_copies(tally, module, drivers):
    cells = set()
    for net in LANE_COPIES:
        bits = net_bits(module, net)
        if bits is None:
            tally.check(False, f"{net} present in the netlist")
            continue
        owners = {drivers.get(bit) for bit in bits}
        tally.check(None not in owners and len(owners) == LANE_BITS,
                    f"{net} held in {len(owners - {None})} flip-flops (expected {LANE_BITS})")
        cells |= owners - {None}
    expected = LANE_BITS * len(LANE_COPIES)
    tally.check(len(cells) == expected, f"sender header index copies hold {len(cells)} distinct flip-flops "
                f"(expected {expected})")


def check_table_hold(tally, module, drivers):
    bits = net_bits(module, TABLE_HOLD)
    if bits is None:
        tally.check(False, f"{TABLE_HOLD} present in the netlist")
        return
    cells = {drivers.get(bit) for bit in bits}
    tally.check(None not in cells and len(cells) == TABLE_BITS,
                f"{TABLE_HOLD} held in {len(cells - {None})} flip-flops (expected {TABLE_BITS})")

    # Collect the outputs of the block RAMs that feed the hold, since the
    # identity memory is a block RAM of the register file too, and every
    # input that they drive
    hold_inputs = set()
    for name in cells - {None}:
        hold_inputs.update(bit for bit in module["cells"][name]["connections"].get("DI", [])
                           if isinstance(bit, int))
    ram_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] != "DP16KD":
            continue
        outputs = {bit for pin, pin_bits in cell["connections"].items() if pin.startswith("DO")
                   for bit in pin_bits if isinstance(bit, int)}
        if outputs & hold_inputs:
            ram_outputs |= outputs
    tally.check(bool(ram_outputs), f"table memory mapped to block RAM ({len(ram_outputs)} output bits)")
    loads = []
    for name, cell in module["cells"].items():
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and ram_outputs & set(pin_bits):
                loads.append((name, pin))
    hold_loads = [(name, pin) for name, pin in loads if name in cells and pin == "DI"]
    tally.check(len(hold_loads) == TABLE_BITS and len(loads) == TABLE_BITS,
                f"block RAM output drives only the {TABLE_HOLD} flip-flops "
                f"({len(hold_loads)} of {len(loads)} loads)")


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


def check_descriptor(tally, module, drivers):
    bits = net_bits(module, DESCRIPTOR)
    if bits is None:
        tally.check(False, f"{DESCRIPTOR} present in the netlist")
        return
    loose = [bit for bit in bits if bit not in drivers]
    tally.check(len(bits) == DESCRIPTOR_BITS and not loose,
                f"every bit of {DESCRIPTOR} comes from a flip-flop ({len(loose)} of {len(bits)} from logic)")
    wanted = set(bits)
    loads = []
    for name, cell in module["cells"].items():
        for pin, pin_bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and wanted & set(pin_bits):
                loads.append(name)
    fifo_loads = [name for name in loads if name.startswith(DESCRIPTOR_FIFO)]
    tally.check(bool(loads) and len(fifo_loads) == len(loads),
                f"{DESCRIPTOR} drives only the descriptor FIFO ({len(fifo_loads)} of {len(loads)} loads)")


def check_session(tally, module, drivers):
    bits = net_bits(module, SESSION)
    if bits is None:
        tally.check(False, f"{SESSION} present in the netlist")
        return
    cells = [drivers.get(bit) for bit in bits]
    tally.check(None not in cells and len(set(cells)) == SESSION_BITS,
                f"{SESSION} held in {len(set(cells) - {None})} flip-flops (expected {SESSION_BITS})")
    flops = [module["cells"][name] for name in set(cells) - {None}]
    reset = [cell for cell in flops if cell["connections"].get("LSR") != ["0"]]
    tally.check(not reset, f"{SESSION} has no set or reset input ({len(reset)} of {len(flops)} flip-flops have one)")
    nonzero = [cell for cell in flops if cell["parameters"].get("REGSET") != "RESET"]
    tally.check(not nonzero, f"{SESSION} starts at zero at configuration "
                f"({len(nonzero)} of {len(flops)} flip-flops do not)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of register_file from synthesis")
    parser.add_argument("port_netlist", nargs="?",
                        help="JSON netlist of host_port (default: host_port.json beside the first)")
    args = parser.parse_args()
    port_netlist = args.port_netlist or str(Path(args.netlist).with_name("host_port.json"))

    tally = Tally()
    modules = {}
    for path, top in ((args.netlist, "register_file"), (port_netlist, "host_port")):
        print(f"reading {path}", flush=True)
        try:
            modules[top] = json.load(open(path))["modules"][top]
        except (OSError, ValueError, KeyError) as error:
            tally.check(False, f"{path} readable with a {top} module ({error})")
    if len(modules) < 2:
        print(f"{tally.passed} passed, {tally.failed} failed")
        sys.exit(1)

    module = modules["register_file"]
    drivers = flip_flop_outputs(module)
    tally.check(len(drivers) > 0, f"flip-flops found in register_file ({len(drivers)} outputs)")
    for copy, (original, width) in COPIES.items():
        check_copy(tally, module, drivers, copy, original, width)
    check_index_copies(tally, module, drivers)
    check_table_hold(tally, module, drivers)
    check_registered_ports(tally, module, drivers)

    port = modules["host_port"]
    port_drivers = flip_flop_outputs(port)
    tally.check(len(port_drivers) > 0, f"flip-flops found in host_port ({len(port_drivers)} outputs)")
    check_lane_copies(tally, port, port_drivers)
    check_descriptor(tally, port, port_drivers)
    check_session(tally, port, port_drivers)

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
