#!/usr/bin/env python3
"""Clock crossings: every one synchronized and within its bound"""

import argparse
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
# whose nets must be found on its pair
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

# A crossing must run from a flip-flop into a flip-flop's data input, and
# that first flip-flop may drive nothing but the next stage in its own
# domain. Anything else is an unsynchronized crossing.
FLOP = "TRELLIS_FF"
FLOP_DATA_PORTS = {"M", "DI"}
BUFFER = "DCCA"
COMBINATIONAL = {"TRELLIS_COMB", "LUT4"}
PINS = {"pin", "TRELLIS_IO", "BB"}

# Cell types of a synthesized netlist whose clocks are known. The rest are
# combinational from every input to every output.
MODELLED = {FLOP, "DP16KD", "TRELLIS_DPR16X4", "MULT18X18D", "IDDRX1F", "ODDRX1F", "EHXPLLL", "TRELLIS_IO",
            "BB", BUFFER, "DELAYF", "DELAYG", "LUT4", "TRELLIS_COMB", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_", "$scopeinfo"}
SUFFIX = r"(_TRELLIS_FF_Q(_\d+)?|\[\d+\])?$"

# Instances of reset_sync. Their chains alone take an asynchronous reset
# from another domain or from no clock into LSR.
RESET_SYNC = ("monitor_reset_sync", "link_reset_sync", "core_reset_sync", "sdram_reset_sync",
              "eth_rx_reset_sync", "eth_tx_reset_sync", "tx_reset_sync", "lane_reset_sync",
              "rd_reset_cross", "wr_reset_cross", "dst_reset_cross", "src_reset_cross",
              "sdram_reset_cross", "core_reset_seen", "tx_reset_cross", "rx_hold_at_eth",
              "rx_hold_at_core", "tx_hold_at_core", "tx_hold_at_eth", "sdram_hold_at_core",
              "sdram_hold_at_sdram")
RESET_CHAIN = re.compile(rf"(^|\.)({'|'.join(RESET_SYNC)})\.(chain|copies\[\d+\]\.last){SUFFIX}")

# First stage of a sync_bits, the only cell that may take a signal with no clock
SYNC_FIRST = re.compile(rf"\.meta{SUFFIX}")

# Instances of bus_sync. Their word and its fresh flag stand still while
# the synchronized request is seen, so the flip-flops that capture them may
# drive logic at once.
BUS_SYNC = ("command_cross", "eye_sync", "weight_cross", "pace_cross", "number_cross", "settings_sync",
            "delay_write_sync", "delay_target_cross", "delay_state_cross", "address_cross",
            "commit_cross", "result_cross")
HELD_CAPTURE = re.compile(rf"(^|\.)({'|'.join(BUS_SYNC)})\.(dst_data|fresh){SUFFIX}")
HELD_WORD = re.compile(rf"(^|\.)({'|'.join(BUS_SYNC)})\.(held|held_fresh){SUFFIX}")


class NoTimings(ValueError):
    pass


def clock_name(name):
    name = name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
    return ALIASES.get(name, name)


def domain_of(event):
    match = re.match(r"(pos|neg)edge (.+)", event)
    if not match:
        return None
    return clock_name(match.group(2))


class Netlist:
    """Drivers, loads and net names of every bit of a flat netlist."""

    def __init__(self, module):
        self.cells = module["cells"]
        self.types = {name: cell["type"] for name, cell in self.cells.items()}
        self.drivers, self.loads = {}, defaultdict(list)
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if direction == "output":
                        self.drivers[bit] = (name, port)
                    elif direction == "input":
                        self.loads[bit].append((name, port))
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.names[bit].append(name)
        self.pins = {}
        for name, port in module.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for bit in port.get("bits", []):
                    self.pins[bit] = name

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def net_name(self, bit):
        return min(self.names.get(bit, [f"bit {bit}"]), key=lambda name: (name.count("."), len(name), name))

    def clock_domain(self, bit):
        """The domain of a clock net, by its name."""
        if bit is None:
            return None
        candidates = sorted({clock_name(name) for name in self.names.get(bit, [])})
        for name in candidates:
            if name in PERIODS:
                return name
        top = [name for name in candidates if "." not in name]
        return (top or candidates or [f"clock bit {bit}"])[0]

    def flop_domain(self, cell):
        return self.clock_domain(self.bit(cell, "CLK"))

    def labels(self, cell):
        """The cell name and the names of its output nets, which the patterns match."""
        labels = [cell]
        for bit in self.cells.get(cell, {}).get("connections", {}).get("Q", []):
            labels += self.names.get(bit, [])
        return labels

    def matches(self, pattern, cell):
        return any(pattern.search(label) for label in self.labels(cell))

    def constant(self, bit):
        if not isinstance(bit, int):
            return True
        driver = self.drivers.get(bit)
        return driver is not None and (self.types[driver[0]] in ("GND", "VCC") or "$PACKER_" in driver[0])

    def route_through(self, cell, bit):
        """True for a LUT whose only live input is this bit."""
        if self.types.get(cell) not in COMBINATIONAL:
            return False
        connections = self.cells[cell].get("connections", {})
        directions = self.cells[cell].get("port_directions", {})
        live = [other for port, bits in connections.items() if directions.get(port) == "input"
                for other in bits if not self.constant(other)]
        return bool(live) and all(other == bit for other in live)

    def next_stage(self, cell, destination):
        """What the first destination flip-flop drives other than the next stage of its own domain."""
        others = []
        for bit in self.cells[cell].get("connections", {}).get("Q", []):
            loads = list(self.loads.get(bit, []))
            while loads:
                load, port = loads.pop()
                kind = self.types.get(load, "unknown")
                if kind == FLOP and port in FLOP_DATA_PORTS:
                    domain = self.flop_domain(load)
                    if domain != destination:
                        others.append(f"{kind} {load}.{port} of {domain or 'no clock'}")
                elif self.route_through(load, bit):
                    # Follow a LUT that only passes the bit on
                    for out_port, direction in self.cells[load].get("port_directions", {}).items():
                        if direction == "output":
                            for out_bit in self.cells[load]["connections"].get(out_port, []):
                                for next_load, next_port in self.loads.get(out_bit, []):
                                    if self.types.get(next_load) == FLOP and next_port in FLOP_DATA_PORTS:
                                        loads.append((next_load, next_port))
                                    else:
                                        others.append(f"{self.types.get(next_load, 'unknown')} "
                                                      f"{next_load}.{next_port}")
                else:
                    others.append(f"{kind} {load}.{port}")
        return others


def behind_buffer(buffer, source, netlist):
    """The flip-flop on the CLKI input of a global buffer, or why it cannot be taken as the start."""
    cell = netlist.cells.get(buffer)
    if cell is None:
        return None, f"DCCA {buffer} is not in the routed netlist"
    bits = cell.get("connections", {}).get("CLKI", [])
    if len(bits) != 1 or not isinstance(bits[0], int) or bits[0] not in netlist.drivers:
        return None, f"DCCA {buffer} has no driven CLKI input"
    origin, port = netlist.drivers[bits[0]]
    kind = netlist.types[origin]
    if kind != FLOP:
        return None, f"DCCA {buffer} is fed by {kind} {origin}.{port}, not by a flip-flop"

    # nextpnr times through the buffer, so the arrival at the sink counts from
    # this flip-flop's clock edge and holds the leg into CLKI as well. An
    # arrival from any other clock would leave that leg out.
    clock = netlist.bit(origin, "CLK")
    clocks = sorted({clock_name(name) for name in netlist.names.get(clock, [])})
    if source not in clocks:
        return None, (f"DCCA {buffer} is fed by TRELLIS_FF {origin}, clocked by {', '.join(clocks) or 'nothing'}, "
                      f"but its arrival is timed from {source or 'no clock'}")
    return origin, None


def routed_arrivals(run):
    """Every routed net into a sink of another domain, from the detailed net timings."""
    report = json.load(open(f"{run}/report.json"))
    module = next(iter(json.load(open(f"{run}/routed.json"))["modules"].values()))
    netlist = Netlist(module)
    nets = report.get("detailed_net_timings")
    if not nets:
        raise NoTimings("the report has no detailed net timings (run nextpnr with --detailed-timing-report)")
    arrivals, timed = [], set()
    for net in nets:
        source = domain_of(net["event"])
        driver = net.get("driver", "")
        for endpoint in net["endpoints"]:
            if netlist.types.get(driver) == BUFFER:
                timed.add((endpoint["cell"], endpoint["port"]))
            arrivals.append({"source": source, "event": net["event"], "driver": driver,
                             "destination": domain_of(endpoint["event"]), "net": net["net"],
                             "cell": endpoint["cell"], "port": endpoint["port"],
                             "delay": max(endpoint["delay"]), "start": None, "names": [net["net"]],
                             "origin": netlist.types.get(driver, "unknown")})

    # Flip-flop data inputs on a global buffer that the report does not time
    problems = []
    for name, cell in netlist.cells.items():
        if cell["type"] != BUFFER:
            continue
        for bit in cell.get("connections", {}).get("CLKO", []):
            for load, port in netlist.loads.get(bit, []):
                if netlist.types[load] == FLOP and port in FLOP_DATA_PORTS and (load, port) not in timed:
                    problems.append(f"untimed DCCA {name} drives TRELLIS_FF {load}.{port}, "
                                    f"and the report has no arrival for it")
    return netlist, arrivals, problems


def number(value):
    """A parameter as the JSON netlist writes it, a bit string or a number."""
    text = str(value)
    return int(text, 2) if re.fullmatch(r"[01]+", text) and len(text) > 8 else int(text)


def port_model(netlist, cell):
    """Clocked outputs and inputs of a cell, each with its clock port, and its outputs that have no clock."""
    kind = netlist.types[cell]
    ports = netlist.cells[cell].get("port_directions", {})
    parameters = netlist.cells[cell].get("parameters", {})
    outputs, inputs, unclocked = {}, {}, set()
    if kind == FLOP:
        outputs = {"Q": "CLK"}
        inputs = {port: "CLK" for port in ("DI", "M", "CE", "LSR") if port in ports}
    elif kind == "DP16KD":
        # At 36 bits both data buses write on CLKA and read on CLKB
        wide = any(number(parameters.get(f"DATA_WIDTH_{side}", 18)) == 36 for side in "AB")
        for port in ports:
            match = re.match(r"^(AD|DI|DO|CS)([AB])\d+$|^(CE|OCE|WE|RST)([AB])$", port)
            if match:
                side = match.group(2) or match.group(4)
                if wide and port.startswith("DI"):
                    side = "A"
                elif wide and port.startswith("DO"):
                    side = "B"
                (outputs if ports[port] == "output" else inputs)[port] = "CLK" + side
    elif kind == "TRELLIS_DPR16X4":
        inputs = {port: "WCK" for port in ("DI", "WAD", "WRE") if port in ports}
    elif kind == "MULT18X18D":
        clocks = [parameters.get(f"REG_{stage}_CLK", "NONE") for stage in ("OUTPUT", "PIPELINE", "INPUTA", "INPUTB")]
        clocks = [clock for clock in clocks if clock != "NONE"]
        if clocks:
            outputs = {port: clocks[0] for port, direction in ports.items() if direction == "output"}
        for operand in "ABC":
            clock = parameters.get(f"REG_INPUT{operand}_CLK", "NONE")
            if clock != "NONE":
                inputs.update({port: clock for port in ports if re.match(rf"^{operand}\d+$", port)})
    elif kind in ("IDDRX1F", "ODDRX1F") or re.match(r"^[IO]FS1P3[BDIJ]X$", kind):
        outputs = {port: "SCLK" for port, direction in ports.items() if direction == "output"}
        inputs = {port: "SCLK" for port, direction in ports.items()
                  if direction == "input" and port != "SCLK" and not (kind.startswith("I") and port == "D")}
    elif kind in ("EHXPLLL", "TRELLIS_IO", "BB"):
        unclocked = {port for port, direction in ports.items() if direction == "output"}
    return outputs, inputs, unclocked


def combinational_inputs(netlist, cell, port):
    """The inputs that an output of a cell with no clock at that output depends on."""
    kind = netlist.types[cell]
    connections = netlist.cells[cell].get("connections", {})
    directions = netlist.cells[cell].get("port_directions", {})
    if kind == "TRELLIS_DPR16X4":
        names = ["RAD"]
    elif kind in ("DELAYF", "DELAYG"):
        names = ["A"] if port == "Z" else ["LOADN", "MOVE", "DIRECTION"]
    else:
        names = [name for name, direction in directions.items() if direction == "input"]
    return [bit for name in names for bit in connections.get(name, []) if isinstance(bit, int)]


def netlist_arrivals(path):
    """Every start of another domain behind a clocked input of a synthesized netlist."""
    design = json.load(open(path))
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    module = modules[tops[0]] if tops else next(iter(modules.values()))
    netlist = Netlist(module)
    models = {cell: port_model(netlist, cell) for cell in netlist.cells}

    # Fail a cell type whose clocks this check does not know
    problems = [f"{kind} {cell} has no clock model in this check" for cell, kind in netlist.types.items()
                if kind not in MODELLED and not re.match(r"^[IO]FS1P3[BDIJ]X$", kind)]

    def start_of(bit):
        """The start of a bit that is driven by a clocked or unclocked output, else None."""
        if bit in netlist.pins and bit not in netlist.drivers:
            return {None: ("pin", netlist.pins[bit])}
        driver = netlist.drivers.get(bit)
        if driver is None:
            return {}
        cell, port = driver
        outputs, _, unclocked = models[cell]
        if port in outputs:
            domain = netlist.clock_domain(netlist.bit(cell, outputs[port]))
            return {domain: (netlist.types[cell], cell)}
        if port in unclocked:
            return {None: (netlist.types[cell], f"{cell}.{port}")}
        return None

    # Domains behind every bit, walked without recursion through long carry chains
    cones = {}

    def cone(root):
        stack = [(root, False)]
        walking = set()
        while stack:
            bit, expanded = stack.pop()
            if bit in cones or (bit in walking and not expanded):
                continue
            start = start_of(bit)
            if start is not None:
                cones[bit] = start
                continue
            cell, port = netlist.drivers[bit]
            inputs = combinational_inputs(netlist, cell, port)
            if not expanded:
                walking.add(bit)
                stack.append((bit, True))
                stack += [(other, False) for other in inputs if other not in cones and other not in walking]
                continue

            # An input still being walked closes a combinational loop and adds nothing
            merged = {}
            for other in inputs:
                for domain, source in cones.get(other, {}).items():
                    merged.setdefault(domain, source)
            cones[bit] = merged
            walking.discard(bit)
        return cones[root]

    arrivals = []
    for cell in netlist.cells:
        _, inputs, _ = models[cell]
        for port, clock_port in inputs.items():
            destination = netlist.clock_domain(netlist.bit(cell, clock_port))
            for bit in netlist.cells[cell].get("connections", {}).get(port, []):
                if not isinstance(bit, int):
                    continue
                driver = netlist.drivers.get(bit, (netlist.pins.get(bit, "undriven"), ""))[0]
                net = netlist.net_name(bit)

                # Take a global buffer fed by a flip-flop as that flip-flop
                through = driver
                while netlist.types.get(through) == BUFFER:
                    upstream = netlist.drivers.get(netlist.bit(through, "CLKI"))
                    if upstream is None:
                        break
                    through = upstream[0]
                for source, (kind, start) in cone(bit).items():
                    direct = netlist.types.get(through) == FLOP and start == through
                    arrivals.append({"source": source, "event": "no clock" if source is None else f"posedge {source}",
                                     "driver": through if direct else driver, "destination": destination,
                                     "net": net, "cell": cell, "port": port, "delay": None,
                                     "start": f"{kind} {start}", "names": netlist.names.get(bit, []),
                                     "origin": kind})
    return netlist, arrivals, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="routed run folder, with report.json and routed.json")
    parser.add_argument("--netlist", action="store_true",
                        help="take RUN as a synthesized netlist (JSON) and judge its structure without delays")
    arguments = parser.parse_args()
    try:
        if arguments.netlist:
            netlist, arrivals, problems = netlist_arrivals(arguments.run)
        else:
            netlist, arrivals, problems = routed_arrivals(arguments.run)
    except NoTimings as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        kind = "synthesized netlist" if arguments.netlist else "routed run"
        print(f"FAIL cannot read the {kind} {arguments.run}: {error}")
        print("0 passed, 1 failed")
        return 1
    types = netlist.types
    form = "" if arguments.netlist else "routed "
    if arguments.netlist:
        print("     synthesized netlist: structure judged, routed delays not judged", flush=True)

    passed = failed = resets = 0
    seen = defaultdict(int)
    named = defaultdict(int)
    worst = defaultdict(float)
    unclocked = defaultdict(int)
    buffered = []
    judged = set()
    for arrival in arrivals:
        source, destination = arrival["source"], arrival["destination"]
        cell, port, net, delay = arrival["cell"], arrival["port"], arrival["net"], arrival["delay"]
        driver = types.get(arrival["driver"], "unknown")
        sink = types.get(cell, "unknown")
        if destination is None or source == destination:
            continue
        delay_text = "" if delay is None else f", {delay:.2f} ns"
        start = f", from {arrival['start']}" if arrival["start"] and arrival["start"] != f"{driver} {arrival['driver']}" else ""

        # Resets cross as asynchronous asserts into the LSR of a reset_sync chain only
        if sink == FLOP and port == "LSR":
            if netlist.matches(RESET_CHAIN, cell):
                resets += 1
            else:
                problems.append(f"reset {source or 'with no clock'} -> {destination} into TRELLIS_FF {cell}.LSR, "
                                f"which is no reset_sync chain (net {net}{start}{delay_text})")
            continue

        # A buffered net without a clock may still carry a crossing
        routed_buffer = delay is not None and driver == BUFFER and sink == FLOP and port in FLOP_DATA_PORTS
        if source is None and not routed_buffer:
            # Sources without a clock (PLL LOCK) into a flip-flop pass a sync_bits. A pin
            # is captured on the clock of its own interface, and no interface runs on the core clock.
            if sink != FLOP or arrival["origin"] in PINS and destination != "core_clk":
                continue
            if port in FLOP_DATA_PORTS and netlist.matches(SYNC_FIRST, cell):
                others = netlist.next_stage(cell, destination)
                if others:
                    problems.append(f"first flip-flop {cell} of {destination} drives {', '.join(others)} "
                                    f"besides its next stage (net {net}{start})")
                else:
                    unclocked[destination] += 1
            else:
                problems.append(f"unsynchronized no clock -> {destination}: {driver} {arrival['driver']} reaches "
                                f"TRELLIS_FF {cell}.{port} with no sync_bits (net {net}{start})")
            continue

        # Follow a reset on a global buffer back to its flip-flop
        pair = (source, destination)
        if routed_buffer:
            origin, problem = behind_buffer(arrival["driver"], source, netlist)
            if problem:
                problems.append(f"unsynchronized {source or arrival['event']} -> {destination}: {problem}, "
                                f"into TRELLIS_FF {cell}.{port} (net {net}{delay_text})")
                continue
            buffered.append(f"{source} -> {destination}: TRELLIS_FF {origin} through DCCA {arrival['driver']} "
                            f"into {cell}.{port} (net {net}{delay_text})")
        elif driver != FLOP or sink != FLOP or port not in FLOP_DATA_PORTS:
            problems.append(f"unsynchronized {source} -> {destination}: {driver} "
                            f"{arrival['driver']} drives {sink} {cell}.{port} "
                            f"(net {net}{start}{delay_text})")
            continue

        # The first flip-flop feeds its next stage alone, unless it holds a bus_sync word
        held = netlist.matches(HELD_CAPTURE, cell) or netlist.matches(HELD_WORD, arrival["driver"]) \
            or any(HELD_WORD.search(name) for name in arrival["names"])
        if cell not in judged and not held:
            judged.add(cell)
            others = netlist.next_stage(cell, destination)
            if others:
                problems.append(f"first flip-flop {cell} of {source} -> {destination} drives "
                                f"{', '.join(others)} besides its next stage (net {net}{delay_text})")
        for name, (named_pair, named_cells) in NAMED.items():
            if pair == named_pair and named_cells.search(cell):
                named[name] += 1
        if pair not in LISTED:
            problems.append(f"crossing not in the specification: {source} -> {destination} "
                            f"net {net}")
        seen[pair] += 1
        if delay is not None:
            bound = min(PERIODS.get(source, 8.0), PERIODS.get(destination, 8.0))
            worst[pair] = max(worst[pair], delay)
            if delay > bound:
                problems.append(f"over its bound {source} -> {destination}: net {net} "
                                f"{delay:.2f} ns against {bound:.2f} ns")

    # One line per listed pair
    for pair in sorted(LISTED):
        if pair in seen:
            bound = f", worst {worst[pair]:.2f} ns" if pair in worst else ""
            print(f"PASS {pair[0]} -> {pair[1]}: {seen[pair]} synchronized nets{bound}", flush=True)
            passed += 1
        else:
            print(f"FAIL {pair[0]} -> {pair[1]}: no {form}crossing found", flush=True)
            failed += 1
    for name, (pair, _) in NAMED.items():
        if named[name]:
            print(f"PASS {name}: {named[name]} synchronized nets on {pair[0]} -> {pair[1]}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: no {form}crossing into its cells on {pair[0]} -> {pair[1]}", flush=True)
            failed += 1
    print(f"     {resets} reset assertions cross asynchronously into reset_sync chains")
    for destination, count in sorted(unclocked.items()):
        print(f"     {count} nets with no clock enter sync_bits in {destination}")
    for line in buffered:
        print(f"     {line}")
    for problem in problems:
        print(f"FAIL {problem}", flush=True)
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
