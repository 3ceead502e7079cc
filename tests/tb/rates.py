"""Rates of the top level through its pins: sweep schedule, FIFOs, SDRAM load and Ethernet."""

import argparse
import json
import math
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402
import host_script  # noqa: E402
import run_tb  # noqa: E402
from sonar import datagrams  # noqa: E402

# Figures of the specification (cycle budget, SDRAM budget, FIFO depths)
SAMPLE_CYCLES = 1200
CYCLES_PER_BEAM = 4
SWEEP_FINISH_CYCLES = 4
SDRAM_HZ = 100e6
PEAK_MBPS = 400.0
USABLE_MBPS = 340.0
LOAD_SHARE = 0.2
ROW_CYCLES = 9
REFRESH_CYCLES = 7
REFRESH_INTERVAL_CYCLES = 700
RECORD_DEPTH = 2048
ETH_HZ = 125e6
GAP_BYTES = 12
SAMPLE_US = 10
PEAK_WINDOW_US = 1000
DEFAULT_PING_SAMPLES = 20000
# RUN after the duty limiter's cool-down, in a full-length build
RUN_MARGIN_US = 1000
SNAPSHOT_SAMPLES = 4096
SNAPSHOT_WORDS = SNAPSHOT_SAMPLES * 64
SNAPSHOT_FRAMES = SNAPSHOT_SAMPLES // 4
CAPTURE_SHARE_MBPS = PEAK_MBPS * 100 / 1000
# Clients whose words in a ping are fixed by the table or the host rather
# than by the ping length
PER_PING_CLIENTS = (0, 5, 6)
PACE_DEFAULT = re.compile(r"DEFAULT_VOLUME_PACE\s*=\s*16'd(\d+)\s*;")

# Pings formed by the image; the rest of the model's sweep is preloaded
DUT_PINGS = 2

# FIFOs whose filling loses data, by instance path; the others hold their
# writer back and may fill
LOSING_FIFOS = {
    "link.g_lane": "link frames",
    "pings.desc_fifo": "ping descriptors",
    "transmit": "ping descriptors",
    "fans.bin_fifo": "fan bins",
    "snapshots.capture_fifo": "snapshot capture",
    "host.rx_data_fifo": "received frames",
    "host.rx_descriptor_fifo": "received frame descriptors",
}

# Counters that must stay zero, in register order from COUNT_DROPPED; the
# interface leaves COUNT_LINK_LOST and COUNT_REALIGN to the power-up history
ZERO_COUNTERS = ["COUNT_DROPPED", "COUNT_ORPHAN_MARK", "COUNT_ORPHAN_PING", "COUNT_UNDERFLOW",
                 "COUNT_NOT_LOADED", "COUNT_ABANDONED", "COUNT_CRC", "COUNT_RX_BAD", "COUNT_DUTY"]
COUNTER_READ = re.compile(r"^\s+(COUNT_\w+) reads (\d+) ")

ROW_FIELDS = ["tag", "index", "time", "sdram_cycle", "read_beats", "write_beats", "active", "read", "write",
              "precharge", "refresh", "terminate"] + [f"client_{c}" for c in range(7)] + \
             ["eth_cycles", "other_cycles", "other_frames", "volume_cycles", "volume_frames",
              "snapshot_cycles", "snapshot_frames", "header_cycles", "header_frames", "core_cycle"]
CLIENT_NAMES = ["table stream", "fan writer", "snapshot capture", "volume merger", "snapshot readout",
                "host slot writes", "table checker"]


class Judge:
    """PASS or FAIL lines with the measured figure, the limit and the margin.
    A planted check has its limit moved past the measured figure."""

    def __init__(self, results, planted):
        self.results = results
        self.planted = planted
        # Added to the names of the checks that each part of a split run makes
        self.suffix = ""

    def compare(self, name, measured, relation, limit, unit="", text=""):
        if measured is None:
            return self.results.check(False, name + self.suffix, f"not measured{', ' + text if text else ''}")
        if name in self.planted or "all" in self.planted:
            step = 1 if float(measured).is_integer() else max(1e-3, abs(measured) * 0.01)
            limit = {"<": measured, "<=": measured - step, ">": measured, ">=": measured + step,
                     "==": measured + 1}[relation]
            text = (text + ", " if text else "") + "planted limit"
        ok = {"<": measured < limit, "<=": measured <= limit, ">": measured > limit,
              ">=": measured >= limit, "==": measured == limit}[relation]
        margin = limit - measured if relation in ("<", "<=") else measured - limit
        figure = lambda value: f"{value:,.0f}" if float(value).is_integer() or abs(value) >= 100 \
            else f"{value:,.3g}"
        detail = f"measured {figure(measured)}{unit}, limit {relation} {figure(limit)}{unit}"
        if relation != "==":
            detail += f", margin {figure(margin)}{unit}"
        return self.results.check(ok, name + self.suffix, detail + (f", {text}" if text else ""))


def read_summary(path):
    summary, lists = {}, {}
    if not path.exists():
        return None, None
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2:
            summary[fields[0]] = float(fields[1])
        elif len(fields) > 2:
            lists.setdefault(fields[0], []).append([float(value) for value in fields[1:]])
    return summary, lists


def read_rows(path):
    rows = []
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != len(ROW_FIELDS):
            continue
        row = {name: (value if name == "tag" else float(value)) for name, value in zip(ROW_FIELDS, fields)}
        rows.append(row)
    return rows


def read_fifos(path):
    fifos = []
    if not path.exists():
        return fifos
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5:
            fifos.append({"path": fields[0], "depth": int(fields[1]), "highest": int(fields[2]),
                          "pushes": int(fields[3]), "refused": int(fields[4])})
    return fifos


def between(first, last, key):
    return last[key] - first[key]


def load_mbps(first, last):
    """SDRAM data rate at the pins between two rows, in MB/s."""
    seconds = (last["time"] - first["time"]) * 1e-12
    beats = between(first, last, "read_beats") + between(first, last, "write_beats")
    return 4.0 * beats / seconds / 1e6 if seconds > 0 else None


