#!/usr/bin/env python3
"""Bank shift and beat copies of the lane aligner, lane resets and bad frame registers, read from the synthesized link receiver."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from netlist_checks import Tally  # noqa: E402

LANES = 8
WORDS = 4
BANK_WORD_BITS = 32


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist of link_receiver from synthesis")
    parser.add_argument("--top", default="link_receiver")
    args = parser.parse_args()

    tally = Tally()
    try:
        module = json.load(open(args.netlist))["modules"][args.top]
    except (OSError, ValueError, KeyError) as error:
        tally.check(False, f"netlist readable with a {args.top} module ({error})")
        print(f"{tally.passed} passed, {tally.failed} failed")
        return 1
    print(f"check_netlist: reading {args.netlist}", flush=True)

    flops = {}
    enables = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for bit in cell["connections"].get("Q", []):
            flops[bit] = name
        for bit in cell["connections"].get("CE", []):
            enables[bit] = enables.get(bit, 0) + 1
    tally.check(len(flops) > 0, f"flip-flops found in the netlist ({len(flops)})")

    # Each copy is a flip-flop of its own that enables one word of a bank
    owners = {}
    for lane in range(LANES):
        for word in range(WORDS):
            net = f"aligner.g_bank[{lane}].g_word[{word}].shift_copy"
            entry = module["netnames"].get(net)
            if entry is None:
                tally.check(False, f"{net} present in the netlist")
                continue
            bit = entry["bits"][0]
            owner = flops.get(bit)
            loads = enables.get(bit, 0)
            tally.check(owner is not None and loads == BANK_WORD_BITS,
                        f"{net} is a flip-flop enabling {loads} bank flip-flops (want {BANK_WORD_BITS})")
            if owner is not None:
                owners.setdefault(owner, []).append(net)
    shared = [names for names in owners.values() if len(names) > 1]
    tally.check(not shared, f"no flip-flop shared between shift copies ({len(shared)} shared"
                + (f", e.g. {' and '.join(shared[0][:2])})" if shared else ")"))

    # Each lane holds its own copy of the beat's lane and half, apart from the beat counter
    beat_owners = {}
    beat = module["netnames"].get("aligner.beat")
    tally.check(beat is not None and len(beat["bits"]) == 6, "aligner.beat present with 6 bits")
    if beat is not None:
        for index, bit in enumerate(beat["bits"]):
            owner = flops.get(bit)
            tally.check(owner is not None, f"aligner.beat[{index}] is a flip-flop")
            if owner is not None:
                beat_owners.setdefault(owner, []).append(f"aligner.beat[{index}]")
    for lane in range(LANES):
        for copy in ("lane_copy", "half_copy"):
            net = f"aligner.g_bank[{lane}].{copy}"
            entry = module["netnames"].get(net)
            owner = flops.get(entry["bits"][0]) if entry is not None else None
            tally.check(owner is not None, f"{net} is a flip-flop")
            if owner is not None:
                beat_owners.setdefault(owner, []).append(net)
    merged = [names for names in beat_owners.values() if len(names) > 1]
    tally.check(not merged, f"no flip-flop shared between beat copies and the beat counter ({len(merged)} shared"
                + (f", e.g. {' and '.join(merged[0][:2])})" if merged else ")"))

    # Each lane takes the link reset through two flip-flops of its own
    reset_flops = {}
    for lane in range(LANES):
        for stage in ("chain", "copies[0].last"):
            net = f"g_lane[{lane}].lane_reset_sync.{stage}"
            entry = module["netnames"].get(net)
            owner = flops.get(entry["bits"][0]) if entry is not None else None
            tally.check(owner is not None, f"{net} is a flip-flop")
            if owner is not None:
                reset_flops.setdefault(owner, []).append(net)
    shared_resets = [names for names in reset_flops.values() if len(names) > 1]
    tally.check(not shared_resets, f"no reset stage shared between lanes ({len(shared_resets)} shared"
                + (f", e.g. {' and '.join(shared_resets[0][:2])})" if shared_resets else ")"))

    # The lane reset clears the lane's own receiver history
    for lane in range(LANES):
        entry = module["netnames"].get(f"g_lane[{lane}].lane_reset")
        reset_bit = entry["bits"][0] if entry is not None else None
        history = [cell for name, cell in module["cells"].items()
                   if name.startswith(f"g_lane[{lane}].receiver.history") and cell["type"] == "TRELLIS_FF"]
        wrong = [cell for cell in history if cell["connections"].get("LSR") != [reset_bit]]
        tally.check(reset_bit is not None and history and not wrong,
                    f"g_lane[{lane}].receiver.history ({len(history)} flip-flops) is reset by its lane's copy "
                    f"({len(wrong)} are not)")

    # Each lane's bad frame pulse is registered before the count over the lanes
    pulse_flops = set()
    for lane in range(LANES):
        entry = module["netnames"].get(f"g_lane[{lane}].bad_arrived")
        sinks = []
        if entry is not None:
            for name, cell in module["cells"].items():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input" and entry["bits"][0] in bits:
                        sinks.append((name, cell["type"], port))
        registered = len(sinks) == 1 and sinks[0][1] == "TRELLIS_FF" and sinks[0][2] == "DI"
        tally.check(registered, f"g_lane[{lane}].bad_arrived drives one flip-flop alone ({len(sinks)} loads)")
        if registered:
            pulse_flops.add(sinks[0][0])
    tally.check(len(pulse_flops) == LANES, f"one bad frame register per lane ({len(pulse_flops)})")

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
