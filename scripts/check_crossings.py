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

# Domain pairs that the specification lists as crossings. Between core and
# eth_rx they carry the frame and descriptor FIFOs, the bad and good frame
# events and the PHY clock divider, and both ways the receive delay target
# word and the state of its cells (bus_sync). The delay cells' LOADN, MOVE
# and DIRECTION stay in eth_rx and have no clock at the cell.
LISTED = {
    ("link_clk", "core_clk"), ("core_clk", "link_clk"), ("link_clk", "tx_clk"),
    ("tx_clk", "core_clk"), ("core_clk", "tx_clk"), ("core_clk", "sdram_domain_clk"),
    ("sdram_domain_clk", "core_clk"), ("eth_rx_clk", "core_clk"), ("core_clk", "eth_rx_clk"),
    ("core_clk", "eth_tx_clk"), ("eth_tx_clk", "core_clk"), ("sdram_domain_clk", "eth_tx_clk"),
    ("eth_tx_clk", "sdram_domain_clk"),
}

# Crossings of release 3.0 on pairs listed above, each named by the cells
# whose routed nets must be found on its pair
NAMED = {
    "lane eye words": (("link_clk", "core_clk"), re.compile(r"g_lane\[\d\]\.eye_sync\.")),
    "lane eye handshake return": (("core_clk", "link_clk"), re.compile(r"g_lane\[\d\]\.eye_sync\.")),
    "receive delay target word": (("core_clk", "eth_rx_clk"), re.compile(r"^host\.delay_target_cross\.")),
    "receive delay target handshake return": (("eth_rx_clk", "core_clk"),
                                              re.compile(r"^host\.delay_target_cross\.")),
    "receive delay cell state": (("eth_rx_clk", "core_clk"), re.compile(r"^host\.delay_state_cross\.")),
    "receive delay cell state handshake return": (("core_clk", "eth_rx_clk"),
                                                  re.compile(r"^host\.delay_state_cross\.")),
    "receive good-frame event": (("eth_rx_clk", "core_clk"), re.compile(r"^host\.rx_good_cross\.")),
}

# A crossing must run from a flip-flop into a flip-flop's data input, or
# assert a reset; anything else is an unsynchronized crossing
FLOP = "TRELLIS_FF"
FLOP_DATA_PORTS = {"M", "DI"}
RESET_NET = re.compile(r"(reset|hold)")
BUFFER = "DCCA"


def clock_name(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return ALIASES.get(name, name)


def domain_of(event):
    match = re.match(r"(pos|neg)edge (.+)", event)
    if not match:
        return None
    return clock_name(match.group(2))


def connect(module):
    """Driver and loads of every bit of the routed netlist."""
    drivers, loads = {}, defaultdict(list)
    for name, cell in module["cells"].items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port))
    names = defaultdict(list)
    for name, net in module.get("netnames", {}).items():
        for bit in net.get("bits", []):
            names[bit].append(name)
    return drivers, loads, names


def behind_buffer(buffer, source, cells, drivers, names):
    """The flip-flop on the CLKI input of a global buffer, or why it cannot be taken as the start."""
    cell = cells.get(buffer)
    if cell is None:
        return None, f"DCCA {buffer} is not in the routed netlist"
    bits = cell.get("connections", {}).get("CLKI", [])
    if len(bits) != 1 or not isinstance(bits[0], int) or bits[0] not in drivers:
        return None, f"DCCA {buffer} has no driven CLKI input"
    origin, port = drivers[bits[0]]
    kind = cells[origin]["type"]
    if kind != FLOP:
        return None, f"DCCA {buffer} is fed by {kind} {origin}.{port}, not by a flip-flop"

    # nextpnr times through the buffer, so the arrival at the sink counts from
    # this flip-flop's clock edge and holds the leg into CLKI as well. An
    # arrival from any other clock would leave that leg out.
    clock = cells[origin].get("connections", {}).get("CLK", [None])[0]
    clocks = sorted({clock_name(name) for name in names.get(clock, [])})
    if source not in clocks:
        return None, (f"DCCA {buffer} is fed by TRELLIS_FF {origin}, clocked by {', '.join(clocks) or 'nothing'}, "
                      f"but its arrival is timed from {source or 'no clock'}")
    return origin, None