def judge_schedule(judge, case, summary):
    """Engine cycles per range sample and the slack left by the sample schedule."""
    beams = case.get("beams", 256)
    used_limit = CYCLES_PER_BEAM * beams + SWEEP_FINISH_CYCLES
    if summary is None:
        for name in ("engine_cycles_per_sample", "sample_schedule_slack", "sweep_overruns", "sweep_beams"):
            judge.compare(name, None, "<=", 0, text="no monitor summary")
        return
    judge.compare("sweep_beams", summary.get("sweep_beams"), "==", beams, "",
                  f"{summary.get('sweeps', 0):.0f} sweeps of the image's pings")
    judge.compare("engine_cycles_per_sample", summary.get("sweep_used_most"), "<=", used_limit, " cycles",
                  f"{CYCLES_PER_BEAM * beams} of {SAMPLE_CYCLES} plus {SWEEP_FINISH_CYCLES} to finish, "
                  f"fewest {summary.get('sweep_used_least', 0):.0f}")
    nominal = SAMPLE_CYCLES - used_limit
    judge.compare("sample_schedule_slack", summary.get("slack_least") if summary.get("slack_samples") else None,
                  ">", 0, " cycles",
                  f"{summary.get('slack_samples', 0):.0f} samples, nominal {nominal}, sample period "
                  f"{summary.get('sample_period_least', 0):.0f} to {summary.get('sample_period_most', 0):.0f} "
                  f"cycles, longest wait for a sweep {summary.get('sweep_wait_most', 0):.0f}")
    judge.compare("sweep_overruns", summary.get("sweep_overruns"), "==", 0)


def judge_records(judge, summary, lists):
    """Lowest record FIFO level while each ping of the image is formed."""
    levels = lists.get("record_least", []) if lists else []
    for ping in range(DUT_PINGS):
        found = [row for row in levels if int(row[0]) == ping]
        level = found[0][1] if found else None
        sample = f"at sample {found[0][2]:.0f}" if found else "ping not formed"
        judge.compare(f"record_fifo_lowest_ping_{ping}", level, ">", 0, " records",
                      f"{sample} of a {RECORD_DEPTH}-record FIFO")


def judge_fifos(judge, fifos, results):
    """High-water mark of every FIFO of the data path against its depth."""
    if not results.check(len(fifos) > 0, "fifo_monitors_reported" + judge.suffix, f"{len(fifos)} FIFOs"):
        return
    for fifo in sorted(fifos, key=lambda entry: entry["path"]):
        path = re.sub(r"\.unnamedblk\d+$", "", fifo["path"].replace("tb_top.dut.", "").replace(".rate_level", ""))
        losing = [label for key, label in LOSING_FIFOS.items() if path.startswith(key)]
        if losing:
            judge.compare(f"fifo_high_water {path}", fifo["highest"], "<", fifo["depth"], " entries",
                          f"{losing[0]}, {fifo['pushes']} pushes, {fifo['refused']} refused")
        else:
            results.note(f"fifo {path}: high-water {fifo['highest']} of {fifo['depth']}, {fifo['pushes']} pushes, "
                         f"{fifo['refused']} cycles held back (the writer waits)")
    refused = [fifo for fifo in fifos if any(fifo["path"].replace("tb_top.dut.", "").startswith(key)
                                               for key in LOSING_FIFOS) and fifo["refused"]]
    judge.compare("fifo_pushes_refused", sum(fifo["refused"] for fifo in refused), "==", 0, "",
                  "writes refused by the FIFOs that lose data")


def judge_counters(judge, log_lines):
    """Drop, overflow and underflow counters read through the host script at the end."""
    seen = {}
    for line in log_lines:
        match = COUNTER_READ.match(line)
        if match:
            seen[match.group(1)] = int(match.group(2))
    for name in ZERO_COUNTERS:
        judge.compare(f"counter {name}", seen.get(name), "==", 0, "", "read through the host port")
    for name in ("COUNT_LINK_LOST", "COUNT_REALIGN"):
        judge.results.note(f"{name} reads {seen.get(name)} (power-up history, not judged)")


def judge_marks(judge, case, work, summary, lists):
    """Ping starts at the pins and at the beam path, PING_SAMPLES apart."""
    samples = case["registers"]["PING_SAMPLES"]
    marks = []
    path = work / "marks.txt"
    if path.exists():
        marks = [line.split() for line in path.read_text().splitlines() if line.strip()]
    offsets = [int(mark[2]) for mark in marks]
    spacing = [b - a for a, b in zip(offsets, offsets[1:])]
    judge.compare("ping_marks_seen", len(marks), "==", DUT_PINGS, "", "marks at ping_sync")
    judge.compare("ping_start_spacing", spacing[0] / 16 if spacing else None, "==", samples, " samples",
                  f"stave samples between marks {spacing}")
    starts = [row[1] for row in (lists.get("ping_start_cycle", []) if lists else [])]
    if len(starts) >= 2:
        judge.results.note(f"beam path ping starts {starts[1] - starts[0]:,.0f} core cycles apart, "
                           f"{samples * SAMPLE_CYCLES:,} nominal")
    return marks


def load_limit(samples):
    """A fifth of the usable rate at the default ping period. A shorter ping
    carries a whole near-field table stream in less time, so its limit is
    scaled by the period, up to the usable rate itself."""
    return min(USABLE_MBPS, USABLE_MBPS * LOAD_SHARE * DEFAULT_PING_SAMPLES / samples)


def default_volume_pace():
    """Reset value of VOLUME_PACE from the register package, None if not found."""
    path = ROOT / "rtl" / "host" / "host_pkg.sv"
    match = PACE_DEFAULT.search(path.read_text()) if path.exists() else None
    return int(match.group(1)) if match else None


def row_step_us(period_us):
    """Row interval that divides both the ping period and the 1 ms peak
    window, at most 100 us."""
    common = math.gcd(int(period_us), PEAK_WINDOW_US)
    return max(step for step in range(1, 101) if common % step == 0)


