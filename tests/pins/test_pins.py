#!/usr/bin/env python3
"""Pin plan tests."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKER = os.path.join(ROOT, "scripts", "check_pins.py")
GOOD_LPF = os.path.join(ROOT, "constraints", "sonar.lpf")
BAD_LPF = os.path.join(ROOT, "tests", "pins", "bad_pins.lpf")

# Checks that the deliberately bad pin file must fail
BAD_FILE_FAILURES = [
    "every LPF statement understood",
    "every port located",
    "every port located once",
    "every pin exists in CABGA381",
    "no pin used twice",
    "every port in its planned bank",
    "bank 8 left to configuration",
    "bank 7 I/O standards agree on VCCIO",
    "LVDS outputs on A pins of true LVDS pairs",
    "osc_25m on a primary clock pin",
    "osc_25m reaches pll_a directly",
    "tx domain constrained",
]

# One fault planted in a copy of the real pin file, and the check that must fail
MUTATIONS = [
    ("drop a location", r'LOCATE COMP "sdram_a\[3\]" SITE "E19";\n', "", "every port located"),
    ("LVDS input on a B pin", r'"link_data\[5\]" SITE "J4"', '"link_data[5]" SITE "J5"',
     "LVDS inputs on A pins of pairs in 2.5 V banks"),
    ("LVDS output in bank 1", r'"ping_sync" SITE "N3"', '"ping_sync" SITE "A15"',
     "LVDS outputs on A pins of true LVDS pairs"),
    ("LVDS output off plan", r'"ping_sync" SITE "N3"', '"ping_sync" SITE "A15"',
     "every port in its planned bank"),
    ("TCXO off a clock pin", r'"tcxo_12m8" SITE "J20"', '"tcxo_12m8" SITE "T16"',
     "tcxo_12m8 on a primary clock pin"),
    ("TCXO at the wrong corner", r'"tcxo_12m8" SITE "J20"', '"tcxo_12m8" SITE "L20"',
     "tcxo_12m8 reaches pll_c directly"),
    ("pin shared with a complement", r'"ping_sync" SITE "N3"', '"ping_sync" SITE "N5"',
     "no pin used twice"),
    ("core clock frequency", r'FREQUENCY NET "core_clk" 120 MHZ', 'FREQUENCY NET "core_clk" 100 MHZ',
     "core domain constrained"),
    ("drive on LVDS", r'IOBUF PORT "link_data\[0\]" IO_TYPE=LVDS', 'IOBUF PORT "link_data[0]" IO_TYPE=LVDS DRIVE=8',
     "no DRIVE or OPENDRAIN on LVDS ports"),
    ("1.8 V output in a 3.3 V bank", r'IOBUF PORT "proj_b\[3\]" IO_TYPE=LVCMOS33',
     'IOBUF PORT "proj_b[3]" IO_TYPE=LVCMOS18', "bank 1 I/O standards agree on VCCIO"),
    ("unknown standard", r'IOBUF PORT "mdc" IO_TYPE=LVCMOS25', 'IOBUF PORT "mdc" IO_TYPE=LVTTL99',
     "every IO_TYPE known"),
    ("missing clock frequency", r'FREQUENCY PORT "rgmii_rxc" 125 MHZ;\n', "", "rgmii_rxc has a frequency"),
    ("missing buffer", r'IOBUF PORT "sdram_we_n" [^\n]*\n', "", "every port has an IOBUF"),
    ("unknown port", r'LOCATE COMP "mdc"', 'LOCATE COMP "mdc_out"', "no location for an unknown port"),
    ("drive on an input", r'IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25', 'IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 DRIVE=4',
     "no DRIVE on inputs"),
]

passed = 0
failed = 0


def report(ok, name, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS " if ok else "FAIL ") + name + ("  " + detail if detail else ""), flush=True)


def run_checker(lpf, *extra):
    result = subprocess.run([sys.executable, CHECKER, lpf] + list(extra), cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    failing = set(re.findall(r"^FAIL (.+?)(?:  .*)?$", result.stdout, re.M))
    summary = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    return result.returncode, failing, summary


def check_lpf_files(scratch):
    code, failing, summary = run_checker(GOOD_LPF)
    report(code == 0 and summary is not None and summary.group(2) == "0" and not failing,
           "real pin file passes every check",
           summary.group(0) if summary else "no summary line")

    code, failing, summary = run_checker(BAD_LPF)
    report(code != 0 and summary is not None, "bad pin file rejected", "exit %d" % code)
    for name in BAD_FILE_FAILURES:
        report(name in failing, "bad pin file fails: " + name)

    good = open(GOOD_LPF).read()
    for label, pattern, replacement, expected in MUTATIONS:
        mutated, count = re.subn(pattern, lambda match: replacement, good)
        if count != 1:
            report(False, "mutation %s planted" % label, "pattern matched %d times" % count)
            continue
        path = os.path.join(scratch, "mutant.lpf")
        with open(path, "w") as handle:
            handle.write(mutated)
        code, failing, summary = run_checker(path)
        report(code != 0 and expected in failing, "mutation %s caught by: %s" % (label, expected))

    code, failing, summary = run_checker(GOOD_LPF, "--iodb", os.path.join(scratch, "no_such_iodb.json"))
    report(code != 0 and "inputs readable" in failing, "missing package database fails the run")


def routing_of(module, bit):
    for name, net in module["netnames"].items():
        if net["bits"] == [bit] and net["attributes"].get("ROUTING", "").strip(" ;"):
            return name, net["attributes"]["ROUTING"].split(";")[::3]
    return None, []


def check_routed(routed_path, lpf_path):
    try:
        design = json.load(open(routed_path))
    except (OSError, ValueError) as error:
        report(False, "routed design readable", str(error))
        return
    module = next(iter(design["modules"].values()))
    cells = module["cells"]

    # Check that every PLL reference input is routed, and how
    plls = {name: cell for name, cell in cells.items() if cell["type"] == "EHXPLLL"}
    report(len(plls) == 3, "three PLLs placed", ", ".join(sorted(plls)))
    for name, cell in sorted(plls.items()):
        bel = cell["attributes"].get("NEXTPNR_BEL", "")
        net, wires = routing_of(module, cell["connections"]["CLKI"][0])
        # Reference mux inputs 1 and up come straight from pads, input 0 from the fabric
        tile = bel.rsplit("/", 1)[0] + "/"
        entries = [wire for wire in wires if wire.startswith(tile + "JREFCLK")]
        dedicated = bool(entries) and not any(wire.endswith("_0") for wire in entries)
        report(bool(wires), "%s reference routed" % name,
               "%s at %s, %s, %d wires" % (net, bel, "dedicated pin path" if dedicated
                                             else "general routing", len(wires)))
        if name.endswith(("pll_a", "pll_c")):
            report(dedicated, "%s reference on its dedicated pin path" % name)

    # Check that nextpnr found every constrained clock net
    log_path = os.path.join(os.path.dirname(routed_path), "pin_top_pnr.log")
    try:
        ignored = re.findall(r"net '([^']+)' does not exist in design", open(log_path).read())
        report(not ignored, "every FREQUENCY NET found by nextpnr", ", ".join(ignored))
    except OSError as error:
        report(False, "every FREQUENCY NET found by nextpnr", str(error))

    # Check that every transmit pin is launched from its I/O cell register
    by_pin = {}
    for name, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            registered = cell["parameters"].get("OUTREG.OUTREGMODE", "") == "FF"
            by_pin[name.split("$")[0]] = "OREG" if registered else cell["parameters"].get("MODE", "")
    transmit_pins = ["sample_clk", "ping_sync"] + ["proj_%s[%d]" % (side, i)
                                                   for side in "ab" for i in range(16)]
    loose = [pin for pin in transmit_pins if by_pin.get(pin) != "OREG"]
    report(not loose, "transmit outputs registered in their I/O cells",
           "%d of %d in OREG mode%s" % (len(transmit_pins) - len(loose), len(transmit_pins),
                                       ", missing " + ", ".join(loose[:4]) if loose else ""))

    # Check that every port sits on the pin of the pin file
    planned = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', open(lpf_path).read()))
    io_cells = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_IO":
            io_cells[name.split("$")[0]] = cell["attributes"].get("LOC", "")
    wrong = [port for port, pin in planned.items() if io_cells.get(port) != pin]
    report(not wrong, "every port placed on its planned pin", ", ".join(wrong[:6]))


def build_routed(scratch):
    """Synthesize, place and route the pin test top with the real pin file."""
    netlist = os.path.join(scratch, "pin_top.json")
    routed = os.path.join(scratch, "pin_top_routed.json")
    blackboxes = subprocess.run(["yosys-config", "--datdir"], capture_output=True,
                                text=True).stdout.strip() + "/ecp5/cells_bb.v"
    sources = [os.path.join(ROOT, "rtl", "common", name) for name in
               ("sonar_pkg.sv", "sync_bits.sv", "reset_sync.sv", "pulse_sync.sv", "bus_sync.sv",
                "async_fifo.sv")]
    sources += sorted(os.path.join(ROOT, "rtl", "tx", name)
                      for name in os.listdir(os.path.join(ROOT, "rtl", "tx")) if name.endswith(".sv"))
    sources += [os.path.join(ROOT, "rtl", "top", "clock_reset.sv"),
                os.path.join(ROOT, "tests", "pins", "pin_top.sv")]
    steps = [
        ("synthesis of the pin test top",
         ["yosys", "-q", "-l", os.path.join(scratch, "pin_top_synth.log"), "-p",
          "read_slang --empty-blackboxes -v %s %s; synth_ecp5 -top sonar_top -json %s"
          % (blackboxes, " ".join(sources), netlist)]),
        ("place and route with the pin file",
         ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json", netlist,
          "--lpf", GOOD_LPF, "--write", routed, "--textcfg", os.path.join(scratch, "pin_top.config"),
          "-l", os.path.join(scratch, "pin_top_pnr.log"), "-q"]),
        ("bitstream pack",
         ["ecppack", os.path.join(scratch, "pin_top.config"), os.path.join(scratch, "pin_top.bit")]),
    ]
    for name, command in steps:
        try:
            result = subprocess.run(command, cwd=scratch, capture_output=True, text=True, timeout=900)
            ok = result.returncode == 0
            detail = "" if ok else (result.stderr or result.stdout).strip().splitlines()[-1:]
        except (OSError, subprocess.TimeoutExpired) as error:
            ok, detail = False, str(error)
        report(ok, name, str(detail) if detail else "")
        if not ok:
            return None
    return routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build", "pins"))
    parser.add_argument("--routed", help="routed JSON to check instead of building one")
    parser.add_argument("--no-route", action="store_true", help="check the pin files only")
    args = parser.parse_args()
    args.scratch = os.path.abspath(args.scratch)
    os.makedirs(args.scratch, exist_ok=True)

    check_lpf_files(args.scratch)
    if not args.no_route:
        routed = args.routed or build_routed(args.scratch)
        if routed:
            check_routed(routed, GOOD_LPF)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
