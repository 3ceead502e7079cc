#!/usr/bin/env python3
"""Checks of the crossing check on synthetic routed runs"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_crossings.py"
CLOCKS = ["link_clk", "core_clk", "sdram_domain_clk", "eth_rx_clk", "eth_tx_clk", "tx_clk"]
PAIRS = [("link_clk", "core_clk"), ("core_clk", "link_clk"), ("link_clk", "tx_clk"), ("tx_clk", "core_clk"),
         ("core_clk", "tx_clk"), ("core_clk", "sdram_domain_clk"), ("sdram_domain_clk", "core_clk"),
         ("eth_rx_clk", "core_clk"), ("core_clk", "eth_rx_clk"), ("core_clk", "eth_tx_clk"),
         ("eth_tx_clk", "core_clk"), ("sdram_domain_clk", "eth_tx_clk"), ("eth_tx_clk", "sdram_domain_clk")]

# Named crossings and the capture flip-flop that each one's routed net reaches
NAMED = {
    "lane eye words": ("link_clk", "core_clk", "link.g_lane[2].eye_sync.request_cross.meta_TRELLIS_FF_Q"),
    "lane eye handshake return": ("core_clk", "link_clk",
                                  "link.g_lane[2].eye_sync.acknowledge_cross.meta_TRELLIS_FF_Q"),
    "receive delay target word": ("core_clk", "eth_rx_clk", "host.delay_target_cross.request_cross.meta_TRELLIS_FF_Q"),
    "receive delay target handshake return": ("eth_rx_clk", "core_clk",
                                              "host.delay_target_cross.acknowledge_cross.meta_TRELLIS_FF_Q"),
    "receive delay cell state": ("eth_rx_clk", "core_clk", "host.delay_state_cross.request_cross.meta_TRELLIS_FF_Q"),
    "receive delay cell state handshake return": ("core_clk", "eth_rx_clk",
                                                  "host.delay_state_cross.refresh_cross.meta_TRELLIS_FF_Q"),
    "receive good-frame event": ("eth_rx_clk", "core_clk", "host.rx_good_cross.toggle_sync.meta_TRELLIS_FF_Q"),
}
EYE = ("lane eye words", "lane eye handshake return")
BUFFER = "clocks.global_e_core_reset"
ORIGIN = "clocks.core_reset_sync.copies[0].last_TRELLIS_FF_Q"
META = "snapshots.core_reset_sync.meta_TRELLIS_FF_Q"

passed = failed = 0


def check(good, text):
    global passed, failed
    print(("PASS " if good else "FAIL ") + text, flush=True)
    passed += bool(good)
    failed += not good
    return good


class Run:
    """A routed netlist and its detailed net timings, built a net at a time."""

    def __init__(self, omit=()):
        self.cells, self.netnames, self.nets = {}, {}, []
        self.bits = 10
        self.clock_bits = {clock: self.net(clock) for clock in CLOCKS}
        for number, (source, destination) in enumerate(PAIRS):
            self.crossing(f"{source}_{destination}_{number}", source, destination)
        for number, (name, (source, destination, capture)) in enumerate(NAMED.items()):
            if name not in omit:
                self.crossing(f"named_{number}", source, destination, capture=capture)

    def net(self, name):
        self.bits += 1
        self.netnames[name] = {"bits": [self.bits]}
        return self.bits

    def cell(self, name, kind, **ports):
        """A cell with each port given as (direction, bit)."""
        self.cells[name] = {"type": kind, "port_directions": {port: value[0] for port, value in ports.items()},
                            "connections": {port: [value[1]] for port, value in ports.items()}}

    def flop(self, name, clock, **ports):
        self.cell(name, "TRELLIS_FF", CLK=("input", self.clock_bits[clock]), **ports)

    def timing(self, net, driver, port, event, endpoints):
        self.nets.append({"net": net, "driver": driver, "port": port, "event": event,
                          "endpoints": [{"cell": cell, "port": pin, "event": f"posedge {clock}",
                                         "delay": [delay - 0.1, delay]} for cell, pin, clock, delay in endpoints]})

    def crossing(self, name, source, destination, delay=1.0, driver="TRELLIS_FF", capture=None):
        bit = self.net(name)
        capture = capture or f"{name}_capture"
        if driver == "TRELLIS_FF":
            self.flop(f"{name}_launch", source, Q=("output", bit))
        else:
            self.cell(f"{name}_launch", driver, F=("output", bit))
        self.flop(capture, destination, M=("input", bit))
        self.timing(name, f"{name}_launch", "Q" if driver == "TRELLIS_FF" else "F", f"posedge {source}",
                    [(capture, "M", destination, delay)])

    def buffered_reset(self, delay, origin="TRELLIS_FF", event="posedge core_clk", timed=True, clki=True):
        """The core reset from its synchronizer through a DCCA into the sdram meta flip-flop and core LSRs."""
        local, line = self.net("core_reset_local"), self.net("core_reset")
        if origin == "TRELLIS_FF":
            self.flop(ORIGIN, "core_clk", Q=("output", local))
        elif origin == "DCCA":
            self.cell(ORIGIN, "DCCA", CLKI=("input", self.net("upstream")), CLKO=("output", local))
        else:
            self.cell(ORIGIN, origin, F=("output", local))
        self.cell(BUFFER, "DCCA", CLKI=("input", local if clki else self.net("open")), CLKO=("output", line))
        self.flop(META, "sdram_domain_clk", M=("input", line))
        self.flop("beams.engine_TRELLIS_FF_Q", "core_clk", LSR=("input", line))
        if timed:
            self.timing("core_reset", BUFFER, "CLKO", event, [(META, "M", "sdram_domain_clk", delay),
                                                            ("beams.engine_TRELLIS_FF_Q", "LSR", "core_clk", delay)])

    def write(self, folder, detailed=True):
        folder = Path(folder)
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir(parents=True)
        module = {"cells": self.cells, "netnames": self.netnames}
        (folder / "routed.json").write_text(json.dumps({"modules": {"sonar_top": module}}, indent=1))
        report = {"fmax": {}, "critical_paths": []}
        if detailed:
            report["detailed_net_timings"] = self.nets
        (folder / "report.json").write_text(json.dumps(report, indent=1))
        return folder


def crossings(folder):
    result = subprocess.run([sys.executable, str(SCRIPT), str(folder)], capture_output=True, text=True, timeout=120)
    text = result.stdout + result.stderr
    tally = re.search(r"^(\d+) passed, (\d+) failed$", text, re.M)
    return result.returncode, text, (int(tally.group(1)), int(tally.group(2))) if tally else None


def test_synchronized(work):
    print("test_check_crossings: synchronized crossings", flush=True)
    code, text, tally = crossings(Run().write(work / "plain"))
    check(code == 0 and tally == (20, 0) and "PASS core_clk -> sdram_domain_clk: 1 synchronized nets, worst 1.00 ns"
          in text and "PASS lane eye words: 1 synchronized nets on link_clk -> core_clk" in text
          and "PASS receive delay cell state: 1 synchronized nets on eth_rx_clk -> core_clk" in text,
          f"flip-flop into a flip-flop's M input passes ({tally})")

    code, text, tally = crossings(Run(omit=EYE).write(work / "no_eye"))
    check(code != 0 and tally == (18, 2) and "FAIL lane eye words: no routed crossing into its cells" in text
          and "FAIL lane eye handshake return: no routed crossing" in text,
          f"run without the lane eye crossings fails ({tally})")

    # Each receive delay crossing left out alone, its domain pair still crossed by the others
    for name, (source, destination, _) in NAMED.items():
        if name in EYE:
            continue
        folder = work / ("no_" + name.replace(" ", "_").replace("-", "_"))
        code, text, tally = crossings(Run(omit=(name,)).write(folder))
        check(code != 0 and tally == (19, 1) and f"FAIL {name}: no routed crossing into its cells on "
              f"{source} -> {destination}" in text, f"run without the {name} crossing fails ({tally})")

    # The arrival at the sink counts from the launching clock edge, so it
    # holds clock-to-output, the leg into CLKI and the global line
    run = Run()
    run.buffered_reset(0.40 + 2.35 + 1.20)
    code, text, tally = crossings(run.write(work / "buffered"))
    check(code == 0 and tally == (20, 0)
          and "PASS core_clk -> sdram_domain_clk: 2 synchronized nets, worst 3.95 ns" in text
          and f"TRELLIS_FF {ORIGIN} through DCCA {BUFFER} into {META}.M (net core_reset, 3.95 ns)" in text,
          f"reset through a DCCA from its flip-flop passes at the arrival over both legs ({tally})")
    if code != 0:
        print(text)


def test_unsynchronized(work):
    print("test_check_crossings: crossings that must fail", flush=True)
    run = Run()
    run.buffered_reset(2.0, origin="TRELLIS_COMB")
    code, text, tally = crossings(run.write(work / "lut_buffer"))
    check(code != 0 and f"FAIL unsynchronized core_clk -> sdram_domain_clk: DCCA {BUFFER} is fed by TRELLIS_COMB "
          f"{ORIGIN}.F, not by a flip-flop, into TRELLIS_FF {META}.M" in text,
          f"DCCA fed by a LUT fails ({tally})")

    run = Run()
    run.buffered_reset(2.0, timed=False)
    code, text, tally = crossings(run.write(work / "untimed"))
    check(code != 0 and f"FAIL untimed DCCA {BUFFER} drives TRELLIS_FF {META}.M" in text,
          f"DCCA whose path into the meta flip-flop has no timing entry fails ({tally})")

    run = Run()
    run.buffered_reset(2.0, event="<async>")
    code, text, tally = crossings(run.write(work / "not_through"))
    check(code != 0 and f"FAIL unsynchronized <async> -> sdram_domain_clk: DCCA {BUFFER} is fed by TRELLIS_FF "
          f"{ORIGIN}, clocked by core_clk, but its arrival is timed from no clock" in text,
          f"DCCA whose CLKI leg is left out of the timing fails ({tally})")

    run = Run()
    run.buffered_reset(2.0, event="posedge link_clk")
    code, text, tally = crossings(run.write(work / "other_clock"))
    check(code != 0 and "clocked by core_clk, but its arrival is timed from link_clk" in text,
          f"DCCA timed from a clock other than its flip-flop's fails ({tally})")

    run = Run()
    run.buffered_reset(9.1)
    code, text, tally = crossings(run.write(work / "slow"))
    check(code != 0 and "FAIL over its bound core_clk -> sdram_domain_clk: net core_reset 9.10 ns against 8.33 ns"
          in text, f"reset through a DCCA over its bound fails ({tally})")

    run = Run()
    run.crossing("mixed", "core_clk", "eth_tx_clk", driver="TRELLIS_COMB")
    code, text, tally = crossings(run.write(work / "lut"))
    check(code != 0 and "FAIL unsynchronized core_clk -> eth_tx_clk: TRELLIS_COMB mixed_launch drives TRELLIS_FF "
          "mixed_capture.M" in text, f"LUT into another domain's flip-flop fails ({tally})")


def test_unreadable(work):
    print("test_check_crossings: chains and runs that cannot be read", flush=True)
    run = Run()
    run.buffered_reset(2.0, origin="DCCA")
    code, text, tally = crossings(run.write(work / "chain"))
    check(code != 0 and f"DCCA {BUFFER} is fed by DCCA {ORIGIN}.CLKO, not by a flip-flop" in text,
          f"DCCA behind another DCCA fails ({tally})")

    run = Run()
    run.buffered_reset(2.0, clki=False)
    code, text, tally = crossings(run.write(work / "open_input"))
    check(code != 0 and f"DCCA {BUFFER} has no driven CLKI input" in text,
          f"DCCA with an undriven CLKI fails ({tally})")

    run = Run()
    run.buffered_reset(2.0)
    del run.cells[BUFFER]
    code, text, tally = crossings(run.write(work / "lost_buffer"))
    check(code != 0 and f"FAIL unsynchronized core_clk -> sdram_domain_clk: unknown {BUFFER} drives TRELLIS_FF "
          f"{META}.M" in text, f"driver missing from the routed netlist fails ({tally})")

    code, text, tally = crossings(Run().write(work / "no_detail", detailed=False))
    check(code != 0 and "FAIL the report has no detailed net timings" in text,
          f"report without detailed_net_timings fails ({tally})")

    code, text, tally = crossings(work / "missing")
    check(code != 0 and "FAIL cannot read the routed run" in text, f"missing run fails (exit {code})")


def main():
    global SCRIPT
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build" / "flowcheck" / "crossings"))
    parser.add_argument("--script", default=str(SCRIPT), help="crossing check to test")
    arguments = parser.parse_args()
    SCRIPT = Path(arguments.script).resolve()
    work = Path(arguments.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    test_synchronized(work)
    test_unsynchronized(work)
    test_unreadable(work)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