def judge_ping_loads(judge, case, rows):
    """Load at the SDRAM pins over each ping period of the image, clients
    from the arbiter. Returns each ping's load without the snapshot's two
    clients."""
    samples = case["registers"]["PING_SAMPLES"]
    period_ps = samples * SAMPLE_US * 1e6
    limit = load_limit(samples)
    starts = {int(row["index"]): row for row in rows if row["tag"] == "mark"}
    ends = {int(row["index"]): row for row in rows if row["tag"] == "period_end"}
    without_snapshot = []
    for ping in range(DUT_PINGS):
        first, last = starts.get(ping), ends.get(ping)
        load = load_mbps(first, last) if first and last else None
        without_snapshot.append(None)
        detail = ""
        if first and last:
            shares = [between(first, last, f"client_{c}") * 4 / (period_ps * 1e-12) / 1e6 for c in range(7)]
            without_snapshot[-1] = load - shares[2] - shares[4]
            detail = ", ".join(f"{CLIENT_NAMES[c]} {shares[c]:.2f}" for c in range(7) if shares[c] > 0)
            cycles = between(first, last, "sdram_cycle")
            detail += (f"; per cycle {between(first, last, 'read_beats') / cycles:.4f} read and "
                       f"{between(first, last, 'write_beats') / cycles:.4f} write beats, "
                       f"{between(first, last, 'active') / cycles:.5f} ACTIVE, "
                       f"{between(first, last, 'refresh') / cycles:.5f} REFRESH")
        judge.compare(f"sdram_load_ping_{ping}", load, "<", limit, " MB/s",
                      f"{limit / USABLE_MBPS:.2f} of {USABLE_MBPS:.0f} usable; MB/s by client: {detail}")
    return without_snapshot


def first_row(rows, tag):
    """The row that a measurement starts from: the first ping mark, or the first row."""
    if tag is None:
        return rows[0] if rows else None
    found = [row for row in rows if row["tag"] == tag and int(row["index"]) == 0]
    return found[0] if found else None


def judge_peak(judge, rows, tag, suffix):
    """Peak load over 1 ms windows from the first mark (or the first row) to the end of the run."""
    ticks = [row for row in rows if row["tag"] == "tick"]
    begin_row = first_row(rows, tag)
    peak, peak_at, span = None, None, 1
    if ticks and begin_row:
        step = ticks[1]["time"] - ticks[0]["time"] if len(ticks) > 1 else 1.0
        span = max(1, int(round(PEAK_WINDOW_US * 1e6 / step)))
        for low, high in zip(ticks, ticks[span:]):
            if low["time"] < begin_row["time"]:
                continue
            load = load_mbps(low, high)
            if peak is None or load > peak:
                peak, peak_at = load, low["time"]
    judge.compare("sdram_peak_1ms" + suffix, peak, "<", USABLE_MBPS, " MB/s",
                  f"window from {peak_at / 1e6 if peak_at else 0:.1f} us, the usable rate of the budget")
    for client in range(7):
        best = client_peak(rows, client)
        if best:
            judge.results.note(f"sdram: {CLIENT_NAMES[client]} peaks at {best:.1f} MB/s in 1 ms{suffix}")


def client_peak(rows, client):
    """Highest rate of one client over 1 ms windows, in MB/s."""
    ticks = [row for row in rows if row["tag"] == "tick"]
    if len(ticks) < 2:
        return None
    span = max(1, int(round(PEAK_WINDOW_US * 1e6 / (ticks[1]["time"] - ticks[0]["time"]))))
    best = 0.0
    for low, high in zip(ticks, ticks[span:]):
        seconds = (high["time"] - low["time"]) * 1e-12
        best = max(best, 4 * between(low, high, f"client_{client}") / seconds / 1e6)
    return best


def judge_snapshot(judge, case, rows, summary):
    """Datagrams of the snapshot armed for the first ping, the words of its
    two SDRAM clients, the capture's peak, and the interval over which one
    snapshot spreads: a ping period, or the snapshot's own span from the
    first mark to its last datagram where that is longer, because a second
    SNAPSHOT is refused while one runs."""
    period_ps = case["registers"]["PING_SAMPLES"] * SAMPLE_US * 1e6
    frames = summary.get("snapshot_frames") if summary else None
    judge.compare("snapshot_datagrams", frames, "==", SNAPSHOT_FRAMES, "", "seen at the RGMII pins")
    start = first_row(rows, "mark")
    last = [row for row in rows if row["tag"] == "last_snapshot"]
    final = [row for row in rows if row["tag"] == "final"]
    first_sent = [row for row in rows if row["tag"] == "first_snapshot"]
    if not (start and last and final and first_sent):
        for name in ("sdram_client_2_snapshot_capture", "sdram_client_4_snapshot_readout",
                     "sdram_client_2_capture_peak_1ms"):
            judge.compare(name, None, "==", 0, text="no complete snapshot")
        return None
    span_ps = last[0]["time"] - start["time"]
    interval_ps = max(period_ps, span_ps)
    words = {client: between(rows[0], final[0], f"client_{client}") for client in (2, 4)}
    for client, name in ((2, "capture"), (4, "readout")):
        average = 4 * words[client] / (interval_ps * 1e-12) / 1e6
        judge.compare(f"sdram_client_{client}_snapshot_{name}", words[client], "==", SNAPSHOT_WORDS, " words",
                      f"{average:.2f} MB/s over {interval_ps / 1e9:.2f} ms, peak "
                      f"{client_peak(rows, client) or 0:.1f} MB/s in 1 ms")
    judge.compare("sdram_client_2_capture_peak_1ms", client_peak(rows, 2), "<=", CAPTURE_SHARE_MBPS, " MB/s",
                  "the capture's guaranteed share, 100 of every 1,000 cycles")

    # Line occupancy while the snapshot is read out
    readout = first_sent[0], last[0]
    cycles = between(*readout, "snapshot_cycles") + GAP_BYTES * between(*readout, "snapshot_frames")
    window = between(*readout, "eth_cycles")
    judge.results.note(f"rgmii: {between(rows[0], final[0], 'snapshot_frames'):.0f} snapshot datagrams, the last "
                       f"{span_ps / 1e9:.3f} ms after the first mark, line {100 * cycles / window if window else 0:.1f}%"
                       f" busy over the read-out with gaps")
    line_cycles = between(rows[0], final[0], "snapshot_cycles") + \
        GAP_BYTES * between(rows[0], final[0], "snapshot_frames")
    return {"mbps": 4 * (words[2] + words[4]) / (interval_ps * 1e-12) / 1e6, "interval_ps": interval_ps,
            "line_cycles": line_cycles}


