#!/usr/bin/env python3
"""Pin plan check against the package database and the top-level ports."""

import argparse
import json
import re
import sys
from collections import defaultdict

TRELLIS_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# Bank of each top-level port group
PLANNED_BANKS = [
    (r"link_clk", {7}),
    (r"link_data\[[0-3]\]", {7}),
    (r"link_data\[[4-7]\]", {6}),
    (r"sample_clk", {7}),
    (r"ping_sync", {6}),
    (r"sdram_.*", {2, 3}),
    (r"tcxo_12m8", {2, 3}),
    (r"rgmii_.*|mdc|mdio|phy_reset_n|osc_25m", {0}),
    (r"proj_[ab]\[\d+\]", {1}),
]

BANK_VCCIO = {0: 2.5, 1: 3.3, 2: 3.3, 3: 3.3, 6: 2.5, 7: 2.5}
STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8,
                  "LVCMOS15": 1.5, "LVCMOS12": 1.2, "LVDS": 2.5}
DIFFERENTIAL = {"LVDS"}
TRUE_LVDS_OUTPUT_BANKS = {2, 3, 6, 7}

CLOCK_INPUTS = ["osc_25m", "tcxo_12m8", "link_clk", "rgmii_rxc"]

# Clock domains and the port or net that carries each
DOMAIN_CLOCKS = [
    ("link", "PORT", "link_clk", 120.0),
    ("core", "NET", "core_clk", 120.0),
    ("sdram", "NET", "sdram_domain_clk", 100.0),
    ("eth_rx", "PORT", "rgmii_rxc", 125.0),
    ("eth_tx", "NET", "eth_tx_clk", 125.0),
    ("tx", "NET", "tx_clk", 51.2),
]

# PLL reference pins and the PLL instance each must reach
PLL_REFERENCES = [("osc_25m", "pll_a"), ("tcxo_12m8", "pll_c")]

# Corner PLL reached directly by a primary clock pin of each bank, read from
# the nextpnr routing graph of the LFE5U-85F (REFCLK inputs of each EHXPLLL)
PCLK_BANK_CORNER = {0: "UL", 7: "UL", 1: "UR", 2: "UR", 6: "LL", 3: "LR"}

passed = 0
failed = 0


