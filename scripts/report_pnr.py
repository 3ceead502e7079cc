#!/usr/bin/env python3
"""Place-and-route report: clocks, hold, routing, placement picture and the pack gate"""

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_rgmii_delay  # noqa: E402
import check_routed  # noqa: E402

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


def judge(run):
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
            verdicts.append((False, f"{clock} has no timing result in report.json"))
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
            verdicts.append((False, f"{clock} has no post-route critical path in the log"))
        elif abs(log["fmax"][clock][0] - entry["achieved"]) > 0.01:
            verdicts.append((False, f"{clock} log gives {log['fmax'][clock][0]:.2f} MHz, "
                                    f"report.json {entry['achieved']:.2f} MHz"))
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
    verdicts.append((summary["hold"] == 0, text))
    return verdicts, summary


# Files of a run that its summary is bound to, so that make pack finds out
# when any of them changed after the run was judged
SEALED = ["sonar_top.config", "nextpnr.log", "report.json", "routed.json"]


def digest(path):
    """SHA-256 of one file, or None when it cannot be read."""
    try:
        with open(path, "rb") as handle:
            return hashlib.file_digest(handle, "sha256").hexdigest()
    except OSError:
        return None


def netlist_of(run):
    """Synthesized netlist that make pnr places, beside the run folders."""
    return run.parent / "sonar_top.json"


def written_by_run(run, name):
    """Whether a file of the run exists and is newer than the start of its run."""
    try:
        return (run / name).stat().st_mtime >= (run / "version.txt").stat().st_mtime
    except OSError:
        return False


def routed_checks(run):
    """Routing and RGMII receive delay checks of a routed run as (good, text)
    pairs, and the routing check's own lines."""
    routing = check_routed.check(run)
    verdicts = [(line.startswith("PASS"), "routing: " + line[5:]) for line in routing]
    for line in check_rgmii_delay.check(run / "routed.json", check_rgmii_delay.EXPECTED):
        verdicts.append((line.startswith("PASS"), "RGMII receive delay: " + line[5:]))
    return verdicts, routing


def report(run):
    """Judge a finished run, write its summary and return the exit status."""
    verdicts, summary = judge(run)
    for name in RESOURCES:
        entry = summary["utilization"].get(name)
        if entry:
            print(f"     {name:<13} {entry['used']:>6} of {entry['available']:>6}")

    # Routing and the configuration for the bitstream
    routed_verdicts, routing = routed_checks(run)
    verdicts += routed_verdicts
    config = run / "sonar_top.config"
    verdicts.append((written_by_run(run, config.name), f"{config.name} written by this run"))
    netlist = netlist_of(run)
    try:
        placed = netlist.stat().st_mtime <= (run / "version.txt").stat().st_mtime
    except OSError:
        placed = False
    verdicts.append((placed, f"synthesized netlist {netlist} written before the run started"))

    # Placement picture
    routed = run / "routed.json"
    if routed.exists():
        script = Path(__file__).with_name("placement_png.py")
        result = subprocess.run([sys.executable, str(script), str(routed), str(run / "placement.png")])
        verdicts.append((result.returncode == 0, "placement picture written"))

    for good, text in verdicts:
        print(("PASS " if good else "FAIL ") + text, flush=True)
    passed = sum(1 for good, _ in verdicts if good)
    failed = len(verdicts) - passed

    # Seal the verdict to the files it was drawn from
    summary["failures"] = [text for good, text in verdicts if not good]
    summary["routed_check"] = "pass" if all(line.startswith("PASS") for line in routing) else "fail"
    summary["verdict"] = "pass" if failed == 0 else "fail"
    summary["digests"] = {name: digest(run / name) for name in SEALED}
    summary["netlist"] = digest(netlist)
    try:
        json.dump(summary, open(run / "summary.json", "w"), indent=1)
    except OSError as error:
        print(f"FAIL summary.json not written: {error}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def judged(run, bitstream=None):
    """Check that a run passed when it was judged and is unchanged since; return the exit status."""
    checks = []
    try:
        summary = json.load(open(run / "summary.json"))
    except (OSError, ValueError) as error:
        summary = None
        checks.append((False, f"no readable summary of a judged run: {error}"))

    if summary is not None:
        failures = summary.get("failures", ["the summary has no sealed verdict (make flow-report judges the run)"])
        checks.append((summary.get("verdict") == "pass" and not failures,
                       "judged run passed" if not failures else
                       f"judged run failed: {failures[0]}" + (f" (+{len(failures) - 1} more)"
                                                              if len(failures) > 1 else "")))
        routed = summary.get("routed_check") == "pass"
        checks.append((routed, "routing check of the judged run " + ("passed" if routed else "did not pass")))
        recorded = summary.get("digests") or {}
        for name in SEALED:
            now = digest(run / name)
            if now is None:
                checks.append((False, f"{name} missing"))
            elif recorded.get(name) is None:
                checks.append((False, f"summary has no digest of {name}"))
            else:
                checks.append((now == recorded[name], f"{name} is the one judged" if now == recorded[name] else
                               f"{name} changed after the run was judged"))

        now = digest(netlist_of(run))
        if now is None or summary.get("netlist") is None:
            checks.append((False, f"synthesized netlist {netlist_of(run)} or its digest missing"))
        else:
            checks.append((now == summary["netlist"], "synthesized netlist is the one the run placed"
                           if now == summary["netlist"] else
                           "synthesized netlist changed since the run (route the seed again)"))

        # Judge the log and reports again, so a summary edited by hand does not pass
        verdicts, again = judge(run)
        bad = [text for good, text in verdicts if not good]
        checks.append((not bad, "log and reports pass when judged again" if not bad else
                       f"log and reports fail when judged again: {bad[0]}"))
        checks.append((written_by_run(run, "sonar_top.config"), "sonar_top.config written by the judged run"))
        fmax = again.get("fmax", {})
        core = fmax.get("core_clk")
        if core:
            print(f"     core_clk {core['achieved']:.1f} MHz against {core['constraint']:.1f} MHz, "
                  f"hold violations {again.get('hold')}")

    if bitstream is not None:
        bitstream = Path(bitstream)
        try:
            size = bitstream.stat().st_size
            newer = bitstream.stat().st_mtime >= (run / "sonar_top.config").stat().st_mtime
        except OSError as error:
            size, newer = 0, False
            print(f"     {bitstream}: {error}")
        checks.append((size > 0 and newer, f"bitstream {bitstream} packed from the judged configuration "
                                           f"({size} bytes)"))

    for good, text in checks:
        print(("PASS " if good else "FAIL ") + text, flush=True)
    passed = sum(1 for good, _ in checks if good)
    failed = len(checks) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--judged", action="store_true",
                        help="check the sealed verdict of an earlier report instead of judging the run")
    parser.add_argument("--bitstream", help="bitstream that make pack wrote from the run")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    if arguments.judged:
        print(f"report_pnr: pack gate of {run}", flush=True)
        return judged(run, arguments.bitstream)
    print(f"report_pnr: reading {run}", flush=True)
    return report(run)


if __name__ == "__main__":
    sys.exit(main())