def judge_snapshot_load(judge, case, averages, snapshot):
    """The busiest ping without the snapshot's clients, plus one snapshot
    spread over its interval."""
    limit = load_limit(case["registers"]["PING_SAMPLES"])
    measured = averages and all(a is not None for a in averages) and snapshot is not None
    load = max(averages) + snapshot["mbps"] if measured else None
    judge.compare("sdram_load_with_snapshot", load, "<", limit, " MB/s",
                  f"busiest ping without clients 2 and 4 plus the snapshot's "
                  f"{snapshot['mbps'] if snapshot else 0:.2f} MB/s")
    return load


def judge_line_with_snapshot(judge, case, volume_cycles, snapshot):
    """RGMII occupancy over a sweep of the volume with a snapshot every
    snapshot interval."""
    sweep_ps = 8 * case["registers"]["PING_SAMPLES"] * SAMPLE_US * 1e6
    eth_sweep = sweep_ps * 1e-12 * ETH_HZ
    occupancy, detail = None, "no volume or no snapshot"
    if volume_cycles is not None and snapshot is not None:
        snapshots = sweep_ps / snapshot["interval_ps"]
        cycles = volume_cycles + snapshots * snapshot["line_cycles"]
        occupancy = cycles / eth_sweep
        detail = (f"volume and fan headers {volume_cycles:,.0f} and {snapshots:.2f} snapshots of "
                  f"{snapshot['line_cycles']:,.0f} line cycles, with preamble and gap, of {eth_sweep:,.0f} a sweep")
    judge.compare("rgmii_occupancy_with_snapshot", occupancy, "<", 1.0, "", detail)


def period_windows(case, ping_rows):
    """Load of every ping period of the image without clients 2, 3 and 4,
    at the default ping period. The per-ping clients are spread over the
    default period and the rest keep their rate, because a short ping
    carries a whole near-field table stream but fan bins in proportion to
    its length."""
    period_ps = case["registers"]["PING_SAMPLES"] * SAMPLE_US * 1e6
    default_ps = DEFAULT_PING_SAMPLES * SAMPLE_US * 1e6
    starts = {int(row["index"]): row for row in ping_rows if row["tag"] == "mark"}
    ends = {int(row["index"]): row for row in ping_rows if row["tag"] == "period_end"}
    windows = []
    for ping in range(DUT_PINGS):
        first, last = starts.get(ping), ends.get(ping)
        if not (first and last):
            windows.append(None)
            continue
        words = {c: between(first, last, f"client_{c}") for c in range(7)}
        fixed = sum(words[c] for c in PER_PING_CLIENTS) / (default_ps * 1e-12)
        paced = words[1] / (period_ps * 1e-12)
        windows.append({"mbps": 4 * (fixed + paced) / 1e6, "words": words})
    return windows


def worst_merger_window(case, rows):
    """Highest client 3 rate over any window of one ping period, from the
    rows of one run, with the time that the window starts."""
    period_ps = case["registers"]["PING_SAMPLES"] * SAMPLE_US * 1e6
    ticks = [row for row in rows if row["tag"] == "tick"]
    final = [row for row in rows if row["tag"] == "final"]
    if len(ticks) < 2 or not final:
        return None, None
    span = max(1, int(round(period_ps / (ticks[1]["time"] - ticks[0]["time"]))))

    # A run shorter than a window holds all of its reads in one window
    if len(ticks) <= span:
        return 4 * between(rows[0], final[0], "client_3") / (period_ps * 1e-12) / 1e6, rows[0]["time"]
    worst, worst_at = 0.0, ticks[0]["time"]
    for low, high in zip(ticks, ticks[span:]):
        rate = 4 * between(low, high, "client_3") / ((high["time"] - low["time"]) * 1e-12) / 1e6
        if rate > worst:
            worst, worst_at = rate, low["time"]
    return worst, worst_at


def judge_period_load(judge, case, ping_rows, volume_rows, snapshot):
    """The busiest ping period of the image, with its snapshot, plus the
    worst ping period of the volume merger's reads. The split runs measure
    the two apart, and the sum takes them as falling in the same period."""
    limit = USABLE_MBPS * LOAD_SHARE
    windows = period_windows(case, ping_rows) if ping_rows else [None]
    merger, merger_at = worst_merger_window(case, volume_rows) if volume_rows else (None, None)
    measured = all(window is not None for window in windows) and merger is not None
    if snapshot_armed(case) and snapshot is None:
        measured = False
    load, detail = None, "pings or volume not measured"
    if measured:
        busiest = max(range(len(windows)), key=lambda ping: windows[ping]["mbps"])
        ping_load = windows[busiest]["mbps"]
        snapshot_mbps = snapshot["mbps"] if snapshot else 0.0
        load = ping_load + snapshot_mbps + merger
        shares = ", ".join(f"{CLIENT_NAMES[c]} {windows[busiest]['words'][c]:,.0f}"
                           for c in range(7) if c not in (2, 3, 4) and windows[busiest]["words"][c])
        detail = (f"ping {busiest} {ping_load:.2f} MB/s at the default period (words: {shares}), "
                  f"snapshot {snapshot_mbps:.2f}, volume merger {merger:.2f} in the period from "
                  f"{merger_at / 1e9:.3f} ms")
    judge.compare("sdram_load_busiest_period", load, "<", limit, " MB/s", detail)
    return load


