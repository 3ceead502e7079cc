#!/usr/bin/env python3
"""Check the synthesized beam path for its register copies and block RAM ports."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_checks import Tally, flip_flop_outputs  # noqa: E402

GROUPS = 4
ENGINES = 16

# Bits of each copy that must remain flip-flops of their own. The group
# copies are kept whole; the engine copies lose the stave bits that only
# select the engine, so they are held to the bits that their engine uses.
# The loader's valid and weight bits go too, because the bank write flags
# are decided from the group copy a stage early.
GROUP_COPIES = {
    "half_copy": 45,
    "load_copy": 34,
}
ENGINE_COPIES = {
    "half_q": 41,
    "load_q": 28,
}

# Write enables of each engine, decoded in the group copy stage and held in
# two flip-flops, which between them drive every clock enable of the copy
ENABLE_COPIES = {
    "half_mine_copy": "half_q",
    "load_mine_copy": "load_q",
}

# Bank write flags of every engine, decided a cycle early
ENGINE_FLAGS = ["rmw_bank0", "rmw_bank1", "load_bank0", "load_bank1", "load_weight"]

# Flags kept in two flip-flops each, one for each group of loads
FLAG_COPIES = {
    "ping start": ["expander.ping_valid_q", "expander.ping_take"],
    "FIFO flush": ["init_fifo_reset", "record_fifo_reset"],
    "swap select start match": ["expander.start_match_q", "expander.start_match_select"],
    "swap select half-sample": ["expander.half_ready_q", "expander.half_ready_select"],
    "swap select pending ping": ["expander.pending_valid", "expander.pending_valid_select"],
}

# Ping serial at the end of the marker line, one copy for each group of
# ping records that it selects, so no cell may take two copies
SERIAL_COPIES = ["expander.tap_serial_desc", "expander.tap_serial_table", "expander.tap_serial_flags"]
SERIAL_BITS = 2

# Flags kept in one flip-flop for each sum of every engine
ENGINE_FLAG_COPIES = {
    "first stave": ["first_i_s21", "first_q_s21"],
    "early first stave": ["first_i_s20", "first_q_s20"],
}

# First stave flags that must load straight from the flag a stage earlier,
# so that a long hop cannot fall on their fan-out of one adder
ENGINE_FLAG_PLAIN = ["first_i_s21", "first_q_s21"]

# Multiplier operands of every engine that must be plain copies of a
# register a stage earlier, with no logic in front of their data or reset
# pins, because the multipliers are placed far from the phase registers
ENGINE_OPERAND_COPIES = ["gauss_b1_s12", "gauss_b2_s12", "gauss_b3_s12"]

# Block RAMs whose inputs must come straight from flip-flops
FED_RAMS = "expander."

# Reads that take the block RAM's output register, with the number of
# DP16KD cells of each: both vector buffers and aperture banks, both FIFOs,
# and the weight RAM, both delay banks and both stave buffer copies of every
# engine. The init
# FIFO crosses from sdram to core, so it takes two 18-bit columns.
REGISTERED_READS = {
    "expander.vectors_even.": 2,
    "expander.vectors_odd.": 2,
    "expander.apertures_bank0.": 1,
    "expander.apertures_bank1.": 1,
    "record_fifo.": 11,
    "init_fifo.": 2,
}
for engine in range(ENGINES):
    for memory in ("weights", "delay_bank0", "delay_bank1", "buffer_low", "buffer_high"):
        REGISTERED_READS[f"chain.engines[{engine}].unit.{memory}."] = 1


def copy_bits(module, drivers, net):
    """Flip-flops behind the bits of one net, or None when the net is gone."""
    entry = module["netnames"].get(net)
    if entry is None:
        return None
    return [drivers.get(bit) for bit in entry["bits"] if isinstance(bit, int)]


def check_set(tally, module, drivers, label, nets, least):
    """Every copy has enough flip-flops of its own, shared with no other copy."""
    owners = {}
    for net in nets:
        cells = copy_bits(module, drivers, net)
        if cells is None:
            tally.check(False, f"{net} present in the netlist")
            continue
        own = {cell for cell in cells if cell is not None}
        tally.check(len(own) >= least, f"{net} held in {len(own)} flip-flops (at least {least})")
        for cell in own:
            owners.setdefault(cell, []).append(net)
    shared = {cell: names for cell, names in owners.items() if len(names) > 1}
    example = next(iter(shared.values()), [])
    tally.check(not shared, f"{label}: no flip-flop shared between copies ({len(shared)} shared"
                + (f", e.g. {' and '.join(example)})" if example else ")"))


def check_separate_loads(tally, module, drivers, label, nets):
    """No cell is driven by the flip-flops of more than one copy."""
    flops = {}
    for net in nets:
        cells = copy_bits(module, drivers, net)
        flops[net] = {cell for cell in cells or [] if cell is not None}
    owners = {}
    for name, cell in module["cells"].items():
        sources = set()
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                source = drivers.get(bit)
                sources.update(net for net in nets if source in flops[net])
        if sources:
            owners[name] = sorted(sources)
    mixed = {name: sources for name, sources in owners.items() if len(sources) > 1}
    for name in sorted(mixed)[:3]:
        print(f"  {name} takes {' and '.join(mixed[name])}", flush=True)
    tally.check(bool(owners) and not mixed, f"{label}: no cell driven by two copies "
                f"({len(owners)} loads, {len(mixed)} mixed)")


def check_enable_copies(tally, module, drivers, engine, enable, copy):
    """The two enable copies are separate flip-flops, each driving a share of the copy's clock enables."""
    group, member = divmod(engine, 4)
    nets = [f"chain.groups[{group}].members[{member}].copies[{index}].{enable}" for index in range(2)]
    check_set(tally, module, drivers, f"engine {engine} {enable}", nets, 1)
    sources = {}
    for index, net in enumerate(nets):
        for cell in copy_bits(module, drivers, net) or []:
            if cell is not None:
                sources[cell] = index
    flops = {cell for cell in copy_bits(module, drivers, f"chain.engines[{engine}].unit.{copy}") or []
             if cell is not None}
    shares, offenders = [0, 0], []
    for cell in sorted(flops):
        enable_bits = module["cells"][cell]["connections"].get("CE")
        if enable_bits is None or not isinstance(enable_bits[0], int):
            continue
        source = drivers.get(enable_bits[0])
        if source in sources:
            shares[sources[source]] += 1
        else:
            offenders.append(f"{cell} from {source or 'logic'}")
    if offenders:
        print(f"  {offenders[0]}", flush=True)
    tally.check(all(shares) and not offenders,
                f"engine {engine} {copy} clock enables come straight from the {enable} flip-flops "
                f"({shares[0]} and {shares[1]}, {len(offenders)} through logic)")


