"""Testbench runner: builds, simulations and comparisons with the model."""

import argparse
import json
import os
import re
import select
import shlex
import struct
import subprocess
import sys
import threading
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import compare  # noqa: E402
import compare_restart  # noqa: E402
import host_script  # noqa: E402
import reset_script  # noqa: E402
import restart_script  # noqa: E402
import widths_script  # noqa: E402

# The CRC burst is started by the host script once the lanes are locked
FAULTS = []

TALLY = re.compile(r"^(\d+) passed, (\d+) failed$")
HEARTBEAT = re.compile(r"^\s+sim (\d+) us$")
CORE_HZ = 120e6


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.build = "build/tb"

    def check(self, ok, name, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {name}{'  ' + detail if detail else ''}", flush=True)
        return ok

    def note(self, text):
        print(f"     {text}", flush=True)


results = Results()


def build(make, target, label):
    """Run one make target, quietly, and report it as a check."""
    started = time.time()
    command = shlex.split(make) + ["--no-print-directory", "-C", str(ROOT), f"TB_DIR={results.build}", target]
    done = subprocess.run(command, capture_output=True, text=True)
    ok = done.returncode == 0
    if not ok:
        sys.stdout.write(done.stdout[-3000:] + done.stderr[-3000:])
    return results.check(ok, f"{label}_build", f"{time.time() - started:.0f} s")


def lines_until(process, deadline):
    """Output lines of a process, ending it once the deadline has passed."""
    buffer = b""
    stream = process.stdout.fileno()
    while True:
        ready, _, _ = select.select([stream], [], [], max(0.0, min(5.0, deadline - time.time())))
        if not ready:
            if time.time() >= deadline:
                process.kill()
                return
            continue
        chunk = os.read(stream, 65536)
        if not chunk:
            if buffer:
                yield buffer.decode(errors="replace")
            return
        buffer += chunk
        while b"\n" in buffer:
            line, buffer = buffer.split(b"\n", 1)
            yield line.decode(errors="replace")


def simulate(binary, arguments, label, timeout, lines=None, log_path=None):
    """Run a simulation, echo its checks, and fail it on a crash, time-out or missing tally.
    Every output line is appended to lines and written to log_path where they are given."""
    if not Path(binary).exists():
        return results.check(False, f"{label}_runs", f"{binary} missing")
    started = time.time()
    tally = None
    counted = [0, 0]
    process = subprocess.Popen([str(binary)] + arguments, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, cwd=ROOT)
    deadline = started + timeout
    last_beat = (started, 0)
    log = open(log_path, "w") if log_path else None
    try:
        for line in lines_until(process, deadline):
            if lines is not None:
                lines.append(line)
            if log:
                log.write(line + "\n")
                log.flush()
            match = TALLY.match(line)
            if match:
                tally = (int(match.group(1)), int(match.group(2)))
                continue
            beat = HEARTBEAT.match(line)
            if beat:
                now, simulated = time.time(), int(beat.group(1))
                rate = (simulated - last_beat[1]) * 1e-6 * CORE_HZ / max(1e-3, now - last_beat[0])
                print(f"     sim {simulated} us at {now - started:.0f} s, {rate:,.0f} core cycles per second",
                      flush=True)
                last_beat = (now, simulated)
                continue
            if line.startswith("PASS "):
                counted[0] += 1
                results.passed += 1
            elif line.startswith("FAIL "):
                counted[1] += 1
                results.failed += 1
            elif line.startswith("- ") and "Verilator" in line and "speed" not in line:
                continue
            print(line, flush=True)
        process.wait(timeout=max(1, deadline - time.time()))
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
    finally:
        if log:
            log.close()
    elapsed = time.time() - started
    if last_beat[1]:
        results.note(f"{label}: {last_beat[1]} us simulated in {last_beat[0] - started:.0f} s, "
                     f"{last_beat[1] * 1e-6 * CORE_HZ / max(1e-3, last_beat[0] - started):,.0f} "
                     f"core cycles per second")
    results.check(elapsed <= timeout, f"{label}_within_time", f"{elapsed:.0f} s of {timeout} s")
    results.check(process.returncode == 0, f"{label}_exit", f"code {process.returncode}")
    return results.check(tally is not None and tally == tuple(counted), f"{label}_finished",
                         f"tally {tally}, counted {tuple(counted)}")


def run_side_by_side(units):
    """Run each (label, command) in a process of its own, all at once, and
    fold their checks into the results. Progress lines are shown as they
    come, and the lines of each run together when it ends."""
    printing = threading.Lock()

    def run(label, command):
        started = time.time()
        lines = []
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT,
                                   text=True, bufsize=1)
        for line in process.stdout:
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith(("     sim ", "Running ")):
                with printing:
                    print(f"     {label}: {line.strip()}", flush=True)
        process.wait()
        return lines, process.returncode, time.time() - started

    threads, outcomes = [], {}
    for label, command in units:
        thread = threading.Thread(target=lambda label=label, command=command:
                                  outcomes.__setitem__(label, run(label, command)))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    for label, _ in units:
        lines, code, elapsed = outcomes[label]
        tallies = [TALLY.match(line) for line in lines if TALLY.match(line)]
        tally = (int(tallies[-1].group(1)), int(tallies[-1].group(2))) if tallies else None
        counted = (sum(line.startswith("PASS ") for line in lines), sum(line.startswith("FAIL ") for line in lines))
        print(f"---- {label}", flush=True)
        for line in lines:
            if not TALLY.match(line) and not line.startswith("     sim "):
                print(line, flush=True)
        results.passed += counted[0]
        results.failed += counted[1]
        results.check(tally is not None and tally == counted and (code == 0) == (counted[1] == 0),
                      f"{label}_part_finished", f"tally {tally}, counted {counted}, exit {code}, {elapsed:.0f} s")


