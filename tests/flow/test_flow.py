#!/usr/bin/env python3
"""Checks of the place-and-route report, seed table, pack gate, test runner and flow options"""

import argparse
import hashlib
import json
import os
import re
import runpy
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
sys.path.insert(0, str(SCRIPTS))
from build_folders import chains  # noqa: E402
from check_rgmii_delay import EXPECTED, built_in_word, expected_taps  # noqa: E402
from report_pnr import DOMAINS, read_log  # noqa: E402

DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

# Options that let a failing or unconstrained run pass. Each is spelled in
# two parts, so that the scan of the flow's own files does not find this one.
ALLOW = ["--timing-" + "allow-fail", "--lpf-" + "allow-unconstrained"]
FORBIDDEN = ALLOW + ["--ignore-rel-clk", "--ignore-loops", "--force", " -f "]
NETS = {"link_clk": "$glbnet$link_clk$TRELLIS_IO_IN", "eth_rx_clk": "$glbnet$rgmii_rxc$TRELLIS_IO_IN"}
PORTS = {"link_clk": "link_clk", "eth_rx_clk": "rgmii_rxc"}

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, **options)


def joined(text):
    """Command lines with their continuations joined."""
    return re.sub(r"\\\n\s*", " ", text)


# Synthetic runs

def write_run(folder, fmax=None, hold=0, routed=True, finished=True, unconstrained=(), constraint=None,
              extra_clock=None, related=False, version=True, status=0, log_fmax=None, rgmii_delay=expected_taps(EXPECTED)):
    """A run folder as make pnr leaves it, with the figures given."""
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    netlist = folder.parent / "sonar_top.json"
    if not netlist.exists():
        netlist.write_text('{"modules": {}}\n')
    fmax = dict(fmax or {clock: target * 1.2 for clock, target in DOMAINS.items()})
    constraint = constraint or {}
    lines = []
    for clock, target in DOMAINS.items():
        if clock not in unconstrained:
            lines.append(f"Info: constraining clock net '{PORTS.get(clock, clock)}' to "
                         f"{constraint.get(clock, target):.2f} MHz")
    lines += ["", "Info: Placing..", "Info: Max frequency for clock 'core_clk': 10.00 MHz (FAIL at 120.00 MHz)"]
    if routed:
        lines += ["Info: Routing globals...", "Info:     routing clock net core_clk using global 7",
                  "Info: Routing complete.", "Info: Router1 time 1.00s", "Info: Checksum: 0x00000001", ""]
        for clock in fmax:
            lines += [f"Info: Critical path report for clock '{NETS.get(clock, clock)}' (posedge -> posedge):",
                      "Info:       type curr  total name",
                      f"Info:   clk-to-q  0.40  0.40 Source {clock}_start_TRELLIS_FF_Q.Q",
                      f"Info:    routing  3.00  3.40 Net {clock}_start (1,1) -> (9,9)",
                      f"Info:                          Sink {clock}_end_TRELLIS_FF_Q.DI",
                      f"Info:      setup  0.00  3.40 Source {clock}_end_TRELLIS_FF_Q.DI",
                      "Info: 0.40 ns logic, 3.00 ns routing", ""]
        if hold:
            lines += [f"Info: {hold} Hold/min time violations (showing 10 worst paths):", ""]
            for _ in range(min(hold, 10)):
                lines += ["ERROR: Hold/min time violation for clock 'posedge core_clk':",
                          "Info:       type curr  total name",
                          "Info:       hold -0.23 -0.10 Source b_TRELLIS_FF_Q.DI",
                          "Info: 0.10 ns logic, -0.20 ns routing", ""]
        for clock, achieved in (log_fmax or fmax).items():
            target = constraint.get(clock, DOMAINS.get(clock, 100.0))
            verdict = "PASS" if achieved >= target else "FAIL"
            prefix = "Info" if verdict == "PASS" else "ERROR"
            lines.append(f"{prefix}: Max frequency for clock '{NETS.get(clock, clock)}': {achieved:.2f} MHz "
                         f"({verdict} at {target:.2f} MHz)")
        if related:
            lines.append("Info: Clock to clock delay posedge core_clk -> posedge sdram_domain_clk: 1.20 ns")
        lines += ["", "Info: Slack histogram:", ""]
    if finished:
        lines.append("Info: Program finished normally.")
    (folder / "nextpnr.log").write_text("\n".join(lines) + "\n")

    report_fmax = {NETS.get(clock, clock): {"achieved": achieved,
                                           "constraint": constraint.get(clock, DOMAINS.get(clock, 100.0))}
                   for clock, achieved in fmax.items()}
    if extra_clock:
        report_fmax[extra_clock] = {"achieved": 200.0, "constraint": 100.0}
    utilization = {name: {"used": 1, "available": 2} for name in
                   ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"]}
    (folder / "report.json").write_text(json.dumps({"utilization": utilization, "fmax": report_fmax}))
    if version:
        (folder / "version.txt").write_text('"nextpnr-ecp5" -- Next Generation Place and Route '
                                            '(Version nextpnr-0.11.1)\n')
    if status is not None:
        (folder / "nextpnr.status").write_text(f"{status}\n")

    # Routed netlist of one placed flip-flop, and the configuration written last
    if routed:
        flop = {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X5/Y5/SLICEA"},
                "port_directions": {"CLK": "input", "Q": "output", "DI": "input"},
                "connections": {"CLK": [3], "Q": [4], "DI": [4]}}
        netnames = {"core_clk": {"bits": [3], "attributes": {"ROUTING": "X2/Y2/G;;1"}},
                    "q": {"bits": [4], "attributes": {"ROUTING": "X5/Y5/Q;;1"}}}
        ports, cells = rgmii_inputs([rgmii_delay] * len(RGMII_PINS), controls=True)
        module = {"ports": ports, "cells": dict(cells, flop=flop), "netnames": netnames}
        (folder / "routed.json").write_text(json.dumps({"modules": {"sonar_top": module}}))
        (folder / "sonar_top.config").write_text(".device LFE5U-85F\n")
    return folder


def report(folder):
    result = run([sys.executable, str(SCRIPTS / "report_pnr.py"), str(folder)])
    return result.returncode, result.stdout


def test_report(work):
    print("test_flow: place-and-route report on synthetic runs", flush=True)
    code, text = report(write_run(work / "clean"))
    check(code == 0 and "PASS hold: checked, no violation" in text, "clean run passes with hold checked")

    code, text = report(write_run(work / "hold", hold=2))
    check(code != 0 and "FAIL hold: 2 violations" in text, "hold violation fails the run")

    code, text = report(write_run(work / "untimed", routed=False))
    check(code != 0 and "no post-route timing section" in text and "FAIL hold: not established" in text,
          "log without a timing section fails")

    fmax = {clock: target * 1.2 for clock, target in DOMAINS.items() if clock != "core_clk"}
    code, text = report(write_run(work / "missing", fmax=fmax))
    check(code != 0 and "FAIL core_clk has no timing result" in text, "missing clock fails")

    code, text = report(write_run(work / "unconstrained", unconstrained=["tx_clk"]))
    check(code != 0 and "FAIL tx_clk is unconstrained" in text, "unconstrained clock fails")

    code, text = report(write_run(work / "wrong", constraint={"sdram_domain_clk": 80.0}))
    check(code != 0 and "the clock plan gives 100.00 MHz" in text, "clock constrained off its plan fails")

    code, text = report(write_run(work / "unexpected", extra_clock="spare_clk"))
    check(code != 0 and "FAIL unexpected clock spare_clk" in text, "unexpected clock fails")

    code, text = report(write_run(work / "related", related=True))
    check(code != 0 and "FAIL nextpnr relates clocks" in text, "clocks related through logic fail")

    code, text = report(write_run(work / "noversion", version=False))
    check(code != 0 and "version not recorded" in text and "hold: not established" in text,
          "run without a recorded version fails")

    code, text = report(write_run(work / "status", status=1))
    check(code != 0 and "FAIL nextpnr exit status 1" in text, "non-zero exit status fails")

    code, text = report(write_run(work / "limit", status=124, finished=False))
    check(code != 0 and "FAIL nextpnr exit status 124 (stopped at the time limit of make pnr)" in text,
          "run stopped at the time limit fails and says so")

    code, text = report(write_run(work / "crash", finished=False))
    check(code != 0 and "did not finish normally" in text, "unfinished log fails")

    fmax = {clock: target * 1.2 for clock, target in DOMAINS.items()}
    log_fmax = dict(fmax, tx_clk=fmax["tx_clk"] + 5)
    code, text = report(write_run(work / "mismatch", fmax=fmax, log_fmax=log_fmax))
    check(code != 0 and "FAIL tx_clk log gives" in text, "log and report.json of different runs fail")

    fmax = dict({clock: target * 1.2 for clock, target in DOMAINS.items()}, core_clk=75.8)
    code, text = report(write_run(work / "slow", fmax=fmax))
    check(code != 0 and "FAIL core_clk 75.8 MHz against 120.0 MHz" in text, "slow clock fails")

    code, text = report(write_run(work / "undelayed", rgmii_delay=None))
    check(code != 0 and "FAIL RGMII receive delay: rgmii_rx_ctl: 0 delay cells" in text,
          "run without the RGMII receive delay fails")


def test_seeds(work):
    print("test_flow: seed table", flush=True)
    slow = dict({clock: target * 1.2 for clock, target in DOMAINS.items()}, core_clk=75.8)
    write_run(work / "a" / "seed2")
    write_run(work / "a" / "seed3", fmax=slow)
    write_run(work / "a" / "seed4", hold=3)
    folders = [str(work / "a" / f"seed{seed}") for seed in (2, 1, 3, 4)]
    result = run([sys.executable, str(SCRIPTS / "seed_table.py"), "--committed", "2"] + folders)
    rows = [line.split()[0] for line in result.stdout.splitlines() if re.match(r"^[1-4] {3}", line)]
    check(result.returncode != 0 and rows == ["2", "1", "3", "4"] and "FAIL seed 1 has no complete result"
          in result.stdout and "75.8*" in result.stdout, "unreported seed fails and keeps its row")
    check("FAIL 0 of 3 other seeds" in result.stdout and "PASS committed seed 2" in result.stdout,
          "seed with a hold violation does not count as meeting timing")

    write_run(work / "b" / "seed2")
    write_run(work / "b" / "seed1", fmax=slow)
    write_run(work / "b" / "seed3")
    write_run(work / "b" / "seed4", fmax=slow)
    folders = [str(work / "b" / f"seed{seed}") for seed in (2, 1, 3, 4)]
    result = run([sys.executable, str(SCRIPTS / "seed_table.py"), "--committed", "2"] + folders)
    check(result.returncode == 0 and "PASS 1 of 3 other seeds meet every clock and hold (3)" in result.stdout,
          "committed seed and one other meeting timing pass")

    result = run([sys.executable, str(SCRIPTS / "seed_table.py"), "--committed", "1"] + folders)
    check(result.returncode != 0 and "FAIL committed seed 1" in result.stdout, "failing committed seed fails")

    write_run(work / "c" / "seed2")
    write_run(work / "c" / "seed3")
    write_run(work / "c" / "seed4", rgmii_delay=None)
    routed = work / "c" / "seed3" / "routed.json"
    netlist = json.loads(routed.read_text())
    for module in netlist["modules"].values():
        module["netnames"]["q"]["attributes"]["ROUTING"] = ""
    routed.write_text(json.dumps(netlist))
    folders = [str(work / "c" / f"seed{seed}") for seed in (2, 3, 4)]
    result = run([sys.executable, str(SCRIPTS / "seed_table.py"), "--committed", "2"] + folders)
    check("PASS committed seed 2" in result.stdout and "FAIL 0 of 2 other seeds" in result.stdout
          and "fails: routing" in result.stdout and "fails: RGMII receive delay" in result.stdout,
          "seed with an unrouted net or without the receive delay does not count as meeting timing")


# Pack gate

def gate(folder, *options):
    result = run([sys.executable, str(SCRIPTS / "report_pnr.py"), "--judged", str(folder)] + list(options))
    return result.returncode, result.stdout


def seal(folder):
    """Digests of the sealed files of a run, as the report writes them."""
    return {name: hashlib.sha256((folder / name).read_bytes()).hexdigest() for name in
            ("sonar_top.config", "nextpnr.log", "report.json", "routed.json")}


def test_pack_gate(work):
    print("test_flow: pack gate on judged runs", flush=True)
    folder = write_run(work / "clean")
    code, text = report(folder)
    summary = json.loads((folder / "summary.json").read_text())
    check(code == 0 and summary["verdict"] == "pass" and summary["routed_check"] == "pass"
          and summary["failures"] == [] and summary["digests"] == seal(folder),
          "passing run sealed with its verdict, routing check and the digests of its files")
    code, text = gate(folder)
    check(code == 0 and "9 passed, 0 failed" in text, "pack gate passes a sealed passing run")
    code, text = gate(folder, "--bitstream", str(folder / "sonar_top.bit"))
    check(code != 0 and "FAIL bitstream" in text, "pack gate fails when no bitstream was written")
    (folder / "sonar_top.bit").write_bytes(b"\xff" * 64)
    code, text = gate(folder, "--bitstream", str(folder / "sonar_top.bit"))
    check(code == 0 and "PASS bitstream" in text, "pack gate passes the bitstream of the sealed configuration")

    folder = write_run(work / "unjudged")
    code, text = gate(folder)
    check(code != 0 and "FAIL no readable summary of a judged run" in text, "run never judged fails")

    slow = dict({clock: target * 1.2 for clock, target in DOMAINS.items()}, core_clk=75.8)
    folder = write_run(work / "slow", fmax=slow)
    report(folder)
    code, text = gate(folder)
    check(code != 0 and "FAIL judged run failed: core_clk 75.8 MHz against 120.0 MHz" in text,
          "failing seed fails")

    folder = write_run(work / "changed")
    report(folder)
    (folder / "sonar_top.config").write_text(".device LFE5U-85F\n.comment another run\n")
    code, text = gate(folder)
    check(code != 0 and "FAIL sonar_top.config changed after the run was judged" in text,
          "configuration not from the judged run fails")

    folder = write_run(work / "stale")
    report(folder)
    (folder / "nextpnr.log").write_text((folder / "nextpnr.log").read_text() + "Info: a later run\n")
    code, text = gate(folder)
    check(code != 0 and "FAIL nextpnr.log changed after the run was judged" in text, "stale summary fails")

    folder = write_run(work / "resynthesized" / "seed3")
    report(folder)
    (folder.parent / "sonar_top.json").write_text('{"modules": {"sonar_top": {}}}\n')
    code, text = gate(folder)
    check(code != 0 and "FAIL synthesized netlist changed since the run" in text,
          "run of an earlier netlist fails")
    code, text = report(folder)
    check(code != 0 and "written before the run started" in text and "FAIL synthesized netlist" in text,
          "and judging it again after the new synthesis fails too")

    folder = write_run(work / "old")
    report(folder)
    summary = json.loads((folder / "summary.json").read_text())
    for key in ("failures", "digests", "routed_check"):
        del summary[key]
    (folder / "summary.json").write_text(json.dumps(summary))
    code, text = gate(folder)
    check(code != 0 and "FAIL judged run failed: the summary has no sealed verdict" in text
          and "FAIL summary has no digest of sonar_top.config" in text, "summary of an older report fails")

    folder = write_run(work / "forged", hold=2)
    report(folder)
    summary = json.loads((folder / "summary.json").read_text())
    summary.update(verdict="pass", failures=[], routed_check="pass", digests=seal(folder))
    (folder / "summary.json").write_text(json.dumps(summary))
    code, text = gate(folder)
    check(code != 0 and "FAIL log and reports fail when judged again: hold: 2 violations" in text,
          "summary edited to pass fails on the run's own log")

    folder = write_run(work / "early")
    started = (folder / "version.txt").stat().st_mtime
    os.utime(folder / "sonar_top.config", (started - 600, started - 600))
    code, text = report(folder)
    check(code != 0 and "FAIL sonar_top.config written by this run" in text,
          "configuration older than the start of the run fails the report")
    code, text = gate(folder)
    check(code != 0, "and the pack gate")

    # make pack packs the configuration of make pnr after the gate, and routes nothing
    dry = work / "dry"
    (dry / "flow").mkdir(parents=True, exist_ok=True)
    commands = joined(run(["make", "-n", "--no-print-directory", "pack", f"BUILD={dry}"]).stdout).splitlines()
    pnr = joined(run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}"]).stdout)
    config = f"{dry}/flow/seed3/sonar_top.config"
    copy = f"{dry}/flow/seed3/identity.config"
    order = [index for index, line in enumerate(commands) if "report_pnr.py --judged" in line or "ecppack" in line]
    packs = [line for line in commands if line.startswith("ecppack")]
    check(not any(tool in line for line in commands for tool in ("nextpnr", "yosys"))
          and f"--textcfg {config}" in pnr and any(line.startswith("ecpbram") and f"--input {config}" in line
                                                   for line in commands)
          and len(packs) == 1 and f"--input {copy}" in packs[0]
          and not any(re.search(rf"(--output|--out|-o|>)\s*{re.escape(config)}(\s|$)", line) for line in commands)
          and [("ecppack" in commands[index]) for index in order] == [False, True, False],
          "make pack patches a copy of the configuration of make pnr and packs it between two gates, "
          "without place and route and without writing the sealed file")
    folder = write_run(dry / "flow" / "seed5", hold=2)
    report(folder)
    result = run(["make", "--no-print-directory", "pack", f"BUILD={dry}", "SEED=5"])
    check(result.returncode != 0 and "FAIL judged run failed: hold: 2 violations" in result.stdout
          and "ecppack" not in result.stdout and not (folder / "sonar_top.bit").exists(),
          "make pack stops on a failing seed before ecppack")


# Packer report

PACK_ROWS = {"TRELLIS_IO": (117, 365), "DCCA": (8, 56), "DP16KD": (157, 208), "MULT18X18D": (131, 156),
             "EHXPLLL": (3, 4), "IOLOGIC": (67, 224), "SIOLOGIC": (43, 141), "TRELLIS_FF": (46623, 83640),
             "TRELLIS_COMB": (41300, 83640), "TRELLIS_RAMW": (136, 10455)}


GLOBAL_LINES_GOOD = ["PASS clocks.global_c_core drives core_clk on global line 7 (logic and clock inputs)",
                     "PASS CLOCK_BUFFER_SDRAM_PIN drives sdram_pin_clk on global line 8 (clock inputs only)",
                     "PASS global lines: 2 buffers, 0 without a line"]


def write_pack_run(folder, rows=None, report_rows=None, cut_after=None, status=0, extra=(),
                   global_lines=GLOBAL_LINES_GOOD):
    """A run folder as make synth-pack leaves it, with the cell counts given."""
    folder = Path(folder)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    if global_lines is not None:
        (folder / "global_lines.txt").write_text("\n".join(global_lines) + "\n")
    rows = dict(PACK_ROWS if rows is None else rows)
    lines = [f"Info: constraining clock net '{PORTS.get(clock, clock)}' to {target:.2f} MHz"
             for clock, target in DOMAINS.items()]
    lines += ["", "Info: Logic utilisation before packing:", "Info:     Total LUT4s:     37219/83640    44%",
              "Info:         logic LUTs:  22231/83640    26%", "", "Info:      Total DFFs:     46777/83640    55%",
              "", "Info: Packing IOs..", "Info: Packing constants..", "Info: Packing carries...",
              "Info: Packing LUTs...", "Info: Packing LUT5-7s...", "Info: Packing FFs...",
              "Info: Promoting globals...", "Info: Checksum: 0x28050c97", "", "Info: Device utilisation:"]
    lines += [f"Info: \t{name:>20}: {used:>7}/{available:>7} {100 * used // available:>4}%"
              for name, (used, available) in rows.items()]
    lines += ["", *extra, "Info: Program finished normally."]
    if cut_after is not None:
        lines = lines[:lines.index(cut_after) + 1]
    (folder / "nextpnr.log").write_text("\n".join(lines) + "\n")
    report_rows = rows if report_rows is None else report_rows
    (folder / "report.json").write_text(json.dumps({"utilization": {
        name: {"used": used, "available": available} for name, (used, available) in report_rows.items()}}))
    if status is not None:
        (folder / "nextpnr.status").write_text(f"{status}\n")
    return folder


def report_pack(folder):
    result = run([sys.executable, str(SCRIPTS / "report_pack.py"), str(folder)])
    return result.returncode, result.stdout


def test_pack_report(work):
    print("test_flow: packer report on synthetic and real runs", flush=True)
    code, text = report_pack(write_pack_run(work / "clean"))
    check(code == 0 and "PASS packer ran to its end" in text and re.search(r"MULT18X18D\s+131 of\s+156", text),
          "clean packer run passes with its figures printed")

    code, text = report_pack(write_pack_run(work / "lines", global_lines=[
        "PASS clocks.global_d_sdram drives sdram_domain_clk on global line 7 (logic and clock inputs)",
        "FAIL clocks.global_c_core drives core_clk to logic inputs and finds no global line of 0 to 7",
        "FAIL global lines: 2 buffers, 1 without a line"]))
    check(code != 0 and "FAIL global lines: 2 buffers, 1 without a line" in text,
          "a buffer left without a global line fails the packer report")
    code, text = report_pack(write_pack_run(work / "nolines", global_lines=None))
    check(code != 0 and "FAIL global line check did not run" in text,
          "a packer run without the global line check fails")

    code, text = report_pack(write_pack_run(work / "cut", cut_after="Info: Packing LUTs..."))
    check(code != 0 and "FAIL packer log stops short" in text and "FAIL log has no device utilisation" in text,
          "truncated packer log fails")

    code, text = report_pack(write_pack_run(work / "unfinished", cut_after="Info: \t        TRELLIS_RAMW:"
                                            "     136/  10455    1%"))
    check(code != 0 and "missing in order: Program finished normally." in text, "log without its closing line fails")

    rows = dict(PACK_ROWS, DP16KD=(209, 208))
    code, text = report_pack(write_pack_run(work / "full_ram", rows=rows))
    check(code != 0 and "FAIL DP16KD 209 of 208 does not fit the device" in text,
          "one block RAM over the device fails although nextpnr prints 100 %")

    rows = dict(PACK_ROWS, TRELLIS_COMB=(83641, 83640))
    code, text = report_pack(write_pack_run(work / "full_logic", rows=rows))
    check(code != 0 and "FAIL TRELLIS_COMB 83641 of 83640" in text, "logic over the device fails")

    rows = {name: value for name, value in PACK_ROWS.items() if name != "EHXPLLL"}
    code, text = report_pack(write_pack_run(work / "no_pll", rows=rows))
    check(code != 0 and "FAIL EHXPLLL missing from the device utilisation table" in text,
          "table without the PLL row fails")

    folder = write_pack_run(work / "garbled")
    log = (folder / "nextpnr.log").read_text().replace("DCCA:       8/", "DCCA:       8 of ")
    (folder / "nextpnr.log").write_text(log)
    code, text = report_pack(folder)
    check(code != 0 and "device utilisation line not understood" in text, "unparsed utilisation line fails")

    code, text = report_pack(write_pack_run(work / "other_report", report_rows=dict(PACK_ROWS, DCCA=(9, 56))))
    check(code != 0 and "FAIL report.json and the log differ for DCCA" in text, "report.json of another run fails")

    code, text = report_pack(write_pack_run(work / "status", status=None))
    check(code != 0 and "FAIL nextpnr exit status not recorded" in text, "run without an exit status fails")

    code, text = report_pack(write_pack_run(work / "placed", extra=["Info: Running Static placer..."]))
    check(code != 0 and "FAIL log runs past packing" in text, "run that goes on to placement fails")

    # The real packer on a probe that fits and on one with a block RAM too many
    for label, copies, fits in (("fits", 4, True), ("over", 209, False)):
        folder = work / label
        folder.mkdir(parents=True, exist_ok=True)
        netlist = folder / "probe.json"
        result = run(["yosys", "-q", "-p", f"read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv "
                      f"{ROOT / 'tests/cases/flow_pack_probe.sv'}; chparam -set COPIES {copies} flow_pack_probe; "
                      f"synth_ecp5 -top flow_pack_probe -json {netlist}"], timeout=600)
        check(result.returncode == 0, f"pack probe with {copies} block RAMs synthesized")
        if result.returncode != 0:
            continue
        result = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--pack-only", "--report",
                                                  str(folder / "report.json"), "--log", str(folder / "nextpnr.log"),
                                                  "-q"], timeout=600)
        (folder / "nextpnr.status").write_text(f"{result.returncode}\n")
        code, text = report_pack(folder)
        over = f"FAIL DP16KD {copies} of 208 does not fit the device" in text
        check("PASS packer ran to its end" in text and "PASS report.json utilization equals the log" in text
              and over != fits and ("PASS every cell type fits" in text) == fits,
              f"real packer log read, {copies} block RAMs {'fit' if fits else 'fail'} (nextpnr exit {result.returncode})")


