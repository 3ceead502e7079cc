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

    def unclocked(self, name, capture, destination, kind="EHXPLLL", port="M"):
        """A net with no clock, from a PLL LOCK output or a pin, into a flip-flop."""
        bit = self.net(name)
        self.cell(f"{name}_source", kind, **{"LOCK" if kind == "EHXPLLL" else "O": ("output", bit)})
        if capture not in self.cells:
            self.flop(capture, destination, **{port: ("input", bit)})
        self.timing(name, f"{name}_source", "LOCK" if kind == "EHXPLLL" else "O", "<async>",
                     [(capture, port, destination, 1.0)])
        return bit

    def stage(self, first, second, domain, through=None):
        """The next flip-flop behind a first stage, directly or through a LUT."""
        bit = self.net(f"{first}_q")
        self.cells[first]["port_directions"]["Q"] = "output"
        self.cells[first]["connections"]["Q"] = [bit]
        if through:
            out = self.net(f"{through}_f")
            self.cell(through, "TRELLIS_COMB", A=("input", bit), F=("output", out))
            bit = out
        self.flop(second, domain, M=("input", bit))

    def logic(self, first, lut):
        """A LUT on the output of a first stage."""
        bit = self.net(f"{first}_q")
        self.cells[first]["port_directions"]["Q"] = "output"
        self.cells[first]["connections"]["Q"] = [bit]
        self.cell(lut, "TRELLIS_COMB", A=("input", bit), B=("input", self.net(f"{lut}_b")),
                  F=("output", self.net(f"{lut}_f")))

    def write_netlist(self, path):
        """The cells alone, as synthesis writes them, without any timing."""
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        module = {"attributes": {"top": "1"}, "ports": {}, "cells": self.cells, "netnames": self.netnames}
        path.write_text(json.dumps({"modules": {"sonar_top": module}}, indent=1))
        return path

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


