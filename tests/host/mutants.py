#!/usr/bin/env python3
"""Planted bugs in copies of the host port, each of which the testbench must catch."""
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD", ROOT / "build")) / "host" / "mutants"

# File, exact text, replacement, what the bug is
MUTANTS = [
    ("rtl/host/eth_receiver.sv", "&& crc == CRC32_RESIDUE;", ";", "FCS never checked"),
    ("rtl/host/command_processor.sv", "sequence_repeat <= command_sequence == last_sequence && stored_valid;",
     "sequence_repeat <= 1'b0;", "no replay of the stored reply"),
    ("rtl/host/command_processor.sv", "sequence_next   <= command_sequence == last_sequence + 1'b1;",
     "sequence_next   <= command_sequence != last_sequence;", "any other sequence executed"),
    ("rtl/host/register_file.sv", "access_data[15:0] < 16'(MIN_PING_SAMPLES);",
     "access_data[15:0] < 16'(MIN_PING_SAMPLES - 1);", "PING_SAMPLES limit one low"),
    ("rtl/host/command_processor.sv", "assign page_room   = 10'd512 - {1'b0, sdram_address[8:0]};",
     "assign page_room   = 10'd512;", "bursts cross SDRAM pages"),
    ("rtl/host/eth_receiver.sv", "if (hold && (active || closing)) begin",
     "if (1'b0) begin", "frame cut by a core-side reset kept"),
    ("rtl/host/datagram_sender.sv", "if (frame_ipv4) ip_identifier <= ip_identifier + 1'b1;",
     "if (!source_reply) ip_identifier <= ip_identifier + 1'b1;", "replies not numbered"),
    ("rtl/host/command_processor.sv", "echo_sum           <= {1'b0, echo_checksum_inverted} + 17'h0F7FF;",
     "echo_sum           <= {1'b0, echo_checksum_inverted} + 17'h0F7FE;", "echo checksum off by one"),
    ("rtl/host/rgmii_rx.sv", "assign byte_crossed  = {rise_data, fall_data_last};",
     "assign byte_crossed  = {fall_data_last, rise_data};", "crossed nibble pairing swapped"),
    ("rtl/host/command_processor.sv", "if (sdram_hold || writes_landed) begin",
     "if (1'b1) begin", "commit before the slot data is written"),
    ("rtl/host/register_file.sv", "access_data < 32'(MIN_PULSE_CYCLES)",
     "access_data < 32'(MIN_PULSE_CYCLES - 1)", "PULSE_CYCLES limit one low"),
    ("rtl/host/command_processor.sv", "status <= select_refused_seen ? STATUS_SLOT_BUSY : STATUS_OK;",
     "status <= STATUS_OK;", "select refusal not reported"),
    ("rtl/host/command_processor.sv", "if (select_done_seen) begin",
     "if (1'b1) begin", "select answered before its decision"),
    ("rtl/host/rx_delay_control.sv", "      loadn     <= 1'b0;",
     "      loadn     <= 1'b1;", "receive delay cells not loaded in an eth_rx reset"),
    ("rtl/host/register_file.sv", "assign rx_trial_confirm = rx_confirm_request && rx_trial_running && rx_confirm_match;",
     "assign rx_trial_confirm = rx_confirm_request && rx_confirm_match;", "confirm taken after the trial ended"),
    ("rtl/host/rx_delay_trial.sv", "if (running && holds_trial) counting <= 1'b1;",
     "if (running) counting <= 1'b1;", "trial frames counted before the cells hold the word"),
    ("rtl/host/rx_delay_trial.sv", "assign expire      = running && millisecond && ms_left == 16'd1;",
     "assign expire      = running && millisecond && ms_left == 16'd0;", "trial one millisecond long"),
    ("rtl/host/register_file.sv", ".address(access_address[10:2] ^ 9'h038)",
     ".address(access_address[10:2] ^ 9'h039)", "identity words read from the wrong memory word"),
    ("rtl/host/register_file.sv", "access_address[4:2] == 3'(lane);", "access_address[4:2] == 3'(7 - lane);",
     "lane eye registers in reverse lane order"),
    ("rtl/host/host_port.sv", "if (rx_hold_core)           rx_delay_alive <= 1'b0;",
     "if (core_reset)             rx_delay_alive <= 1'b0;", "cell state of before an eth_rx reset taken as live"),
    ("rtl/host/host_port.sv", "if (rx_hold_eth)             delay_target_known <= 1'b0;",
     "if (eth_rx_reset)           delay_target_known <= 1'b0;", "target of before a core reset kept as known"),
    ("rtl/host/rx_delay_control.sv", "assign goal = target_valid ? target : 7'(BUILT_IN);",
     "assign goal = target_valid ? target : count;", "cells keep their word while the target is unknown"),
]