# Flow options

def forbidden_in(text):
    """Options in nextpnr command lines that would let a failing run pass."""
    found = []
    for line in text.splitlines():
        if "nextpnr-ecp5" in line and "--version" not in line:
            found += [option.strip() for option in FORBIDDEN if option in line + " "]
    return found


def test_options(work):
    print("test_flow: place-and-route options", flush=True)
    dry = work / "dry"
    shutil.rmtree(dry, ignore_errors=True)
    (dry / "flow").mkdir(parents=True)
    result = run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}", "SEED=7"])
    result.stdout = joined(result.stdout)
    commands = [line for line in result.stdout.splitlines() if "nextpnr-ecp5 " in line and "--version" not in line]
    check(result.returncode == 0 and len(commands) == 1 and "--seed 7" in commands[0]
          and not forbidden_in(result.stdout), "make pnr runs nextpnr without an allow option")
    check("report_pnr.py" in result.stdout and "nextpnr.status" in result.stdout and "version.txt" in result.stdout,
          "make pnr records exit status and version and runs the report")
    check(re.search(r"timeout 5400 nextpnr-ecp5 ", result.stdout) is not None,
          "make pnr stops nextpnr at its time limit of 5400 s")

    result = run(["make", "-n", "--no-print-directory", "pnr-seeds", f"BUILD={dry}"])
    result.stdout = joined(result.stdout)
    outputs = joined("".join((dry / "flow" / f"seed{seed}.out").read_text() for seed in (2, 1, 3, 4)
                             if (dry / "flow" / f"seed{seed}.out").exists()))
    seeds = sorted(re.findall(r"--seed (\d+)", outputs))
    check(seeds == ["1", "2", "3", "4"] and not forbidden_in(outputs)
          and len(re.findall(r"timeout 5400 nextpnr-ecp5 ", outputs)) == 4,
          "make pnr-seeds runs four seeds without an allow option, each under the time limit")
    check(re.search(r"seed_table\.py --committed 3 .*seed1 .*seed2 .*seed3 .*seed4", result.stdout) is not None,
          "make pnr-seeds ends with the table of every seed")

    result = run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}"])
    planned = "--pre-place constraints/dsp_plan.py" in result.stdout
    result = run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}", "DSP_PLAN=0"])
    check(planned and "dsp_plan.py" not in result.stdout,
          "make pnr binds the engine multipliers unless DSP_PLAN=0")

    result = run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}", "FLOORPLAN=1"])
    check("--pre-place constraints/dsp_plan.py" in result.stdout and "floorplan" not in result.stdout
          and not (ROOT / "constraints" / "floorplan.py").exists(),
          "no region floorplan: the multiplier plan is the only pre-place script")

    # The packer stage reads what make pnr reads
    def inputs(command):
        words = command.split()
        return [word for word in words if re.fullmatch(r"--(?:um5g-|um-)?\d+k", word)] + \
            [(word, words[index + 1]) for index, word in enumerate(words) if word in ("--package", "--speed",
                                                                                      "--json", "--lpf")]

    pnr = [line for line in joined(run(["make", "-n", "--no-print-directory", "pnr", f"BUILD={dry}"]).stdout)
           .splitlines() if "nextpnr-ecp5 " in line and "--version" not in line]
    result = run(["make", "-n", "--no-print-directory", "synth-pack", f"BUILD={dry}"])
    result.stdout = joined(result.stdout)
    commands = [line for line in result.stdout.splitlines() if "nextpnr-ecp5 " in line and "--version" not in line]
    check(result.returncode == 0 and len(commands) == 2 and len(pnr) == 1 and "--pack-only" in commands[0]
          and inputs(commands[0]) == inputs(pnr[0]) and not forbidden_in(result.stdout),
          f"make synth-pack runs the packer alone on the device, pin file and netlist of make pnr "
          f"({inputs(commands[0]) if commands else None})")
    check(len(commands) == 2 and "check_global_lines.py" in commands[1] and "GLOBAL_LINES_STOP=1" in commands[1]
          and inputs(commands[1]) == inputs(pnr[0]) and "check_global_lines.py" in pnr[0],
          "make pnr and make synth-pack check the global lines of the same netlist before placement")
    check(all(script in result.stdout for script in ("report_synth.py", "check_reset_copies.py",
                                                     "check_crossings.py --netlist", "report_pack.py"))
          and "nextpnr.status" in result.stdout, "make synth-pack keeps the synthesis checks and runs the packer report")

    bad = f"nextpnr-ecp5 --85k --json x.json --lpf a.lpf {ALLOW[0]} --seed 2\n"
    check(forbidden_in(bad) == [ALLOW[0]], "option check finds an allow option")

    # No make file or script of the flow names an allow option, and a planted one is found
    found = allow_options(ROOT)
    check(not found, f"no make file or script of the flow carries {' or '.join(ALLOW)} ({found[:3]})")
    copy = work / "planted"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for name in ("Makefile", "mk", "scripts", "constraints", "tests/sdram"):
        source = ROOT / name
        (shutil.copytree if source.is_dir() else shutil.copy)(source, copy / name)
    flow = (copy / "mk" / "flow.mk").read_text()
    (copy / "mk" / "flow.mk").write_text(flow.replace("--seed $(SEED)", f"--seed $(SEED) {ALLOW[0]}"))
    script = (copy / "tests" / "sdram" / "pin_plan.py")
    script.write_text(script.read_text() + f'# nextpnr-ecp5 {ALLOW[1]}\n')
    found = allow_options(copy)
    check(sorted(found) == sorted([("mk/flow.mk", ALLOW[0]), ("tests/sdram/pin_plan.py", ALLOW[1])]),
          f"allow options planted in copies of a make file and a script are found ({found})")


