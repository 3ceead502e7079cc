#!/usr/bin/env python3
"""Packer report of the whole design"""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_pnr import DOMAINS, domain_of  # noqa: E402

# Cell types that the design must use, so that a table which lost them fails
REQUIRED = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_IO", "DCCA", "DP16KD", "MULT18X18D", "EHXPLLL",
            "IOLOGIC", "SIOLOGIC"]

# Packer steps in the order that nextpnr-ecp5 prints them
STEPS = ["Info: Packing IOs..", "Info: Packing constants..", "Info: Packing carries...", "Info: Packing LUTs...",
         "Info: Packing FFs...", "Info: Promoting globals...", "Info: Device utilisation:",
         "Info: Program finished normally."]

CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz")
BEFORE_HEAD = "Info: Logic utilisation before packing:"
BEFORE_ROW = re.compile(r"^Info:\s+([A-Za-z0-9 ]+?):\s+(\d+)/\s*(\d+)\s+\d+%$")
DEVICE_ROW = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%$")
LATER_STAGE = re.compile(r"^Info: (Running .*placer|Routing)")


def table(lines, head, row, end, verdicts, label):
    """Rows of one utilisation table as {name: (used, available)}; an unparsed row fails."""
    found = {}
    try:
        start = lines.index(head)
    except ValueError:
        return None
    for line in lines[start + 1:]:
        if end(line):
            break
        if line in ("", "Info:"):
            continue
        match = row.match(line)
        if not match:
            verdicts.append((False, f"{label} line not understood: {line!r}"))
            continue
        found[match.group(1).strip()] = (int(match.group(2)), int(match.group(3)))
    return found


def judge(run):
    run = Path(run)
    verdicts = []

    # Read the exit status and the log
    try:
        status = int((run / "nextpnr.status").read_text().split()[0])
        verdicts.append((status == 0, f"nextpnr exit status {status}"))
    except (OSError, ValueError, IndexError) as error:
        verdicts.append((False, f"nextpnr exit status not recorded: {error}"))
    try:
        lines = (run / "nextpnr.log").read_text(errors="replace").splitlines()
    except OSError as error:
        verdicts.append((False, f"nextpnr.log unreadable: {error}"))
        return verdicts
    lines = [line.rstrip().replace("\t", " ") for line in lines]

    # Check that every packer step ran, in order, up to the closing line
    at, missing = 0, []
    for step in STEPS:
        index = next((number for number in range(at, len(lines)) if lines[number] == step), None)
        if index is None:
            missing.append(step[6:])
        else:
            at = index + 1
    verdicts.append((not missing, "packer ran to its end" if not missing else
                     f"packer log stops short, missing in order: {', '.join(missing)}"))
    later = [line for line in lines if LATER_STAGE.match(line)]
    verdicts.append((not later, "log holds the packer alone" if not later else
                     f"log runs past packing: {later[0]}"))
    for line in lines:
        if line.startswith("ERROR:"):
            verdicts.append((False, f"nextpnr error: {line[7:]}"))

    # Check that the pin file constrained every clock domain
    constrained = {domain_of(match.group(1)) for match in map(CONSTRAINED.match, lines) if match}
    absent = [clock for clock in DOMAINS if clock not in constrained]
    verdicts.append((not absent, "every clock domain constrained by the pin file" if not absent else
                     f"clock domains without a constraint: {', '.join(absent)}"))

    # Logic before packing and cells after it, each against the device
    before = table(lines, BEFORE_HEAD, BEFORE_ROW, lambda line: line.startswith("Info: Packing"),
                   verdicts, "logic utilisation")
    device = table(lines, "Info: Device utilisation:", DEVICE_ROW, lambda line: line in ("", "Info:"),
                   verdicts, "device utilisation")
    if before is None:
        verdicts.append((False, "log has no logic utilisation before packing"))
    if device is None:
        verdicts.append((False, "log has no device utilisation table"))
        return verdicts
    for name in REQUIRED:
        if name not in device:
            verdicts.append((False, f"{name} missing from the device utilisation table"))
    for heading, rows in (("before packing", before or {}), ("after packing", device)):
        print(f"     {heading}")
        for name, (used, available) in rows.items():
            share = 100.0 * used / available if available else float("inf") if used else 0.0
            print(f"     {name:<16} {used:>6} of {available:>6} ({share:5.1f} %)")
            if used > available:
                verdicts.append((False, f"{name} {used} of {available} does not fit the device"))
    over = sum(used > available for rows in (before or {}, device) for used, available in rows.values())
    if not over:
        verdicts.append((True, f"every cell type fits the device ({len(device)} types, "
                               f"{len(before or {})} logic figures)"))

    # Global lines of the placer stage that stops before placement
    try:
        global_lines = (run / "global_lines.txt").read_text().splitlines()
        closing = global_lines[-1] if global_lines else ""
        verdicts.append((closing.startswith("PASS global lines")
                         and not any(line.startswith("FAIL") for line in global_lines),
                         closing.removeprefix("PASS ").removeprefix("FAIL ") or "global_lines.txt is empty"))
    except OSError as error:
        verdicts.append((False, f"global line check did not run: {error}"))

    # Check that report.json comes from the same run
    try:
        report = json.load(open(run / "report.json"))["utilization"]
        differ = sorted(name for name in set(report) | set(device)
                        if (report.get(name, {}).get("used"), report.get(name, {}).get("available"))
                        != device.get(name, (None, None)))
        verdicts.append((not differ, "report.json utilization equals the log" if not differ else
                         f"report.json and the log differ for {', '.join(differ[:6])}"))
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        verdicts.append((False, f"report.json unreadable: {error}"))
    return verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder with nextpnr.log, nextpnr.status and report.json")
    arguments = parser.parse_args()

    print(f"report_pack: reading {arguments.run}", flush=True)
    verdicts = judge(arguments.run)
    for good, text in verdicts:
        print(("PASS " if good else "FAIL ") + text, flush=True)
    passed = sum(1 for good, _ in verdicts if good)
    failed = len(verdicts) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