def sources():
    text = (ROOT / "mk" / "host.mk").read_text()
    rtl = re.search(r"HOST_RTL := (.*?)\n(?!\s)", text, re.S).group(1).replace("\\", " ").split()
    bench = re.search(r"HOST_TB := (.*)", text).group(1).split()
    return rtl, bench


def build(directory, files):
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--build", "-j", "2", "-O1", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--public-flat-rw", "--top-module", "host_tb_top", "-Mdir",
               str(directory / "obj"), "-o", "Vhost_tb_top"] + files + [str(ROOT / "tests/host/host_tb.cpp")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode == 0, result.stdout + result.stderr


def run_bench(directory, extra=()):
    result = subprocess.run([str(directory / "obj" / "Vhost_tb_top"), *extra], cwd=ROOT,
                            capture_output=True, text=True, timeout=900)
    summary = [line for line in result.stdout.splitlines() if re.match(r"\d+ passed, \d+ failed", line)]
    return result.returncode, summary[-1] if summary else "no summary", result.stdout


def try_mutant(index, mutant):
    path, old, new, what = mutant
    rtl, bench = sources()
    directory = BUILD / f"mutant_{index}"
    shutil.rmtree(directory, ignore_errors=True)
    directory.mkdir(parents=True)
    text = (ROOT / path).read_text()
    if text.count(old) != 1:
        return False, f"FAIL mutant {index} ({what}): text found {text.count(old)} times in {path}"
    copy = directory / Path(path).name
    copy.write_text(text.replace(old, new))
    files = [str(copy) if f == path else str(ROOT / f) for f in rtl] + [str(ROOT / f) for f in bench]
    built, log = build(directory, files)
    if not built:
        return False, f"FAIL mutant {index} ({what}): does not build"
    code, summary, output = run_bench(directory)
    failing = [line[5:] for line in output.splitlines() if line.startswith("FAIL ")][:2]
    if code != 0 and "no summary" not in summary:
        return True, f"PASS mutant {index} ({what}) caught: {summary}; first: {'; '.join(failing)}"
    return False, f"FAIL mutant {index} ({what}) missed: {summary}"


def main():
    BUILD.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Every check inverted must fail, and none may pass
    rtl, bench = sources()
    directory = BUILD / "negated"
    built, log = build(directory, [str(ROOT / f) for f in rtl + bench])
    if built:
        code, summary, _ = run_bench(directory, ["+negate"])
        ok = code != 0 and summary.startswith("0 passed")
        print(f"{'PASS' if ok else 'FAIL'} every check fails when inverted: {summary}", flush=True)
    else:
        ok = False
        print("FAIL every check fails when inverted: testbench does not build", flush=True)
    passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)

    with ThreadPoolExecutor(max_workers=2) as pool:
        for ok, line in pool.map(lambda item: try_mutant(*item), enumerate(MUTANTS, 1)):
            print(line, flush=True)
            passed, failed = (passed + 1, failed) if ok else (passed, failed + 1)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