FLOW_FOLDERS = ("mk", "scripts", "constraints", "tests", ".ci")
FLOW_SUFFIXES = (".mk", ".py", ".sh", ".tcl")


def allow_options(root):
    """(file, option) pairs of every allow option in the make files and scripts under root."""
    root = Path(root)
    files = [root / "Makefile"] if (root / "Makefile").exists() else []
    for folder in FLOW_FOLDERS:
        for path in sorted((root / folder).rglob("*")) if (root / folder).is_dir() else []:
            if path.is_file() and (path.suffix in FLOW_SUFFIXES or path.parent.name == ".ci"):
                files.append(path)
    found = []
    for path in files:
        text = path.read_text(errors="replace")
        found += [(str(path.relative_to(root)), option) for option in ALLOW if option in text]
    return found


# Test runner

def runner(work, *arguments, timeout=120):
    command = [sys.executable, str(SCRIPTS / "run_tests.py"), "--make",
               f"make -f tests/flow/fake_suites.mk BUILD={work}", "--mk", "tests/flow/fake_suites.mk",
               "--logs", str(work / "logs")] + list(arguments)
    started = time.time()
    result = run(command, timeout=timeout)
    return result, time.time() - started


def block_of(text, target):
    """Lines printed for one suite between its header and its verdict."""
    lines = text.splitlines()
    start = lines.index(f"---- {target}")
    end = next(index for index in range(start, len(lines)) if re.match(rf"^(ok  |FAIL) {target}:", lines[index]))
    return lines[start + 1:end]