def main():
    run = sys.argv[1]
    try:
        report = json.load(open(f"{run}/report.json"))
        module = next(iter(json.load(open(f"{run}/routed.json"))["modules"].values()))
        cells = module["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL cannot read the routed run {run}: {error}")
        print("0 passed, 1 failed")
        return 1
    types = {name: cell["type"] for name, cell in cells.items()}
    drivers, loads, names = connect(module)
    nets = report.get("detailed_net_timings")
    if not nets:
        print("FAIL the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
        print("0 passed, 1 failed")
        return 1

    passed = failed = resets = 0
    seen = defaultdict(int)
    named = defaultdict(int)
    worst = defaultdict(float)
    problems = []
    buffered = []
    timed = set()
    for net in nets:
        source = domain_of(net["event"])
        driver = types.get(net.get("driver", ""), "unknown")
        for endpoint in net["endpoints"]:
            destination = domain_of(endpoint["event"])
            cell, port = endpoint["cell"], endpoint["port"]
            sink = types.get(cell, "unknown")
            if driver == BUFFER:
                timed.add((cell, port))
            if destination is None or source == destination:
                continue
            # A buffered net without a clock may still carry a crossing, so
            # only the other asynchronous starts (pins) are left out
            if source is None and not (driver == BUFFER and sink == FLOP and port in FLOP_DATA_PORTS):
                continue
            delay = max(endpoint["delay"])
            pair = (source, destination)
            # Resets cross as asynchronous asserts into the LSR of a reset chain
            if sink == FLOP and port == "LSR" and RESET_NET.search(net["net"]):
                resets += 1
                continue

            # Follow a reset on a global buffer back to its flip-flop
            if driver == BUFFER and sink == FLOP and port in FLOP_DATA_PORTS:
                origin, problem = behind_buffer(net["driver"], source, cells, drivers, names)
                if problem:
                    problems.append(f"unsynchronized {source or net['event']} -> {destination}: {problem}, "
                                    f"into TRELLIS_FF {cell}.{port} (net {net['net']}, {delay:.2f} ns)")
                    continue
                buffered.append(f"{source} -> {destination}: TRELLIS_FF {origin} through DCCA {net['driver']} "
                                f"into {cell}.{port} (net {net['net']}, {delay:.2f} ns)")
            elif driver != FLOP or sink != FLOP or port not in FLOP_DATA_PORTS:
                problems.append(f"unsynchronized {source} -> {destination}: {driver} "
                                f"{net.get('driver')} drives {sink} {cell}.{port} "
                                f"(net {net['net']}, {delay:.2f} ns)")
                continue
            for name, (named_pair, named_cells) in NAMED.items():
                if pair == named_pair and named_cells.search(cell):
                    named[name] += 1
            if pair not in LISTED:
                problems.append(f"crossing not in the specification: {source} -> {destination} "
                                f"net {net['net']}")
            bound = min(PERIODS.get(source, 8.0), PERIODS.get(destination, 8.0))
            seen[pair] += 1
            worst[pair] = max(worst[pair], delay)
            if delay > bound:
                problems.append(f"over its bound {source} -> {destination}: net {net['net']} "
                                f"{delay:.2f} ns against {bound:.2f} ns")

    # Flip-flop data inputs on a global buffer that the report does not time
    for name, cell in cells.items():
        if cell["type"] != BUFFER:
            continue
        for bit in cell.get("connections", {}).get("CLKO", []):
            for load, port in loads.get(bit, []):
                if types[load] == FLOP and port in FLOP_DATA_PORTS and (load, port) not in timed:
                    problems.append(f"untimed DCCA {name} drives TRELLIS_FF {load}.{port}, "
                                    f"and the report has no arrival for it")

    # One line per listed pair
    for pair in sorted(LISTED):
        if pair in seen:
            print(f"PASS {pair[0]} -> {pair[1]}: {seen[pair]} synchronized nets, "
                  f"worst {worst[pair]:.2f} ns", flush=True)
            passed += 1
        else:
            print(f"FAIL {pair[0]} -> {pair[1]}: no routed crossing found", flush=True)
            failed += 1
    for name, (pair, _) in NAMED.items():
        if named[name]:
            print(f"PASS {name}: {named[name]} synchronized nets on {pair[0]} -> {pair[1]}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: no routed crossing into its cells on {pair[0]} -> {pair[1]}", flush=True)
            failed += 1
    print(f"     {resets} reset assertions cross asynchronously into reset chains")
    for line in buffered:
        print(f"     {line}")
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