def check_flags(tally, module, drivers, engine, names):
    """Each named flag of the engine is a flip-flop output."""
    missing = []
    for name in names:
        cells = copy_bits(module, drivers, f"chain.engines[{engine}].unit.{name}")
        if not cells or None in cells:
            missing.append(name)
    tally.check(not missing, f"engine {engine} bank write flags are flip-flops"
                + (f" ({', '.join(missing)} not)" if missing else ""))


def check_plain_copies(tally, module, drivers, engine, nets, label="multiplier operands"):
    """Each flip-flop of the nets loads another flip-flop's output and has no reset from logic."""
    cells = module["cells"]
    held, offenders = 0, []
    for net in nets:
        bits = copy_bits(module, drivers, net)
        if bits is None:
            tally.check(False, f"engine {engine} {net} present in the netlist")
            return
        for cell_name in bits:
            if cell_name is None:
                continue
            held += 1
            connections = cells[cell_name]["connections"]
            data = connections.get("DI", [None])[0]
            reset = connections.get("LSR", ["0"])[0]
            if data not in drivers or isinstance(reset, int):
                offenders.append(cell_name)
    if offenders:
        print(f"  {offenders[0]} is loaded through logic", flush=True)
    tally.check(held > 0 and not offenders,
                f"engine {engine} {label} are plain register copies "
                f"({held} flip-flops, {len(offenders)} loaded through logic)")


def read_registered(cell):
    """The block RAM's read port ends at its own output register."""
    parameters = cell["parameters"]
    width = str(parameters.get("DATA_WIDTH_B", "18"))
    wide = int(width, 2 if set(width) <= {"0", "1"} else 10) == 36
    ports = ["REGMODE_A", "REGMODE_B"] if wide else ["REGMODE_B"]
    return all(parameters.get(port) == "OUTREG" for port in ports)


