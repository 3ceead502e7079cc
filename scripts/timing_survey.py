#!/usr/bin/env python3
"""Timing survey of a routed run"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_pnr import domain_of  # noqa: E402

ASYNC = ("<async>", "")
DEVICES = {"lfe5u_12f": "--12k", "lfe5u_25f": "--25k", "lfe5u_45f": "--45k", "lfe5u_85f": "--85k",
           "lfe5um_25f": "--um-25k", "lfe5um_45f": "--um-45k", "lfe5um_85f": "--um-85k",
           "lfe5um5g_25f": "--um5g-25k", "lfe5um5g_45f": "--um5g-45k", "lfe5um5g_85f": "--um5g-85k"}

# nextpnr times the upper cell of a carry pair from a table of its own, chosen by the relative placement
# constraint of the pair. That constraint is not restored when a routed netlist is read back, so the SDF
# written from it gives every carry cell the lower-cell arcs. The upper-cell arcs (ps) are put back here.
CARRY_UPPER = {"8": {("FCI", "F"): 293, ("FCI", "FCO"): 0}}

CLOCK_PORT = re.compile(r"^(CLK|CLKA|CLKB|CLK[0-3]|WCK)$")
PIN = re.compile(r"^((?:\\.|[^\s/])+)/((?:\\.|[^\s/])+)$")
TRIPLE = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INTERCONNECT = re.compile(r"^\(INTERCONNECT ((?:\\.|\S)+) ((?:\\.|\S)+) " + TRIPLE + r" " + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\(IOPATH ((?:\\.|[^\s()])+) ((?:\\.|[^\s()])+) " + TRIPLE + r" " + TRIPLE + r"\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) ((?:\\.|[^\s()])+)\) \((posedge|negedge) "
                       r"((?:\\.|[^\s()])+)\) " + TRIPLE + r" " + TRIPLE + r"\)$")
SDF_SKIP = re.compile(r"^(\(DELAYFILE|\(SDFVERSION|\(DESIGN|\(VENDOR|\(PROGRAM|\(DIVIDER|\(DATE|\(VERSION|"
                      r"\(CELL$|\(CELLTYPE|\(DELAY$|\(ABSOLUTE$|\(TIMINGCHECK$|\)+$)")
BEL = re.compile(r"^X(\d+)/Y(\d+)/(\S+)$")
FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': ([\d.]+) MHz "
                       r"\((?:PASS|FAIL) at ([\d.]+) MHz\)$")
HISTOGRAM_LEGEND = re.compile(r"^Info:\s+(?:legend: )?\* represents (\d+) endpoint\(s\)$")
HISTOGRAM_PLUS = re.compile(r"^Info:\s+\+ represents \[1,(\d+)\) endpoint\(s\)$")
HISTOGRAM_ROW = re.compile(r"^Info: \[\s*(-?\d+),\s*(-?\d+)\) \|(\**)([+ ]?)$")
EVENT = re.compile(r"^(posedge|negedge) (.+)$")

checks = []


def progress(text):
    print(f"timing_survey: {text}", flush=True)


def check(good, text):
    checks.append((bool(good), text))
    print(("PASS " if good else "FAIL ") + text, flush=True)
    return good


class InputError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    match = PIN.match(text)
    if not match:
        raise InputError(f"SDF pin not understood: {text}")
    return unescape(match.group(1)), unescape(match.group(2))


def ns(picoseconds):
    return picoseconds / 1000.0


def ps(nanoseconds):
    return int(round(nanoseconds * 1000.0))


def clock_name(net):
    return domain_of(net) if net else "<async>"


# Inputs

def read_netlist(path):
    """Cells, net drivers, net users and net names of a routed nextpnr netlist."""
    with open(path) as handle:
        data = json.load(handle)
    modules = data.get("modules") or {}
    tops = [name for name, module in modules.items() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise InputError(f"{path}: expected one top module, found {len(tops)}")
    module = modules[tops[0]]
    for section in ("cells", "netnames", "settings"):
        if section not in module:
            raise InputError(f"{path}: no {section} section")
    settings = module["settings"]
    if str(settings.get("route", "0")).strip("0") == "":
        raise InputError(f"{path}: the netlist is not routed")

    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or not net.get("hide_name")):
                names[bit] = name
    cells = {}
    driver = {}
    users = defaultdict(list)
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        location = (int(match.group(1)), int(match.group(2))) if match else None
        ports = {}
        for port, bits in cell.get("connections", {}).items():
            if len(bits) != 1 or not isinstance(bits[0], int):
                continue
            direction = cell["port_directions"].get(port)
            ports[port] = bits[0]
            if direction == "output":
                driver[bits[0]] = (name, port)
            elif direction == "input":
                users[bits[0]].append((name, port))
        cells[name] = {"type": cell["type"], "parameters": cell.get("parameters", {}), "bel": bel,
                       "location": location, "ports": ports}
    return settings, cells, driver, users, names


def read_sdf(path):
    """Interconnect delays, cell arcs and setup checks (ps, slow corner) of an SDF file."""
    interconnect = {}
    arcs = defaultdict(list)
    setups = defaultdict(dict)
    instance = None
    timescale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("(INTERCONNECT "):
                match = INTERCONNECT.match(text)
                if not match:
                    raise InputError(f"{path}:{number}: line not understood: {text[:120]}")
                interconnect[split_pin(match.group(1)) + split_pin(match.group(2))] = int(match.group(5))
            elif text.startswith("(IOPATH "):
                match = IOPATH.match(text)
                if not match or instance is None:
                    raise InputError(f"{path}:{number}: line not understood: {text[:120]}")
                arcs[instance].append((unescape(match.group(1)), unescape(match.group(2)), int(match.group(5))))
            elif text.startswith("(SETUPHOLD "):
                match = SETUPHOLD.match(text)
                if not match or instance is None:
                    raise InputError(f"{path}:{number}: line not understood: {text[:120]}")
                key = (unescape(match.group(2)), unescape(match.group(4)), match.group(3))
                setups[instance][key] = max(setups[instance].get(key, -10 ** 9), int(match.group(7)))
            elif text.startswith("(INSTANCE"):
                instance = unescape(text[len("(INSTANCE"):].rstrip(")").strip())
            elif text.startswith("(TIMESCALE"):
                timescale = text
            elif not SDF_SKIP.match(text):
                raise InputError(f"{path}:{number}: line not understood: {text[:120]}")
    if timescale != "(TIMESCALE 1ps)":
        raise InputError(f"{path}: timescale {timescale} where 1ps is expected")
    if not interconnect:
        raise InputError(f"{path}: no interconnect delays")
    return interconnect, arcs, setups


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    for section in ("critical_paths", "detailed_net_timings", "fmax"):
        if not report.get(section):
            raise InputError(f"{path}: section {section} missing or empty "
                             f"(nextpnr needs --report and --detailed-timing-report)")
    return report


def read_log(path):
    """Max frequency lines and slack histogram of the last timing analysis in a nextpnr log."""
    lines = Path(path).read_text(errors="replace").splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Info: Slack histogram:")]
    if not starts:
        raise InputError(f"{path}: no slack histogram")
    start = starts[-1]
    legend = HISTOGRAM_LEGEND.match(lines[start + 1]) if start + 1 < len(lines) else None
    plus = HISTOGRAM_PLUS.match(lines[start + 2]) if start + 2 < len(lines) else None
    if not legend or not plus:
        raise InputError(f"{path}:{start + 2}: histogram legend not understood")
    rows = []
    for index in range(start + 3, len(lines)):
        line = lines[index]
        if not line.startswith("Info: ["):
            break
        match = HISTOGRAM_ROW.match(line)
        if not match:
            raise InputError(f"{path}:{index + 1}: histogram line not understood: {line}")
        rows.append((int(match.group(1)), int(match.group(2)), len(match.group(3)), match.group(4) == "+"))
    if not rows:
        raise InputError(f"{path}: slack histogram without rows")

    fmax = {}
    for line in lines[:start]:
        match = FMAX_LINE.match(line)
        if match:
            fmax[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif "Max frequency for clock" in line:
            raise InputError(f"{path}: max frequency line not understood: {line}")
    if not fmax:
        raise InputError(f"{path}: no max frequency lines")
    return {"legend": int(legend.group(1)), "rows": rows, "fmax": fmax}


def write_sdf(netlist, settings, folder):
    """SDF of a routed netlist, written by nextpnr reading it back without placing or routing."""
    sdf = folder / "routed.sdf"
    stamp = folder / "routed.sdf.source"
    source = f"{Path(netlist).resolve()} {os.path.getsize(netlist)} {os.path.getmtime(netlist)}"
    if sdf.exists() and stamp.exists() and stamp.read_text() == source:
        progress(f"reusing {sdf}")
        return sdf
    device = DEVICES.get(settings.get("arch.type", ""))
    if device is None or "arch.package" not in settings or "arch.speed" not in settings:
        raise InputError(f"{netlist}: device not recorded in the netlist settings")
    command = ["nextpnr-ecp5", device, "--package", settings["arch.package"], "--speed", settings["arch.speed"],
               "--json", str(netlist), "--no-pack", "--no-place", "--no-route", "--sdf", str(sdf),
               "-l", str(folder / "routed_sdf.log"), "-q"]
    if str(settings.get("arch.ooc", "0")).strip("0"):
        command.append("--out-of-context")
    folder.mkdir(parents=True, exist_ok=True)
    progress("writing the SDF with nextpnr: " + " ".join(command))
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not sdf.exists():
        raise InputError(f"nextpnr could not write the SDF (exit {result.returncode}): "
                         f"{(result.stdout + result.stderr).strip()[-500:]}")
    stamp.write_text(source)
    progress(f"SDF written in {time.time() - started:.0f} s")
    return sdf


# Timing graph

class Graph:
    def __init__(self):
        self.index = {}
        self.pins = []
        self.out = []
        self.incoming = []

    def node(self, cell, port):
        key = (cell, port)
        number = self.index.get(key)
        if number is None:
            number = len(self.pins)
            self.index[key] = number
            self.pins.append(key)
            self.out.append([])
            self.incoming.append(0)
        return number

    def edge(self, source, sink, delay, kind):
        self.out[source].append((sink, delay, kind))
        self.incoming[sink] += 1

    def order(self):
        incoming = list(self.incoming)
        ready = [number for number, count in enumerate(incoming) if count == 0]
        order = []
        while ready:
            number = ready.pop()
            order.append(number)
            for sink, _, _ in self.out[number]:
                incoming[sink] -= 1
                if incoming[sink] == 0:
                    ready.append(sink)
        if len(order) != len(self.pins):
            looped = [self.pins[number] for number, count in enumerate(incoming) if count > 0][:5]
            raise InputError(f"combinational loop through {len(self.pins) - len(order)} pins, e.g. {looped}")
        return order


def build_graph(settings, cells, driver, users, interconnect, arcs, setups):
    """Pins joined by routed nets and cell arcs, with start points and end points per clock domain."""
    graph = Graph()
    starts = defaultdict(list)
    ends = defaultdict(list)
    stats = {"upper_carry": set(), "missing_net": []}
    carry_upper = CARRY_UPPER.get(str(settings.get("arch.speed", "")))
    if carry_upper is None:
        raise InputError(f"no upper carry arcs for speed grade {settings.get('arch.speed')}")

    # Net arcs
    for bit, (source_cell, source_port) in driver.items():
        for sink_cell, sink_port in users.get(bit, ()):
            key = (source_cell, source_port, sink_cell, sink_port)
            delay = interconnect.get(key)
            if delay is None:
                stats["missing_net"].append(key)
                continue
            graph.edge(graph.node(source_cell, source_port), graph.node(sink_cell, sink_port), delay, bit)

    # Cell arcs, launch arcs and setup checks
    for name, cell in cells.items():
        cell_arcs = arcs.get(name, ())
        cell_setups = setups.get(name, {})
        clocks = {clock for _, clock, _ in cell_setups}
        clocks |= {source for source, _, _ in cell_arcs if CLOCK_PORT.match(source)}
        upper = (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2"
                 and cell["bel"].endswith(".K1"))
        for source, sink, delay in cell_arcs:
            if source in clocks:
                net = cell["ports"].get(source)
                if net is None or sink not in cell["ports"]:
                    continue
                mux = cell["parameters"].get(f"{source}MUX", cell["parameters"].get("CLKMUX", ""))
                edge = "negedge" if mux == "INV" else "posedge"
                starts[(net, edge)].append((graph.node(name, sink), delay))
                continue
            if upper and (source, sink) in carry_upper:
                delay = carry_upper[(source, sink)]
                stats["upper_carry"].add(name)
            graph.edge(graph.node(name, source), graph.node(name, sink), delay, None)
        for (port, clock, edge), setup in cell_setups.items():
            net = cell["ports"].get(clock)
            if net is None or port not in cell["ports"]:
                continue
            ends[(net, edge)].append((graph.node(name, port), setup))

        # I/O pins are start and end points of the unclocked domain
        if cell["type"] == "TRELLIS_IO":
            if "O" in cell["ports"]:
                starts[ASYNC].append((graph.node(name, "O"), 0))
            for port in ("I", "T"):
                if port in cell["ports"]:
                    ends[ASYNC].append((graph.node(name, port), 0))
    return graph, starts, ends, stats


def propagate(graph, order, starts, without=None):
    """Latest arrival (ps) and its predecessor at every pin reached from the given start points."""
    arrival = {}
    previous = {}
    for pin, delay in starts:
        if delay > arrival.get(pin, -math.inf):
            arrival[pin] = delay
            previous[pin] = None
    out = graph.out
    for pin in order:
        time_at = arrival.get(pin)
        if time_at is None:
            continue
        for sink, delay, kind in out[pin]:
            if kind is not None and kind == without:
                continue
            value = time_at + delay
            if value > arrival.get(sink, -math.inf):
                arrival[sink] = value
                previous[sink] = pin
    return arrival, previous


def nextpnr_ps(picoseconds):
    """Slack in ps as nextpnr bins it (float nanoseconds times 1000, truncated)."""
    return int(numpy.float32(numpy.float32(picoseconds * 0.001) * numpy.float32(1000.0)))


def histogram_rows(slacks, bins=20, width=60):
    """Rows of the nextpnr slack histogram for a list of slacks in ps."""
    counts = defaultdict(int)
    for slack in slacks:
        counts[nextpnr_ps(slack)] += 1
    low, high = min(counts), max(counts)
    size = max(1, math.ceil(numpy.float32(high - low + 1) / numpy.float32(bins)))
    totals = [0] * bins
    for slack, count in counts.items():
        totals[min(bins - 1, max(0, (slack - low) // size))] += count
    peak = max(totals)
    width = min(width, peak)
    rows = [(low + size * index, low + size * (index + 1), totals[index] * width // peak,
             (totals[index] * width) % peak > 0) for index in range(bins)]
    return peak // width, rows


# Paths

def hierarchy(name):
    parts, depth, current = [], 0, ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def unit_of(cell):
    levels = []
    for part in hierarchy(cell)[:-1]:
        if part.startswith("$") or len(levels) == 2:
            break
        levels.append(part)
    return ".".join(levels) or "(top)"


def trace(previous, pin):
    pins = [pin]
    while previous.get(pins[-1]) is not None:
        pins.append(previous[pins[-1]])
    return pins[::-1]


def path_steps(graph, pins, launch, setup, fanout, names):
    """Steps of a path as (type, delay ps, pin, net) from its start pin to its end pin."""
    first = graph.pins[pins[0]]
    steps = [("clk-to-q" if launch is not None else "source", launch or 0, first, None)]
    for source, sink in zip(pins, pins[1:]):
        delay, bit = next((delay, kind) for target, delay, kind in graph.out[source] if target == sink)
        if bit is None:
            steps.append(("logic", delay, graph.pins[sink], None))
        else:
            steps.append(("routing", delay, graph.pins[sink], (names.get(bit, str(bit)), fanout.get(bit, 0), bit)))
    steps.append(("setup", setup, graph.pins[pins[-1]], None))
    return steps


def format_path(steps, cells, indent="      "):
    lines = [f"{indent}{'type':9} {'delay':>7} {'total':>7}  {'location':9}  pin"]
    total = 0
    for kind, delay, (cell, port), net in steps:
        total += delay
        location = cells.get(cell, {}).get("location")
        place = f"({location[0]},{location[1]})" if location else ""
        text = f"{cell}.{port}"
        if kind == "routing" and delay == 0 and port == "FCI":
            continue
        if net is not None:
            text = f"net {net[0]} (fan-out {net[1]}) -> {text}"
        if kind == "setup":
            text = ""
        lines.append(f"{indent}{kind:9} {ns(delay):7.3f} {ns(total):7.3f}  {place:9}  {text}")
    return lines


# Survey

def survey(run, sdf_path, work, tolerance, group_limit, net_limit, margin=0):
    started = time.time()
    run = Path(run)
    text = []

    def emit(line=""):
        text.append(line)

    netlist = run / "routed.json"
    for name in ("routed.json", "report.json", "nextpnr.log"):
        if not check((run / name).is_file(), f"input {run / name} present"):
            raise InputError(f"{run / name} missing")

    progress(f"reading {netlist}")
    settings, cells, driver, users, names = read_netlist(netlist)
    progress(f"{len(cells)} cells, {len(driver)} driven nets")
    progress(f"reading {run / 'report.json'}")
    report = read_report(run / "report.json")
    progress(f"reading {run / 'nextpnr.log'}")
    log = read_log(run / "nextpnr.log")
    sdf_path = Path(sdf_path) if sdf_path else write_sdf(netlist, settings, Path(work))
    progress(f"reading {sdf_path}")
    interconnect, arcs, setups = read_sdf(sdf_path)
    progress(f"{len(interconnect)} net arcs, {sum(len(value) for value in arcs.values())} cell arcs, "
             f"{sum(len(value) for value in setups.values())} setup checks")

    progress("building the timing graph")
    graph, starts, ends, stats = build_graph(settings, cells, driver, users, interconnect, arcs, setups)
    order = graph.order()
    fanout = {bit: len(sinks) for bit, sinks in users.items()}
    check(not stats["missing_net"], f"every routed net arc has an SDF delay ({len(stats['missing_net'])} missing"
          + (f", e.g. {stats['missing_net'][0]})" if stats["missing_net"] else ")"))
    strangers = sorted(set(arcs) - set(cells) - {""}) + sorted(set(setups) - set(cells))
    strangers += sorted({key[index] for key in interconnect for index in (0, 2)} - set(cells))
    check(not strangers, f"every SDF instance is a cell of the netlist ({len(strangers)} are not"
          + (f", e.g. {strangers[0]})" if strangers else ")"))
    progress(f"{len(graph.pins)} pins, {len(starts)} launch domains, {len(stats['upper_carry'])} upper carry cells")

    # Arrival per launch domain
    arrivals = {}
    for domain, points in sorted(starts.items(), key=lambda item: str(item[0])):
        progress(f"propagating {clock_name(names.get(domain[0]) if domain != ASYNC else None)} "
                 f"from {len(points)} start points")
        arrivals[domain] = propagate(graph, order, points)
    launch_delay = {domain: dict(points) for domain, points in starts.items()}

    # Periods from the report
    periods = {}
    for clock, figures in report["fmax"].items():
        periods[clock] = int(round(1.0e6 / figures["constraint"]))

    # Endpoint slacks of same-clock pairs
    endpoints = defaultdict(list)
    all_slacks = []
    for capture, points in ends.items():
        if capture == ASYNC:
            continue
        clock = names.get(capture[0], str(capture[0]))
        for launch in arrivals:
            if launch == ASYNC or launch[0] != capture[0]:
                continue
            arrival, previous = arrivals[launch]
            if clock not in periods:
                if any(pin in arrival for pin, _ in points):
                    check(False, f"clock {clock} has same-clock paths but no constraint in report.json")
                continue
            period = periods[clock] if launch[1] == capture[1] else periods[clock] // 2
            for pin, setup in points:
                if pin in arrival:
                    slack = period - (arrival[pin] + setup)
                    endpoints[clock].append((slack, pin, launch, setup))
                    all_slacks.append(slack)

    # Validation against nextpnr
    progress("comparing with nextpnr")
    validate(report, log, graph, arrivals, launch_delay, ends, endpoints, all_slacks, periods, tolerance)

    # Cell arcs
    emit("Cell arcs")
    emit("  Net and cell delays are those of the SDF that nextpnr writes from the routed netlist (slow corner).")
    emit(f"  Assumed: the upper cells of {len(stats['upper_carry'])} carry pairs take "
         + ", ".join(f"{source}->{sink} {ns(delay):.3f} ns" for (source, sink), delay in
                     sorted(CARRY_UPPER[str(settings.get('arch.speed'))].items()))
         + " in place of the lower-cell values in the SDF.")
    emit(f"  {'type':18} {'arc':20} {'delay (ns)':>10} {'count':>7}")
    for (kind, arc, delay), count in sorted(arc_table(cells, arcs, setups, settings).items()):
        emit(f"  {kind:18} {arc:20} {ns(delay):10.3f} {count:7d}")

    # Survey per clock
    context = {"graph": graph, "order": order, "arrivals": arrivals, "starts": starts, "ends": ends,
               "launch_delay": launch_delay, "cells": cells, "names": names, "fanout": fanout}
    for clock in sorted(endpoints, key=lambda clock: min(item[0] for item in endpoints[clock])):
        progress(f"grouping the endpoints of {clock_name(clock)}")
        emit()
        emit_clock(emit, context, clock, endpoints[clock], periods[clock], group_limit, net_limit, margin)

    # Unclocked paths
    emit()
    emit("Unclocked I/O paths (nextpnr constrains none, listed for completeness)")
    unclocked = arrivals.get(ASYNC, ({}, {}))[0]
    to_pins = [(arrival[pin], pin) for launch, (arrival, _) in arrivals.items() if launch != ASYNC
               for pin, _ in ends.get(ASYNC, ()) if pin in arrival]
    from_pins = [(unclocked[pin] + setup, pin) for capture, points in ends.items() if capture != ASYNC
                 for pin, setup in points if pin in unclocked]
    for label, found in (("register to output pin", to_pins), ("input pin to register", from_pins)):
        if found:
            delay, pin = max(found)
            emit(f"  {label}: {len(found)} paths, longest {ns(delay):.3f} ns to {pin_name(graph, pin)}")
        else:
            emit(f"  {label}: none")

    header = [f"Timing survey of {run.resolve()}"]
    version = run / "version.txt"
    if version.exists():
        header.append(version.read_text().strip())
    header += [f"SDF {sdf_path}", "", "Checks"]
    header += [("PASS " if good else "FAIL ") + line for good, line in checks]
    progress(f"done in {time.time() - started:.0f} s")
    return header + [""] + text


def arc_table(cells, arcs, setups, settings):
    """Distinct cell arcs of the SDF by cell type, with bus indices dropped."""
    table = defaultdict(int)
    carry_upper = CARRY_UPPER[str(settings.get("arch.speed"))]
    for name, cell_arcs in arcs.items():
        cell = cells.get(name)
        if cell is None:
            continue
        upper = (cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "CCU2"
                 and cell["bel"].endswith(".K1"))
        kind = cell["type"] + ("/CCU2" if cell["parameters"].get("MODE") == "CCU2" else "")
        for source, sink, delay in cell_arcs:
            if upper and (source, sink) in carry_upper:
                delay = carry_upper[(source, sink)]
            table[(kind, bus(source) + "->" + bus(sink), delay)] += 1
    for name, checks_of in setups.items():
        cell = cells.get(name)
        if cell is None:
            continue
        for (port, clock, _), setup in checks_of.items():
            table[(cell["type"], "setup " + bus(port) + "->" + clock, setup)] += 1
    return table


def bus(port):
    return port if CLOCK_PORT.match(port) else re.sub(r"\d+$", "", port)


def pin_name(graph, pin):
    cell, port = graph.pins[pin]
    return f"{cell}.{port}"


def validate(report, log, graph, arrivals, launch_delay, ends, endpoints, all_slacks, periods, tolerance):
    index = graph.index
    arc_of = defaultdict(dict)
    for pin in range(len(graph.pins)):
        for sink, delay, kind in graph.out[pin]:
            arc_of[pin][sink] = delay

    # Steps of every reported path
    steps = mismatched = 0
    examples = []
    for path in report["critical_paths"]:
        for step in path["path"]:
            source = index.get((step["from"]["cell"], step["from"]["port"]))
            sink = index.get((step["to"]["cell"], step["to"]["port"]))
            if step["type"] in ("routing", "logic"):
                ours = arc_of.get(source, {}).get(sink) if source is not None and sink is not None else None
            elif step["type"] == "clk-to-q":
                ours = next((launch_delay[domain][sink] for domain in launch_delay if sink in launch_delay[domain]), None)
            elif step["type"] == "setup":
                ours = next((setup for points in ends.values() for pin, setup in points if pin == sink), None)
            else:
                continue
            steps += 1
            if ours is None or abs(ours - ps(step["delay"])) > 1:
                mismatched += 1
                if len(examples) < 3:
                    examples.append(f"{step['type']} {step['to']['cell']}.{step['to']['port']}: nextpnr "
                                    f"{ps(step['delay'])} ps, survey {ours}")
    check(steps and not mismatched, f"{steps - mismatched} of {steps} steps of the {len(report['critical_paths'])} "
          f"nextpnr paths have the same delay in the survey graph" + (f" ({'; '.join(examples)})" if examples else ""))

    # Arrival at every endpoint nextpnr lists
    ours = defaultdict(set)
    for domain, (arrival, _) in arrivals.items():
        for capture, points in ends.items():
            for pin, _ in points:
                if pin in arrival:
                    ours[pin].add(arrival[pin])
    listed = defaultdict(set)
    unknown = 0
    for net in report["detailed_net_timings"]:
        for sink in net["endpoints"]:
            pin = index.get((sink["cell"], sink["port"]))
            if pin is None:
                unknown += 1
                continue
            listed[pin].add(ps(sink["delay"][1]))
    def same(values, mine):
        return (all(any(abs(value - other) <= 1 for other in mine) for value in values)
                and all(any(abs(value - other) <= 1 for value in values) for other in mine))

    differ = [(pin, sorted(values), sorted(ours.get(pin, ()))) for pin, values in listed.items()
              if not same(values, ours.get(pin, ()))]
    extra = [pin for pin in ours if pin not in listed]
    agree = len(listed) - len(differ)
    example = ""
    if differ:
        pin, values, mine = differ[0]
        example = f", e.g. {pin_name(graph, pin)} nextpnr {values} ps, survey {mine} ps"
    check(listed and not differ and not unknown,
          f"arrival at {agree} of {len(listed)} endpoints in detailed_net_timings equal to the survey within 1 ps"
          f" ({unknown} unknown pins{example})")
    check(not extra, f"every survey endpoint is listed by nextpnr ({len(extra)} not listed"
          + (f", e.g. {pin_name(graph, extra[0])})" if extra else ")"))

    # Worst path of every clock
    for path in report["critical_paths"]:
        launch, capture = path["from"], path["to"]
        if launch != capture:
            continue
        event = EVENT.match(launch)
        clock = event.group(2) if event else launch
        theirs = sum(ps(step["delay"]) for step in path["path"])
        found = endpoints.get(clock)
        if not found:
            check(False, f"{clock_name(clock)}: nextpnr reports a path of {ns(theirs):.3f} ns, the survey none")
            continue
        slack, pin, _, setup = min(found, key=lambda item: item[0])
        mine = periods[clock] - slack
        end = path["path"][-1]["to"]
        same = (end["cell"], end["port"]) == graph.pins[pin]
        error = abs(mine - theirs) / theirs if theirs else 1.0
        where = "same endpoint" if same else "endpoint " + pin_name(graph, pin)
        check(error <= tolerance, f"{clock_name(clock)}: worst path {ns(mine):.3f} ns, nextpnr critical path "
              f"{ns(theirs):.3f} ns ({100 * error:.1f}%, {where})")
        achieved = report["fmax"].get(clock, {}).get("achieved")
        if achieved:
            fmax = 1.0e6 / mine
            error = abs(fmax - achieved) / achieved
            check(error <= tolerance, f"{clock_name(clock)}: {fmax:.2f} MHz, nextpnr {achieved:.2f} MHz "
                  f"({100 * error:.1f}%)")
    missing = [clock for clock in endpoints if not any(path["from"] == path["to"] and path["from"].endswith(" " + clock)
                                                       for path in report["critical_paths"])]
    check(not missing, f"nextpnr reports a critical path for every clock of the survey "
          f"({', '.join(clock_name(clock) for clock in missing) or 'all present'})")

    # Slack histogram of the log
    legend, rows = histogram_rows(all_slacks) if all_slacks else (0, [])
    same = legend == log["legend"] and rows == log["rows"]
    differs = next((f"; first difference: nextpnr {theirs}, survey {mine}" for theirs, mine in zip(log["rows"], rows)
                    if theirs != mine), "")
    check(same, f"slack histogram of the {len(all_slacks)} same-clock endpoint pairs equals the nextpnr log "
          f"({len(rows)} bins, legend {legend} against {log['legend']}{differs})")


def emit_clock(emit, context, clock, found, period, group_limit, net_limit, under=0):
    graph, cells, names, fanout = context["graph"], context["cells"], context["names"], context["fanout"]
    # With a margin, the groups below take every endpoint whose slack is under it (near-critical paths);
    # the endpoint count and total negative slack stay those of the endpoints that fail.
    failing = sorted((item for item in found if item[0] < under), key=lambda item: item[0])
    pins = {item[1] for item in found}
    failing_pins = {item[1] for item in failing if item[0] < 0}
    worst = min(item[0] for item in found)
    total = sum(item[0] for item in failing if item[0] < 0)
    emit(f"Clock {clock_name(clock)} ({1.0e6 / period:.2f} MHz, period {ns(period):.3f} ns)")
    emit(f"  {len(pins)} endpoints, {len(failing_pins)} failing, worst slack {ns(worst):.3f} ns, "
         f"total negative slack {ns(total):.3f} ns")

    # Slack histogram
    emit("  Slack histogram (ns)")
    slacks = [item[0] for item in found]
    low, high = min(slacks), max(slacks)
    edges = sorted(set([low] + [value for value in range(-20000, 20001, 1000) if low < value <= high] + [high + 1]))
    counts = [sum(1 for value in slacks if left <= value < right) for left, right in zip(edges, edges[1:])]
    for left, right, count in zip(edges, edges[1:], counts):
        emit(f"    [{ns(left):7.3f}, {ns(right):7.3f})  {count:7d}  {'#' * math.ceil(50 * count / max(counts))}")
    if not failing:
        return

    # Groups by source and destination unit
    groups = defaultdict(list)
    nets = {}
    for slack, pin, launch, setup in failing:
        arrival, previous = context["arrivals"][launch]
        chain = trace(previous, pin)
        launch_at = context["launch_delay"][launch][chain[0]]
        steps = path_steps(graph, chain, launch_at, setup, fanout, names)
        routing = sum(step[1] for step in steps if step[0] == "routing")
        logic = sum(step[1] for step in steps if step[0] != "routing")
        groups[(unit_of(graph.pins[chain[0]][0]), unit_of(graph.pins[pin][0]))].append((slack, steps, routing, logic))
        for step in steps:
            if step[0] == "routing":
                name, count, bit = step[3]
                entry = nets.setdefault(bit, {"name": name, "fanout": count, "paths": 0, "worst": 0, "delay": 0})
                entry["paths"] += 1
                entry["worst"] = min(entry["worst"], slack)
                entry["delay"] = max(entry["delay"], step[1])

    ranked = sorted(groups.items(), key=lambda item: (min(entry[0] for entry in item[1]), -len(item[1])))
    label = "Failing endpoints" if under == 0 else f"Endpoints with slack under {ns(under):.3f} ns"
    emit(f"  {label} by source unit -> destination unit ({len(groups)} groups)")
    emit(f"    {'worst':>7} {'count':>6} {'routing':>8} {'logic':>7} {'routing':>8}  group")
    emit(f"    {'(ns)':>7} {'':>6} {'(ns)':>8} {'(ns)':>7} {'share':>8}")
    for (source_unit, sink_unit), entries in ranked:
        slack, steps, routing, logic = min(entries, key=lambda entry: entry[0])
        share = sum(entry[2] for entry in entries) / max(1, sum(entry[2] + entry[3] for entry in entries))
        emit(f"    {ns(slack):7.3f} {len(entries):6d} {ns(routing):8.3f} {ns(logic):7.3f} {100 * share:7.0f}%  "
             f"{source_unit} -> {sink_unit}")
    emit("    Routing and logic are those of the worst path of the group. The routing share is taken over the")
    emit("    worst paths of every failing endpoint of the group, with clock-to-output and setup counted as logic.")

    emit(f"  Worst path per group (first {min(group_limit, len(ranked))})")
    for (source_unit, sink_unit), entries in ranked[:group_limit]:
        slack, steps, routing, logic = min(entries, key=lambda entry: entry[0])
        emit(f"    {source_unit} -> {sink_unit}: slack {ns(slack):.3f} ns, {len(entries)} endpoints, "
             f"{ns(logic):.3f} ns logic, {ns(routing):.3f} ns routing")
        for line in format_path(steps, cells):
            emit(line)

    emit(f"  Nets with the largest fan-out on failing paths (first {min(net_limit, len(nets))})")
    emit(f"    {'fan-out':>7} {'failing':>8} {'worst':>7} {'delay':>7}  net")
    emit(f"    {'':>7} {'paths':>8} {'(ns)':>7} {'(ns)':>7}")
    by_fanout = sorted(nets.items(), key=lambda item: (-item[1]["fanout"], item[1]["name"]))
    for bit, entry in by_fanout[:net_limit]:
        emit(f"    {entry['fanout']:7d} {entry['paths']:8d} {ns(entry['worst']):7.3f} {ns(entry['delay']):7.3f}  "
             f"{entry['name']}")

    # Endpoints that fail only through one net
    emit("  Failing endpoints left when one net is taken out of the graph (the nets on most failing paths)")
    emit(f"    {'failing':>8} {'worst':>7}  net")
    emit(f"    {'left':>8} {'(ns)':>7}")
    by_paths = sorted(nets.items(), key=lambda item: (-item[1]["paths"], item[1]["name"]))[:3]
    for bit, entry in by_paths:
        progress(f"timing {clock_name(clock)} without {entry['name']}")
        left = set()
        worst = 0
        for launch in {item[2] for item in failing}:
            arrival, _ = propagate(graph, context["order"], context["starts"][launch], without=bit)
            for slack, pin, capture_launch, setup in found:
                if capture_launch == launch and pin in arrival:
                    margin = slack + context["arrivals"][launch][0][pin] - arrival[pin]
                    if margin < 0:
                        left.add(pin)
                        worst = min(worst, margin)
        emit(f"    {len(left):8d} {ns(worst):7.3f}  {entry['name']} (fan-out {entry['fanout']}, "
             f"on {entry['paths']} failing paths)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder with routed.json, report.json and nextpnr.log")
    parser.add_argument("--sdf", help="SDF of the routed netlist (written with nextpnr when not given)")
    parser.add_argument("--work", default="build/survey", help="folder for the SDF written with nextpnr")
    parser.add_argument("--output", help="file for the survey text")
    parser.add_argument("--tolerance", type=float, default=0.03, help="allowed difference from nextpnr")
    parser.add_argument("--groups", type=int, default=20, help="groups whose worst path is listed")
    parser.add_argument("--nets", type=int, default=20, help="nets listed by fan-out")
    parser.add_argument("--margin", type=float, default=0.0,
                        help="group every endpoint with slack under this many ns (default 0: failing only)")
    arguments = parser.parse_args()

    try:
        lines = survey(arguments.run, arguments.sdf, arguments.work, arguments.tolerance, arguments.groups,
                       arguments.nets, round(arguments.margin * 1000))
    except (InputError, OSError, ValueError, KeyError) as error:
        check(False, f"survey could not run: {error}")
        print(f"{sum(good for good, _ in checks)} passed, {sum(not good for good, _ in checks)} failed")
        return 1
    print("\n".join(lines))
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text("\n".join(lines) + "\n")
        progress(f"written {arguments.output}")
    failed = sum(not good for good, _ in checks)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