def harness_inputs(work):
    """Random staves, a table-sized image and the loopback script."""
    work.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(7)
    staves = rng.integers(-32768, 32767, size=(3 * 1024, 64), dtype=np.int16)
    staves.astype("<i2").tofile(work / "staves.bin")
    image = rng.integers(0, 255, size=70000, dtype=np.uint8).tobytes()
    (work / "image.bin").write_bytes(image)
    host_script.loopback_script(work / "phy.script", work / "datagrams.expected")


def run_models(arguments):
    build(arguments.make, "tb-models", "ecp5_models")
    simulate(Path(arguments.build) / "models" / "ecp5_models_tb", [], "ecp5_models", 120)


def run_harness(arguments):
    work = Path(arguments.build) / "harness" / "run"
    harness_inputs(work)
    build(arguments.make, "tb-harness", "harness")
    simulate(Path(arguments.build) / "harness" / "tb_harness",
             [f"+staves={work / 'staves.bin'}", "+ping_stave_samples=1024",
              f"+sdram_image={work / 'image.bin'}", f"+phy_script={work / 'phy.script'}",
              f"+data_log={work / 'datagrams.bin'}", f"+mark_log={work / 'marks.txt'}"],
             "harness", 300)

    # Files written by the models
    expected = (work / "datagrams.expected").read_bytes()
    seen = (work / "datagrams.bin").read_bytes() if (work / "datagrams.bin").exists() else b""
    results.check(seen == expected, "phy_data_log_matches_sent_datagram",
                  f"{len(seen)} bytes logged, {len(expected)} sent")
    image = (work / "image.bin").read_bytes()
    dump = (work / "image.bin.dump").read_bytes() if (work / "image.bin.dump").exists() else b""
    padded = image + bytes(-len(image) % 4)
    results.check(dump == padded, "sdram_backdoor_dump_matches_load", f"{len(dump)} bytes")
    marks = (work / "marks.txt").read_text().split("\n") if (work / "marks.txt").exists() else []
    marks = [line.split() for line in marks if line.strip()]
    results.check([int(m[1]) for m in marks] == [0, 1, 2] and
                  [int(m[2]) for m in marks] == [0, 1024, 2048], "board_mark_log",
                  f"{len(marks)} marks")