def crossings(folder, netlist=False):
    command = [sys.executable, str(SCRIPT), str(folder)] + (["--netlist"] if netlist else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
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


def test_first_stage(work):
    print("test_check_crossings: first flip-flops, sources with no clock and reset chains", flush=True)

    # Pass first stages into their next stage and a bus_sync word into logic
    run = Run()
    run.crossing("ready", "sdram_domain_clk", "core_clk", capture="status_sync.meta_TRELLIS_FF_Q")
    run.stage("status_sync.meta_TRELLIS_FF_Q", "status_sync.q_TRELLIS_FF_Q", "core_clk")
    run.crossing("lock", "link_clk", "core_clk", capture="lock_sync.meta_TRELLIS_FF_Q")
    run.stage("lock_sync.meta_TRELLIS_FF_Q", "lock_sync.q_TRELLIS_FF_Q", "core_clk", through="lock_sync.feed")
    run.crossing("number", "sdram_domain_clk", "core_clk", capture="merger.number_cross.dst_data_TRELLIS_FF_Q")
    run.logic("merger.number_cross.dst_data_TRELLIS_FF_Q", "registers.read_mux")
    code, text, tally = crossings(run.write(work / "next_stage"))
    check(code == 0 and tally == (20, 0), f"first flip-flop into its next stage, directly or through a "
          f"route-through LUT, and a bus_sync word into logic pass ({tally})")

    # Fail a single capture into logic or into another domain
    run = Run()
    run.crossing("ready", "sdram_domain_clk", "core_clk", capture="registers.status_seen_TRELLIS_FF_Q")
    run.logic("registers.status_seen_TRELLIS_FF_Q", "registers.read_mux")
    code, text, tally = crossings(run.write(work / "single_capture"))
    check(code != 0 and tally == (20, 1) and "FAIL first flip-flop registers.status_seen_TRELLIS_FF_Q of "
          "sdram_domain_clk -> core_clk drives TRELLIS_COMB registers.read_mux.A besides its next stage" in text,
          f"single capture flip-flop into logic fails ({tally})")

    run = Run()
    run.crossing("ready", "sdram_domain_clk", "core_clk", capture="status_sync.meta_TRELLIS_FF_Q")
    run.stage("status_sync.meta_TRELLIS_FF_Q", "status_sync.q_TRELLIS_FF_Q", "tx_clk")
    code, text, tally = crossings(run.write(work / "other_domain_stage"))
    check(code != 0 and "drives TRELLIS_FF status_sync.q_TRELLIS_FF_Q.M of tx_clk besides its next stage" in text,
          f"first flip-flop into a flip-flop of another domain fails ({tally})")

    # Fail a PLL lock into any flip-flop but a sync_bits
    run = Run()
    run.unclocked("pll_locked", "registers.status_seen_TRELLIS_FF_Q", "core_clk")
    code, text, tally = crossings(run.write(work / "lock_unsynchronized"))
    check(code != 0 and tally == (20, 1) and "FAIL unsynchronized no clock -> core_clk: EHXPLLL pll_locked_source "
          "reaches TRELLIS_FF registers.status_seen_TRELLIS_FF_Q.M with no sync_bits" in text,
          f"PLL LOCK into a core flip-flop fails ({tally})")

    run = Run()
    run.unclocked("pll_locked", "status_sync.meta_TRELLIS_FF_Q", "core_clk")
    run.stage("status_sync.meta_TRELLIS_FF_Q", "status_sync.q_TRELLIS_FF_Q", "core_clk")
    code, text, tally = crossings(run.write(work / "lock_synchronized"))
    check(code == 0 and tally == (20, 0) and "1 nets with no clock enter sync_bits in core_clk" in text,
          f"PLL LOCK into a sync_bits passes ({tally})")

    run = Run()
    run.unclocked("pll_locked", "status_sync.meta_TRELLIS_FF_Q", "core_clk")
    run.logic("status_sync.meta_TRELLIS_FF_Q", "registers.read_mux")
    code, text, tally = crossings(run.write(work / "lock_into_logic"))
    check(code != 0 and tally == (20, 1) and "FAIL first flip-flop status_sync.meta_TRELLIS_FF_Q of core_clk "
          "drives TRELLIS_COMB registers.read_mux.A" in text, f"PLL LOCK through one sync flip-flop into logic fails ({tally})")

    # Fail a pin into the core, pass one into its own interface
    run = Run()
    run.unclocked("mdio_in", "host.mdio_seen_TRELLIS_FF_Q", "core_clk", kind="TRELLIS_IO")
    run.unclocked("dq_in", "memory.pins.in_register_TRELLIS_FF_Q", "sdram_domain_clk", kind="TRELLIS_IO")
    code, text, tally = crossings(run.write(work / "pins"))
    check(code != 0 and tally == (20, 1) and "TRELLIS_IO mdio_in_source reaches TRELLIS_FF host.mdio_seen" in text
          and "in_register" not in text, f"pin into a core flip-flop fails, into its own interface's passes ({tally})")

    # Exempt resets only into reset_sync chains, whatever the net is called
    run = Run()
    bit = run.net("core_reset_hold")
    run.flop("clocks.core_reset_sync.copies[0].last_TRELLIS_FF_Q", "core_clk", Q=("output", bit))
    run.flop("transmit.sequencer.core_reset_seen.chain_TRELLIS_FF_Q", "tx_clk", LSR=("input", bit))
    run.timing("core_reset_hold", "clocks.core_reset_sync.copies[0].last_TRELLIS_FF_Q", "Q", "posedge core_clk",
               [("transmit.sequencer.core_reset_seen.chain_TRELLIS_FF_Q", "LSR", "tx_clk", 2.0)])
    code, text, tally = crossings(run.write(work / "reset_chain"))
    check(code == 0 and tally == (20, 0) and "1 reset assertions cross asynchronously into reset_sync chains" in text,
          f"reset into a reset_sync chain passes ({tally})")

    run.flop("transmit.sequencer.pending_TRELLIS_FF_Q", "tx_clk", LSR=("input", bit))
    run.nets[-1]["endpoints"].append({"cell": "transmit.sequencer.pending_TRELLIS_FF_Q", "port": "LSR",
                                      "event": "posedge tx_clk", "delay": [1.9, 2.0]})
    code, text, tally = crossings(run.write(work / "reset_named"))
    check(code != 0 and tally == (20, 1) and "FAIL reset core_clk -> tx_clk into TRELLIS_FF "
          "transmit.sequencer.pending_TRELLIS_FF_Q.LSR, which is no reset_sync chain (net core_reset_hold" in text,
          f"reset net named reset or hold into another flip-flop's LSR fails ({tally})")


def test_netlist(work):
    print("test_check_crossings: synthesized netlists", flush=True)

    # Judge a netlist without timing
    code, text, tally = crossings(Run().write_netlist(work / "netlist" / "plain.json"), netlist=True)
    check(code == 0 and tally == (20, 0) and "routed delays not judged" in text
          and "PASS core_clk -> sdram_domain_clk: 1 synchronized nets\n" in text,
          f"synthesized netlist with every listed crossing passes ({tally})")

    # Fail status bits captured once
    run = Run()
    run.crossing("ready", "sdram_domain_clk", "core_clk", capture="registers.status_seen_TRELLIS_FF_Q")
    run.logic("registers.status_seen_TRELLIS_FF_Q", "registers.read_mux")
    run.unclocked("pll_locked", "registers.status_seen_TRELLIS_FF_Q_1", "core_clk", port="DI")
    code, text, tally = crossings(run.write_netlist(work / "netlist" / "status.json"), netlist=True)
    check(code != 0 and tally == (20, 2) and "FAIL first flip-flop registers.status_seen_TRELLIS_FF_Q of "
          "sdram_domain_clk -> core_clk drives TRELLIS_COMB registers.read_mux.A" in text
          and "FAIL unsynchronized no clock -> core_clk: EHXPLLL pll_locked_source reaches TRELLIS_FF "
          "registers.status_seen_TRELLIS_FF_Q_1.DI" in text, f"status bits captured once fail ({tally})")

    # Fail a LUT between domains and a missing netlist
    run = Run()
    run.crossing("mixed", "core_clk", "eth_tx_clk", driver="TRELLIS_COMB")
    launch = run.cells["mixed_launch"]
    launch["port_directions"]["A"] = "input"
    launch["connections"]["A"] = [run.net("mixed_a")]
    run.flop("mixed_source", "core_clk", Q=("output", launch["connections"]["A"][0]))
    code, text, tally = crossings(run.write_netlist(work / "netlist" / "lut.json"), netlist=True)
    check(code != 0 and "FAIL unsynchronized core_clk -> eth_tx_clk: TRELLIS_COMB mixed_launch drives TRELLIS_FF "
          "mixed_capture.M" in text, f"LUT between domains in a synthesized netlist fails ({tally})")

    run = Run()
    run.cell("volume.accumulator", "ALU54B", CLK0=("input", run.clock_bits["core_clk"]))
    code, text, tally = crossings(run.write_netlist(work / "netlist" / "unknown.json"), netlist=True)
    check(code != 0 and tally == (20, 1) and "FAIL ALU54B volume.accumulator has no clock model" in text,
          f"cell type without a clock model fails ({tally})")

    code, text, tally = crossings(work / "netlist" / "missing.json", netlist=True)
    check(code != 0 and "FAIL cannot read the synthesized netlist" in text, f"missing netlist fails (exit {code})")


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
    test_first_stage(work)
    test_netlist(work)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
