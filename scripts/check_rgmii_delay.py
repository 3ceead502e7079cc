#!/usr/bin/env python3
"""RGMII receive input delay in a routed netlist"""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PACKAGE = ROOT / "rtl" / "host" / "host_pkg.sv"


def built_in_word(path=PACKAGE):
    """The built-in word RX_DELAY_TAPS of the receive delay cells."""
    match = re.search(r"\bRX_DELAY_TAPS\s*=\s*(\d+)\s*;", Path(path).read_text())
    if not match:
        raise SystemExit(f"check_rgmii_delay: no RX_DELAY_TAPS in {path}")
    return int(match.group(1))


# Expected delay of every RGMII receive input, a fixed DEL_MODE or a delay
# word of USER_DEFINED (DEL_VALUE=n). The flow's word is the built-in word
# of the RTL, and its cells are DELAYF with their controls driven.
EXPECTED = f"DEL_VALUE={built_in_word()}"
CELLS = ("DELAYF", "any")
CONTROLS = ("LOADN", "MOVE", "DIRECTION")

PINS = ["rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]", "rgmii_rx_ctl"]

# nextpnr-ecp5 packs a DELAYG or DELAYF into the I/O logic and keeps only the
# delay word, so a fixed mode is judged by the tap count that its packer
# writes for it
MODE_TAPS = {"ECLK_ALIGNED": 21, "ECLK_CENTERED": 11, "SCLK_ALIGNED": 50, "SCLK_CENTERED": 39,
             "SCLK_ZEROHOLD": 59, "DQS_ALIGNED_X2": 6, "DQS_CMD_CLK": 9, "ECLKBRIDGE_ALIGNED": 39,
             "ECLKBRIDGE_CENTERED": 29}
DELAY_CELLS = ("DELAYG", "DELAYF")
IO_LOGIC = ("IOLOGIC", "SIOLOGIC")


def expected_taps(text):
    """Delay word of an expected value given as DEL_MODE=mode or DEL_VALUE=n."""
    name, _, value = text.partition("=")
    if name == "DEL_MODE" and value in MODE_TAPS:
        return MODE_TAPS[value]
    if name == "DEL_VALUE" and value.isdigit() and int(value) < 128:
        return int(value)
    raise ValueError(f"expected value {text!r} is neither DEL_MODE=<fixed mode> nor DEL_VALUE=<0 to 127>")


def parameter(cell, name):
    """A cell parameter as a string or an integer, from the JSON of Yosys or nextpnr."""
    value = cell.get("parameters", {}).get(name)
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return value.rstrip() if isinstance(value, str) else value


def cell_taps(cell):
    """Delay word of a delay cell or of the delay packed into an I/O logic cell."""
    if cell["type"] in IO_LOGIC:
        return parameter(cell, "DELAY.DEL_VALUE")
    mode = parameter(cell, "DEL_MODE") or "USER_DEFINED"
    if mode == "USER_DEFINED":
        return parameter(cell, "DEL_VALUE") or 0
    return MODE_TAPS.get(mode, f"unknown mode {mode}")


def top_module(netlist):
    """The top of a Yosys netlist, or the single module that nextpnr writes."""
    modules = list(netlist["modules"].values())
    tops = [module for module in modules if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    return tops[0] if len(tops) == 1 else modules[0]


def port_bits(module):
    """Net bit of every top-level port bit, named as in the pin file."""
    bits = {}
    for name, port in module.get("ports", {}).items():
        if len(port["bits"]) == 1:
            bits[name] = port["bits"][0]
        else:
            for index, bit in enumerate(port["bits"]):
                bits[f"{name}[{index}]"] = bit
    return bits


def loads_of(module):
    """Cells and input ports that each net bit drives."""
    loads = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) in ("input", "inout"):
                for bit in bits:
                    loads.setdefault(bit, []).append((name, port))
    return loads


def drivers_of(module):
    """The cell that drives each net bit."""
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    return drivers


def controls_of(module, drivers, cell):
    """Net bits of LOADN, MOVE and DIRECTION when logic drives all three, else None.

    Yosys writes a tied input as a constant string, and the nextpnr packer
    ties the inputs of a DELAYG to its own constant cell.
    """
    bits = []
    for port in CONTROLS:
        connected = cell["connections"].get(port, [])
        if len(connected) != 1 or not isinstance(connected[0], int) or connected[0] not in drivers:
            return None
        driver = drivers[connected[0]]
        if driver.startswith("$PACKER_") or module["cells"][driver]["type"] in ("GND", "VCC"):
            return None
        bits.append(connected[0])
    return tuple(bits)


