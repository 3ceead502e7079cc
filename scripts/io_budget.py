#!/usr/bin/env python3
"""Input and output timing budgets"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DATABASE = Path("/usr/local/share/trellis/database")
CELLS = Path("ECP5/timing/speed_8/cells.json")
LEFT_IO_TILE = Path("ECP5/tiledata/PICL0/bits.db")
MINUS = "\u2212"
TAP_STEP = 0.025


class BudgetError(Exception):
    pass


def need(condition, text):
    if not condition:
        raise BudgetError(text)


def read_text(path):
    need(path.is_file(), f"missing file {path}")
    return path.read_text()


def ps(value):
    """Round a figure in ns to whole picoseconds, as the database gives them."""
    return round(value * 1000.0) / 1000.0


def ns(value, digits=3):
    return f"{value:.{digits}f}".replace("-", MINUS)


def span(low, high):
    return ns(low) if low == high else f"{ns(low)}\u2013{ns(high)}"


def sum_text(first, *terms):
    """Arithmetic of a margin: the first figure, then (sign, figure) pairs."""
    text = ns(first)
    total = first
    for sign, value in terms:
        text += f" {'+' if sign > 0 else MINUS} {ns(value)}"
        total += sign * value
    return text, ps(total)


# Speed grade database

class Cells:
    def __init__(self, database):
        path = database / CELLS
        try:
            self.data = json.loads(read_text(path))
        except json.JSONDecodeError as error:
            raise BudgetError(f"{path} is not JSON: {error}")
        self.path = path

    def entries(self, cell):
        need(cell in self.data, f"cell {cell} missing from {self.path}")
        return self.data[cell]

    def field(self, cell, entry, name):
        need(name in entry and isinstance(entry[name], list) and len(entry[name]) == 3,
             f"cell {cell}: entry {entry.get('type')} lacks a three-corner field {name}")
        return entry[name]

    def path_delay(self, cell, source, sink):
        """Least and greatest delay of an IOPath, both edges, in ns."""
        found = [entry for entry in self.entries(cell)
                 if entry.get("type") == "IOPath" and entry.get("from_pin") == source and entry.get("to_pin") == sink]
        need(found, f"cell {cell}: no IOPath {source} to {sink}")
        values = [value for entry in found for edge in ("rising", "falling")
                  for value in self.field(cell, entry, edge)]
        return min(values) / 1000.0, max(values) / 1000.0

    def setup_hold(self, cell, pin):
        found = [entry for entry in self.entries(cell)
                 if entry.get("type") == "SetupHold" and entry.get("pin") == pin
                 and entry.get("clock", [None])[0] == "posedge"]
        need(found, f"cell {cell}: no SetupHold of pin {pin} on a rising clock")
        setup = max(max(self.field(cell, entry, "setup")) for entry in found)
        hold = max(max(self.field(cell, entry, "hold")) for entry in found)
        return setup / 1000.0, hold / 1000.0

    def width(self, cell):
        found = [entry for entry in self.entries(cell) if entry.get("type") == "Width"]
        need(found, f"cell {cell}: no Width entry")
        return max(max(self.field(cell, entry, "width")) for entry in found) / 1000.0


def delay_taps(database):
    """Taps of the input delay, from the width of its DEL_VALUE word."""
    path = database / LEFT_IO_TILE
    match = re.search(r"^\.config IOLOGICA\.DELAY\.DEL_VALUE ([01]+)$", read_text(path), re.MULTILINE)
    need(match, f"{path}: no IOLOGICA.DELAY.DEL_VALUE word")
    return 2 ** len(match.group(1))


# Design sources

class Constraints:
    def __init__(self, path):
        self.text = read_text(path)
        self.path = path
        self.buffers = {}
        for port, settings in re.findall(r'^IOBUF PORT "([^"]+)" (.*);$', self.text, re.MULTILINE):
            self.buffers[port] = dict(item.split("=", 1) for item in settings.split())

    def setting(self, ports, name):
        """One setting shared by every port of a group."""
        values = set()
        for port in ports:
            need(port in self.buffers, f"{self.path}: no IOBUF for port {port}")
            need(name in self.buffers[port], f"{self.path}: port {port} has no {name}")
            values.add(self.buffers[port][name])
        need(len(values) == 1, f"{self.path}: ports {ports[0]} to {ports[-1]} differ in {name}: {sorted(values)}")
        return values.pop()

    def frequency(self, kind, name):
        match = re.search(rf'^FREQUENCY {kind} "{re.escape(name)}" ([0-9.]+) MHZ;$', self.text, re.MULTILINE)
        need(match, f"{self.path}: no FREQUENCY {kind} {name}")
        return float(match.group(1))


def parameter(path, name):
    match = re.search(rf"\b{name}\s*=\s*([0-9_]+)", read_text(path))
    need(match, f"{path}: no parameter {name}")
    return int(match.group(1).replace("_", ""))


def pll_settings(path, instance):
    text = read_text(path)
    match = re.search(r"EHXPLLL #\((.*?)\)\s*" + instance + r"\s*\(", text, re.DOTALL)
    need(match, f"{path}: no EHXPLLL instance {instance}")
    settings = {name: int(value) for name, value in re.findall(r"\.(\w+)\((\d+)\)", match.group(1))}
    return settings


def pll_lag(path, instance, reference_mhz, output, against):
    """VCO period and the lag of one PLL output behind another, in VCO periods."""
    settings = pll_settings(path, instance)
    for name in ("CLKI_DIV", "CLKFB_DIV", "CLKOP_DIV", f"{output}_DIV", f"{output}_CPHASE",
                 f"{against}_DIV", f"{against}_CPHASE"):
        need(name in settings, f"{path}: {instance} has no {name}")
    vco_mhz = reference_mhz / settings["CLKI_DIV"] * settings["CLKFB_DIV"] * settings["CLKOP_DIV"]

    def phase(clock):
        return (settings[f"{clock}_CPHASE"] - settings[f"{clock}_DIV"] + 1) + settings.get(f"{clock}_FPHASE", 0) / 8

    return 1000.0 / vco_mhz, phase(output) - phase(against)


# Tables

def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


class Budget:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.items = []
        self.results = []
        self.margins = []

    def item(self, text, value, source):
        self.items.append((text, value, source))

    def result(self, text, arithmetic, margin, verdict=None):
        if verdict is None:
            verdict = "closes" if margin > 0 else "does not close"
        self.results.append((text, arithmetic, ns(margin) + " ns" if isinstance(margin, float) else margin, verdict))
        if verdict in ("closes", "does not close") or verdict.startswith(("open", "closes for")):
            rank = 0 if verdict.startswith("open") else 1 if verdict.startswith("closes for") else 2
            self.margins.append((rank, margin if isinstance(margin, float) else math.inf, self.results[-1]))

    def worst(self):
        """Row of the open check, or else of a range of Δ, or else of the least margin."""
        need(self.margins, f"budget {self.name} has no checked margin")
        row = min(self.margins, key=lambda margin: (margin[0], margin[1]))[2]
        return (self.title, row[0], row[2], row[3])

    def print(self):
        print(f".. io_budget: {self.name}-items\n")
        print(table(self.items, ("Item", "Value", "Source")) + "\n")
        print(f".. io_budget: {self.name}-results\n")
        print(table(self.results, ("Check", "Arithmetic", "Margin", "Result")) + "\n")


DB = "speed 8"
ASSUMED = "*assumed*"


def io(cell):
    return f"{DB}, ``{cell.split(':')[0]}`` ``{cell.split('=')[-1]}``"


# Acquisition link

def lane_training(unit, eye, step, taps):
    """Worst sampling margin left by the training sweep over every phase of the data, in ns.

    The sweep follows the lane receiver: every tap is clean or not, the
    widest run of clean taps wins (the first on a tie), and the lane is
    centred at its start plus half its length, rounded down. A phase at which
    no tap is clean never locks and counts as a margin of minus infinity.
    """
    worst = math.inf
    phases = 1000
    for index in range(phases):
        offset = unit * index / phases
        positions = [(offset + tap * step) % unit for tap in range(taps)]
        clean = [abs(position - unit / 2) < eye / 2 for position in positions]
        run_start = run_length = best_start = best_length = 0
        for tap, good in enumerate(clean):
            if good:
                if run_length == 0:
                    run_start = tap
                run_length += 1
            else:
                run_length = 0
            if run_length > best_length:
                best_start, best_length = run_start, run_length
        if best_length == 0:
            return -math.inf
        target = positions[best_start + (best_length >> 1)]
        worst = min(worst, eye / 2 - abs(target - unit / 2))
    return worst


def link_budget(cells, taps, lpf):
    budget = Budget("link", "Acquisition link")
    lanes = [f"link_data[{lane}]" for lane in range(8)]
    standard = lpf.setting(lanes + ["link_clk"], "IO_TYPE")
    pad = f"PIO:IOTYPE={standard}"
    capture = "IOLOGIC:MODE=IDDRX1F"

    clock_mhz = lpf.frequency("PORT", "link_clk")
    exact_unit = 1000.0 / clock_mhz / 2
    unit = ps(exact_unit)
    setup, hold = cells.setup_hold(capture, "DI")
    capture_width = cells.width(capture)
    pad_width = cells.width(pad)
    pad_delay = cells.path_delay(pad, "PAD", "PADDI")
    step = TAP_STEP
    jitter = 0.5
    duty = 0.2
    drift = 0.2
    skew_bits = 2

    budget.item("Unit interval, 240 Mb/s", f"{ns(unit)} ns", f"``link_clk`` {clock_mhz:g} MHz, two bits a cycle")
    budget.item("Cable skew, every lane against the clock", f"{skew_bits} bits, {ns(ps(skew_bits * exact_unit))} ns",
                "requirement")
    budget.item("IDDRX1F setup, hold", f"{ns(setup)}, {ns(hold)} ns", io(capture) + " ``DI``")
    budget.item("IDDRX1F clock pulse width", f"{ns(capture_width)} ns", io(capture))
    budget.item(f"{standard} input buffer, clock and data", f"{span(*pad_delay)} ns", io(pad) + " ``PAD``\u2013``PADDI``")
    budget.item(f"{standard} input pulse width", f"{ns(pad_width)} ns", io(pad))
    budget.item("DELAYF taps", f"{taps}", "device database, ``DEL_VALUE`` width")
    budget.item("DELAYF tap step", f"{ns(step)} ns", ASSUMED + ", in neither database")
    budget.item("Data jitter at the pins, peak to peak", f"{ns(jitter)} ns", ASSUMED + ", board and cable")
    budget.item("Forwarded clock duty error", f"{ns(duty)} ns", ASSUMED + ", board")
    budget.item("Drift of clock against data after training", f"{ns(drift)} ns", ASSUMED + ", temperature")

    sweep = ps((taps - 1) * step)
    eye_text, eye = sum_text(unit, (-1, setup), (-1, hold), (-1, jitter), (-1, duty))
    budget.result("Eye at the IDDRX1F", eye_text, eye, "width")
    budget.result("Sweep against one unit interval", f"{taps - 1} × {ns(step)} {MINUS} {ns(unit)}",
                  ps(sweep - unit), "closes" if sweep >= unit else "short of one bit")
    trained = ps(lane_training(unit, eye, step, taps))
    margin_text, margin = sum_text(trained, (-1, drift))
    budget.result("Least margin after training, either side", f"{ns(trained)} {MINUS} {ns(drift)} drift", margin)

    # Smallest eye and smallest step that still leave the drift
    low, high = 0.0, unit
    for _ in range(14):
        middle = (low + high) / 2
        low, high = (low, middle) if lane_training(unit, middle, step, taps) - drift > 0 else (middle, high)
    smallest_eye = ps(high)
    text, margin = sum_text(eye, (-1, smallest_eye))
    budget.result("Eye against the least that training centres", text, margin)
    smallest = next((trial for trial in range(5, 61)
                     if lane_training(unit, eye, trial / 1000.0, taps) - drift > 0), None)
    need(smallest is not None, "no tap step from 5 to 60 ps closes the link budget")
    budget.result("Tap step against the least that closes", f"{step * 1000:g} {MINUS} {smallest} ps",
                  f"{step * 1000 - smallest:g} ps", "closes" if smallest < step * 1000 else "does not close")
    budget.result("Whole bits of skew", f"{skew_bits} of 150 frame positions searched", f"{150 - skew_bits} bits", "closes")
    width_text, width_margin = sum_text(unit, (-1, duty), (-1, capture_width))
    budget.result("Clock pulse width at the IDDRX1F", width_text, width_margin)
    return budget, ps(skew_bits * exact_unit)


# Sample clock and ping sync

def return_budget(cells, lpf, tx_mhz, sample_ticks, skew):
    budget = Budget("return", "Sample clock and ping sync")
    standard = lpf.setting(["sample_clk", "ping_sync"], "IO_TYPE")
    pad = f"PIO:IOTYPE={standard}"
    launch = "IOLOGIC:MODE=OREG"
    launch_delay = cells.path_delay(launch, "CLK", "IOLDO")
    pad_delay = cells.path_delay(pad, "PADDO", "PAD")
    tick = ps(1000.0 / tx_mhz)
    half = ps(sample_ticks / 2 * 1000.0 / tx_mhz)
    tree = 0.3
    board_setup = board_hold = 5.0
    pll_jitter = 0.3
    board_jitter = 1.0
    carrier_khz = 400.0
    bits = 16

    budget.item("Transmit tick", f"{ns(tick)} ns", f"``tx_clk`` {tx_mhz:g} MHz")
    budget.item("Sample clock half period", f"{ns(half)} ns", f"{sample_ticks // 2} ticks")
    budget.item("Output register clock-to-out", f"{span(*launch_delay)} ns", io(launch))
    budget.item(f"{standard} output buffer", f"{span(*pad_delay)} ns", io(pad) + " ``PADDO``\u2013``PAD``")
    budget.item("Clock tree, bank 7 against bank 6", f"±{ns(tree)} ns", ASSUMED + ", primary net")
    budget.item("Cable, pair against pair", f"{ns(skew)} ns", ASSUMED + ", the two bits of the lanes")
    budget.item("Board setup, hold of ping sync", f"{ns(board_setup)}, {ns(board_hold)} ns", ASSUMED + ", partner")
    budget.item("Sample clock jitter from PLL C, peak to peak", f"{ns(pll_jitter)} ns", ASSUMED + ", in no database")
    budget.item("Jitter the board's PLL accepts", f"{ns(board_jitter)} ns", ASSUMED + ", partner")
    ideal = 10 ** (-(6.02 * bits + 1.76) / 20) / (2 * math.pi * carrier_khz * 1e3) * 1e12
    budget.item(f"Jitter that {bits}-bit sampling at {carrier_khz:g} kHz allows, rms", f"{ideal:.1f} ps",
                "derived, the board's PLL cleans the clock")

    spread = ps(2 * tree + (launch_delay[1] - launch_delay[0]) + (pad_delay[1] - pad_delay[0]) + skew)
    skew_text, _ = sum_text(2 * tree, (1, launch_delay[1] - launch_delay[0]), (1, pad_delay[1] - pad_delay[0]), (1, skew))
    budget.result("Ping sync against sample clock, skew", skew_text, f"{ns(spread)} ns", "spread")
    setup_text, setup = sum_text(half, (-1, spread), (-1, board_setup))
    budget.result("Ping sync setup at the board", setup_text, setup)
    hold_text, hold = sum_text(half, (-1, spread), (-1, board_hold))
    budget.result("Ping sync hold at the board", hold_text, hold)
    jitter_text, jitter = sum_text(board_jitter, (-1, pll_jitter))
    budget.result("Sample clock jitter", jitter_text, jitter)
    return budget


# Projector drives

def projector_budget(cells, lpf, tx_mhz, projectors):
    budget = Budget("projector", "Projector drives")
    ports = [f"proj_{side}[{index}]" for index in range(projectors) for side in "ab"]
    standard = lpf.setting(ports, "IO_TYPE")
    slew = lpf.setting(ports, "SLEWRATE")
    pad = f"PIO:IOTYPE={standard}"
    launch = "IOLOGIC:MODE=OREG"
    launch_delay = cells.path_delay(launch, "CLK", "IOLDO")
    pad_delay = cells.path_delay(pad, "PADDO", "PAD")
    tick = ps(1000.0 / tx_mhz)
    tree = 0.3
    slow = 1.0
    trace = 1.0

    budget.item("Transmit tick", f"{ns(tick)} ns", f"``tx_clk`` {tx_mhz:g} MHz")
    budget.item("Output register clock-to-out", f"{span(*launch_delay)} ns", io(launch))
    budget.item(f"{standard} output buffer", f"{span(*pad_delay)} ns", io(pad) + " ``PADDO``\u2013``PAD``")
    budget.item(f"Slew rate {slew.lower()}, pin against pin", f"{ns(slow)} ns", ASSUMED + ", in no database")
    budget.item("Clock tree across bank 1", f"±{ns(tree)} ns", ASSUMED + ", primary net")
    budget.item("Board traces to the bridges, mismatch", f"{ns(trace)} ns", ASSUMED + ", board")

    skew_text, skew = sum_text(launch_delay[1] - launch_delay[0], (1, pad_delay[1] - pad_delay[0]), (1, slow),
                               (1, 2 * tree), (1, trace))
    budget.result("Skew between any two outputs", skew_text, f"{ns(skew)} ns", "spread")
    margin_text, margin = sum_text(tick, (-1, skew))
    budget.result("Skew against one tick", margin_text, margin)
    return budget


# SDRAM

def simulation(margin):
    return "closes in simulation" if margin > 0 else "fails in simulation"


def sdram_budget(cells, lpf, reference_mhz, lag_vco, lag_steps, cas, capture):
    budget = Budget("sdram", "SDRAM")
    ports = ["sdram_clk", "sdram_cs_n", "sdram_a[0]", "sdram_dq[0]", "sdram_dq[31]"]
    standard = lpf.setting(ports, "IO_TYPE")
    pad = f"PIO:IOTYPE={standard}"
    period = ps(1000.0 / lpf.frequency("NET", "sdram_domain_clk"))
    lag = ps(lag_vco * lag_steps)
    register = cells.path_delay("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    ddr = cells.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    output = cells.path_delay(pad, "PADDO", "PAD")
    pad_input = cells.path_delay(pad, "PAD", "PADDI")
    setup, hold = cells.setup_hold("IOLOGIC:MODE=IREG", "DI")
    tree = 0.3
    trace = (0.25, 0.5)
    match = 0.1
    device_setup, device_hold = 1.5, 0.8
    access, output_hold = 5.4, 2.5

    budget.item("Clock period", f"{ns(period)} ns", "``sdram_domain_clk``")
    budget.item("Pin clock lag", f"{ns(lag)} ns", f"PLL A, {lag_steps:g} VCO periods of {ns(lag_vco)} ns")
    budget.item("Output register clock-to-out", f"{span(*register)} ns", io("IOLOGIC:MODE=OREG"))
    budget.item("ODDRX1F clock-to-out", f"{span(*ddr)} ns", io("IOLOGIC:MODE=ODDRX1F"))
    budget.item(f"Output buffer, {standard}", f"{span(*output)} ns", io(pad) + " ``PADDO``\u2013``PAD``")
    budget.item(f"Input buffer, {standard}", f"{span(*pad_input)} ns", io(pad) + " ``PAD``\u2013``PADDI``")
    budget.item("Input register setup, hold", f"{ns(setup)}, {ns(hold)} ns", io("IOLOGIC:MODE=IREG") + " ``DI``")
    budget.item("Pin clock tree against SDRAM clock", f"±{ns(tree)} ns", ASSUMED + ", primary nets")
    budget.item("Board trace, each way", f"{span(*trace)} ns", ASSUMED + ", 4 to 7.5 cm")
    budget.item("Clock trace against command traces", f"±{ns(match)} ns", ASSUMED + ", matched lengths")
    budget.item("SDRAM input setup, hold", f"{ns(device_setup)}, {ns(device_hold)} ns", ASSUMED + ", -7 grade")
    budget.item(f"SDRAM access time at CL {cas}", f"{ns(access)} ns", ASSUMED + ", maximum")
    budget.item("SDRAM output hold", f"{ns(output_hold)} ns", ASSUMED + ", minimum")

    clock_fast = ps(ddr[0] + output[0] + trace[0] - tree)
    clock_slow = ps(ddr[1] + output[1] + trace[1] + tree)
    command_slow = ps(register[1] + output[1] + trace[0] + match)
    command_fast = ps(register[0] + output[0] + trace[1] - match)
    budget.result("SDRAM clock edge after the pin clock", f"{ns(ddr[0])} + {ns(output[0])} + {ns(trace[0])} {MINUS} "
                  f"{ns(tree)} to {ns(ddr[1])} + {ns(output[1])} + {ns(trace[1])} + {ns(tree)}",
                  f"{span(clock_fast, clock_slow)} ns", "arrival")
    budget.result("Command at the SDRAM, hold and setup case",
                  f"{ns(register[0])} + {ns(output[0])} + {ns(trace[1] - match)}, "
                  f"{ns(register[1])} + {ns(output[1])} + {ns(trace[0] + match)}",
                  f"{span(command_fast, command_slow)} ns", "arrival")
    text, margin = sum_text(lag, (1, clock_fast), (-1, command_slow), (-1, device_setup))
    budget.result("Command and write data setup", text, margin)
    text, margin = sum_text(period, (1, command_fast), (-1, lag), (-1, clock_slow), (-1, device_hold))
    budget.result("Command and write data hold", text, margin)

    # Word 0 is driven from the CL-th SDRAM edge after the READ and captured READ_CAPTURE edges after it
    edge = capture * period
    text, arrival = sum_text(lag, (1, clock_slow), (1, (cas - 1) * period), (1, access), (1, trace[1]),
                             (1, pad_input[1]), (1, setup))
    budget.result("Read data setup", f"{ns(edge)} {MINUS} ({text})", ps(edge - arrival))
    text, release = sum_text(lag, (1, clock_fast), (1, cas * period), (1, output_hold), (1, trace[0]),
                             (1, pad_input[0]), (-1, hold))
    budget.result("Read data hold", f"{text} {MINUS} {ns(edge)}", ps(release - edge))
    text, margin = sum_text(lag, (1, cas * period), (1, output_hold), (-1, edge))
    budget.result("Read data hold, zero delay", text, margin, simulation(margin))
    text, margin = sum_text(period, (-1, lag), (-1, device_hold))
    budget.result("Command hold, zero delay", text, margin, simulation(margin))

    # Lag that balances the four board margins: two grow with it and two shrink
    growing = min(clock_fast - command_slow - device_setup,
                  clock_fast + cas * period + output_hold + trace[0] + pad_input[0] - hold - edge)
    shrinking = min(period + command_fast - clock_slow - device_hold,
                    edge - (clock_slow + (cas - 1) * period + access + trace[1] + pad_input[1] + setup))
    balance = ps((shrinking - growing) / 2)
    budget.result("Lag that balances the board margins", f"{ns(balance)} ns lag", ps(balance + growing), "at that lag")
    return budget, lag


# RGMII

def receive_delay(rtl, taps):
    """Built-in word of the RGMII receive inputs, checked to sit in a DELAYF between each pad and its IDDRX1F."""
    package = rtl / "host" / "host_pkg.sv"
    path = rtl / "host" / "rgmii_rx.sv"
    text = read_text(path)
    word = parameter(package, "RX_DELAY_TAPS")
    need(0 <= word < taps, f"{package}: RX_DELAY_TAPS {word} outside 0 to {taps - 1}")
    cell = r'DELAYF #\(\.DEL_MODE\("USER_DEFINED"\), \.DEL_VALUE\(RX_DELAY_TAPS\)\) \w+ \(\s*'
    for pin, index in (("rxd", r"\[i\]"), ("rx_ctl", "")):
        match = re.search(cell + rf"\.A\({pin}{index}\),[^;]*?\.Z\((\w+){index}\)", text)
        need(match, f"{path}: no USER_DEFINED DELAYF of RX_DELAY_TAPS on {pin}")
        need(re.search(rf"IDDRX1F \w+ \(\.D\({match.group(1)}{index}\)", text),
             f"{path}: the delayed {pin} does not feed an IDDRX1F")
    return word


def rgmii_budgets(cells, lpf, pll_step, delay_word):
    receive = Budget("rgmii-rx", "RGMII receive")
    inputs = ["rgmii_rxc", "rgmii_rx_ctl"] + [f"rgmii_rxd[{bit}]" for bit in range(4)]
    standard = lpf.setting(inputs, "IO_TYPE")
    pad = f"PIO:IOTYPE={standard}"
    capture = "IOLOGIC:MODE=IDDRX1F"
    setup, hold = cells.setup_hold(capture, "DI")
    capture_width = cells.width(capture)
    pad_input = cells.path_delay(pad, "PAD", "PADDI")
    half = ps(1000.0 / lpf.frequency("PORT", "rgmii_rxc") / 2)
    window = 1.2
    board = 0.1
    duty = 0.1
    step = TAP_STEP
    step_low, step_high = 0.020, 0.030

    receive.item("Data valid around RXC at the PHY pins", f"{ns(window)} ns each side", ASSUMED + ", PHY with delay")
    receive.item("Board skew of RXD against RXC", f"±{ns(board)} ns", ASSUMED + ", board")
    receive.item("IDDRX1F setup, hold", f"{ns(setup)}, {ns(hold)} ns", io(capture) + " ``DI``")
    receive.item("IDDRX1F clock pulse width", f"{ns(capture_width)} ns", io(capture))
    receive.item(f"{standard} input buffer, clock and data", f"{span(*pad_input)} ns",
                 io(pad) + " ``PAD``\u2013``PADDI``")
    receive.item("RXC half period, duty error", f"{ns(half)}, {ns(duty * 2 * half)} ns",
                 ASSUMED + ", 45 to 55 %")
    receive.item("DELAYF built-in word on RXD and RX_CTL", f"{delay_word} taps",
                 "``RX_DELAY_TAPS``, ``host_pkg``, nextpnr's SCLK_CENTERED word")
    receive.item("DELAYF tap step", f"{ns(step)} ns", ASSUMED + ", in neither database")
    receive.item("DELAYF tap step, least to greatest", f"{ns(step_low)}–{ns(step_high)} ns", ASSUMED + ", ±20 %")
    receive.item("Clock network less data path, Δ", "not known", "in no database, zero in nextpnr's model")

    delay = ps(delay_word * step)
    receive.result("Input delay", f"{delay_word} × {ns(step)}", delay, "delay")
    setup_text, setup_margin = sum_text(window, (-1, board), (-1, setup), (-1, delay))
    receive.result("Setup at the IDDRX1F", setup_text + " + Δ", ns(setup_margin) + " ns + Δ",
                   "lower bound of Δ")
    hold_text, hold_margin = sum_text(window, (-1, board), (-1, hold), (1, delay))
    receive.result("Hold at the IDDRX1F", hold_text + f" {MINUS} Δ", ns(hold_margin) + f" ns {MINUS} Δ",
                   "upper bound of Δ")
    need(hold_margin > -setup_margin, "RGMII receive: setup and hold close for no Δ")
    receive.result("Setup and hold together", f"{ns(-setup_margin)} < Δ < {ns(hold_margin)}",
                   f"{ns(ps(hold_margin + setup_margin))} ns of Δ",
                   f"closes for {ns(-setup_margin)} < Δ < {ns(hold_margin)} ns")
    low = ps(delay_word * step_high - (setup_margin + delay))
    high = ps(delay_word * step_low + (hold_margin - delay))
    receive.result(f"The same, any step from {step_low * 1000:g} to {step_high * 1000:g} ps",
                   f"{delay_word} × {ns(step_high)} {MINUS} {ns(ps(setup_margin + delay))} < Δ < "
                   f"{delay_word} × {ns(step_low)} + {ns(ps(hold_margin - delay))}",
                   f"{ns(ps(high - low))} ns of Δ", f"closes for {ns(low)} < Δ < {ns(high)} ns")
    text, width = sum_text(half, (-1, ps(duty * 2 * half)), (-1, capture_width))
    receive.result("RXC pulse width at the IDDRX1F", text, width)

    transmit = Budget("rgmii-tx", "RGMII transmit")
    outputs = ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{bit}]" for bit in range(4)]
    standard = lpf.setting(outputs, "IO_TYPE")
    pad = f"PIO:IOTYPE={standard}"
    ddr = cells.path_delay("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    output = cells.path_delay(pad, "PADDO", "PAD")
    tree = 0.3
    phase = 0.1
    board = 0.1
    phy = 1.0

    transmit.item("TXC lag, one VCO period of PLL B", f"{ns(pll_step)} ns", "PLL B, ``CLKOS`` against ``CLKOP``")
    transmit.item("ODDRX1F clock-to-out", f"{span(*ddr)} ns", io("IOLOGIC:MODE=ODDRX1F"))
    transmit.item(f"Output buffer, {standard}", f"{span(*output)} ns", io(pad) + " ``PADDO``\u2013``PAD``")
    transmit.item("Clock tree, TXC net against data net", f"±{ns(tree)} ns", ASSUMED + ", primary nets")
    transmit.item("PLL phase error of the lagging output", f"±{ns(phase)} ns", ASSUMED)
    transmit.item("Board skew", f"±{ns(board)} ns", ASSUMED + ", board")
    transmit.item("PHY setup, hold without its delay", f"{ns(phy)}, {ns(phy)} ns", ASSUMED + ", PHY")

    cells_spread = ps((ddr[1] - ddr[0]) + (output[1] - output[0]))
    for name in ("Setup", "Hold"):
        text, margin = sum_text(pll_step, (-1, cells_spread), (-1, tree), (-1, phase), (-1, board), (-1, phy))
        transmit.result(f"{name} at the PHY", text, margin)
    return receive, transmit


# PHY management and reset

def phy_budget(core_mhz, cycles, tolerance_ppm):
    budget = Budget("phy", "PHY reset")
    period = 1000.0 / (core_mhz * (1 + tolerance_ppm * 1e-6))
    low = (cycles + 4) * period / 1e6
    required = 10.0
    lock = 0.010
    budget.item("Hold count after the core reset", f"{cycles:,} + 4 cycles", "``PHY_RESET_CYCLES``, ``host_port``")
    budget.item("Core clock, fast end", f"{core_mhz:g} MHz + {tolerance_ppm:g} ppm", "oscillator tolerance")
    budget.item("PLL A lock and core reset release", f"{lock:.3f} ms at least", ASSUMED + ", in no database")
    budget.item("PHY reset pulse needed", f"{required:g} ms", ASSUMED + ", PHY")
    budget.item("MDC, MDIO", "held low, released", "not timed")
    margin = (low + lock - required) * 1000.0
    budget.result("Reset pulse", f"{low:.5f} + {lock:.3f} {MINUS} {required:g} ms", f"{ns(margin, 2)} µs",
                  "closes" if margin > 0 else "does not close")
    return budget


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=str(DATABASE), help="Trellis database folder")
    parser.add_argument("--constraints", default=str(ROOT / "constraints" / "sonar.lpf"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    arguments = parser.parse_args()
    database = Path(arguments.database)
    rtl = Path(arguments.rtl)

    try:
        # Read the device figures and the design settings
        print(f"io_budget: reading {database / CELLS}", file=sys.stderr, flush=True)
        cells = Cells(database)
        taps = delay_taps(database)
        lpf = Constraints(Path(arguments.constraints))
        clocks = rtl / "top" / "clock_reset.sv"
        oscillator = lpf.frequency("PORT", "osc_25m")
        sdram_vco, sdram_lag = pll_lag(clocks, "pll_a", oscillator, "CLKOS2", "CLKOS")
        eth_vco, eth_lag = pll_lag(clocks, "pll_b", oscillator, "CLKOS", "CLKOP")
        package = rtl / "common" / "sonar_pkg.sv"
        memory = rtl / "sdram" / "sdram_pkg.sv"
        tx_mhz = lpf.frequency("NET", "tx_clk")

        # Work out every budget
        print("io_budget: working out the budgets", file=sys.stderr, flush=True)
        link, cable_skew = link_budget(cells, taps, lpf)
        budgets = [
            link,
            return_budget(cells, lpf, tx_mhz, parameter(package, "TICKS_PER_SAMPLE_CLOCK"), cable_skew),
            projector_budget(cells, lpf, tx_mhz, parameter(package, "PROJECTORS")),
            sdram_budget(cells, lpf, oscillator, sdram_vco, sdram_lag, parameter(memory, "CAS_LATENCY"),
                         parameter(memory, "READ_CAPTURE"))[0],
            *rgmii_budgets(cells, lpf, ps(eth_vco * eth_lag), receive_delay(rtl, taps)),
            phy_budget(lpf.frequency("NET", "core_clk"), parameter(rtl / "host" / "host_port.sv", "PHY_RESET_CYCLES"), 50),
        ]
    except BudgetError as error:
        print(f"io_budget: ERROR {error}", file=sys.stderr)
        return 1

    print(".. io_budget: summary\n")
    print(table([budget.worst() for budget in budgets], ("Interface", "Worst check", "Margin", "Result")) + "\n")
    for budget in budgets:
        budget.print()
    verdicts = [row[3] for budget in budgets for row in budget.results]
    print(f"io_budget: {len(budgets)} budgets, {sum(v == 'closes' for v in verdicts)} checks close, "
          f"{sum(v.startswith('closes for') for v in verdicts)} close over a range of Δ, "
          f"{sum(v.startswith('open') for v in verdicts)} open, {sum(v == 'does not close' for v in verdicts)} do not close",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
