#!/usr/bin/env python3
"""Build deliberately broken copies of the link receiver RTL and expect the testbench to fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# File, text to replace, replacement, what the fault is
MUTANTS = [
    ("rtl/link/link_lane.sv", "localparam logic [7:0] X142 = 8'h89;", "localparam logic [7:0] X142 = 8'h88;",
     "sliding CRC constant wrong"),
    ("rtl/link/link_lane.sv", "localparam int UNLOCK_FRAMES = 4;", "localparam int UNLOCK_FRAMES = 1;",
     "lock lost on the first bad frame"),
    ("rtl/link/link_lane.sv", "bad_pulse <= 1'b1;", "bad_pulse <= 1'b0;", "bad frames not reported"),
    ("rtl/link/lane_aligner.sv", "if (heads_agree) begin", "if (1'b1) begin", "heads not checked before a pop"),
    ("rtl/link/link_lane.sv", "fifo_data[31:0] = frame_crc_good ? aligned[137:106] : 32'd0;",
     "fifo_data[31:0] = aligned[137:106];", "bad frames not zeroed"),
    ("rtl/link/lane_aligner.sv", "parameter int FRAME_SPACING = 74,", "parameter int FRAME_SPACING = 60,",
     "frames closer than 74 cycles"),
    ("rtl/link/link_lane.sv", "write_slot <= frame_end || frame_count[3:0] == 4'd15;",
     "write_slot <= frame_end || frame_count[3:0] == 4'd14;", "payload words taken from the wrong place"),
    ("rtl/link/lane_aligner.sv", "(state == A_EMIT && frame_ok && !beat_half[lane] &&",
     "(state == A_EMIT && frame_ok && beat_half[lane] &&", "bank shifted after the wrong half"),
    ("rtl/link/link_lane.sv", "if (compare_due && run_length > best_length) begin",
     "if (compare_due && run_length < best_length) begin", "narrowest clean run kept"),
    ("rtl/common/async_fifo.sv", "assign head_ready = !out_valid || rd_ready;", "assign head_ready = !out_valid;",
     "output register not refilled when taken"),
    ("rtl/link/lane_aligner.sv", "(state == A_POP && pop_word != 2'd3);", "(state == A_POP && pop_word != 2'd2);",
     "bank shift decided for one pop word too few"),
    ("rtl/link/lane_aligner.sv", "lock_change   <= lane_locked != locked_last;", "lock_change   <= 1'b0;",
     "lock changes never restart the alignment"),
    ("rtl/link/lane_aligner.sv", "drop_next[lane] = dropping[lane] && drop_word[lane] != 2'd3;",
     "drop_next[lane] = dropping[lane] && drop_word[lane] != 2'd2;", "discard ends a word early"),
    ("rtl/link/lane_aligner.sv", "fifo_pop[lane] <= (pop_next && !restart_now) || drop_next[lane];",
     "fifo_pop[lane] <= (pop_next && !restart_now) || dropping[lane];", "discard pops a cycle late"),
    ("rtl/link/link_lane.sv", "eye.tap   <= best_length == 8'd0 ? 7'd0 : best_start + 7'(best_length >> 1);",
     "eye.tap   <= best_length == 8'd0 ? 7'd0 : best_start;", "eye reports the start of the run, not its middle"),
    ("rtl/link/link_lane.sv", "eye.width <= best_length;", "eye.width <= run_length;",
     "eye reports the last run, not the widest"),
    ("rtl/link/link_receiver.sv", ".src_valid(eye_valid[lane])", ".src_valid(eye_valid[0])",
     "every lane's eye sent on lane 0's sweeps"),
]

SOURCES = ["tests/sim/ecp5/DELAYF.sv", "tests/sim/ecp5/IDDRX1F.sv", "rtl/common/sonar_pkg.sv",
           "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv", "rtl/common/pulse_sync.sv",
           "rtl/common/async_fifo.sv", "rtl/common/bus_sync.sv", "rtl/link/link_lane.sv", "rtl/link/lane_aligner.sv",
           "rtl/link/link_receiver.sv", "rtl/link/link_capture.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--only", type=int, nargs="*", help="numbers of the mutants to run")
    args = parser.parse_args()
    passed = failed = 0
    for number, (path, old, new, fault) in enumerate(MUTANTS):
        if args.only is not None and number not in args.only:
            continue
        work = pathlib.Path(args.work) / f"mutant{number}"
        shutil.rmtree(work, ignore_errors=True)
        for source in SOURCES:
            (work / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, work / source)
        text = (work / path).read_text()
        if text.count(old) != 1:
            print(f"FAIL mutant {number} ({fault}): text to replace not found once", flush=True)
            failed += 1
            continue
        (work / path).write_text(text.replace(old, new))
        print(f"mutants: building mutant {number}, {fault}", flush=True)
        command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-O2", "-j", "4", "--Mdir", str(work / "tb_link"), "--top-module", "tb_link"]
        command += [str(work / source) for source in SOURCES] + [str(ROOT / "tests/link/tb_link.sv")]
        if subprocess.run(command, capture_output=True, text=True).returncode != 0:
            print(f"FAIL mutant {number} ({fault}): does not build", flush=True)
            failed += 1
            continue
        run = subprocess.run([sys.executable, str(ROOT / "tests/link/run_tests.py"), str(work / "tb_link/Vtb_link")],
                             capture_output=True, text=True)
        caught = run.returncode != 0
        failing = [line[5:] for line in run.stdout.splitlines() if line.startswith("FAIL ")]
        passed += caught
        failed += not caught
        print(f"{'PASS' if caught else 'FAIL'} mutant {number} ({fault}) caught by: "
              f"{'; '.join(failing[:3]) if failing else 'nothing'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
