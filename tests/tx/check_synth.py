#!/usr/bin/env python3
"""Synthesized transmit domain checks."""

import json
import re
import sys

LEVEL_MAX = 1_587_200
LEVEL_NET = "limiter.on_level"
SETTINGS_PENDING = "sequencer.settings_sync.pending"

passed = 0
failed = 0


def report(ok, name, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS " if ok else "FAIL ") + name + ("  " + detail if detail else ""), flush=True)


def main():
    try:
        module = json.load(open(sys.argv[1]))["modules"]["tx_domain"]
        statistics = open(sys.argv[2]).read()
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(False, "synthesized netlist readable", str(error))
        print("%d passed, %d failed" % (passed, failed))
        return 1

    # Report the resources
    counts = dict((name, int(count)) for count, name in
                  re.findall(r"^\s+(\d+)\s+(\w+)$", statistics, re.M))
    luts = counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0)
    report("LUT4" in counts, "resources read",
           "%d LUT4, %d CCU2C, %d FF, %d DP16KD, %d MULT18X18D" % (
               counts.get("LUT4", 0), counts.get("CCU2C", 0), counts.get("TRELLIS_FF", 0),
               counts.get("DP16KD", 0), counts.get("MULT18X18D", 0)))
    report(luts <= 3000, "within the 3,000 LUT budget", "%d LUT equivalents" % luts)
    report(counts.get("DP16KD", 0) <= 2, "within the 2 block RAM budget")
    report(counts.get("MULT18X18D", 0) == 0, "no multiplier used")

    # Check that the limiter level starts at its maximum and has no reset
    bits = next((net["bits"] for name, net in module["netnames"].items() if name == LEVEL_NET), None)
    report(bits is not None and len(bits) == 21, "limiter level register found", LEVEL_NET)
    if bits is None:
        print("%d passed, %d failed" % (passed, failed))
        return 1
    drivers = {}
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] in bits:
            drivers[bits.index(cell["connections"]["Q"][0])] = cell
    report(len(drivers) == 21, "every level bit is a flip-flop", "%d of 21" % len(drivers))
    start = sum(1 << index for index, cell in drivers.items() if cell["parameters"]["REGSET"] == "SET")
    report(start == LEVEL_MAX, "level configured at HMAX", "%d" % start)
    resets = [index for index, cell in drivers.items() if cell["connections"].get("LSR") != ["0"]]
    report(not resets, "no reset reaches the level", "bits %s" % resets if resets else "")
    global_reset = [index for index, cell in drivers.items() if cell["parameters"].get("GSR") != "DISABLED"]
    report(not global_reset, "global set/reset disabled on the level")

    # Check that the settings crossing keeps a pending flag of its own
    # A bare reset release flop here merges with the settled flag of every
    # core side crossing and is placed away from the held word.
    pending = next((net["bits"][0] for name, net in module["netnames"].items() if name == SETTINGS_PENDING), None)
    flop = next((cell for cell in module["cells"].values()
                 if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"][0] == pending), None)
    report(flop is not None, "settings pending flag is a flip-flop", SETTINGS_PENDING)
    if flop is not None:
        shared = sorted(name for name, net in module["netnames"].items()
                        if pending in net["bits"] and name.endswith(".settled"))
        constant = all(not isinstance(bit, int) for bit in flop["connections"].get("DI", []))
        report(not shared and not constant, "settings pending flag merged with no settled flag",
               ", ".join(shared) or ("constant input" if constant else ""))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
