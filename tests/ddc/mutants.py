#!/usr/bin/env python3
"""Build deliberately broken copies of the down-converter RTL and expect the tests to fail."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# File, text to replace, replacement, what the fault is
MUTANTS = [
    ("rtl/ddc/downconverter.sv", "return (i[1] == 1'b0) ? -ddc_coef(int'(k)) : ddc_coef(int'(k));",
     "return (i[1] == 1'b0) ? ddc_coef(int'(k)) : -ddc_coef(int'(k));", "mixing sign inverted"),
    ("rtl/ddc/downconverter.sv", "return (block > 4'(p)) || (block == 4'(p) && c == 5'd16);",
     "return (block >= 4'(p));", "samples before the mark not masked"),
    ("rtl/ddc/downconverter.sv", "round_zero  <= control[LATENCY+1].block < 4'(LEAD);",
     "round_zero  <= control[LATENCY+1].block < 4'(LEAD - 1);", "output -1 not zeroed"),
    ("rtl/ddc/downconverter.sv", "mark_sample  <= output_count + 16'(LEAD);",
     "mark_sample  <= output_count + 16'(LEAD + 1);", "output 0 sample off by one"),
    ("rtl/ddc/downconverter.sv", "frame_rephase <= stave_mark && phase_set && phase != 4'd0;",
     "frame_rephase <= 1'b0;", "re-phase not reported"),
    ("rtl/ddc/halfband.sv", "if (read_phase[2:1] == 2'(k)) pair_coef <= hb_coef(3 - k);",
     "if (read_phase[2:1] == 2'(k)) pair_coef <= hb_coef(k);", "half-band taps reversed"),
    ("rtl/ddc/halfband.sv", "emit_ready <= emit_tell && emit_stave == 6'd63;",
     "emit_ready <= emit_tell && emit_stave == 6'd62;", "half-ready one stave early"),
    ("rtl/ddc/ping_tracker.sv", "assign desc_older = distance >= 4'd1 && distance <= 4'd8;",
     "assign desc_older = 1'b0;", "orphan descriptors never dropped"),
    ("rtl/ddc/ping_tracker.sv", "ping_error            <= !issue_pair || issue_rephase;",
     "ping_error            <= !issue_pair;", "re-phased ping not flagged"),
    ("rtl/ddc/ping_tracker.sv", "assign head_valid = desc_valid && !pop_pending;",
     "assign head_valid = desc_valid;", "head seen again in the cycle of its pop"),
    ("rtl/ddc/downconverter.sv", "localparam int STEP = (p == STAGES - 1) ? p - 1 : p;",
     "localparam int STEP = (p == STAGES - 1) ? p - 1 : (p == 0 ? 0 : p + 2);",
     "stage blocks read in the cycle of their write"),
    ("rtl/ddc/downconverter.sv", "if (control[p].cycle == 5'(c)) tap <= TAPS[18*c +: 18];",
     "if (control[p+1].cycle == 5'(c)) tap <= TAPS[18*c +: 18];", "tap register a cycle late"),
    ("rtl/ddc/halfband.sv", "else                             multiplicand <= 18'(pair_q);",
     "else                             multiplicand <= 18'(first_q);", "Q sum of a pair not multiplied"),
    ("rtl/ddc/ping_tracker.sv", "ping_desc             <= issue_pair ? desc : '0;",
     "ping_desc             <= pair ? desc : '0;", "descriptor taken from the decision cycle"),
    ("rtl/ddc/downconverter.sv", "bb_lead   <= round_zero;", "bb_lead   <= 1'b0;", "lead outputs not flagged"),
    ("rtl/ddc/halfband.sv", "job_zero   <= lead_line[4];", "job_zero   <= 1'b0;",
     "lead flag ignored, midpoints from the formula"),
    ("rtl/ddc/halfband.sv", "mid_q <= pair_zero ? '0 : round_shift(acc_q);", "mid_q <= round_shift(acc_q);",
     "Q midpoint of a lead output from the formula"),
    ("rtl/ddc/halfband.sv", "job_zero   <= lead_line[4];", "job_zero   <= lead_line[3];",
     "lead flag of the output after the centre"),
    ("rtl/ddc/halfband.sv", "job_live   <= seen_full || lead_line[4];", "job_live   <= seen_full;",
     "zero jobs not written before eight outputs"),
    ("rtl/ddc/halfband.sv", "job_tell   <= seen_full;", "job_tell   <= seen_full || lead_line[4];",
     "half-ready told for the zero jobs"),
]

SOURCES = ["rtl/common/sonar_pkg.sv", "rtl/generated/filter_coeffs.svh", "rtl/common/sync_bits.sv",
           "rtl/common/reset_sync.sv", "rtl/common/async_fifo.sv", "rtl/ddc/ddc_multiply.sv", "rtl/ddc/downconverter.sv",
           "rtl/ddc/halfband.sv", "rtl/ddc/ping_tracker.sv"]


def build(work, top, bench):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1", "-j", "4",
               "--Mdir", str(work / top), "--top-module", top]
    command += [str(work / source) for source in SOURCES] + [str(ROOT / bench)]
    return subprocess.run(command, capture_output=True, text=True).returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    passed = failed = 0
    for number, (path, old, new, fault) in enumerate(MUTANTS):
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
        if not (build(work, "tb_ddc", "tests/ddc/tb_ddc.sv") and build(work, "tb_ping", "tests/ddc/tb_ping.sv")):
            print(f"FAIL mutant {number} ({fault}): does not build", flush=True)
            failed += 1
            continue
        run = subprocess.run([sys.executable, str(ROOT / "tests/ddc/run_tests.py"),
                              "--ddc-sim", str(work / "tb_ddc/Vtb_ddc"), "--ping-sim", str(work / "tb_ping/Vtb_ping"),
                              "--work", str(work / "run")], capture_output=True, text=True)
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
