#!/usr/bin/env python3
"""Routed clock crossings: every one synchronized and within its bound"""

import json
import re
import sys
from collections import defaultdict

# Clock periods in ns
PERIODS = {"link_clk": 8.333, "core_clk": 8.333, "sdram_domain_clk": 10.0,
           "eth_rx_clk": 8.0, "eth_tx_clk": 8.0, "tx_clk": 19.531}
ALIASES = {"rgmii_rxc": "eth_rx_clk"}

# Domain pairs that the specification lists as crossings
LISTED = {
    ("link_clk", "core_clk"), ("core_clk", "link_clk"), ("link_clk", "tx_clk"),
    ("tx_clk", "core_clk"), ("core_clk", "tx_clk"), ("core_clk", "sdram_domain_clk"),
    ("sdram_domain_clk", "core_clk"), ("eth_rx_clk", "core_clk"), ("core_clk", "eth_rx_clk"),
    ("core_clk", "eth_tx_clk"), ("eth_tx_clk", "core_clk"), ("sdram_domain_clk", "eth_tx_clk"),
    ("eth_tx_clk", "sdram_domain_clk"),
}

# A crossing must run from a flip-flop into a flip-flop's data input, or
# assert a reset; anything else is an unsynchronized crossing
FLOP = "TRELLIS_FF"
FLOP_DATA_PORTS = {"M", "DI"}
RESET_NET = re.compile(r"(reset|hold)")


def domain_of(event):
    match = re.match(r"(pos|neg)edge (.+)", event)
    if not match:
        return None
    name = match.group(2).replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return ALIASES.get(name, name)


def main():
    run = sys.argv[1]
    report = json.load(open(f"{run}/report.json"))
    modules = json.load(open(f"{run}/routed.json"))["modules"]
    types = {name: cell["type"] for name, cell in next(iter(modules.values()))["cells"].items()}
    nets = report.get("detailed_net_timings")
    if not nets:
        print("FAIL the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        print("0 passed, 1 failed")
        return 1

    passed = failed = resets = 0
    seen = defaultdict(int)
    worst = defaultdict(float)
    problems = []
    for net in nets:
        source = domain_of(net["event"])
        for endpoint in net["endpoints"]:
            destination = domain_of(endpoint["event"])
            if source is None or destination is None or source == destination:
                continue
            delay = max(endpoint["delay"])
            cell, port = endpoint["cell"], endpoint["port"]
            pair = (source, destination)
            driver = types.get(net.get("driver", ""), "unknown")
            sink = types.get(cell, "unknown")
            # Resets cross as asynchronous asserts into the LSR of a reset chain
            if sink == FLOP and port == "LSR" and RESET_NET.search(net["net"]):
                resets += 1
                continue
            if driver != FLOP or sink != FLOP or port not in FLOP_DATA_PORTS:
                problems.append(f"unsynchronized {source} -> {destination}: {driver} "
                                f"{net.get('driver')} drives {sink} {cell}.{port} "
                                f"(net {net['net']}, {delay:.2f} ns)")
                continue
            if pair not in LISTED:
                problems.append(f"crossing not in the specification: {source} -> {destination} "
                                f"net {net['net']}")
            bound = min(PERIODS.get(source, 8.0), PERIODS.get(destination, 8.0))
            seen[pair] += 1
            worst[pair] = max(worst[pair], delay)
            if delay > bound:
                problems.append(f"over its bound {source} -> {destination}: net {net['net']} "
                                f"{delay:.2f} ns against {bound:.2f} ns")

    # One line per listed pair
    for pair in sorted(LISTED):
        if pair in seen:
            print(f"PASS {pair[0]} -> {pair[1]}: {seen[pair]} synchronized nets, "
                  f"worst {worst[pair]:.2f} ns", flush=True)
            passed += 1
        else:
            print(f"FAIL {pair[0]} -> {pair[1]}: no routed crossing found", flush=True)
            failed += 1
    print(f"     {resets} reset assertions cross asynchronously into reset chains")
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