def merger_reads(judge, case, rows):
    """Words that the merger read for the volume, against the eight fans."""
    final = [row for row in rows if row["tag"] == "final"]
    if not (rows and final):
        return
    fan_words = case.get("beams", 256) * case["registers"]["BINS"] * 2 // 4
    words = between(rows[0], final[0], "client_3")
    judge.results.note(f"sdram: volume merger read {words:,.0f} words, {words / (8 * fan_words):.2f} times "
                       f"the eight fans of {fan_words:,} words")


def judge_overhead(judge, rows, tag, suffix):
    """Row and refresh overhead against the figure of the usable rate."""
    final = [row for row in rows if row["tag"] == "final"]
    first = first_row(rows, tag)
    if not (first and final):
        judge.compare("sdram_refresh_share" + suffix, None, "<=", 0)
        judge.compare("sdram_row_overhead" + suffix, None, "<=", 0)
        return
    last = final[0]
    beats = between(first, last, "read_beats") + between(first, last, "write_beats")
    cycles = between(first, last, "sdram_cycle")
    refreshes = between(first, last, "refresh")
    refresh_share = REFRESH_CYCLES * refreshes / cycles if cycles else None
    refresh_limit = REFRESH_CYCLES * (cycles / REFRESH_INTERVAL_CYCLES + 1) / cycles if cycles else 0
    judge.compare("sdram_refresh_share" + suffix, refresh_share, "<=", refresh_limit, "",
                  f"{refreshes:.0f} refreshes in {cycles:,.0f} cycles, {REFRESH_CYCLES} of every "
                  f"{REFRESH_INTERVAL_CYCLES} in the budget")

    # The budget's 340 MB/s leaves this many row cycles per beat once
    # refresh has taken its share
    row_overhead = ROW_CYCLES * between(first, last, "active") / beats if beats else None
    row_limit = PEAK_MBPS * (1 - REFRESH_CYCLES / REFRESH_INTERVAL_CYCLES) / USABLE_MBPS - 1
    usable = PEAK_MBPS * (1 - refresh_share) / (1 + row_overhead) if row_overhead is not None else 0
    judge.compare("sdram_row_overhead" + suffix, row_overhead, "<=", row_limit, " cycles per beat",
                  f"{between(first, last, 'active'):,.0f} ACTIVE for {beats:,.0f} beats at {ROW_CYCLES} "
                  f"cycles each, usable rate at this pattern {usable:.0f} MB/s against {USABLE_MBPS:.0f}")


def judge_volume(judge, case, rows, summary, image_fans):
    """Read-out time of the volume and the RGMII line occupancy of its datagrams."""
    samples = case["registers"]["PING_SAMPLES"]
    sweep_ps = 8 * samples * SAMPLE_US * 1e6
    last_fan = [row for row in rows if row["tag"] == "last_fan"]
    last_volume = [row for row in rows if row["tag"] == "last_volume"]
    judge.compare("volume_fans_preloaded", summary.get("fans_injected") if summary else None, "==",
                  8 - image_fans, "", f"{summary.get('inject_errors', 0) if summary else 0:.0f} load errors, "
                  f"{summary.get('fans_closed', 0) if summary else 0:.0f} fans closed at the merger")
    if not (last_fan and last_volume):
        judge.compare("volume_readout_time", None, "<", sweep_ps / 1e9, " ms", "no volume")
        judge.compare("rgmii_occupancy_over_sweep", None, "<", 1.0)
        return None
    first, last = last_fan[0], last_volume[0]
    readout_ms = (last["time"] - first["time"]) / 1e9
    judge.compare("volume_readout_time", readout_ms, "<", sweep_ps / 1e9, " ms",
                  "from the last fan closed to the end of the last volume datagram, against the sweep period")
    window = between(first, last, "eth_cycles")
    data_cycles = sum(between(first, last, f"{kind}_cycles") + GAP_BYTES * between(first, last, f"{kind}_frames")
                      for kind in ("volume", "header"))
    busy = data_cycles / window if window else 0.0
    judge.results.note(f"rgmii: {between(first, last, 'volume_frames'):.0f} volume and "
                       f"{between(first, last, 'header_frames'):.0f} fan header datagrams in {readout_ms:.3f} ms, "
                       f"{between(first, last, 'other_frames'):.0f} other frames, "
                       f"line {100 * busy:.1f}% busy over the read-out with gaps")
    eth_sweep = sweep_ps * 1e-12 * ETH_HZ
    judge.compare("rgmii_occupancy_over_sweep", data_cycles / eth_sweep, "<", 1.0, "",
                  f"volume and fan header datagrams with preamble and gap, {data_cycles:,.0f} of "
                  f"{eth_sweep:,.0f} line cycles a sweep")
    return data_cycles