def test_runner(work):
    print("test_flow: test runner on stand-in suites", flush=True)
    shutil.rmtree(work, ignore_errors=True)
    result, _ = runner(work, "--jobs", "3", "--single", "fake-lint", "--counted", "fake-pass", "fake-fail",
                       "fake-silent", "fake-exit")
    last = result.stdout.strip().splitlines()[-1]
    check(result.returncode != 0 and last == "5 passed, 3 failed", f"failures counted side by side ({last})")
    check(block_of(result.stdout, "fake-fail") == ["  PASS one", "  FAIL two"]
          and block_of(result.stdout, "fake-pass") == ["  PASS one", "  PASS two"],
          "each suite's lines printed together when it finishes")
    check("FAIL fake-silent: no pass/fail summary" in result.stdout, "counted suite without a summary fails")
    check("FAIL fake-exit: 1 passed, 1 failed" in result.stdout, "suite with a clean summary but an error exit fails")

    result, _ = runner(work, "--jobs", "3", "--counted", "fake-pass", "fake-fail", "fake-silent",
                       "--summary", str(work / "release" / "summary.txt"))
    check(result.returncode != 0, "runner with failing suites fails")
    table = (work / "release" / "summary.txt").read_text() if (work / "release" / "summary.txt").exists() else ""
    rows = {line.split()[1]: line.split() for line in table.splitlines()[1:] if line.startswith(("ok ", "FAIL "))}
    check(table.splitlines()[:1] == ["result suite                   passed  failed  wall time"]
          and rows.get("fake-pass", [])[:4] == ["ok", "fake-pass", "2", "0"]
          and rows.get("fake-fail", [])[:4] == ["FAIL", "fake-fail", "1", "1"]
          and "no pass/fail summary" in " ".join(rows.get("fake-silent", []))
          and all(re.fullmatch(r"\d+:\d\d:\d\d", row[4]) for row in rows.values())
          and re.search(r"^total wall time \d+:\d\d:\d\d$", table, re.M)
          and table.splitlines()[-1] == "3 passed, 2 failed" and table.strip() in result.stdout
          and result.stdout.count("total wall time") == 1,
          f"one closing table with each suite's counts and wall time and the total wall time, "
          f"also written to the table file ({len(rows)} rows)")

    result, _ = runner(work, "--jobs", "3", "--counted", "fake-pass")
    check(result.returncode == 0 and result.stdout.strip().endswith("2 passed, 0 failed"), "passing suites pass")

    shutil.rmtree(work / "shared", ignore_errors=True)
    result, _ = runner(work, "--jobs", "3", "--counted", "fake-first", "fake-lone", "fake-second")
    order = (work / "shared" / "order.txt").read_text().split("\n")
    check(result.returncode == 0 and "---- chain fake-first -> fake-second" in result.stdout
          and order[:4] == ["start first", "end first", "start second", "end second"],
          "suites sharing a build folder run one after another")
    log = result.stdout
    check(log.index("---- fake-lone started") < log.index("---- fake-first\n")
          and log.index("---- fake-first started") < log.index("---- fake-lone\n"),
          "suites in different folders run side by side")

    result, _ = runner(work, "--jobs", "1", "--first", "fake-lone", "--counted", "fake-pass", "fake-lone")
    log = result.stdout
    check(log.index("---- fake-lone started") < log.index("---- fake-pass started"), "named suite starts first")

    result, elapsed = runner(work, "--jobs", "2", "--timeout", "3", "--counted", "fake-hang", "fake-pass")
    check(result.returncode != 0 and "FAIL fake-hang: timed out" in result.stdout and elapsed < 25,
          f"hung suite is stopped at its time-out ({elapsed:.0f} s)")

    ci = ["lint-tx", "lint-sdram", "lint-fan", "lint-fan2", "lint-link", "lint-ddc", "lint-beam", "lint-host",
          "test-pins", "test-model", "test-modeltest", "test-tables", "test-tx", "test-clock-reset", "test-sdram",
          "test-fan", "test-fan2", "test-link", "test-common", "test-ddc", "test-beam", "test-host", "test-tb",
          "test-tb-speeds", "test-tb-280", "test-tb-resets", "test-tb-resets-tx", "test-tb-link", "test-tb-link-power",
          "test-tb-duty", "test-tb-drift", "test-tb-host", "netlist-beam", "test-faults"]
    groups, _ = chains(ci, sorted(str(path) for path in (ROOT / "mk").glob("*.mk")))
    shared = sorted(group for group in groups if len(group) > 1)
    expected = [["lint-host", "test-host"], ["test-link", "test-common"], ["test-tx", "test-clock-reset"],
                ["test-beam", "netlist-beam"], ["test-tb-link", "test-tb-link-power"]]
    alone = ["test-tb", "test-tb-speeds", "test-tb-280", "test-tb-resets", "test-tb-resets-tx", "test-tb-duty"]
    expected = [sorted(pair) for pair in expected]
    shared = [sorted(group) for group in shared]
    check(all(pair in shared for pair in expected)
          and not any(name in group for group in shared for name in alone),
          f"CI suites sharing a build folder chained, the others alone: {shared}")

    # Release: the parts side by side, pack and crossings after the routed seeds
    dry = work / "release"
    result = run(["make", "-n", "--no-print-directory", "release", f"BUILD={dry}"])
    line = next((line for line in joined(result.stdout).splitlines() if "run_tests.py" in line), "")
    parts = line.split("--counted")[-1].split() if "--counted" in line else []
    expected = ["pnr-seeds", "crossings-seeds", "pack", "test-tb-full", "test-tb-rates", "test-tb-sweep",
                "test-tb-payload", "test-tb-link-power", "test-gate", "coverage-tb", "xcheck-tb", "model"]
    jobs = re.search(r"--jobs (\d+)", line)
    timeout = re.search(r"--timeout (\d+)", line)
    check(sorted(parts) == sorted(expected) and f"--summary {dry}/release/summary.txt" in line
          and jobs and 4 <= int(jobs.group(1)) <= 8 and timeout and int(timeout.group(1)) > 5400 + 1800,
          f"make release runs every part, at most 8 chains side by side, with a table file ({line[:60]}...)")
    check("command -v rumur" in result.stdout and "release-check-clean" not in line,
          "make release checks its tools, the Murphi verifier among them")

    # The rate part's case is passed on the runner's make command, so a run
    # of test-tb-rates outside the release keeps its own RATES_CASE
    rate_case = re.search(r'--make "make RATES_CASE=(\w+)"', line)
    case_path = ROOT / "tests" / "cases" / f"{rate_case.group(1) if rate_case else 'none'}.json"
    beams = json.loads(case_path.read_text()).get("beams") if case_path.exists() else None
    check(rate_case is not None and rate_case.group(1) == "rates_full_1400_280" and beams == 280,
          f"make release runs the rate part on the 280-beam case ({rate_case.group(0) if rate_case else None}, "
          f"{beams} beams)")

    groups, _ = chains(parts, sorted(str(path) for path in (ROOT / "mk").glob("*.mk")))
    flow = next((group for group in groups if "pnr-seeds" in group), [])
    check(flow == ["pnr-seeds", "crossings-seeds", "pack"] and len(groups) >= 7,
          f"pack and crossings-seeds run after pnr-seeds, the other parts beside them ({groups})")