def check_block_rams(tally, module, drivers):
    """Every block RAM output bit drives flip-flops and nothing else, unless it is registered in the RAM."""
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    loads.setdefault(bit, []).append((name, cell["type"]))
    every_ram = [name for name, cell in module["cells"].items() if cell["type"] == "DP16KD"]
    rams = [name for name in every_ram if not read_registered(module["cells"][name])]
    tally.check(len(every_ram) > 0, f"block RAMs found in the netlist ({len(every_ram)}, "
                f"{len(rams)} without an output register)")
    offenders = {}
    for name in rams:
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                for load, kind in loads.get(bit, []):
                    if kind != "TRELLIS_FF":
                        offenders.setdefault(name, set()).add(f"{load} ({kind})")
    for name in sorted(offenders)[:5]:
        print(f"  {name} drives {sorted(offenders[name])[0]}", flush=True)
    tally.check(not offenders, f"every block RAM output ends at a flip-flop ({len(offenders)} RAMs drive logic)")


def check_registered_reads(tally, module):
    """Each listed read is mapped to DP16KD cells whose read port has REGMODE OUTREG."""
    for prefix, count in REGISTERED_READS.items():
        cells = [cell for name, cell in module["cells"].items() if name.startswith(prefix)]
        rams = [cell for cell in cells if cell["type"] == "DP16KD"]
        registered = [cell for cell in rams if read_registered(cell)]
        tally.check(len(rams) == count and len(registered) == count,
                    f"{prefix.rstrip('.')} read through the output register of {count} block RAMs "
                    f"({len(registered)} of {len(rams)} registered)")


def check_ram_inputs(tally, module, prefix):
    """Every address, data and enable input of the named block RAMs is a flip-flop output."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"])
    rams = [name for name, cell in module["cells"].items()
            if cell["type"] == "DP16KD" and name.startswith(prefix)]
    tally.check(len(rams) > 0, f"block RAMs of {prefix.rstrip('.')} found ({len(rams)})")
    offenders = []
    for name in rams:
        cell = module["cells"][name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or port.startswith("CLK"):
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                driver, kind = drivers.get(bit, ("no driver", "none"))
                if kind != "TRELLIS_FF":
                    offenders.append(f"{name}.{port} from {driver} ({kind})")
    for line in offenders[:5]:
        print(f"  {line}", flush=True)
    tally.check(not offenders, f"every input of the {prefix.rstrip('.')} block RAMs comes from a flip-flop"
                f" ({len(offenders)} do not)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of beam_path from synthesis")
    args = parser.parse_args()

    tally = Tally()
    try:
        design = json.load(open(args.netlist))
        module = design["modules"]["beam_path"]
    except (OSError, ValueError, KeyError) as error:
        tally.check(False, f"netlist readable with a beam_path module ({error})")
        print(f"{tally.passed} passed, {tally.failed} failed")
        sys.exit(1)

    print(f"reading {args.netlist}", flush=True)
    drivers = flip_flop_outputs(module)
    tally.check(len(drivers) > 0, f"flip-flops found in the netlist ({len(drivers)} outputs)")

    for name, least in GROUP_COPIES.items():
        nets = [f"chain.groups[{group}].{name}" for group in range(GROUPS)]
        check_set(tally, module, drivers, f"group copies {name}", nets, least)
    for name, least in ENGINE_COPIES.items():
        nets = [f"chain.engines[{engine}].unit.{name}" for engine in range(ENGINES)]
        check_set(tally, module, drivers, f"engine copies {name}", nets, least)
    for engine in range(ENGINES):
        for enable, copy in ENABLE_COPIES.items():
            check_enable_copies(tally, module, drivers, engine, enable, copy)
        check_flags(tally, module, drivers, engine, ENGINE_FLAGS)
    for label, nets in FLAG_COPIES.items():
        check_set(tally, module, drivers, f"{label} copies", nets, 1)
    check_set(tally, module, drivers, "ping serial copies", SERIAL_COPIES, SERIAL_BITS)
    check_separate_loads(tally, module, drivers, "ping serial copies", SERIAL_COPIES)
    for label, names in ENGINE_FLAG_COPIES.items():
        for engine in range(ENGINES):
            nets = [f"chain.engines[{engine}].unit.{name}" for name in names]
            check_set(tally, module, drivers, f"engine {engine} {label} copies", nets, 1)
    for engine in range(ENGINES):
        nets = [f"chain.engines[{engine}].unit.{name}" for name in ENGINE_OPERAND_COPIES]
        check_plain_copies(tally, module, drivers, engine, nets)
        nets = [f"chain.engines[{engine}].unit.{name}" for name in ENGINE_FLAG_PLAIN]
        check_plain_copies(tally, module, drivers, engine, nets, "first stave flags")
    check_block_rams(tally, module, drivers)
    check_registered_reads(tally, module)
    check_ram_inputs(tally, module, FED_RAMS)

    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
