#!/usr/bin/env python3
"""Place-and-route report: clocks, utilization and placement picture"""

import argparse
import json
import subprocess
import sys
from pathlib import Path

# Every clock domain and its constraint in MHz
DOMAINS = {
    "link_clk": 120.0, "core_clk": 120.0, "sdram_domain_clk": 100.0,
    "eth_rx_clk": 125.0, "eth_tx_clk": 125.0, "tx_clk": 51.2,
}
RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]
ALIASES = {"rgmii_rxc": "eth_rx_clk"}


def domain_of(net):
    """Domain name of a clock net as nextpnr reports it."""
    name = net.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return ALIASES.get(name, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--pack-only", action="store_true")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    passed = failed = 0

    def verdict(good, text):
        nonlocal passed, failed
        print(("PASS " if good else "FAIL ") + text, flush=True)
        passed += good
        failed += not good

    try:
        report = json.load(open(run / "report.json"))
    except (OSError, ValueError) as error:
        verdict(False, f"report.json unreadable: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    # Utilization
    for name in RESOURCES:
        entry = report.get("utilization", {}).get(name)
        if entry is None:
            verdict(False, f"{name} missing from the utilization report")
            continue
        print(f"     {name:<13} {entry['used']:>6} of {entry['available']:>6}")

    # Clocks, each against its own constraint
    fmax = {domain_of(net): entry for net, entry in report.get("fmax", {}).items()}
    summary = {"fmax": {}, "utilization": report.get("utilization", {})}
    for clock, target in DOMAINS.items():
        entry = fmax.get(clock)
        if entry is None:
            verdict(arguments.pack_only, f"{clock} has no timing result")
            continue
        summary["fmax"][clock] = entry
        good = entry["achieved"] >= entry["constraint"] and abs(entry["constraint"] - target) < 0.5
        text = f"{clock} {entry['achieved']:.1f} MHz against {entry['constraint']:.1f} MHz"
        if arguments.pack_only:
            print(f"     {text} (pack run, timing not judged)")
        else:
            verdict(good, text)
    for clock in fmax:
        if clock not in DOMAINS:
            verdict(False, f"unexpected clock {clock} in the report")

    # Placement picture
    routed = run / "routed.json"
    if routed.exists():
        script = Path(__file__).with_name("placement_png.py")
        result = subprocess.run([sys.executable, str(script), str(routed), str(run / "placement.png")])
        verdict(result.returncode == 0, "placement picture written")

    json.dump(summary, open(run / "summary.json", "w"), indent=1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