# Engine multiplier sites

PIPELINE = ["interp_i", "interp_q", "gauss_k1", "gauss_k2", "gauss_k3", "weight_i", "weight_q"]
MULTIPLIER_ROWS = {58: (range(0, 6), 1), 34: (range(6, 11), -1), 10: (range(11, 16), 1)}


def multiplier_sites(counts):
    """Sites of the given count in each row, x unevenly spaced and the list shuffled."""
    sites = []
    for y, count in counts.items():
        for index in range(count):
            x = 4 + 2 * index + index // 9
            sites.append((x, y, f"X{x}/Y{y}/MULT18_{index % 2}"))
    return sites[1::2] + sites[-2::-2]


def test_dsp_plan(path=ROOT / "constraints" / "dsp_plan.py"):
    print("test_flow: engine multiplier sites", flush=True)
    plan = runpy.run_path(str(path))["plan"]
    sites = multiplier_sites({y: 52 for y in MULTIPLIER_ROWS})
    location = {name: (x, y) for x, y, name in sites}
    try:
        placement = plan(sites)
    except Exception as error:
        check(False, f"plan of three rows of 52 sites ({error!r})")
        return

    # Every engine multiplier on its own site
    cells = {(engine, stage): f"beams.chain.engines[{engine}].unit.{stage}_multiply.multiplier"
             for engine in range(16) for stage in PIPELINE}
    check(set(placement) == set(cells.values()), f"exactly the 112 engine multipliers placed ({len(placement)})")
    check(all(placement.get(name) in location for name in cells.values()), "every cell on a multiplier site")
    check(len(set(placement.values())) == len(placement), "no two multipliers share a site")
    if not all(placement.get(name) in location for name in cells.values()):
        return

    # The beam path as the top, out of context, takes the same sites
    alone = plan(sites, prefix="")
    check(alone == {name.removeprefix("beams."): site for name, site in placement.items()},
          "plan of the beam path alone binds the same sites without the instance name")

    # Each engine in its row, in pipeline order from left to right, and the
    # engines in chain order along the row's direction
    columns = {y: sorted(x for x, row, _ in sites if row == y) for y in MULTIPLIER_ROWS}
    blocks = {}
    for y, (engines, direction) in MULTIPLIER_ROWS.items():
        for engine in engines:
            where = [location[placement[cells[engine, stage]]] for stage in PIPELINE]
            rows = sorted(set(row for _, row in where))
            indices = [columns[row].index(x) for x, row in where]
            steps = [later - earlier for earlier, later in zip(indices, indices[1:])]
            check(rows == [y], f"engine {engine} in row y={y} (rows {rows})")
            check(steps == [1] * 6,
                  f"engine {engine} on seven adjacent sites in pipeline order, left to right "
                  f"(row positions {indices})")
            blocks[engine] = indices

        # Engines of the row chained and centred
        if direction > 0:
            chained = all(blocks[engine + 1][0] == blocks[engine][-1] + 1 for engine in engines[:-1])
        else:
            chained = all(blocks[engine + 1][-1] == blocks[engine][0] - 1 for engine in engines[:-1])
        check(chained, f"engines {engines[0]}-{engines[-1]} neighbours in chain order in row y={y}")
        used = [index for engine in engines for index in blocks[engine]]
        left, right = min(used), len(columns[y]) - 1 - max(used)
        check(abs(left - right) <= 1, f"engines of row y={y} centred ({left} sites left, {right} right)")

    # Too few rows or sites
    for label, counts in [("two multiplier rows", {58: 52, 34: 52}),
                          ("top row of 30 sites", {58: 30, 34: 52, 10: 52}),
                          ("middle row of 30 sites", {58: 52, 34: 30, 10: 52}),
                          ("bottom row of 30 sites", {58: 52, 34: 52, 10: 30})]:
        try:
            plan(multiplier_sites(counts))
            check(False, f"{label} rejected")
        except ValueError as error:
            check(True, f"{label} rejected ({error})")
        except Exception as error:
            check(False, f"{label} rejected with ValueError ({error!r})")