def report(ok, name, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    line = ("PASS " if ok else "FAIL ") + name
    if detail:
        line += "  " + detail
    print(line, flush=True)


def shorten(items, limit=8):
    items = list(items)
    text = ", ".join(items[:limit])
    if len(items) > limit:
        text += ", ... (%d in all)" % len(items)
    return text


def read_ports(units_path):
    """Expand the top-level port table of the unit document."""
    text = open(units_path).read()
    section = text.split("Top-level ports", 1)[1].split("Clocks and resets unit", 1)[0]
    ports = {}
    for line in section.splitlines():
        match = re.match(r"``(\w+)``\s+(in|out|inout)\s+(\d+)\s", line)
        if not match:
            continue
        name, direction, width = match.group(1), match.group(2), int(match.group(3))
        if width == 1:
            ports[name] = direction
        else:
            for bit in range(width):
                ports["%s[%d]" % (name, bit)] = direction
    return ports


def read_lpf(path):
    """Parse the LPF into locations, buffer attributes and frequencies."""
    locations = defaultdict(list)
    buffers = defaultdict(list)
    frequencies = []
    unparsed = []
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', statement)
        if match:
            locations[match.group(1)].append(match.group(2))
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', statement)
        if match:
            attributes = dict(item.split("=") for item in match.group(2).split())
            buffers[match.group(1)].append(attributes)
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([\d.]+) MHZ', statement)
        if match:
            frequencies.append((match.group(1), match.group(2), float(match.group(3))))
            continue
        unparsed.append(statement)
    return locations, buffers, frequencies, unparsed


def read_package(iodb_path):
    """Pins of the package with bank, PIO letter, function and pair partner."""
    iodb = json.load(open(iodb_path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, site in iodb["packages"][PACKAGE].items():
        meta = metadata.get((site["row"], site["col"], site["pio"]), {})
        pins[pin] = {"bank": meta.get("bank"), "pio": site["pio"],
                     "function": meta.get("function", ""),
                     "row": site["row"], "col": site["col"]}
        by_site[(site["row"], site["col"], site["pio"])] = pin
    for pin, info in pins.items():
        partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}[info["pio"]]
        info["partner"] = by_site.get((info["row"], info["col"], partner_pio))
    return pins


def read_pll_sites(rtl_path):
    """BEL attribute of each EHXPLLL instance in the clock unit."""
    text = open(rtl_path).read()
    sites = {}
    for match in re.finditer(r'\(\*\s*BEL\s*=\s*"[^"]*EHXPLL_(\w+)"\s*\*\)\s*EHXPLLL\s*#\(.*?\)\s*(\w+)\s*\(',
                             text, re.S):
        sites[match.group(2)] = match.group(1)
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lpf")
    parser.add_argument("--units", default="doc/units.rst")
    parser.add_argument("--iodb", default=TRELLIS_IODB)
    parser.add_argument("--clock-rtl", default="rtl/top/clock_reset.sv")
    args = parser.parse_args()

    try:
        ports = read_ports(args.units)
        locations, buffers, frequencies, unparsed = read_lpf(args.lpf)
        pins = read_package(args.iodb)
        pll_sites = read_pll_sites(args.clock_rtl)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(False, "inputs readable", str(error))
        print("%d passed, %d failed" % (passed, failed))
        return 1
    report(len(ports) > 0, "port list read from %s" % args.units, "%d ports" % len(ports))
    report(not unparsed, "every LPF statement understood", shorten(unparsed, 3))

    # Check presence and uniqueness
    missing = [p for p in ports if p not in locations]
    extra = [p for p in locations if p not in ports]
    twice = [p for p, sites in locations.items() if len(sites) > 1]
    report(not missing, "every port located", shorten(missing))
    report(not extra, "no location for an unknown port", shorten(extra))
    report(not twice, "every port located once", shorten(twice))
    no_buffer = [p for p in ports if p not in buffers]
    buffer_twice = [p for p, entries in buffers.items() if len(entries) > 1]
    report(not no_buffer, "every port has an IOBUF", shorten(no_buffer))
    report(not buffer_twice, "every port has one IOBUF", shorten(buffer_twice))

    site = {p: sites[0] for p, sites in locations.items() if p in ports}
    standard = {p: entries[0].get("IO_TYPE") for p, entries in buffers.items()}
    no_standard = [p for p in ports if p in buffers and not standard.get(p)]
    unknown_standard = [p for p in ports if standard.get(p) and standard[p] not in STANDARD_VCCIO]
    report(not no_standard, "every port has an IO_TYPE", shorten(no_standard))
    report(not unknown_standard, "every IO_TYPE known", shorten(unknown_standard))

    # Check pins against the package
    absent = ["%s=%s" % (p, s) for p, s in site.items() if s not in pins]
    report(not absent, "every pin exists in %s" % PACKAGE, shorten(absent))
    located = {p: s for p, s in site.items() if s in pins}

    # Check each differential port and the partner pin that it takes
    used = defaultdict(list)
    for port, pin in located.items():
        used[pin].append(port)
        if standard.get(port) in DIFFERENTIAL and pins[pin]["partner"]:
            used[pins[pin]["partner"]].append(port + " (complement)")
    shared = ["%s: %s" % (pin, "/".join(names)) for pin, names in used.items() if len(names) > 1]
    report(not shared, "no pin used twice", shorten(shared, 4))

    wrong_bank = []
    for port, pin in located.items():
        for pattern, banks in PLANNED_BANKS:
            if re.fullmatch(pattern, port):
                if pins[pin]["bank"] not in banks:
                    wrong_bank.append("%s in bank %s" % (port, pins[pin]["bank"]))
                break
        else:
            wrong_bank.append("%s has no planned bank" % port)
    report(not wrong_bank, "every port in its planned bank", shorten(wrong_bank))

    configuration = [p for p, pin in located.items() if pins[pin]["bank"] == 8]
    report(not configuration, "bank 8 left to configuration", shorten(configuration))

    # Check the I/O voltage of every bank
    bank_ports = defaultdict(list)
    for port, pin in located.items():
        bank_ports[pins[pin]["bank"]].append(port)
    for bank in sorted(b for b in bank_ports if b is not None):
        voltages = {STANDARD_VCCIO.get(standard.get(p)) for p in bank_ports[bank]}
        voltages.discard(None)
        planned = BANK_VCCIO.get(bank)
        detail = "VCCIO %s V, standards need %s" % (planned, sorted(voltages))
        report(len(voltages) <= 1 and (planned is None or voltages <= {planned}),
               "bank %d I/O standards agree on VCCIO" % bank, detail)

    # Check LVDS placement
    bad_inputs, bad_outputs = [], []
    for port, pin in located.items():
        if standard.get(port) not in DIFFERENTIAL:
            continue
        info = pins[pin]
        on_pair = info["pio"] == "A" and info["partner"] is not None
        if ports[port] == "in":
            if not on_pair or BANK_VCCIO.get(info["bank"]) != 2.5:
                bad_inputs.append("%s=%s" % (port, pin))
        elif not on_pair or info["bank"] not in TRUE_LVDS_OUTPUT_BANKS or BANK_VCCIO.get(info["bank"]) != 2.5:
            bad_outputs.append("%s=%s" % (port, pin))
    report(not bad_inputs, "LVDS inputs on A pins of pairs in 2.5 V banks", shorten(bad_inputs))
    report(not bad_outputs, "LVDS outputs on A pins of true LVDS pairs", shorten(bad_outputs))
    drive_on_lvds = [p for p in located if standard.get(p) in DIFFERENTIAL
                     and ("DRIVE" in buffers[p][0] or "OPENDRAIN" in buffers[p][0])]
    report(not drive_on_lvds, "no DRIVE or OPENDRAIN on LVDS ports", shorten(drive_on_lvds))
    drive_on_input = [p for p in located if ports[p] == "in" and "DRIVE" in buffers.get(p, [{}])[0]]
    report(not drive_on_input, "no DRIVE on inputs", shorten(drive_on_input))

    # Check clock inputs and PLL references
    for port in CLOCK_INPUTS:
        pin = located.get(port)
        function = pins[pin]["function"] if pin else ""
        report(bool(re.match(r"PCLKT\d_\d", function)), "%s on a primary clock pin" % port,
               "%s %s" % (pin, function))
    for port, instance in PLL_REFERENCES:
        pin = located.get(port)
        function = pins[pin]["function"] if pin else ""
        match = re.match(r"PCLKT(\d)_\d", function)
        corner = PCLK_BANK_CORNER.get(int(match.group(1))) if match else None
        match = re.match(r"(U|L)(L|R)C_GPLL\dT_IN", function)
        if match:
            corner = match.group(1) + match.group(2)
        report(corner is not None and pll_sites.get(instance) == corner,
               "%s reaches %s directly" % (port, instance),
               "pin %s %s reaches %s, %s placed at %s" % (pin, function, corner, instance,
                                                          pll_sites.get(instance)))

    # Check one frequency per clock domain
    constrained = {(kind, name): value for kind, name, value in frequencies}
    for domain, kind, name, value in DOMAIN_CLOCKS:
        found = constrained.get((kind, name))
        report(found == value, "%s domain constrained" % domain,
               "FREQUENCY %s %s %s MHz" % (kind, name, found))
    for port in CLOCK_INPUTS:
        report(("PORT", port) in constrained, "%s has a frequency" % port)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