def run_top(arguments, case_name, timeout, full=False, plan=None):
    top = ROOT / "rtl" / "top" / "sonar_top.sv"
    if not results.check(top.exists(), "top_level_present", str(top.relative_to(ROOT))):
        return
    case = ROOT / "tests" / "cases" / f"{case_name}.json"
    if not results.check(case.exists(), "case_present", str(case.relative_to(ROOT))):
        return
    flavour = "coverage" if arguments.coverage else "full" if full else "top"
    label = case_name + "".join(f"+{step}" for step in plan or [])
    work = Path(arguments.build) / flavour / f"run_{label}"
    model_dir = work / "model"
    model_dir.mkdir(parents=True, exist_ok=True)
    done = subprocess.run([sys.executable, "-m", "sonar.chain", str(case), str(model_dir)],
                          cwd=ROOT / "model", capture_output=True, text=True)
    if not results.check(done.returncode == 0, "model_writes_expected_files", done.stderr[-400:]):
        return
    config = json.loads(case.read_text())
    timeout = config.get("timeout_s", timeout)
    if plan:
        config["reset_plan"] = plan
    preload = arguments.preload
    scenario = config.get("scenario")
    pings = config.get("pings", 1)
    pings = pings if isinstance(pings, int) else len(pings)
    samples = config.get("registers", {}).get("PING_SAMPLES", 20000)
    run_us = (40000 if full else 8000) + pings * samples * 10 * 2
    if scenario == "resets":
        reset_script.resets_script(config, model_dir, work / "host.script")
    elif scenario == "sweep":
        reset_script.sweep_script(config, model_dir, work / "host.script")
    elif scenario == "widths":
        widths_script.widths_script(config, model_dir, work / "host.script")
    elif scenario == "restart":
        restart_script.restart_script(config, model_dir, work / "host.script")
    elif scenario == "outage":
        restart_script.outage_script(config, model_dir, work / "host.script")
    else:
        host_script.case_script(config, model_dir, work / "host.script", preload)
    plusargs = [f"+staves={model_dir / 'staves.bin'}", f"+phy_script={work / 'host.script'}",
                f"+data_log={work / 'datagrams.bin'}", f"+reply_log={work / 'replies.txt'}",
                f"+mark_log={work / 'marks.txt'}", f"+out={work}", f"+pings={pings}",
                f"+timeout_us={run_us}", f"+ping_stave_samples={samples * 16}"]
    if scenario:
        # Resets move the ping grid, so the pings are matched by their marks
        plusargs = [arg for arg in plusargs if not arg.startswith(("+pings=", "+ping_stave_samples="))]
        plusargs += ["+pings=1", "+beams_by_order", f"+tail_us={config.get('tail_us', 2000)}",
                     "+reset_plan=" + ",".join(config.get("reset_plan", ["sdram"]))]
        if "sdram_upload" in config.get("reset_plan", []):
            plusargs.append(f"+slot2_image={model_dir / 'table_1.bin'}")
        if "link_drop" in config:
            drop = config["link_drop"]
            plusargs += [f"+drop0_mark={drop['mark']}", f"+drop0_delay_ns={drop['delay_ns']}",
                         f"+drop0_length_ns={drop['length_ns']}", f"+drop0_lanes={drop['lanes']:02x}",
                         f"+fan_header_log={work / 'fan_header_writes.txt'}"]
        if "fan_tail" in config:
            tail = config["fan_tail"]
            plusargs += [f"+fan_tail{index}_fan={fan}" for index, fan in enumerate(tail["fans"])]
            plusargs += [f"+fan_tail_{key}={tail[key]}" for key in ("margin_ns", "release_us", "stop_ping", "stop_us")]
        if "core_bins" in config:
            aim = config["core_bins"]
            plusargs += [f"+core_bins_{kind}_bin={number}" for kind, number in aim.get("bins", {}).items()]
            plusargs += [f"+core_bins_{key}={aim[key]}" for key in ("ping", "pings_after", "margin_ns", "stop_us")
                         if key in aim]
            plusargs += [f"+core_bins_{key}={value}" for key, value in aim.get("stale", {}).items()]
            plusargs.append(f"+core_bins_beams={config['beams']}")
        if "fan_stall" in config:
            stall = config["fan_stall"]
            plusargs += [f"+fan_stall_ping={stall['ping']}", f"+fan_stall_us={stall['start_us']}",
                         f"+fan_stall_length_ns={stall['length_ns']}"]
    elif "tail_us" in config:
        plusargs.append(f"+tail_us={config['tail_us']}")
    if config.get("fan_reads"):
        plusargs.append(f"+fan_read_log={work / 'fan_reads.txt'}")
    if preload:
        for table in config.get("tables", [{"slot": 0}]):
            if table.get("preload", True):
                plusargs.append(f"+table{table['slot']}={model_dir / ('table_%d.bin' % table['slot'])}")
    plusargs += FAULTS + arguments.plusarg
    binary = Path(arguments.build) / flavour / "tb_top"
    if full:
        results.note("full run: production duty limiter start (31 ms cool-down) and 16 training frames per tap")
    else:
        results.note("short run: duty limiter starts cooled, link training takes 4 frames per tap")
    if arguments.coverage:
        data = Path(arguments.build) / "coverage" / "coverage.dat"
        plusargs.append(f"+verilator+coverage+file+{data}")
    elif not build(arguments.make, "tb-build-full" if full else "tb-build", flavour):
        return
    output = []
    simulate(binary, plusargs, f"top_{label}", timeout, lines=output, log_path=work / "simulation.log")
    if arguments.coverage:
        report_coverage(data, Path(arguments.build) / "coverage" / "coverage.info")
    if scenario == "restart":
        compare_restart.compare_restart_run(results, config, model_dir, work, output)
    elif scenario == "outage":
        compare_restart.compare_outage_run(results, config, model_dir, work, output)
    elif scenario:
        compare.compare_reset_run(results, config, model_dir, work)
    else:
        compare.compare_run(results, model_dir, work)
        compare_volume_datagrams(model_dir, work)
        if config.get("fan_reads"):
            compare_fan_reads(config, work)