# Stave buffer sites

BUFFERS = ["buffer_low", "buffer_high"]


def memory_sites(rows, count=52):
    """Block RAM sites of the given rows, x unevenly spaced and the list reversed."""
    return [(4 + 2 * index + index // 4, y, f"X{4 + 2 * index + index // 4}/Y{y}/EBR") for y in rows
            for index in range(count)][::-1]


def test_memory_plan(path=ROOT / "constraints" / "dsp_plan.py"):
    print("test_flow: stave buffer sites", flush=True)
    script = runpy.run_path(str(path))
    sites = multiplier_sites({y: 52 for y in MULTIPLIER_ROWS})
    memories = memory_sites([22, 46, 70, 82])
    location = {name: (x, y) for x, y, name in sites + memories}
    try:
        multipliers = script["plan"](sites)
        placement = script["memory_plan"](multipliers, sites, memories)
    except Exception as error:
        check(False, f"stave buffer plan of four rows of 52 sites ({error!r})")
        return

    cells = {(engine, memory): f"beams.chain.engines[{engine}].unit.{memory}.columns[0].block"
             for engine in range(16) for memory in BUFFERS}
    check(set(placement) == set(cells.values()), f"exactly the 32 stave buffer copies placed ({len(placement)})")
    check(len(set(placement.values())) == len(placement), "no two copies share a site")
    if set(placement) != set(cells.values()) or not all(site in location for site in placement.values()):
        return

    # Both copies of each engine in the next row below its multipliers,
    # under its interpolator, the low copy on the left
    for engine in range(16):
        interpolator = [location[multipliers[f"beams.chain.engines[{engine}].unit.{stage}_multiply.multiplier"]]
                        for stage in PIPELINE[:2]]
        where = [location[placement[cells[engine, memory]]] for memory in BUFFERS]
        below = min(y for y in (22, 46, 70, 82) if y > interpolator[0][1])
        columns = [x for x, _ in where]
        check(all(y == below for _, y in where), f"engine {engine} stave buffers in row y={below}")
        check(columns == sorted(columns) and interpolator[0][0] - 3 <= columns[0]
              and columns[-1] <= interpolator[1][0] + 3,
              f"engine {engine} stave buffers under its interpolator at {interpolator[0][0]} to "
              f"{interpolator[1][0]} ({columns})")

    # Too few rows or sites
    for label, trial in [("no block RAM row below the bottom multiplier row", memory_sites([22, 46])),
                         ("a block RAM row of 11 sites", memory_sites([22, 46, 82]) + memory_sites([70], 11))]:
        try:
            script["memory_plan"](multipliers, sites, trial)
            check(False, f"{label} rejected")
        except ValueError as error:
            check(True, f"{label} rejected ({error})")
        except Exception as error:
            check(False, f"{label} rejected with ValueError ({error!r})")


def synthesize(source, top, output, reader="read_slang"):
    if reader == "read_slang":
        script = f"read_slang {source} --top {top}; synth_ecp5 -top {top} -json {output}"
    else:
        script = f"read_verilog -lib +/ecp5/cells_sim.v; read_verilog -sv {source}; " \
                 f"synth_ecp5 -top {top} -json {output}"
    return run(["yosys", "-q", "-p", script]).returncode == 0


def place(work, netlist, name, clocks, options=(), environment=None):
    (work / f"{name}_clocks.py").write_text("".join(f'ctx.addClock("{net}", {mhz})\n' for net, mhz in clocks))
    log = work / f"{name}.log"
    command = ["nextpnr-ecp5"] + DEVICE + ["--out-of-context", "--placer", "static", "--json", str(netlist),
                                           "--pre-pack", str(work / f"{name}_clocks.py"), "--write",
                                           str(work / f"{name}_routed.json"), "-l", str(log), "-q"] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, env=environment, timeout=900)
    return result.returncode, log, result.stdout + result.stderr


def test_nextpnr(work):
    print("test_flow: nextpnr on small designs", flush=True)
    work.mkdir(parents=True, exist_ok=True)

    # Hold: capture clock delayed through logic
    netlist = work / "hold_probe.json"
    if not synthesize(ROOT / "tests/cases/flow_hold_probe.sv", "flow_hold_probe", netlist, reader="read_verilog"):
        check(False, "hold probe synthesized")
    else:
        code, log, _ = place(work, netlist, "hold", [("clk", 100), ("divided", 50), ("chain[12]", 50)])
        facts = read_log(log)
        check(code != 0 and facts["hold"] >= 1 and facts["hold_paths"] and facts["finished"],
              f"nextpnr reports a hold violation and exits non-zero (exit {code}, {facts['hold']} violations, "
              f"{facts['hold_paths'][:1]})")

    # Clean run of a design of two units
    netlist = work / "probe.json"
    if not synthesize(ROOT / "tests/cases/flow_probe.sv", "flow_probe", netlist):
        check(False, "two-unit probe synthesized")
        return
    code, log, text = place(work, netlist, "probe", [("clk", 50)])
    facts = read_log(log) if log.exists() else {"routed": False, "hold": None, "paths": {}, "finished": False}
    check(code == 0 and facts["routed"] and facts["hold"] == 0 and "clk" in facts["paths"] and facts["finished"],
          f"clean run shows the post-route analysis and no hold line (exit {code})")
    picture = run([sys.executable, str(SCRIPTS / "placement_png.py"), str(work / "probe_routed.json"),
                   str(work / "probe.png")])
    check(picture.returncode == 0 and (work / "probe.png").stat().st_size > 0, "placement picture written")

    # The multiplier plan runs in nextpnr with its shared helpers, and stops a
    # netlist that lacks the engine multipliers
    code, log, text = place(work, netlist, "dsp_plan", [("clk", 50)],
                            ["--pre-place", str(ROOT / "constraints" / "dsp_plan.py")])
    check(code != 0 and "dsp plan: 112 engine multipliers not in the netlist" in text,
          f"nextpnr runs the multiplier plan and stops a netlist without engines (exit {code})")


