#!/usr/bin/env python3
"""Build broken copies of the table checker, merger and snapshot, and expect their testbenches to fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

COMMON = ["rtl/common/sonar_pkg.sv", "rtl/common/sync_bits.sv", "rtl/common/reset_sync.sv",
          "rtl/common/pulse_sync.sv", "rtl/common/bus_sync.sv", "rtl/common/async_fifo.sv",
          "rtl/common/skid_buffer.sv", "rtl/common/sdram_reader.sv", "rtl/common/payload_fifo.sv",
          "rtl/common/registered_ram.sv"]
MEMORY = ["rtl/sdram/sdram_pkg.sv", "rtl/sdram/sdram_controller.sv", "rtl/sdram/sdram_pins.sv",
          "rtl/sdram/sdram_arbiter.sv", "tests/sdram/ecp5_cells.sv", "tests/sdram/sdram_chip_model.sv",
          "tests/fan2/memory_system.sv"]
BENCHES = {
    "checker": (["rtl/sdram/table_checker.sv"], ["tests/fan2/tb_table_checker.sv"], "tb_table_checker", "cases=checker"),
    "merger": (["rtl/fan/fan_writer.sv", "rtl/fan/volume_merger.sv"], ["tests/fan2/tb_volume_merger.sv"],
               "tb_volume_merger", "case=merger"),
    "snapshot": (["rtl/fan/snapshot.sv"], ["tests/fan2/tb_snapshot.sv"], "tb_snapshot", "case=snapshot"),
    "merger_reset": (["rtl/fan/fan_writer.sv", "rtl/fan/volume_merger.sv"],
                     ["tests/fan2/output_monitor.sv", "tests/fan2/tb_merger_reset.sv"], "tb_merger_reset",
                     "case=merger_reset"),
    "snapshot_reset": (["rtl/fan/snapshot.sv"], ["tests/fan2/output_monitor.sv", "tests/fan2/tb_snapshot_reset.sv"],
                       "tb_snapshot_reset", "case=snapshot_reset"),
    "payload_fifo": ([], ["tests/fan2/tb_payload_fifo.sv"], "tb_payload_fifo", "case=payload_fifo"),
}

# Bench, file, text to replace, replacement, what the fault is
MUTANTS = [
    ("checker", "rtl/sdram/table_checker.sv", "32'hEDB8_8320", "32'hEDB8_8321", "CRC polynomial"),
    ("checker", "rtl/sdram/table_checker.sv", "after_held   <= run_level - run_need;",
     "after_held   <= run_level;", "FIFO model never drains"),
    ("checker", "rtl/sdram/table_checker.sv", "update_address <= {beam, nibble};",
     "update_address <= {beam, ~nibble};", "code counters of the wrong staves"),
    ("checker", "rtl/sdram/table_checker.sv", "if (32'(at_first_count) != 32'(beams) ||",
     "if (1'b0 ||", "beam missing at N0 not seen"),
    ("checker", "rtl/sdram/table_checker.sv", "else if (aperture_bad) result_out[3:0] <= REASON_APERTURE;\n          else if (code_bad)     result_out[3:0] <= REASON_CODE;",
     "else if (code_bad)     result_out[3:0] <= REASON_CODE;\n          else if (aperture_bad) result_out[3:0] <= REASON_APERTURE;",
     "reasons 4 and 5 in the wrong order"),
    ("merger", "rtl/fan/volume_merger.sv", "36'h4000", "36'h3FFF", "rounding constant"),
    ("merger", "rtl/fan/volume_merger.sv", "3'd2: header_field_bad = header_field[15:0] != job.sweep;",
     "3'd2: header_field_bad = 1'b0;", "stale fan of an earlier sweep accepted"),
    ("merger", "rtl/fan/volume_merger.sv", ": {1'b0, load_set, load_layer, load_step[2:0]};",
     ": {2'b10, load_layer, load_step[2:0]};", "weights not latched at the sweep boundary"),
    ("merger", "rtl/fan/volume_merger.sv", "if (job.valid && job.buffer == claim_buffer && !job_end) abort <= 1'b1;",
     "", "claimed buffer not abandoned"),
    ("snapshot", "rtl/fan/snapshot.sv", "start_sample <= ping_sample + snap_start;",
     "start_sample <= ping_sample + snap_start + 1'b1;", "window one sample late"),
    ("snapshot", "rtl/fan/snapshot.sv", "(datagram == 10'd1023) ? 16'd4 : 16'd0",
     "(datagram == 10'd1022) ? 16'd4 : 16'd0", "last flag on the wrong datagram"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "!weight_busy && !core_reset && !sdram_reset_at_core;",
     "!weight_busy && !sdram_reset_at_core;", "weight port open in core reset"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "!weight_busy && !core_reset && !sdram_reset_at_core;",
     "!weight_busy && !core_reset;", "weight port open in sdram reset"),
    ("merger_reset", "rtl/fan/volume_merger.sv", ".src_valid(!number_busy)", ".src_valid(number_busy)",
     "volume number never sent"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "assign snapshot_busy = core_reset || core_state",
     "assign snapshot_busy = core_state", "arm open in core reset"),
    ("snapshot_reset", "rtl/fan/snapshot.sv",
     "if (!push_ready) begin\n            core_state <= CORE_IDLE;\n          end else if (beat_valid && beat_first && !capture_room)",
     "if (1'b0) begin\n            core_state <= CORE_IDLE;\n          end else if (beat_valid && beat_first && !capture_room)",
     "capture kept through an sdram reset"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "if (start_valid && push_ready && !sdram_busy_seen) core_state",
     "if (start_valid && push_ready) core_state", "arm starts during a read-out"),
    ("merger_reset", "rtl/common/payload_fifo.sv", ".rd_clk(out_clk), .rd_reset(out_reset), .rd_valid(fifo_valid)",
     ".rd_clk(out_clk), .rd_reset(1'b0), .rd_valid(fifo_valid)", "merger FIFO kept in eth_tx reset"),
    ("merger_reset", "rtl/common/payload_fifo.sv", "if (out_valid && out_entry[33:32] == KIND_DESCRIPTOR) begin",
     "if (out_valid) begin", "merger datagram without descriptor"),
    ("snapshot_reset", "rtl/common/payload_fifo.sv", ".rd_clk(out_clk), .rd_reset(out_reset), .rd_valid(fifo_valid)",
     ".rd_clk(out_clk), .rd_reset(1'b0), .rd_valid(fifo_valid)", "snapshot FIFO kept in eth_tx reset"),
    ("snapshot_reset", "rtl/common/payload_fifo.sv", "if (out_valid && out_entry[33:32] == KIND_DESCRIPTOR) begin",
     "if (out_valid) begin", "snapshot datagram without descriptor"),
    ("merger", "rtl/common/payload_fifo.sv", "gap            <= PACED ? pace : 16'd0;",
     "gap            <= 16'd0;", "merger datagrams not paced"),
    ("checker", "rtl/common/sdram_reader.sv", "if (COUNT_BITS'(chunk) > words_left) chunk = 9'(words_left);",
     "", "checker last chunk not cut to the words left"),
    ("merger", "rtl/common/sdram_reader.sv", "if (COUNT_BITS'(chunk) > words_left) chunk = 9'(words_left);",
     "", "merger last chunk not cut to the words left"),
    ("merger", "rtl/common/sdram_reader.sv", "if (10'(chunk) > to_page) chunk = to_page[8:0];",
     "", "merger chunk across a page"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "end else if (room_pair && drain == 0 && out_ready) begin",
     "end else if (room_pair && drain == 0) begin", "merger forms pair datagrams in a hold"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "if (out_cut) state <= ROOM_WAIT;",
     "if (1'b0) state <= ROOM_WAIT;", "cut pair datagram not formed again"),
    ("merger_reset", "rtl/fan/volume_merger.sv",
     "assign head_start = state == IDLE && job.valid && !job_end && out_ready;",
     "assign head_start = state == IDLE && job.valid && !job_end;", "header block read in a hold"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "end else if (room_fan && drain == 0 && out_ready) begin",
     "end else if (room_fan && drain == 0) begin", "merger forms fan headers in a hold"),
    ("merger_reset", "rtl/fan/volume_merger.sv", "if (drain == 0 && out_cut) begin",
     "if (1'b0) begin", "cut fan header not formed again"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "if (out_room && out_ready) begin",
     "if (out_room) begin", "snapshot forms datagrams in a hold"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "assign read_start = state == SEND_HEAD && step == 3'd6 && out_ready;",
     "assign read_start = state == SEND_HEAD && step == 3'd6;", "snapshot reads a cut datagram in a hold"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "if (out_cut) begin\n              state <= ROOM_WAIT;",
     "if (1'b0) begin\n              state <= ROOM_WAIT;", "cut snapshot datagram not read again"),
    ("merger_reset", "rtl/common/payload_fifo.sv",
     "assign fifo_push       = push_valid && (push_descriptor || !push_cut);",
     "assign fifo_push       = push_valid;", "rest of a cut datagram written"),
    ("payload_fifo", "rtl/common/payload_fifo.sv",
     "if ((push_open || push_valid) && !push_ready)     push_cut  <= 1'b1;",
     "if (push_valid && !push_ready)     push_cut  <= 1'b1;", "hold between entries not seen"),
    ("merger_reset", "rtl/common/payload_fifo.sv",
     "if (push_valid && push_entry[33:32] == KIND_LAST) push_open <= 1'b0;",
     "if (1'b0) push_open <= 1'b0;", "merger datagram kept open after its last entry"),
    ("snapshot_reset", "rtl/fan/snapshot.sv", "if (step == 3'd1) begin\n            if (out_cut) begin",
     "if (step == 3'd0) begin\n            if (out_cut) begin", "cut decided before the last word is written"),
]

# Faults shown to be equivalent stay listed and are not run. The payload FIFO
# drops every entry of a datagram that a hold has cut until the next
# descriptor, and a reset of either side empties it, so the entry at its head
# between datagrams is always a descriptor.
EQUIVALENT = {
    "merger datagram without descriptor": "head between datagrams is always a descriptor",
    "snapshot datagram without descriptor": "head between datagrams is always a descriptor",
}


def build(work, bench):
    sources, testbenches, top, _ = BENCHES[bench]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "4",
               "--timescale", "1ns/1ps", "--Mdir", str(work / "sim"), "--top-module", top, "-o", "Vbench"]
    command += [str(work / path) for path in COMMON + MEMORY + sources] + [str(ROOT / path) for path in testbenches]
    return subprocess.run(command, capture_output=True, text=True).returncode == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", required=True, help="folder holding the checker, merger and snapshot cases")
    parser.add_argument("--benches", default=",".join(BENCHES), help="benches whose faults are planted")
    parser.add_argument("--rows", help="comma-separated row numbers to plant, all by default")
    arguments = parser.parse_args()
    chosen = arguments.benches.split(",")
    rows = {int(row) for row in arguments.rows.split(",")} if arguments.rows else None
    passed = failed = 0
    for number, (bench, path, old, new, fault) in enumerate(MUTANTS):
        if bench not in chosen or (rows is not None and number not in rows):
            continue
        if fault in EQUIVALENT:
            print(f"check mutant {number} {fault:<40} equivalent  {EQUIVALENT[fault]}", flush=True)
            continue
        work = pathlib.Path(arguments.work) / f"mutant{number}"
        shutil.rmtree(work, ignore_errors=True)
        for source in COMMON + MEMORY + BENCHES[bench][0]:
            (work / source).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / source, work / source)

        # Plant the fault
        text = (work / path).read_text()
        if text.count(old) != 1:
            print(f"check mutant {number} {fault:<40} FAILED  text to replace not found once", flush=True)
            failed += 1
            continue
        (work / path).write_text(text.replace(old, new))
        if not build(work, bench):
            print(f"check mutant {number} {fault:<40} FAILED  does not build", flush=True)
            failed += 1
            continue

        # The testbench must report a failure
        option = BENCHES[bench][3].split("=")
        plusarg = f"+{option[0]}={pathlib.Path(arguments.cases) / option[1]}"
        try:
            run = subprocess.run([str(work / "sim" / "Vbench"), plusarg], capture_output=True, text=True,
                                 timeout=900)
            summary = [line for line in run.stdout.splitlines() if line.endswith(" failed")]
        except subprocess.TimeoutExpired:
            summary = ["time-out"]
        caught = bool(summary) and not summary[-1].endswith(" 0 failed")
        if caught:
            passed += 1
        else:
            failed += 1
        print(f"check mutant {number} {fault:<40} {'passed' if caught else 'FAILED'}  "
              f"{bench} bench: {summary[-1] if summary else 'no summary line'}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