def compare_volume_datagrams(model_dir, work):
    """Every volume and fan header datagram of each model volume, in order."""
    sys.path.insert(0, str(ROOT / "model"))
    from sonar import datagrams, fans
    volumes = sorted(Path(model_dir).glob("volume_*.bin"))
    if not volumes:
        return

    # Split the data log into the datagrams of each volume
    data = (work / "datagrams.bin").read_bytes() if (work / "datagrams.bin").exists() else b""
    sent, at = {}, 0
    while at + 4 <= len(data):
        length = struct.unpack("<I", data[at:at + 4])[0]
        payload = data[at + 4:at + 4 + length]
        at += 4 + length
        if len(payload) >= datagrams.DATA_HEADER_BYTES and payload[2] in (datagrams.TYPE_VOLUME,
                                                                           datagrams.TYPE_FAN_HEADER):
            sent.setdefault(struct.unpack(">I", payload[4:8])[0], []).append(payload)

    # Shift the model's ping numbers to those of the image
    marks = compare.read_marks(work)
    paired = [n for n in compare.dut_ping_numbers(work, "dut_beams") if marks and n & 0xF == marks[0]["number"]]
    first = paired[0] if paired else None
    for path in volumes:
        number = int(path.stem.split("_")[1])
        shape = json.loads(path.with_suffix(".json").read_text())
        volume = np.fromfile(path, dtype="<u2").reshape(shape["shape"])
        first_ping = shape["first_ping"]
        headers = []
        for ping in range(first_ping, first_ping + 8):
            header = fans.FanHeader.unpack((Path(model_dir) / f"fan_{ping}.bin").read_bytes()[-fans.HEADER_BYTES:])
            header.ping = (header.ping + (first or 0)) & 0xFFFF
            headers.append(header)
        headers.sort(key=lambda header: header.sector)
        expected = datagrams.volume_datagrams(volume, number, (first_ping + (first or 0)) & 0xFFFF, headers,
                                              headers[0].table_id)
        seen = sent.get(number, [])
        wrong = [index for index, (got, want) in enumerate(zip(seen, expected)) if got != want]
        detail = f"{len(seen)} of {len(expected)} datagrams, {len(expected[0])} bytes with two bins"
        if wrong:
            fields = struct.unpack(datagrams.DATA_HEADER, seen[wrong[0]][:datagrams.DATA_HEADER_BYTES])
            detail += f", {len(wrong)} differ, first datagram {wrong[0]} with header {fields}"
        results.check(first is not None and len(seen) == len(expected) and not wrong,
                      f"volume_{number}_datagrams_equal", detail)


