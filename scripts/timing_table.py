#!/usr/bin/env python3
"""Fmax, worst path and hold of each clock from nextpnr logs, one table"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_pnr import read_log  # noqa: E402

# Suffixes that Yosys and nextpnr add to the register or signal name
MAPPED = re.compile(r"(_TRELLIS_|_LUT4|_CCU2C|_PFUMX|_L6MUX|_DP16KD|_MULT18|_DPR16|\$).*$")


def short(pin):
    """Register or signal name of a cell pin such as sequencer.count_TRELLIS_FF_Q.Q."""
    if pin is None:
        return "?"
    cell = re.sub(r"\.[A-Z0-9]+$", "", pin)
    return MAPPED.sub("", cell) or cell


def main():
    if len(sys.argv) < 2:
        print("usage: timing_table.py unit=nextpnr.log ...")
        return 2
    print("| Unit | Clock | Fmax (MHz) | Target (MHz) | Hold | Worst path | Logic (ns) | Routing (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    status = 0
    for argument in sys.argv[1:]:
        unit, _, path = argument.partition("=")
        try:
            log = read_log(path)
        except OSError as error:
            print(f"| {unit} | - | unreadable: {error} | | | | | |")
            status = 1
            continue
        if not log["routed"] or not log["fmax"]:
            print(f"| {unit} | - | no post-route timing in {path} | | | | | |")
            status = 1
            continue
        hold = f"{log['hold']} violations" if log["hold"] else "none reported"
        for clock, (achieved, target) in sorted(log["fmax"].items()):
            path_facts = log["paths"].get(clock, {})
            route = f"{short(path_facts.get('start'))} -> {short(path_facts.get('end'))}"
            logic = path_facts.get("logic")
            routing = path_facts.get("routing")
            print(f"| {unit} | {clock} | {achieved:.1f} | {target:.1f} | {hold} | {route} | "
                  f"{logic if logic is not None else '?'} | {routing if routing is not None else '?'} |")
    return status


if __name__ == "__main__":
    sys.exit(main())