def trace(module, loads, drivers, pad_bit):
    """Delay cells and DDR capture behind one pad: (delays, capture name, problem).

    Each delay is (word, controls), with controls the net bits of LOADN,
    MOVE and DIRECTION when the cell is a DELAYF driven by logic.
    """
    cells = module["cells"]
    delays = []

    # Start at the buffer output, or at the port in a netlist of Yosys, which has no I/O buffers yet
    buffers = [name for name, port in loads.get(pad_bit, []) if cells[name]["type"] == "TRELLIS_IO"]
    if len(buffers) > 1:
        return delays, None, f"{len(buffers)} I/O buffers on the pad"
    bit = cells[buffers[0]]["connections"].get("O", [None])[0] if buffers else pad_bit

    # Walk through delay cells to the capture
    for _ in range(4):
        sinks = [(name, port) for name, port in loads.get(bit, [])]
        if len(sinks) != 1:
            return delays, None, f"{len(sinks)} loads after {len(delays)} delay cells, one expected"
        name, port = sinks[0]
        cell = cells[name]
        if cell["type"] in DELAY_CELLS and port == "A":
            controls = controls_of(module, drivers, cell) if cell["type"] == "DELAYF" else None
            delays.append((cell_taps(cell), controls))
            bit = cell["connections"]["Z"][0]
            continue
        if cell["type"] == "IDDRX1F" and port == "D":
            return delays, name, None
        if cell["type"] in IO_LOGIC and port == "PADDI":
            if not str(parameter(cell, "MODE")).startswith("IDDRX1"):
                return delays, None, f"{name} is in mode {parameter(cell, 'MODE')}, not IDDRX1"

            # A packed delay drives INDD, and the capture reads it on DI
            inner = cell["connections"].get("INDD", [])
            if inner and inner == cell["connections"].get("DI", []):
                delays.append((cell_taps(cell), controls_of(module, drivers, cell)))
            return delays, name, None
        return delays, None, f"{name} ({cell['type']}.{port}) is neither a delay nor a DDR capture"
    return delays, None, "more than three delay cells in a row"


def check(path, expected, cell="DELAYF"):
    """PASS and FAIL lines for the RGMII receive inputs of one netlist."""
    try:
        taps = expected_taps(expected)
    except ValueError as error:
        return [f"FAIL {error}"]
    if cell not in CELLS:
        return [f"FAIL cell {cell!r} is neither of {', '.join(CELLS)}"]
    try:
        netlist = json.load(open(path))
        module = top_module(netlist)
        bits = port_bits(module)
        loads = loads_of(module)
        drivers = drivers_of(module)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        return [f"FAIL cannot read the netlist {path}: {error!r}"]

    lines = []
    control_sets = set()
    for pin in PINS:
        if pin not in bits:
            lines.append(f"FAIL {pin} is not a port of the netlist")
            continue
        delays, capture, problem = trace(module, loads, drivers, bits[pin])
        if problem:
            lines.append(f"FAIL {pin}: {problem}")
        elif len(delays) != 1:
            lines.append(f"FAIL {pin}: {len(delays)} delay cells before {capture}, one expected")
        elif delays[0][0] != taps:
            lines.append(f"FAIL {pin}: delay word {delays[0][0]} before {capture}, {taps} expected ({expected})")
        elif cell == "DELAYF" and delays[0][1] is None:
            lines.append(f"FAIL {pin}: the delay before {capture} is not a DELAYF with LOADN, MOVE and "
                         f"DIRECTION driven by logic")
        else:
            kind = "DELAYF" if delays[0][1] else "delay"
            control_sets.add(delays[0][1])
            lines.append(f"PASS {pin}: {kind} word {delays[0][0]} ({expected}) before {capture}")

    # The five cells step together only on one set of control nets
    if cell == "DELAYF" and len(control_sets) > 1:
        lines.append(f"FAIL the receive delay cells are driven by {len(control_sets)} sets of control nets, one expected")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed.json that nextpnr wrote, or a netlist of Yosys")
    parser.add_argument("--expected", default=EXPECTED,
                        help=f"DEL_MODE=<mode> or DEL_VALUE=<n> (default {EXPECTED}, the RTL's built-in word)")
    parser.add_argument("--cell", default="DELAYF", choices=CELLS,
                        help="DELAYF needs a DELAYF with its controls driven on every input (the default), "
                             "any takes a DELAYG or a packed fixed delay too")
    arguments = parser.parse_args()
    print(f"RGMII receive delay of {arguments.netlist}", flush=True)
    lines = check(Path(arguments.netlist), arguments.expected, arguments.cell)
    for line in lines:
        print(line, flush=True)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