FAN_HEADER_WORDS = 8
FAN_BUFFERS = 16


def compare_fan_reads(config, work):
    """Every data word of the eight fans whose headers the merger read is
    read once at the SDRAM pins, whatever the order of the volume."""
    path = work / "fan_reads.txt"
    lines = path.read_text().splitlines() if path.exists() else []
    fields = lines[0].split() if lines else []
    if not results.check(len(fields) == 4 and fields[0] == "map", "fan_read_log_present",
                         f"{path.name}, first line {fields}"):
        return
    header_base, fan_base, stride = (int(field, 16) for field in fields[1:])

    # Sort the reads into header words and fan data words
    header_reads, data_reads, other, bad = {}, {}, 0, 0
    for line in lines[1:]:
        words = line.split()
        try:
            address = int(words[0], 16)
        except (IndexError, ValueError):
            bad += 1
            continue
        if header_base <= address < header_base + FAN_BUFFERS * FAN_HEADER_WORDS:
            buffer = (address - header_base) // FAN_HEADER_WORDS
            header_reads[buffer] = header_reads.get(buffer, 0) + 1
        elif fan_base <= address < fan_base + FAN_BUFFERS * stride:
            data_reads[address] = data_reads.get(address, 0) + 1
        else:
            other += 1
    results.check(bad == 0, "fan_read_log_parsed", f"{len(lines) - 1} reads, {bad} lines unparsed")
    buffers = sorted(header_reads)
    results.check(len(buffers) == 8, "volume_fan_headers_read",
                  f"header blocks {buffers}, {sum(header_reads.values())} header words read")

    # Count the reads of every word of those fans
    fan_words = config["registers"]["BINS"] * config["beams"] // 2
    histogram, wanted = {}, set()
    for buffer in buffers:
        first = fan_base + buffer * stride
        for address in range(first, first + fan_words):
            wanted.add(address)
            count = data_reads.get(address, 0)
            histogram[count] = histogram.get(count, 0) + 1
    stray = sum(count for address, count in data_reads.items() if address not in wanted)
    total = sum(data_reads.get(address, 0) for address in wanted)
    shares = ", ".join(f"{words} read {count} times" for count, words in sorted(histogram.items()))
    results.check(len(wanted) > 0 and histogram == {1: len(wanted)} and stray == 0,
                  "volume_fan_words_read_once",
                  f"{len(wanted)} words in {len(buffers)} fans: {shares}; {total / max(1, len(wanted)):.2f} "
                  f"reads a word, {stray} reads of other fan words, {other} other reads in the fan area")


def report_coverage(data, info):
    """RTL line coverage from the coverage data, testbench files left out."""
    done = subprocess.run(["verilator_coverage", "--write-info", str(info), str(data)],
                          capture_output=True, text=True, cwd=ROOT)
    if not results.check(done.returncode == 0 and info.exists(), "coverage_data_read", done.stderr[-300:]):
        return
    lines, hit, current = {}, {}, None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            current = os.path.relpath(line[3:], ROOT)
        elif line.startswith("DA:") and current and current.startswith("rtl/"):
            number, count = line[3:].split(",")[:2]
            lines.setdefault(current, set()).add(int(number))
            if int(count) > 0:
                hit.setdefault(current, set()).add(int(number))
    total = sum(len(v) for v in lines.values())
    covered = sum(len(v) for v in hit.values())
    for name in sorted(lines):
        results.note(f"{name}: {len(hit.get(name, ()))} of {len(lines[name])} lines")
    share = 100.0 * covered / total if total else 0.0
    results.check(total > 0 and share >= 90.0, "rtl_line_coverage_90_percent",
                  f"{covered} of {total} lines, {share:.1f}%")