def reset_netlist(path, fault=None):
    """A netlist with each domain reset on a DCCA, and the sdram pin copy of its own."""
    cells, bits = {}, {}

    def flip_flop(name, bit):
        cells[name] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output"}, "connections": {"Q": [bit]}}

    def loads(name, bit, count):
        for load in range(count):
            cells[f"{name}_load{load}"] = {"type": "TRELLIS_FF", "port_directions": {"LSR": "input"},
                                           "connections": {"LSR": [bit]}}

    for net, base, width, count in (("core_resets", 10, 13, 1200), ("sdram_resets", 20, 8, 150)):
        source, line = base, base + 1
        flip_flop(f"{net}_sync", source)
        if fault == "fabric" and net == "core_resets":
            # Synthesis that drops the buffer leaves a flip-flop on the line
            line = source
        else:
            cells[f"{net}_buffer"] = {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                                      "connections": {"CLKI": [source], "CLKO": [line]}}
        loads(net, line, count)
        bits[net] = [line] * width
    local = 40 if fault != "merged" else 20
    if local != 20:
        flip_flop("sdram_pin_copy", local)
    bits["sdram_resets"][6] = local
    loads("sdram_pin", local, 30)
    module = {"cells": cells, "netnames": {net: {"bits": value} for net, value in bits.items()}}
    Path(path).write_text(json.dumps({"modules": {"sonar_top": module}}))


def test_reset_copies(work):
    work.mkdir(parents=True, exist_ok=True)
    script = str(SCRIPTS / "check_reset_copies.py")
    reset_netlist(work / "good.json")
    result = run([sys.executable, script, str(work / "good.json"), "sonar_top"])
    check(result.returncode == 0 and "5 passed, 0 failed" in result.stdout, "reset lines on DCCAs pass")
    reset_netlist(work / "fabric.json", fault="fabric")
    result = run([sys.executable, script, str(work / "fabric.json"), "sonar_top"])
    check(result.returncode != 0 and "FAIL core_resets: global copies are driven by" in result.stdout,
          "a reset line without its DCCA fails")
    reset_netlist(work / "merged.json", fault="merged")
    result = run([sys.executable, script, str(work / "merged.json"), "sonar_top"])
    check(result.returncode != 0 and "FAIL sdram_resets: copy 6 is a flip-flop of its own" in result.stdout,
          "a pin copy merged into the synchronizer fails")
    result = run([sys.executable, script, str(work / "missing.json"), "sonar_top"])
    check(result.returncode != 0 and "FAIL cannot read" in result.stdout, "missing netlist fails")


def routed_run(folder, unrouted=False, skipped=False):
    """A routed netlist and log with one buffered clock net."""
    folder.mkdir(parents=True, exist_ok=True)
    cells = {
        "buffer": {"type": "DCCA", "port_directions": {"CLKI": "input", "CLKO": "output"},
                   "connections": {"CLKI": [2], "CLKO": [3]}},
        "pll": {"type": "EHXPLLL", "port_directions": {"CLKOP": "output"}, "connections": {"CLKOP": [2]}},
        "flop": {"type": "TRELLIS_FF", "port_directions": {"CLK": "input", "Q": "output", "DI": "input"},
                 "connections": {"CLK": [3], "Q": [4], "DI": [4]}},
    }
    routing = {"attributes": {"ROUTING": "X1/Y1/A;X1/Y1/P;1"}}
    netnames = {"pll_out": {"bits": [2], **routing},
                "core_clk": {"bits": [3], "attributes": {"ROUTING": "" if unrouted else "X2/Y2/G;;1"}},
                "q": {"bits": [4], **routing}}
    module = {"cells": cells, "netnames": netnames}
    (folder / "routed.json").write_text(json.dumps({"modules": {"top": module}}))
    log = "Info: Routing globals...\n"
    if not skipped:
        log += "Info:     routing clock net core_clk using global 7\n"
    (folder / "nextpnr.log").write_text(log)


# RGMII receive delay

RGMII_PINS = ["rgmii_rxd[0]", "rgmii_rxd[1]", "rgmii_rxd[2]", "rgmii_rxd[3]", "rgmii_rx_ctl"]


def rgmii_inputs(delays, packed=True, controls=False, split=False):
    """Ports and cells of the RGMII receive inputs, each with its delay word or None for no delay.

    Packed, as nextpnr writes them: pad, I/O buffer, and I/O logic holding the
    capture and the delay. Unpacked, as Yosys writes them: port, DELAYG or
    DELAYF (a delay word given as a mode name or DEL_VALUE), IDDRX1F. With
    controls, flip-flops drive LOADN, MOVE and DIRECTION of every delay, as
    for a DELAYF; without, the packed controls are tied to the packer's
    constant, as nextpnr ties those of a DELAYG. With split, the last input
    takes flip-flops of its own.
    """
    ports, cells = {}, {}
    control_bits = {}
    if controls:
        for copy in (0, 1) if split else (0,):
            for offset, port in enumerate(("LOADN", "MOVE", "DIRECTION")):
                bit = 900 + 10 * copy + offset
                cells[f"delay_{port.lower()}_{copy}"] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output"},
                                                         "connections": {"Q": [bit]}}
                control_bits[(copy, port)] = bit
    else:
        cells["$PACKER_GND"] = {"type": "TRELLIS_COMB", "port_directions": {"F": "output"}, "connections": {"F": [899]}}
    for index, (pin, delay) in enumerate(zip(RGMII_PINS, delays)):
        pad, buffered, delayed = 100 + 4 * index, 101 + 4 * index, 102 + 4 * index
        name, _, bit = pin.partition("[")
        ports.setdefault(name, {"direction": "input", "bits": []})["bits"].append(pad)
        if not packed:
            source = pad
            if delay is not None:
                kind = "DELAYF" if isinstance(delay, int) else "DELAYG"
                parameters = {"DEL_VALUE": f"{delay:032b}", "DEL_MODE": "USER_DEFINED"} if kind == "DELAYF" \
                    else {"DEL_MODE": delay + " "}
                cells[f"delay_{index}"] = {"type": kind, "parameters": parameters,
                                           "port_directions": {"A": "input", "Z": "output"},
                                           "connections": {"A": [pad], "Z": [delayed]}}
                if kind == "DELAYF" and controls:
                    copy = int(split and index == len(RGMII_PINS) - 1)
                    for port in ("LOADN", "MOVE", "DIRECTION"):
                        cells[f"delay_{index}"]["port_directions"][port] = "input"
                        cells[f"delay_{index}"]["connections"][port] = [control_bits[(copy, port)]]
                source = delayed
            cells[f"capture_{index}"] = {"type": "IDDRX1F", "parameters": {},
                                         "port_directions": {"D": "input", "Q0": "output"},
                                         "connections": {"D": [source], "Q0": [103 + 4 * index]}}
            continue

        cells[f"{pin}$tr_io"] = {"type": "TRELLIS_IO", "parameters": {"DIR": "INPUT"},
                                 "port_directions": {"B": "inout", "O": "output"},
                                 "connections": {"B": [pad], "O": [buffered]}}
        logic = {"type": "SIOLOGIC",
                 "parameters": {"MODE": "IDDRX1_ODDRX1", "DELAY.DEL_VALUE": f"{delay or 0:032b}"},
                 "port_directions": {"PADDI": "input", "DI": "input", "INDD": "output", "RXDATA0": "output"},
                 "connections": {"PADDI": [buffered], "RXDATA0": [103 + 4 * index]}}
        if delay is not None:
            logic["connections"].update(INDD=[delayed], DI=[delayed])
        copy = int(split and index == len(RGMII_PINS) - 1)
        for port in ("LOADN", "MOVE", "DIRECTION"):
            logic["port_directions"][port] = "input"
            logic["connections"][port] = [control_bits[(copy, port)] if controls else 899]
        cells[f"{pin}$tr_io$IOL"] = logic
    return ports, cells


def rgmii_netlist(path, delays, packed=True, drop=None, controls=False, split=False):
    ports, cells = rgmii_inputs(delays, packed, controls, split)
    if drop:
        name = drop.partition("[")[0]
        ports.pop(name)
        cells = {key: cell for key, cell in cells.items() if not key.startswith(drop)}
    path.write_text(json.dumps({"modules": {"top": {"ports": ports, "cells": cells, "netnames": {}}}}, indent=1))
    return path


