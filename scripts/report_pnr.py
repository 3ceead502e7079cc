#!/usr/bin/env python3
"""Place-and-route report: clocks, hold, utilization and placement picture"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Every clock domain and its constraint in MHz
DOMAINS = {
    "link_clk": 120.0, "core_clk": 120.0, "sdram_domain_clk": 100.0,
    "eth_rx_clk": 125.0, "eth_tx_clk": 125.0, "tx_clk": 51.2,
}

# Clocks that may drive a few cells without forming a domain of their own
SIDE_CLOCKS = {"sdram_pin_clk": 100.0, "eth_txc_clk": 125.0, "osc_25m": 25.0, "tcxo_12m8": 12.8}

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]
ALIASES = {"rgmii_rxc": "eth_rx_clk"}

# nextpnr releases whose post-route analysis is known to include the hold check
HOLD_CHECKED_VERSIONS = {"nextpnr-0.11.1"}

CONSTRAINED = re.compile(r"constraining clock net '([^']+)' to ([\d.]+) MHz")
DERIVED = re.compile(r"frequency constraint of ([\d.]+) MHz for net (\S+)")
ROUTED = re.compile(r"^Info: Routing complete\.")
PATH_HEAD = re.compile(r"^Info: Critical path report for clock '([^']+)'")
CROSS_HEAD = re.compile(r"^Info: Critical path report for cross-domain path")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for (?:clock|path) (.+):$")
FMAX = re.compile(r"^(Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                  r"\((PASS|FAIL) at ([\d.]+) MHz\)")
RELATED = re.compile(r"^Info: Clock to clock delay (.+?) -> (.+?):")
SEGMENT = re.compile(r"^Info:\s+(clk-to-q|source|logic|routing|setup|hold|clk-to-clk|clk-skew)\s+"
                     r"(-?[\d.]+)\s+(-?[\d.]+) (Source|Net) (\S+)")
TOTALS = re.compile(r"^Info: (-?[\d.]+) ns logic, (-?[\d.]+) ns routing")
FINISHED = "Info: Program finished normally."


def domain_of(net):
    """Domain name of a clock net as nextpnr reports it."""
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return ALIASES.get(name, name)


def read_log(path):
    """Facts of one nextpnr log that the verdict needs."""
    lines = Path(path).read_text(errors="replace").splitlines()
    facts = {"finished": FINISHED in lines, "constrained": {}, "routed": False, "paths": {},
             "fmax": {}, "hold": 0, "hold_paths": [], "related": [], "errors": []}
    for line in lines:
        for match in CONSTRAINED.finditer(line):
            facts["constrained"][domain_of(match.group(1))] = float(match.group(2))
        for match in DERIVED.finditer(line):
            facts["constrained"][domain_of(match.group(2))] = float(match.group(1))

    # Keep only what follows the end of routing
    starts = [index for index, line in enumerate(lines) if ROUTED.match(line)]
    if not starts:
        return facts
    facts["routed"] = True
    current = None
    for line in lines[starts[-1]:]:
        head = PATH_HEAD.match(line)
        if head:
            current = {"start": None, "end": None, "logic": None, "routing": None}
            facts["paths"][domain_of(head.group(1))] = current
            continue
        if CROSS_HEAD.match(line) or HOLD_COUNT.match(line) or line == "":
            current = None
        segment = SEGMENT.match(line)
        if segment and current is not None:
            if current["start"] is None:
                current["start"] = segment.group(5)
            if segment.group(4) == "Source":
                current["end"] = segment.group(5)
        totals = TOTALS.match(line)
        if totals and current is not None:
            current["logic"], current["routing"] = float(totals.group(1)), float(totals.group(2))
        count = HOLD_COUNT.match(line)
        if count:
            facts["hold"] = int(count.group(1))
        hold = HOLD_PATH.match(line)
        if hold:
            facts["hold_paths"].append(hold.group(1))
        fmax = FMAX.match(line)
        if fmax:
            facts["fmax"][domain_of(fmax.group(2))] = (float(fmax.group(3)), float(fmax.group(5)))
        related = RELATED.match(line)
        if related:
            facts["related"].append(f"{related.group(1).strip()} -> {related.group(2).strip()}")
        if line.startswith("ERROR:") and not (fmax or hold):
            facts["errors"].append(line)
    return facts


def judge(run, pack_only=False):
    """Verdicts of one run as (good, text) pairs, and a summary of its figures."""
    run = Path(run)
    verdicts = []
    summary = {"fmax": {}, "hold": None, "utilization": {}, "status": None, "paths": {}}

    # Exit status and version recorded beside the log
    try:
        status = int((run / "nextpnr.status").read_text().split()[0])
        summary["status"] = status
        stopped = " (stopped at the time limit of make pnr)" if status == 124 else ""
        verdicts.append((status == 0, f"nextpnr exit status {status}{stopped}"))
    except (OSError, ValueError, IndexError) as error:
        verdicts.append((False, f"nextpnr exit status not recorded: {error}"))
    try:
        version = re.search(r"Version (nextpnr-[\w.]+)", (run / "version.txt").read_text()).group(1)
    except (OSError, AttributeError) as error:
        version = None
        verdicts.append((False, f"nextpnr version not recorded: {error}"))

    try:
        report = json.load(open(run / "report.json"))
    except (OSError, ValueError) as error:
        report = None
        verdicts.append((False, f"report.json unreadable: {error}"))
    try:
        log = read_log(run / "nextpnr.log")
    except OSError as error:
        log = None
        verdicts.append((False, f"nextpnr.log unreadable: {error}"))
    if report is None or log is None:
        return verdicts, summary

    summary["paths"] = {clock: log["paths"][clock] for clock in DOMAINS if clock in log["paths"]}

    # Utilization
    summary["utilization"] = report.get("utilization", {})
    for name in RESOURCES:
        if name not in summary["utilization"]:
            verdicts.append((False, f"{name} missing from the utilization report"))

    # Evidence that the post-route analysis ran to the end
    if not log["finished"]:
        verdicts.append((False, "nextpnr did not finish normally (no closing line in the log)"))
    if not log["routed"]:
        verdicts.append((False, "the log has no post-route timing section"))
    for line in log["errors"]:
        verdicts.append((False, f"nextpnr error: {line[7:]}"))

    # Clocks, each against its own constraint
    fmax = {domain_of(net): entry for net, entry in report.get("fmax", {}).items()}
    expected = dict(DOMAINS)
    expected.update({name: mhz for name, mhz in SIDE_CLOCKS.items() if name in fmax})
    for clock, target in expected.items():
        entry = fmax.get(clock)
        if entry is None:
            verdicts.append((pack_only, f"{clock} has no timing result in report.json"))
            continue
        summary["fmax"][clock] = entry
        text = f"{clock} {entry['achieved']:.1f} MHz against {entry['constraint']:.1f} MHz"
        constrained = log["constrained"].get(clock)
        if constrained is None:
            verdicts.append((False, f"{clock} is unconstrained (no clock constraint in the log)"))
        elif abs(constrained - target) > 0.05 or abs(entry["constraint"] - target) > 0.05:
            verdicts.append((False, f"{clock} constrained to {entry['constraint']:.2f} MHz, "
                                    f"the clock plan gives {target:.2f} MHz"))
        if clock not in log["paths"] or clock not in log["fmax"]:
            verdicts.append((pack_only, f"{clock} has no post-route critical path in the log"))
        elif abs(log["fmax"][clock][0] - entry["achieved"]) > 0.01:
            verdicts.append((False, f"{clock} log gives {log['fmax'][clock][0]:.2f} MHz, "
                                    f"report.json {entry['achieved']:.2f} MHz"))
        if pack_only:
            print(f"     {text} (pack run, timing not judged)")
        else:
            verdicts.append((entry["achieved"] >= entry["constraint"], text))
    for clock in fmax:
        if clock not in expected:
            verdicts.append((False, f"unexpected clock {clock} in the report"))

    # Clocks related through logic, whose hold check nextpnr gets wrong
    for pair in log["related"]:
        verdicts.append((False, f"nextpnr relates clocks {pair}, which the clock plan keeps asynchronous"))

    # Hold, from the post-route analysis
    checked = log["routed"] and version in HOLD_CHECKED_VERSIONS and all(
        clock in log["paths"] for clock in DOMAINS)
    if log["hold"]:
        summary["hold"] = log["hold"]
        worst = ", ".join(log["hold_paths"][:3])
        text = f"hold: {log['hold']} violations (worst {worst})"
    elif checked:
        summary["hold"] = 0
        text = f"hold: checked, no violation ({version} post-route analysis)"
    else:
        text = f"hold: not established (version {version}, post-route analysis of every domain required)"
    if pack_only:
        print(f"     {text} (pack run, timing not judged)")
    else:
        verdicts.append((summary["hold"] == 0, text))
    return verdicts, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--pack-only", action="store_true")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    print(f"report_pnr: reading {run}", flush=True)
    verdicts, summary = judge(run, arguments.pack_only)
    for name in RESOURCES:
        entry = summary["utilization"].get(name)
        if entry:
            print(f"     {name:<13} {entry['used']:>6} of {entry['available']:>6}")

    # Placement picture
    routed = run / "routed.json"
    if routed.exists():
        script = Path(__file__).with_name("placement_png.py")
        frame = ["--floorplan"] if run.name.endswith("_floorplan") else []
        result = subprocess.run([sys.executable, str(script), str(routed), str(run / "placement.png")] + frame)
        verdicts.append((result.returncode == 0, "placement picture written"))

    for good, text in verdicts:
        print(("PASS " if good else "FAIL ") + text, flush=True)
    passed = sum(1 for good, _ in verdicts if good)
    failed = len(verdicts) - passed
    summary["verdict"] = "pass" if failed == 0 else "fail"
    try:
        json.dump(summary, open(run / "summary.json", "w"), indent=1)
    except OSError as error:
        print(f"FAIL summary.json not written: {error}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