# Host plan of the four-state run: open a session, preload and commit a
# small table, set RUN and wait for the first fan, then reset each domain
# alone through CONTROL. The first reset write clears RUN, the Ethernet bit
# clears itself, and the core goes last because its reset closes the session.
XCHECK_HELD_RESETS = [("link", 0x100), ("sdram", 0x400), ("tx", 0x1000)]
XCHECK_TIMEOUT_S = 14400
XCHECK_PING = {"PING_SAMPLES": 256, "PULSE_CYCLES": 8, "BINS": 64, "DETECT_SHIFT": 24}
XCHECK_TABLE = {"sound_speed": 1500.0, "last_sample": 140, "table_id": 2}
XCHECK_COMMIT_US = 3000
XCHECK_FAN_US = 8000


def xcheck_frame(opcode, session, sequence, payload):
    """Command frame with preamble and FCS, as the PHY sends it."""
    d = host_script.d
    body = d.pack_command(opcode, session, sequence, payload)
    udp = d.udp_datagram(host_script.HOST_IP, host_script.STATION_IP, host_script.HOST_PORT,
                         d.COMMAND_PORT, body, checksum=False)
    ip = d.ipv4_packet(host_script.HOST_IP, host_script.STATION_IP, d.PROTOCOL_UDP, udp, sequence)
    return d.PREAMBLE + d.ethernet_frame(host_script.STATION_MAC, host_script.HOST_MAC,
                                         d.ETHERTYPE_IPV4, ip)


def xcheck_table(work):
    """Table image of slot 0 as words for the SDRAM backdoor."""
    sys.path.insert(0, str(ROOT / "model"))
    from sonar import params, tables
    image = tables.generate(beams=params.BEAMS, **XCHECK_TABLE).to_bytes()
    padded = image + bytes(-len(image) % 4)
    words = struct.unpack(f"<{len(padded) // 4}I", padded)
    (work / "table_0.hex").write_text("".join(f"{word:08x}\n" for word in words))
    results.note(f"table of slot 0: {len(image)} bytes")
    return image


def xcheck_inputs(work):
    """Frame bytes, the plan that times them and the table."""
    d = host_script.d
    work.mkdir(parents=True, exist_ok=True)
    image = xcheck_table(work)
    registers = [(host_script.REGISTER_NAMES[name], value) for name, value in XCHECK_PING.items()]
    steps = [(20, xcheck_frame(d.OPEN, 0, 0, d.open_payload(0x58434B31)), "open_session"),
             (10, xcheck_frame(d.WRITE, 1, 1, d.write_payload(registers)), "ping_registers"),
             (10, xcheck_frame(d.SLOT_COMMIT, 1, 2, d.slot_commit_payload(0, len(image), d.image_crc(image))),
              "slot_commit"),
             (XCHECK_COMMIT_US, b"", "committed"),
             (5, xcheck_frame(d.SLOT_SELECT, 1, 3, d.slot_select_payload(0)), "slot_select"),
             (50, xcheck_frame(d.WRITE, 1, 4, d.write_payload([(0x000C, 0x1)])), "run"),
             (XCHECK_FAN_US, b"", "fan")]
    sequence = 4
    for name, bit in XCHECK_HELD_RESETS:
        for value, wait_us, label in ((bit, 30, f"{name}_reset_set"), (0, 20, f"{name}_reset_clear")):
            sequence += 1
            steps.append((wait_us, xcheck_frame(d.WRITE, 1, sequence, d.write_payload([(0x000C, value)])), label))
    sequence += 1
    steps.append((30, xcheck_frame(d.WRITE, 1, sequence, d.write_payload([(0x000C, 0x800)])), "ethernet_reset"))
    sequence += 1
    steps.append((60, xcheck_frame(d.WRITE, 1, sequence, d.write_payload([(0x000C, 0x200)])), "core_reset"))

    frames = b"".join(frame for _, frame, _ in steps)
    (work / "frames.hex").write_text("".join(f"{byte:02x}\n" for byte in frames))
    plan = [f"{wait_us} {len(frame)} {label}" for wait_us, frame, label in steps] + ["40 0 end"]
    (work / "plan.txt").write_text("\n".join(plan) + "\n")
    results.note(f"host plan: {len(steps)} steps, {len(frames)} bytes of frames")
    return work / "frames.hex", work / "plan.txt", work / "table_0.hex", (len(image) + 3) // 4