def view_of_model(model_dir, view, planted, pings, volume):
    """The model's files of the pings that the image forms, and the volume.
    A planted view flips one value in each, so that every comparison fails."""
    if view.exists():
        shutil.rmtree(view)
    view.mkdir(parents=True)
    names = []
    for ping in (range(DUT_PINGS) if pings else []):
        names += [f"beams_{ping}.bin", f"beams_{ping}.json", f"fan_{ping}.bin", f"fan_{ping}.json",
                  f"tx_{ping}.json"]
    if volume:
        names += ["volume_0.bin", "volume_0.json"]
    missing = []
    for name in names:
        source = model_dir / name
        if not source.exists():
            missing.append(name)
            continue
        target = view / name
        if planted and name.endswith(".bin"):
            data = bytearray(source.read_bytes())
            data[len(data) // 3] ^= 0x01
            if name.startswith("fan_"):
                data[-20] ^= 0x01
            target.write_bytes(bytes(data))
        elif planted and name.startswith("tx_"):
            record = json.loads(source.read_text())
            record["projectors"][0]["a"]["rise"][0] += 2
            target.write_text(json.dumps(record))
        else:
            os.symlink(source, target)
    return missing


def injection_plan(model_dir, work, first, load=True):
    """Fans of the sweep's positions from `first` on, split into bins and
    header for the backdoor, after the image's first `first` fans close.
    Without load, the testbench waits for the image's fans and loads none."""
    lines = [f"{first}"]
    for ping in (range(first, 8) if load else []):
        data = (model_dir / f"fan_{ping}.bin").read_bytes()
        header = json.loads((model_dir / f"fan_{ping}.json").read_text())["header"]
        bins, head = data[:-32], data[-32:]
        (work / f"inject_bins_{ping}.bin").write_bytes(bins)
        (work / f"inject_header_{ping}.bin").write_bytes(head)
        lines.append(f"{ping % 8} {header['sector']} {header['sweep'] & 1} {header['sweep']} "
                     f"{work / f'inject_bins_{ping}.bin'} {work / f'inject_header_{ping}.bin'}")
    (work / "inject.txt").write_text("\n".join(lines) + "\n")


def snapshot_armed(case):
    """Whether the case arms a snapshot during its pings. The short cases of
    CI leave it out, because a snapshot is 4,096 baseband samples, 41 ms of
    simulated time against their 10 ms of pings."""
    return case.get("snapshot", True)


def rates_script(case, model_dir, path, part, full=False):
    """A snapshot, two pings, pinging stopped during the second, the volume,
    then the counters. The pings part leaves out the volume, and the volume
    part the pings and the snapshot; both wait at the mark until the
    testbench clears it."""
    script = host_script.Script()
    # Hold the ping grid at its shortest period until RUN, and write the
    # case's period with RUN, so that the first ping fires at the next
    # boundary of the short grid. The reset value of PING_SAMPLES (20,000)
    # would otherwise be taken at the grid's first announcement, and the
    # first full-length ping would wait a whole period with RUN clear. BINS
    # goes first, because its write is checked against PING_SAMPLES.
    registers = dict(case.get("registers", {}))
    ping_samples = None
    if part != "volume" and "PING_SAMPLES" in registers:
        ping_samples = registers.pop("PING_SAMPLES")
        registers["PING_SAMPLES"] = host_script.MIN_PING_SAMPLES
    host_script.configure(script, dict(case, registers=registers), model_dir, True, crc_burst=False)
    if part == "volume":
        # The Ethernet reset that the top-level bench judges, with RUN clear
        host_script.ethernet_reset(script, control=0)
    else:
        # Arm the snapshot before RUN, so that it captures from the first
        # ping and its capture shares that ping's near field
        if snapshot_armed(case):
            script.write_registers([(host_script.SNAP_START, case.get("snap_start", 0))])
            script.command(datagrams.SNAPSHOT, b"")
            script.mark("snapshot_armed")

        # Set RUN only once the production duty limiter has cooled down. With
        # the short grid the first ping follows RUN within one short period,
        # and a ping inside the cool-down drives no output and counts in
        # COUNT_DUTY.
        if full:
            script.lines.append(f"wait_until_us {host_script.COOL_DOWN_US + RUN_MARGIN_US}")
        run = [(host_script.PING_SAMPLES, ping_samples)] if ping_samples is not None else []
        script.write_registers(run + [(host_script.CONTROL, 1)])
        script.mark("running")

        # The Ethernet reset after the first ping also clears RUN, so the
        # second ping is the last
        script.lines.append(f"wait_pings 1 {host_script.pings_wait_us(case, 1)}")
        host_script.ethernet_reset(script, control=0)
        script.lines.append(f"wait_pings {DUT_PINGS} {host_script.pings_wait_us(case, DUT_PINGS)}")

    # The testbench waits for the image's fans, preloads the rest of the
    # sweep and clears the mark once the volume and the snapshot have left
    # the pins
    script.mark("rates_volume")
    script.lines.append("wait_mark_clear")
    host_script.read_counters(script, [(name, None) for name, _ in host_script.EXPECTED_COUNTERS])
    script.write(path)


def model_files(case_path, model_dir):
    """The model's run of the case, kept while the case is unchanged."""
    stamp = model_dir / "case.source.json"
    if stamp.exists() and stamp.read_text() == case_path.read_text() and (model_dir / "case.json").exists():
        print(f"     model files of {case_path.name} kept from an earlier run", flush=True)
        return True
    model_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()
    done = subprocess.run([sys.executable, "-m", "sonar.chain", str(case_path), str(model_dir)],
                          cwd=ROOT / "model", capture_output=True, text=True)
    print(f"     model: {time.time() - started:.0f} s", flush=True)
    if done.returncode == 0:
        stamp.write_text(case_path.read_text())
    else:
        sys.stdout.write(done.stderr[-2000:])
    return done.returncode == 0


def simulate_part(case, model_dir, work, binary, part, full, extra):
    """One simulation of the case: the whole run, its pings or its volume."""
    samples = case["registers"]["PING_SAMPLES"]
    bins = case["registers"]["BINS"]
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    image_fans = {"all": DUT_PINGS, "pings": DUT_PINGS, "volume": 0}[part]
    injection_plan(model_dir, work, image_fans, load=part != "pings")
    rates_script(case, model_dir, work / "host.script", part, full)

    # Simulated time: configuration, the pings and the pipeline, then the
    # volume at the line rate with a pace gap per datagram
    volume_frames = 8 * math.ceil(bins / 2) if part != "pings" else 0
    header_frames = 8 if part != "pings" else 0
    pace = case["registers"].get("VOLUME_PACE", default_volume_pace() or 0xFFFF)
    volume_us = volume_frames * (case.get("beams", 256) * 4 + 100 + pace) * 8e-3 + 2000
    ping_us = 2 * (DUT_PINGS + 1) * samples * SAMPLE_US if part != "volume" else 0
    snapshot_frames = SNAPSHOT_FRAMES if part != "volume" and snapshot_armed(case) else 0
    snapshot_us = (case.get("snap_start", 0) + SNAPSHOT_SAMPLES) * SAMPLE_US + 20 * snapshot_frames \
        if snapshot_frames else 0
    run_us = (40000 if full else 8000) + ping_us + snapshot_us + 2 * int(volume_us)
    plusargs = [f"+staves={model_dir / 'staves.bin'}", f"+phy_script={work / 'host.script'}",
                f"+data_log={work / 'datagrams.bin'}", f"+reply_log={work / 'replies.txt'}",
                f"+mark_log={work / 'marks.txt'}", f"+out={work}", f"+pings={image_fans}",
                f"+timeout_us={run_us}", f"+ping_stave_samples={samples * 16 if image_fans else 0}",
                f"+table0={model_dir / 'table_0.bin'}",
                f"+rates_summary={work / 'rates.txt'}", f"+rates_rows={work / 'rates_rows.txt'}",
                f"+rates_fifo_log={work / 'rates_fifos.txt'}", f"+rates_plan={work / 'inject.txt'}",
                f"+rates_period_us={samples * SAMPLE_US}", f"+rates_row_us={row_step_us(samples * SAMPLE_US)}",
                f"+rates_volume_frames={volume_frames}",
                f"+rates_header_frames={header_frames}", f"+rates_snapshot_frames={snapshot_frames}",
                f"+rates_volume_wait_us={int(2 * volume_us) + ping_us + snapshot_us}"]
    plusargs += extra
    run_tb.results.note(f"part {part}: {image_fans} pings of {samples} samples, {case.get('beams', 256)} beams, "
                        f"{bins} bins; {8 - image_fans if part != 'pings' else 0} fans of the sweep preloaded "
                        f"from the model; {snapshot_frames // SNAPSHOT_FRAMES} snapshot; run limit {run_us} us")
    timeout = 12 * 3600 if full else 3600
    run_tb.simulate(binary, plusargs, f"rates_{part}", timeout, lines=[], log_path=work / "simulation.log")


def run_parts(arguments, parts):
    """The parts side by side, each in a process of its own, with their
    lines prefixed by the part and their tallies added to this run's."""
    processes = {}
    for part in parts:
        command = [sys.executable, str(Path(__file__).resolve()), "--build", arguments.build, "--part", part,
                   "--simulate-only"] + (["--full"] if arguments.full else []) + \
                  [f"--plusarg={value}" for value in arguments.plusarg] + [arguments.case]
        processes[part] = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                           cwd=ROOT)
    tallies = {}

    def follow(part, process):
        for line in process.stdout:
            line = line.rstrip("\n")
            match = run_tb.TALLY.match(line)
            if match:
                tallies[part] = (int(match.group(1)), int(match.group(2)))
            else:
                print(f"[{part}] {line}", flush=True)
        process.wait()

    threads = [threading.Thread(target=follow, args=item) for item in processes.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    for part, process in processes.items():
        passed, failed = tallies.get(part, (0, 0))
        run_tb.results.passed += passed
        run_tb.results.failed += failed
        run_tb.results.check(part in tallies and process.returncode in (0, 1), f"rates_part_{part}_ended",
                             f"exit {process.returncode}, {passed} passed, {failed} failed"
                             if part in tallies else f"exit {process.returncode} with no tally")


class PlantedStream:
    """The model's baseband with one value flipped, for the planted judge."""

    def __init__(self, stream):
        self.stream = stream

    def baseband(self, offset, first, count):
        base_i, base_q = self.stream.baseband(offset, first, count)
        base_i = np.array(base_i)
        base_i.flat[base_i.size // 3] ^= 1
        return base_i, base_q


def compare_snapshot(results, case, model_dir, work, planted):
    """The snapshot against the model's baseband of its ping, by the sweep
    run's comparison, which is given an empty folder of volumes here."""
    marks = compare.read_marks(work)
    path = work / "marks.txt"
    for mark, line in zip(marks, path.read_text().splitlines() if path.exists() else []):
        mark["offset"] = int(line.split()[2])
    pings = compare.read_table(work / "pings.txt", (int, int, int, float, int, int))
    stream = compare.ModelStream(model_dir)
    no_volumes = work / "snapshot_view"
    if no_volumes.exists():
        shutil.rmtree(no_volumes)
    no_volumes.mkdir()
    compare.compare_sweep(results, case, no_volumes, work, marks, pings,
                          PlantedStream(stream) if planted else stream)


def judge_part(judge, case, model_dir, work, view, part, planted):
    """The comparisons with the model and the rates that one part measures."""
    results = judge.results
    pings, volume = part in ("all", "pings"), part in ("all", "volume")
    path = work / "simulation.log"
    log = path.read_text().splitlines() if path.exists() else []
    results.check(path.exists(), f"simulation_log_present ({part})", str(path))
    missing = view_of_model(model_dir, view, planted, pings, volume)
    results.check(not missing, f"model_files_of_the_comparison ({part})",
                  f"{len(missing)} missing {' '.join(missing[:4])}")
    marks = compare.read_marks(work)
    if pings:
        mapping = compare.ping_map(results, view, work, marks)
        compare.compare_beams(results, view, work, mapping)
        compare.compare_projectors(results, view, work, marks)
        compare.compare_fans(results, view, mapping, work)
        if snapshot_armed(case):
            compare_snapshot(results, case, model_dir, work, planted)
    if volume:
        compare.compare_volumes(results, view, work)

    summary, lists = read_summary(work / "rates.txt")
    rows = read_rows(work / "rates_rows.txt")
    results.check(summary is not None and len(rows) > 0, f"rate_monitor_reported ({part})",
                  f"{len(rows)} rows of running totals")
    judge.suffix = "" if part == "all" else f" ({part})"
    if pings:
        judge_schedule(judge, case, summary)
        judge_records(judge, summary, lists)
        judge_marks(judge, case, work, summary, lists)
    judge_fifos(judge, read_fifos(work / "rates_fifos.txt"), results)
    judge_counters(judge, log)
    judge.suffix = ""
    return rows, summary, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb_rates")
    parser.add_argument("--make", default="make")
    parser.add_argument("--full", action="store_true", help="production parameters of the top level")
    parser.add_argument("--part", choices=["all", "pings", "volume", "split"], default="all",
                        help="one simulation of the pings and the volume, one of them, or both side by side")
    parser.add_argument("--simulate-only", action="store_true", help="run one part's simulation, judge nothing")
    parser.add_argument("--judge-only", action="store_true", help="judge the files of the last run again")
    parser.add_argument("--plant", action="append", default=[],
                        help="move the limit of a check past its figure (a check name, or all); with "
                             "--judge-only and all, the model's files are also corrupted")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("case")
    arguments = parser.parse_args()
    build = Path(arguments.build) if os.path.isabs(arguments.build) else (ROOT / arguments.build).resolve()
    arguments.build = str(build)
    flavour = "full" if arguments.full else "short"
    results = run_tb.results
    results.build = str(build)
    judge = Judge(results, set(arguments.plant))

    case_path = ROOT / "tests" / "cases" / f"{arguments.case}.json"
    if not results.check(case_path.exists(), "case_present", str(case_path.relative_to(ROOT))):
        print(f"{results.passed} passed, {results.failed} failed", flush=True)
        sys.exit(1)
    case = json.loads(case_path.read_text())
    model_dir = build / "model" / arguments.case

    # The rates are those of the default pace, which the case must not write
    pace = default_volume_pace()
    results.check(pace is not None and "VOLUME_PACE" not in case.get("registers", {}), "volume_pace_default",
                  f"DEFAULT_VOLUME_PACE {pace} of the register package, "
                  f"{'written' if 'VOLUME_PACE' in case.get('registers', {}) else 'not written'} by the case")
    parts = ["pings", "volume"] if arguments.part == "split" else [arguments.part]
    works = {part: build / flavour / (f"run_{arguments.case}" if part == "all" else f"run_{arguments.case}_{part}")
             for part in parts}
    started = time.time()

    if arguments.simulate_only:
        if len(parts) != 1:
            results.check(False, "simulate_only_one_part", arguments.part)
        else:
            simulate_part(case, model_dir, works[parts[0]], build / flavour / "tb_top", parts[0], arguments.full,
                          arguments.plusarg)
        print(f"{results.passed} passed, {results.failed} failed", flush=True)
        sys.exit(1 if results.failed else 0)

    print(f"Running the rates of case {arguments.case} ({flavour} build, {' and '.join(parts)})", flush=True)
    if not arguments.judge_only:
        # Model and build, once for every part
        if not results.check(model_files(case_path, model_dir), "model_writes_expected_files"):
            print(f"{results.passed} passed, {results.failed} failed", flush=True)
            sys.exit(1)
        if not rates_build(results, arguments.make, flavour, build):
            print(f"{results.passed} passed, {results.failed} failed", flush=True)
            sys.exit(1)
        if len(parts) == 1:
            simulate_part(case, model_dir, works[parts[0]], build / flavour / "tb_top", parts[0], arguments.full,
                          arguments.plusarg)
        else:
            run_parts(arguments, parts)

    # Beams, fans, projector edges and the volume against the model, and the
    # rates of each part
    planted = "all" in arguments.plant
    measured = {}
    for part in parts:
        view = works[part] / ("model_view_planted" if planted else "model_view")
        measured[part] = judge_part(judge, case, model_dir, works[part], view, part, planted)

    # SDRAM load: the pings' periods with the snapshot, and the volume's
    # reads in the periods where they fall, which the split runs measure
    # apart and this judge adds. A run of one part judges the figures of
    # that part, and the sum fails as not measured.
    ping_part = next((part for part in ("all", "pings") if part in measured), None)
    volume_part = next((part for part in ("all", "volume") if part in measured), None)
    averages, ping_rows, snapshot = [None], [], None
    if ping_part:
        ping_rows, ping_summary, _ = measured[ping_part]
        averages = judge_ping_loads(judge, case, ping_rows)
        judge_peak(judge, ping_rows, "mark", "")
        judge_overhead(judge, ping_rows, "mark", "")
        if snapshot_armed(case):
            snapshot = judge_snapshot(judge, case, ping_rows, ping_summary)
    if snapshot_armed(case):
        judge_snapshot_load(judge, case, averages, snapshot)
    else:
        results.note("snapshot not armed in this case: clients 2 and 4, the snapshot datagrams and the "
                     "load and line occupancy with a snapshot are not measured")
    volume_rows, volume_cycles = [], None
    if volume_part:
        volume_rows, volume_summary, _ = measured[volume_part]
        if volume_part == "volume":
            judge_peak(judge, volume_rows, None, " (volume)")
            judge_overhead(judge, volume_rows, None, " (volume)")
        volume_cycles = judge_volume(judge, case, volume_rows, volume_summary,
                                     0 if volume_part == "volume" else DUT_PINGS)
        merger_reads(judge, case, volume_rows)
    judge_period_load(judge, case, ping_rows, volume_rows, snapshot)
    if snapshot_armed(case):
        judge_line_with_snapshot(judge, case, volume_cycles, snapshot)

    simulated = [rows[-1]["time"] / 1e9 for rows, _, _ in measured.values() if rows]
    if simulated:
        results.note(f"{' and '.join(f'{value:.1f}' for value in simulated)} ms simulated, "
                     f"{time.time() - started:.0f} s of wall time")
    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


def rates_build(results, make, flavour, build):
    """Build the testbench with the rate monitors, quietly."""
    started = time.time()
    command = make.split() + ["--no-print-directory", "-C", str(ROOT), f"RATES_DIR={build}", f"rates-build-{flavour}"]
    done = subprocess.run(command, capture_output=True, text=True)
    if done.returncode:
        sys.stdout.write(done.stdout[-3000:] + done.stderr[-3000:])
    return results.check(done.returncode == 0, f"rates_{flavour}_build", f"{time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