def test_rgmii_delay(work):
    print("test_flow: RGMII receive delay", flush=True)
    work.mkdir(parents=True, exist_ok=True)
    script = str(SCRIPTS / "check_rgmii_delay.py")

    # Cases are judged against SCLK_ZEROHOLD with any delay cell unless they give their own options
    def delay_check(path, *options):
        options = list(options) or ["--expected", "DEL_MODE=SCLK_ZEROHOLD", "--cell", "any"]
        result = run([sys.executable, script, str(path)] + options)
        return result.returncode, result.stdout

    # The flow's own word and cell when none is given: a DELAYF of the built-in word
    flow = expected_taps(EXPECTED)
    check(EXPECTED == f"DEL_VALUE={built_in_word()}", f"the flow expects the RTL's built-in word ({EXPECTED})")
    for packed in (True, False):
        form = "packed" if packed else "synthesized"
        result = run([sys.executable, script, str(rgmii_netlist(work / f"flow_{form}.json", [flow] * 5, packed,
                                                                controls=True))])
        check(result.returncode == 0 and "5 passed, 0 failed" in result.stdout
              and f"PASS rgmii_rx_ctl: DELAYF word {flow} ({EXPECTED})" in result.stdout,
              f"{form} DELAYF of word {flow} on all five inputs passes against the flow's {EXPECTED} "
              f"(exit {result.returncode})")
        result = run([sys.executable, script, str(rgmii_netlist(work / f"fixed_{form}.json", [flow] * 5, packed))])
        check(result.returncode != 0 and "0 passed, 5 failed" in result.stdout
              and "is not a DELAYF with LOADN, MOVE and DIRECTION driven" in result.stdout,
              f"{form} fixed delay of word {flow} fails against the flow's DELAYF (exit {result.returncode})")
    result = run([sys.executable, script, str(rgmii_netlist(work / "other.json", [flow + 1] * 5, controls=True))])
    check(result.returncode != 0 and "0 passed, 5 failed" in result.stdout,
          f"DELAYF of word {flow + 1} fails against the flow's {EXPECTED} (exit {result.returncode})")
    result = run([sys.executable, script, str(rgmii_netlist(work / "split.json", [flow] * 5, controls=True,
                                                            split=True))])
    check(result.returncode != 0 and "5 passed, 1 failed" in result.stdout
          and "2 sets of control nets" in result.stdout,
          f"DELAYF cells on two sets of control nets fail (exit {result.returncode})")

    code, text = delay_check(rgmii_netlist(work / "packed.json", [59] * 5))
    check(code == 0 and "5 passed, 0 failed" in text and "PASS rgmii_rx_ctl: delay word 59 (DEL_MODE=SCLK_ZEROHOLD)"
          in text, f"packed SCLK_ZEROHOLD delay on all five inputs passes with any cell (exit {code})")

    code, text = delay_check(rgmii_netlist(work / "none.json", [None] * 5))
    check(code != 0 and "0 passed, 5 failed" in text and "FAIL rgmii_rxd[0]: 0 delay cells before" in text,
          f"netlist without delays fails on every input (exit {code})")

    code, text = delay_check(rgmii_netlist(work / "mode.json", [59, 59, 59, 59, 11]))
    check(code != 0 and "4 passed, 1 failed" in text and "FAIL rgmii_rx_ctl: delay word 11" in text,
          f"rx_ctl in ECLK_CENTERED fails (exit {code})")

    code, text = delay_check(rgmii_netlist(work / "one.json", [59, 59, None, 59, 59]))
    check(code != 0 and "4 passed, 1 failed" in text and "FAIL rgmii_rxd[2]: 0 delay cells" in text,
          f"one input without its delay fails (exit {code})")

    code, text = delay_check(rgmii_netlist(work / "dropped.json", [59] * 5, drop="rgmii_rx_ctl"))
    check(code != 0 and "FAIL rgmii_rx_ctl is not a port of the netlist" in text,
          f"netlist without rgmii_rx_ctl fails (exit {code})")

    # Unpacked cells of Yosys, a fixed mode and a delay word
    code, text = delay_check(rgmii_netlist(work / "unpacked.json", ["SCLK_ZEROHOLD"] * 5, packed=False))
    check(code == 0 and "PASS rgmii_rxd[3]: delay word 59 (DEL_MODE=SCLK_ZEROHOLD) before capture_3" in text,
          f"DELAYG in SCLK_ZEROHOLD before IDDRX1F passes (exit {code})")
    path = rgmii_netlist(work / "word.json", [20] * 5, packed=False)
    code, text = delay_check(path, "--expected", "DEL_VALUE=20", "--cell", "any")
    check(code == 0 and "5 passed, 0 failed" in text, f"DELAYF of word 20 passes against DEL_VALUE=20 (exit {code})")
    code, text = delay_check(path, "--expected", "DEL_MODE=SCLK_ZEROHOLD", "--cell", "any")
    check(code != 0 and "FAIL rgmii_rxd[0]: delay word 20 before capture_0, 59 expected" in text,
          f"DELAYF of word 20 fails against SCLK_ZEROHOLD (exit {code})")

    # Yosys and the nextpnr packer on a probe with a DELAYF, a DELAYG and no delay
    pins = {"rgmii_rxc": "A10", "rgmii_rx_ctl": "A11", "rgmii_rxd[0]": "A9", "rgmii_rxd[1]": "B10",
            "rgmii_rxd[2]": "B9", "rgmii_rxd[3]": "C10", "result": "E9", "step": "E10"}
    (work / "probe.lpf").write_text("".join(f'LOCATE COMP "{pin}" SITE "{site}";\n' for pin, site in pins.items()))
    for label, delayed in (("stepped", 2), ("fixed", 1), ("direct", 0)):
        netlist, packed = work / f"{label}_synth.json", work / f"{label}_packed.json"
        result = run(["yosys", "-q", "-p", f"read_verilog -lib +/ecp5/cells_bb.v; read_verilog -sv "
                      f"{ROOT / 'tests/cases/flow_rgmii_probe.sv'}; chparam -set DELAYED {delayed} flow_rgmii_probe; "
                      f"synth_ecp5 -top flow_rgmii_probe -json {netlist}"], timeout=600)
        packer = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--lpf", str(work / "probe.lpf"),
                                                  "--pack-only", "--write", str(packed), "-q"], timeout=600)
        check(result.returncode == 0 and packer.returncode == 0,
              f"{label} probe synthesized and packed (exit {result.returncode}, {packer.returncode})")
        for stage, path in (("synthesized", netlist), ("packed", packed)):
            code, text = delay_check(path)
            good = code == 0 and "5 passed, 0 failed" in text if delayed else code != 0 and "0 passed, 5 failed" in text
            check(good, f"{label} probe {stage} {'passes' if delayed else 'fails'} with any cell (exit {code})")
            code, text = delay_check(path, "--expected", "DEL_MODE=SCLK_ZEROHOLD")
            good = code == 0 and "5 passed, 0 failed" in text if delayed == 2 else code != 0 and "0 passed, 5 failed" in text
            check(good, f"{label} probe {stage} {'passes' if delayed == 2 else 'fails'} as a DELAYF (exit {code})")

    # A zero delay word, a bad expected value, no netlist
    code, text = delay_check(rgmii_netlist(work / "double.json", ["SCLK_ZEROHOLD", 0, 0, 0, 0], packed=False))
    check(code != 0 and "FAIL rgmii_rxd[1]: delay word 0" in text, f"zero delay word fails (exit {code})")
    code, text = delay_check(work / "packed.json", "--expected", "DEL_MODE=SCLK_LATE")
    check(code != 0 and "FAIL expected value" in text, f"unknown expected mode fails (exit {code})")
    code, text = delay_check(work / "missing.json")
    check(code != 0 and "FAIL cannot read the netlist" in text, f"missing netlist fails (exit {code})")


def test_routed(work):
    script = str(SCRIPTS / "check_routed.py")
    routed_run(work / "good")
    result = run([sys.executable, script, str(work / "good")])
    check(result.returncode == 0 and "2 passed, 0 failed" in result.stdout, "routed run with its global passes")
    routed_run(work / "open", unrouted=True, skipped=True)
    result = run([sys.executable, script, str(work / "open")])
    check(result.returncode != 0 and "FAIL 1 driven nets with loads are unrouted: core_clk" in result.stdout
          and "FAIL the log has no global line assignments" in result.stdout,
          "a skipped buffer with its net unrouted fails")
    result = run([sys.executable, script, str(work / "missing")])
    check(result.returncode != 0 and "FAIL cannot read" in result.stdout, "missing run fails")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "test"))
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()

    # Start from an empty folder, since some cases share a netlist between runs
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    test_report(work / "report")
    test_pack_report(work / "pack")
    test_seeds(work / "seeds")
    test_pack_gate(work / "gate")
    test_options(work / "options")
    test_runner(work / "runner")
    test_dsp_plan()
    test_memory_plan()
    test_reset_copies(work / "resets")
    test_routed(work / "routed")
    test_rgmii_delay(work / "rgmii")
    test_nextpnr(work / "nextpnr")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