def run_xcheck(arguments):
    import shutil
    compiled = Path(arguments.build) / "xcheck" / "tb_xcheck.vvp"
    if not results.check(compiled.exists(), "xcheck_built", str(compiled)):
        return
    vvp = shutil.which("vvp")
    if not results.check(vvp is not None, "vvp_found"):
        return
    frames, plan, table, words = xcheck_inputs(Path(arguments.build) / "xcheck" / "run")
    simulate(vvp, ["-n", str(compiled), f"+frames={frames}", f"+plan={plan}", f"+table={table}",
                   f"+table_words={words}"] + arguments.plusarg, "xcheck", XCHECK_TIMEOUT_S)


def run_cases(arguments):
    """Cases side by side, each in a process of its own. A case given as
    CASE@STEP,STEP runs only those steps of its reset plan, and the parts of
    one case must run every step of its plan once, in order."""
    parts = {}
    for unit in arguments.case:
        case, _, steps = unit.partition("@")
        if steps:
            parts.setdefault(case, []).extend(steps.split(","))
    for case, steps in parts.items():
        path = ROOT / "tests" / "cases" / f"{case}.json"
        plan = json.loads(path.read_text()).get("reset_plan") if path.exists() else None
        results.check(steps == plan, f"{case}_parts_run_the_plan", f"parts {steps}, plan {plan}")

    command = [sys.executable, str(Path(__file__).resolve()), "--build", arguments.build, "--make", arguments.make]
    command += ([] if arguments.preload else ["--upload"]) + (["--coverage"] if arguments.coverage else [])
    command += [f"--plusarg={plusarg}" for plusarg in arguments.plusarg]
    print(f"Running {len(arguments.case)} cases side by side", flush=True)
    started = time.time()
    run_side_by_side([(unit, command + ["top", unit]) for unit in arguments.case])
    results.note(f"cases {' '.join(arguments.case)}: {time.time() - started:.0f} s of wall time")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--make", default="make")
    parser.add_argument("--upload", dest="preload", action="store_false",
                        help="upload the tables over UDP instead of preloading them")
    parser.add_argument("--coverage", action="store_true",
                        help="run the coverage build and report the RTL line coverage")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the top-level simulation, for diagnostic runs")
    parser.add_argument("mode", choices=["short", "full", "models", "harness", "top", "xcheck"])
    parser.add_argument("case", nargs="*", default=["tb_1500"])
    arguments = parser.parse_args()
    arguments.build = str((ROOT / arguments.build).resolve()) if not os.path.isabs(arguments.build) \
        else arguments.build
    results.build = arguments.build

    if arguments.mode in ("short", "models"):
        print("Running the ECP5 model checks", flush=True)
        run_models(arguments)
    if arguments.mode in ("short", "harness"):
        print("Running the harness checks", flush=True)
        run_harness(arguments)
    if arguments.mode == "short":
        print("Running the short top-level case", flush=True)
        run_top(arguments, "tb_1500", 1200)
    if arguments.mode == "xcheck":
        print("Running the four-state reset check", flush=True)
        run_xcheck(arguments)
    if arguments.mode == "top" and len(arguments.case) == 1:
        case, _, steps = arguments.case[0].partition("@")
        print(f"Running case {arguments.case[0]}", flush=True)
        started = time.time()
        run_top(arguments, case, 3600, plan=steps.split(",") if steps else None)
        results.note(f"case {arguments.case[0]}: {time.time() - started:.0f} s of wall time")
    elif arguments.mode == "top":
        run_cases(arguments)
    if arguments.mode == "full":
        print("Running the full-length ping", flush=True)
        run_top(arguments, "full_1500", 6 * 3600, full=True)

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
