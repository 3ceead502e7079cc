"""Pings after a core reset that cut noisy staves"""

import sys
from pathlib import Path

import numpy as np
import pytest

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import compare  # noqa: E402
from sonar import tables  # noqa: E402
from test_compare import Results  # noqa: E402

BEAMS = 256
REGISTERS = {"PING_SAMPLES": 16, "PULSE_CYCLES": 8, "BINS": 4, "DETECT_SHIFT": 12}
CASE = {"beams": BEAMS, "select": 0, "registers": REGISTERS,
        "core_bins": {"ping": 3, "pings_after": 2, "codes_below": 64,
                      "registers": {"PING_SAMPLES": 16, "BINS": 4, "DETECT_SHIFT": 0}}}
PERIOD = 2.56e9
STAVES_PER_PING = 4096
RESET = ("core", 0.1e9 + 3 * PERIOD + 1.0e9, 0.1e9 + 3 * PERIOD + 1.0e9 + 0.2e6)
TABLE = tables.generate(sound_speed=1500.0, beams=BEAMS, last_sample=220, table_id=1)

FAULTS = {"stale_bin": "bin 0 of beam 3 nonzero in the first fan after the reset",
          "stale_beam": "beam sample 0 of beam 250 nonzero in the first ping after the reset",
          "flags": "underflow flag beside the valid flag on the second fan after the reset",
          "header": "the wrong table identifier in the first header after the reset",
          "header_before": "the wrong sector in the header of ping 1",
          "one_after": "one ping after the reset",
          "no_silence": "no silence logged",
          "late_silence": "the staves silenced after the reset asserted",
          "short_silence": "the first mark after the reset within the model's window of the silence",
          "table": "a table whose codes at sample 0 are all 64 or more",
          "missing_beams": "no beams captured for the second ping after the reset"}
REFUSED_BY = {"stale_bin": ["core_stale_ping_4_bins_zero"],
              "stale_beam": ["core_stale_ping_4_beams_zero"],
              "flags": ["core_stale_ping_5_fan_valid_header"],
              "header": ["core_stale_ping_4_fan_valid_header"],
              "header_before": ["core_stale_ping_1_header"],
              "one_after": ["core_stale_pings_after_reset"],
              "no_silence": ["core_stale_reset_and_silence_logged"],
              "late_silence": ["core_stale_silence_before_pings_after"],
              "short_silence": ["core_stale_silence_before_pings_after"],
              "table": ["core_stale_table_aims_at_lead"],
              "missing_beams": ["core_stale_ping_5_beams_zero"]}


def mark_times(after_gap):
    """Marks of pings 0 to 3 on the grid, and of two pings after the reset."""
    slots = [0, 1, 2, 3, 3 + after_gap, 4 + after_gap]
    return [{"number": index, "time": 0.1e9 + PERIOD * slot, "period": 625000.0,
             "offset": int(STAVES_PER_PING * slot)} for index, slot in enumerate(slots)]


def write_run(work, marks, fault=None):
    """Ping rows, fan rows and the fan, header and beam files of a run."""
    pings = [[ordinal, mark["number"], 0, mark["time"] + 0.1e9, 0, 1] for ordinal, mark in enumerate(marks)]
    if fault == "one_after":
        pings = pings[:5]
    fans = []
    for ordinal, number, _, started, slot, table_id in pings:
        if ordinal == 3:
            continue
        registers = REGISTERS if ordinal < 3 else dict(REGISTERS, **CASE["core_bins"]["registers"])
        flags = 0x03 if fault == "flags" and ordinal == 5 else 0x01
        sweep, position = (0, number) if ordinal < 3 else (1, ordinal - 4)
        header = compare.expected_fan_header(registers, number, sweep, position, slot, BEAMS,
                                             7 if fault == "header" and ordinal == 4 else table_id)
        if fault == "header_before" and ordinal == 1:
            header = header[:12] + bytes([(header[12] + 1) % 8]) + header[13:]
        order = len(fans)
        fans.append([order, number, 0, 0, flags, started + PERIOD, ordinal])
        bins = np.zeros((REGISTERS["BINS"], BEAMS), dtype="<u2")
        if ordinal < 3:
            bins[:] = 1000 + ordinal
        if fault == "stale_bin" and ordinal == 4:
            bins[0, 3] = 21000
        (work / f"dut_fan_order_{order}.bin").write_bytes(bins.tobytes())
        (work / f"dut_fan_header_order_{order}.bin").write_bytes(header)
        beams = np.zeros((REGISTERS["PING_SAMPLES"], BEAMS, 2), dtype="<i4")
        if fault == "stale_beam" and ordinal == 4:
            beams[0, 250, 1] = -37
        if not (fault == "missing_beams" and ordinal == 5):
            beams.tofile(work / f"dut_ping_{ordinal}.bin")
    return pings, fans


def judge(work, fault=None):
    marks = mark_times(0.5 if fault == "short_silence" else 3)
    silence = (marks[3]["offset"] + 1600, marks[3]["time"] + 1.0e9 - 5.0e6)
    if fault == "no_silence":
        silence = None
    elif fault == "late_silence":
        silence = (silence[0] + 100, RESET[1] + 1.0e6)
    table = TABLE
    if fault == "table":
        table = tables.generate(sound_speed=1500.0, beams=BEAMS, last_sample=220, table_id=1)
        table.initial_codes = np.maximum(table.initial_codes, 64)
    pings, fans = write_run(work, marks, fault)
    results = Results()
    compare.compare_core_stale(results, CASE, work, pings, fans, [RESET], marks, silence, table)
    return results.failed


def test_core_stale_pass(tmp_path):
    print("offering valid fans for pings 0 to 2, none for ping 3, and two zero pings after the reset")
    assert judge(tmp_path) == []


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_core_stale_refused(tmp_path, fault):
    print(f"offering {FAULTS[fault]}")
    assert judge(tmp_path, fault) == REFUSED_BY[fault]
