"""Point-target test cases."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from sonar import geometry, loader, tables  # noqa: E402
from sonar import params as p  # noqa: E402

GENERATOR = "model/make_cases.py"
SHORT_PING = 512
SHORT_LAST_BOUNDARY = 440
INIT_LOAD_SAMPLES = 24
PULSE_CYCLES = 8


def target(range_m, azimuth_deg, amplitude):
    return {"range_m": range_m, "azimuth_deg": azimuth_deg, "amplitude": amplitude}


NEAR_TARGETS = [
    target(1.2, -50.0, 4000.0), target(1.2, 20.0, 3000.0),
    target(2.0, 0.0, 4000.0), target(2.0, -64.0, 5000.0),
    target(2.8, 35.0, 4000.0), target(2.8, 62.0, 5000.0),
]

SWEEP_TARGETS = [
    [target(1.1 + 0.2 * ping, -60.0 + 15.0 * ping, 4000.0),
     target(2.7 - 0.15 * ping, 50.0 - 12.0 * ping, 3000.0)]
    for ping in range(p.SECTORS)
]

TESTBENCH_TARGETS = [
    [target(1.1, -45.0, 4000.0), target(1.3, 25.0, 3000.0), target(1.55, -64.0, 5000.0)],
    [target(1.15, 55.0, 4000.0), target(1.4, -10.0, 4000.0), target(1.5, 40.0, 3000.0)],
]

FULL_TARGETS = [
    target(1.5, -30.0, 6000.0), target(4.0, 60.0, 5000.0), target(12.0, 0.0, 4000.0),
    target(40.0, -64.5, 4000.0), target(80.0, 25.0, 3000.0), target(120.0, -10.0, 3000.0),
    target(148.0, 45.0, 3000.0),
]


def short_case(name, speed, beams, description, targets=NEAR_TARGETS, pings=1,
               generator=None, ci=True):
    table = {"last_sample": SHORT_LAST_BOUNDARY, "table_id": 1}
    table.update(generator or {})
    return {
        "generated_by": GENERATOR,
        "name": name,
        "description": description,
        "ci": ci,
        "sound_speed": speed,
        "beams": beams,
        "registers": {"PING_SAMPLES": SHORT_PING, "PULSE_CYCLES": PULSE_CYCLES,
                      "BINS": SHORT_PING // p.SAMPLES_PER_BIN, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
        "pings": pings,
        "tables": [{"slot": 0, "generator": table}],
        "targets": targets,
        "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    }


CASES = {
    "near_1500": short_case("near_1500", 1500.0, p.BEAMS,
                            "Short ping, targets at 1.2 m, 2 m and 2.8 m across the fan"),
    "near_1400": short_case("near_1400", 1400.0, p.BEAMS,
                            "Short ping at 1,400 m/s, the densest 256-beam near field"),
    "near_1600": short_case("near_1600", 1600.0, p.BEAMS,
                            "Short ping at 1,600 m/s"),
    "near_1400_280": short_case("near_1400_280", 1400.0, p.BEAMS_RELEASE_2,
                                "Short ping, 280 beams at 1,400 m/s, the worst near-field table"),
    "near_1500_280": short_case("near_1500_280", 1500.0, p.BEAMS_RELEASE_2,
                                "Short ping, 280 beams at 1,500 m/s"),
    "near_1600_280": short_case("near_1600_280", 1600.0, p.BEAMS_RELEASE_2,
                                "Short ping, 280 beams at 1,600 m/s"),
    "aperture_1500": short_case("aperture_1500", 1500.0, p.BEAMS,
                                "Short ping with an aperture growing from 20 to 64 staves (F-number 25)",
                                generator={"f_number": 25.0, "table_id": 2}),
    "sweep_1500": short_case("sweep_1500", 1500.0, p.BEAMS,
                             "Eight short pings, one sweep, different targets in every ping",
                             targets=SWEEP_TARGETS, pings=p.SECTORS),
    "tb_1500": {
        "generated_by": GENERATOR,
        "name": "tb_1500",
        "description": "Two 256-sample pings for the top-level testbench, slot 0 preloaded and "
                       "a small table uploaded into slot 1",
        "ci": True,
        "sound_speed": 1500.0,
        "beams": p.BEAMS,
        "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES,
                      "BINS": 256 // p.SAMPLES_PER_BIN, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
        "pings": 2,
        "select": 0,
        "tables": [{"slot": 1, "preload": False, "generator": {"last_sample": 140, "table_id": 2}},
                   {"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
        "targets": TESTBENCH_TARGETS,
        "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    },
    "full_1500": {
        "generated_by": GENERATOR,
        "name": "full_1500",
        "description": "One full-length ping, 20,000 samples and 5,000 bins, for a run outside CI",
        "ci": False,
        "sound_speed": 1500.0,
        "beams": p.BEAMS,
        "registers": {"PING_SAMPLES": p.DEFAULT_PING_SAMPLES, "PULSE_CYCLES": PULSE_CYCLES,
                      "BINS": p.DEFAULT_BINS, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
        "pings": 1,
        "tables": [{"slot": 0, "generator": {"table_id": 3}}],
        "targets": FULL_TARGETS,
        "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    },
}


# Cases of the scenarios through the pins: one point target repeated in every
# ping, so that range zero can be compared across pings, retrains and runs
SCENARIO_TARGETS = [target(1.3, 20.0, 6000.0), target(1.6, -35.0, 4000.0)]


def scenario_case(name, description, pings, registers=None, targets=SCENARIO_TARGETS):
    settings = {"PING_SAMPLES": 256, "PULSE_CYCLES": 16, "BINS": 64,
                "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT}
    settings.update(registers or {})
    return {
        "generated_by": GENERATOR,
        "name": name,
        "description": description,
        "ci": True,
        "sound_speed": 1500.0,
        "beams": p.BEAMS,
        "registers": settings,
        "pings": pings,
        "select": 0,
        "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
        "targets": targets,
        "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    }


CASES.update({
    "link_1500": scenario_case(
        "link_1500", "Ten ping periods of 256 samples with the link dropped during a pulse and "
        "during reception", 10),
    "duty_1500": scenario_case(
        "duty_1500", "Longest pulse at the shortest ping period, every other register at an "
        "extreme, across a tx reset and a PLL C lock loss", 8,
        {"PULSE_CYCLES": 400, "SECTOR_ORDER": 0xFFFFFF, "DETECT_SHIFT": 63,
         "PROJ_DELAY": [[4095 * (index % 2) for index in range(p.PROJECTORS)]
                        for _ in range(p.SECTORS)]},
        targets=[]),
    "host_1500": scenario_case(
        "host_1500", "Host port through the pins around one ping: ARP, ICMP echo, bad frames, "
        "session restart and delayed duplicates", 1),
})
# Top-level reset and sweep runs, matched to the model by their marks
RESET_TARGETS = TESTBENCH_TARGETS[0]


def reset_case(name, description, plan, pings, counters, ci=True):
    case = dict(CASES["tb_1500"])
    case.update({
        "name": name, "description": description, "ci": ci, "scenario": "resets",
        "reset_plan": plan, "pings": pings, "targets": RESET_TARGETS,
        "counters_after": counters,
    })
    return case


CASES["resets_1500"] = reset_case(
    "resets_1500", "Resets of the eth_rx, eth_tx, sdram and link domains alone in mid-traffic",
    ["eth_rx", "eth_tx", "sdram", "link", "sdram_upload"], 14,
    {"eth_rx": {"COUNT_DROPPED": 0, "COUNT_LINK_LOST": 0, "COUNT_UNDERFLOW": 0},
     "eth_tx": {"COUNT_DROPPED": 0, "COUNT_LINK_LOST": 0, "COUNT_UNDERFLOW": 0},
     "sdram": {"COUNT_DROPPED": "nonzero", "COUNT_LINK_LOST": 0},
     "link": {"COUNT_LINK_LOST": 1},
     "sdram_upload": {"COUNT_LINK_LOST": 0}})
CASES["resets_tx_core_1500"] = reset_case(
    "resets_tx_core_1500", "Resets of the tx and core domains alone in mid-traffic",
    ["tx", "core"], 10,
    {"tx": {"COUNT_DROPPED": 0, "COUNT_UNDERFLOW": 0},
     "core": {"COUNT_UNDERFLOW": 0}})
CASES["resets_sweep_end_1500"] = reset_case(
    "resets_sweep_end_1500", "sdram reset in the last ping of sweep 0, counted as abandoned when the "
    "first fan of sweep 1 closes", ["sdram_sweep_end"], 12,
    {"sdram_sweep_end": {"COUNT_DROPPED": "nonzero", "COUNT_ABANDONED": 1, "COUNT_LINK_LOST": 0}})
CASES["resets_sweep_end_1500"]["tail_us"] = 500

# sdram resets aimed into the tails of fans 2 and 5, after the end entry has
# been queued and before the header is written, during pings 3 and 6. Each
# reset drops the cut fan and the ping after it, and pinging stops in ping
# 8, so exactly four pings are dropped.
CASES["resets_fan_tail_1500"] = reset_case(
    "resets_fan_tail_1500", "sdram resets in the tails of the fans of pings 2 and 5, during pings 3 and 6, "
    "each cut fan and the ping after it counted once in COUNT_DROPPED", ["sdram_fan_tail"], 12,
    {"sdram_fan_tail": {"COUNT_DROPPED": 4, "COUNT_NOT_LOADED": 0, "COUNT_ABANDONED": 1, "COUNT_LINK_LOST": 0}})
CASES["resets_fan_tail_1500"].update({
    "fan_tail": {"fans": [2, 5], "margin_ns": 200, "release_us": 12, "stop_ping": 8, "stop_us": 1000,
                 "close_us": 3000},
    "tail_us": 500,
})
# Core resets during ping 3 while bin 14 waits in the fan writer's bin FIFO
# and while bin 43 is written to SDRAM, each part from its own power-up.
# The host opens again, commits the kept table and runs four more pings,
# each of which must close a valid fan. The reset clears the counters, and
# none of those pings may count in COUNT_DROPPED.
CASES["resets_core_bins_1500"] = reset_case(
    "resets_core_bins_1500", "Core resets while a bin of ping 3 waits in the fan writer and while it is "
    "written to SDRAM, four valid fans after the host opens again", ["core_bins_queued", "core_bins_writing"], 12,
    {step: {"COUNT_DROPPED": 0, "COUNT_NOT_LOADED": 0} for step in ("core_bins_queued", "core_bins_writing")})
CASES["resets_core_bins_1500"].update({
    "core_bins": {"bins": {"queued": 14, "writing": 43}, "ping": 3, "pings_after": 4, "margin_ns": 200,
                  "stop_us": 1000, "close_us": 3000},
    "tail_us": 500,
})
CASES["sweep_1400"] = {
    "generated_by": GENERATOR,
    "name": "sweep_1400",
    "description": "Sweep 0 spoiled by an sdram reset, sweep 1 merged, a snapshot and a table upload "
                   "beside a volume read-out, densest 256-beam near field",
    "ci": False,
    "scenario": "sweep",
    "sound_speed": 1400.0,
    "beams": p.BEAMS,
    "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES,
                  "BINS": 256 // p.SAMPLES_PER_BIN, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
    "pings": [{"number": n, "underflow": n in (1, 2)} for n in range(21)],
    "select": 0,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}},
               {"slot": 1, "preload": False, "generator": {"last_sample": 180, "table_id": 2}}],
    "targets": [[target(1.02 + 0.01 * (n % 8), -60.0 + 15.0 * (n % 8), 4000.0),
                 target(1.1 - 0.01 * (n % 8), 50.0 - 12.0 * (n % 8), 3000.0)] for n in range(21)],
    "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    "abandoned_volumes": [0],
    "counters_after": {"sweep": {"COUNT_ABANDONED": 1, "COUNT_UNDERFLOW": 0}},
    "tail_us": 3000,
}

# Table swaps between the two fan widths through the pins. Slot 1 is
# selected early in ping 2, before the spare load of ping 3, and slot 2,
# uploaded during sweep 1, late in ping 14, after the spare load of ping 15
# has begun. Pinging then stops, slot 0 is selected, and the two pings
# after the restart use it.
WIDTH_SLOTS = [0] * 3 + [1] * 13 + [2] * 8 + [0, 0]
CASES["widths_1500"] = {
    "generated_by": GENERATOR,
    "name": "widths_1500",
    "description": "256-beam and 280-beam tables swapped inside a sweep, between sweeps and after a stop, "
                   "with the upload, commit and selects sent during pings",
    "ci": False,
    "scenario": "widths",
    "reset_plan": [],
    "sound_speed": 1500.0,
    "beams": p.BEAMS,
    "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES,
                  "BINS": 256 // p.SAMPLES_PER_BIN, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
    "pings": [{"number": n, "slot": slot} for n, slot in enumerate(WIDTH_SLOTS)],
    "select": 0,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}},
               {"slot": 1, "preload": True, "beams": p.BEAMS_RELEASE_2,
                "generator": {"last_sample": 220, "table_id": 2}},
               {"slot": 2, "preload": False, "generator": {"last_sample": 180, "table_id": 3}}],
    "targets": [[target(1.02 + 0.01 * (n % 8), -60.0 + 15.0 * (n % 8), 4000.0),
                 target(1.1 - 0.01 * (n % 8), 50.0 - 12.0 * (n % 8), 3000.0)]
                for n in range(len(WIDTH_SLOTS))],
    "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    "selects": [{"slot": 1, "ping": 2, "wait_us": 1000},
                {"slot": 2, "ping": 14, "wait_us": 2200, "upload_after_ping": 8}],
    "abandoned_volumes": [0],
    "merged_volumes": [1, 2],
    "counters_after": {"widths": {"COUNT_ABANDONED": 1, "COUNT_UNDERFLOW": 0, "COUNT_NOT_LOADED": 0,
                                  "COUNT_DROPPED": 0}},
    "tail_us": 3000,
    "timeout_s": 7200,
}


# Sweep of 280-beam fans merged with overlapping weights. Layer 7 takes
# every sector at the largest weight, so its sums reach the widest
# accumulator value. The detector shift is lowered from 24 to 18 so that
# the peak bins saturate in the fans and in the layers.
def overlap_weights():
    weights = []
    for layer in range(p.SECTORS):
        row = [0] * p.SECTORS
        if layer == p.SECTORS - 1:
            row = [0xFFFF] * p.SECTORS
        else:
            row[layer] = p.MERGE_WEIGHT_ONE
            row[(layer + 1) % p.SECTORS] = p.MERGE_WEIGHT_ONE // 2
            row[(layer - 1) % p.SECTORS] = p.MERGE_WEIGHT_ONE // 4
        weights.append(row)
    return weights


CASES["sweep_1400_280"] = {
    "generated_by": GENERATOR,
    "name": "sweep_1400_280",
    "description": "One sweep of eight 280-beam pings merged with overlapping weights into a volume "
                   "sent over RGMII, densest near field",
    "ci": True,
    "sound_speed": 1400.0,
    "beams": p.BEAMS_RELEASE_2,
    "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES,
                  "BINS": 256 // p.SAMPLES_PER_BIN, "DETECT_SHIFT": 18,
                  "MERGE_WEIGHT": overlap_weights()},
    "pings": p.SECTORS,
    "select": 0,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 5}}],
    "targets": [[target(1.02 + 0.02 * n, -60.0 + 15.0 * n, 4000.0),
                 target(1.4 - 0.03 * n, 50.0 - 12.0 * n, 3000.0)] for n in range(p.SECTORS)],
    "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    "tail_us": 9000,
}


# Sweep merged with weights that fall off over two sectors on either side,
# without wrapping at the ends: 34 nonzero weights, so every fan is weighted
# by three to five layers. Sixteen bins keep the volume short, and the
# targets lie in the ranges that they cover.
def banded_weights():
    falloff = {0: p.MERGE_WEIGHT_ONE, 1: p.MERGE_WEIGHT_ONE // 2, 2: p.MERGE_WEIGHT_ONE // 8}
    return [[falloff.get(abs(layer - sector), 0) for sector in range(p.SECTORS)] for layer in range(p.SECTORS)]


CASES["merge_reads_1500"] = {
    "generated_by": GENERATOR,
    "name": "merge_reads_1500",
    "description": "One sweep of eight 256-beam pings of 16 bins merged with banded weights, every read "
                   "of the fans counted at the SDRAM pins",
    "ci": True,
    "sound_speed": 1500.0,
    "beams": p.BEAMS,
    "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES, "BINS": 16,
                  "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT, "MERGE_WEIGHT": banded_weights()},
    "pings": p.SECTORS,
    "select": 0,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
    "targets": [[target(0.24 + 0.02 * n, -60.0 + 15.0 * n, 4000.0),
                 target(0.42 - 0.015 * n, 50.0 - 12.0 * n, 3000.0)] for n in range(p.SECTORS)],
    "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
    "fan_reads": True,
    "tail_us": 3000,
}
CASES["resets_1400_280"] = reset_case(
    "resets_1400_280", "Resets of the sdram and core domains alone in mid-traffic, 280-beam tables "
    "at 1,400 m/s", ["sdram", "core"], 10,
    {"sdram": {"COUNT_DROPPED": "nonzero", "COUNT_LINK_LOST": 0},
     "core": {"COUNT_UNDERFLOW": 0}})
CASES["resets_1400_280"].update({
    "sound_speed": 1400.0,
    "beams": p.BEAMS_RELEASE_2,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
    "targets": [target(1.05, -45.0, 4000.0), target(1.25, 25.0, 3000.0), target(1.45, -64.0, 5000.0)],
})


# The core resets of resets_core_bins_1500 with 280-beam tables. Bin 14
# crosses a page, so its first segment is asked for before all its words
# are queued. Bin 44 is taken for the segment at the pins, because bin 43
# crosses a page and its window would hold a wait between two segments.
CASES["resets_core_bins_1400_280"] = dict(CASES["resets_core_bins_1500"])
CASES["resets_core_bins_1400_280"].update({
    "name": "resets_core_bins_1400_280",
    "description": "Core resets while a bin of ping 3 waits in the fan writer and while it is written to SDRAM, "
    "four valid fans after the host opens again, 280-beam tables at 1,400 m/s",
    "sound_speed": 1400.0,
    "beams": p.BEAMS_RELEASE_2,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
    "targets": CASES["resets_1400_280"]["targets"],
    "core_bins": dict(CASES["resets_core_bins_1500"]["core_bins"], bins={"queued": 14, "writing": 44}),
})


# A core reset in ping 3 of pings whose staves carry uniform noise from the
# first mark, with every stave zero from the send of the reset on. The
# stave buffers then hold noise from just before the reset, and the two
# pings after the host opens again must still form from zeros alone, so
# every beam sample and bin is zero. Their table must keep codes below 64
# on the outer staves of the edge beams at sample 0, because only such
# codes reach back to half-samples 4 and 5 of the buffers, eight and seven
# half-samples before output 0. The detector shift is 12 before the reset,
# so that the noise fans are not saturated, and 0 after it.
CASES["resets_core_stale_1500"] = reset_case(
    "resets_core_stale_1500", "Core reset in ping 3 after noise on every stave, zero staves from the reset on, "
    "two pings after the host opens again with every beam sample and bin zero", ["core_bins_stale"], 12,
    {"core_bins_stale": {"COUNT_DROPPED": 0, "COUNT_NOT_LOADED": 0}})
CASES["resets_core_stale_1500"].update({
    "registers": dict(CASES["tb_1500"]["registers"], DETECT_SHIFT=12),
    "targets": [],
    "echo": {"spreading": False, "noise_rms": 0.0, "noise_peak": 4000, "seed": 5},
    "core_bins": {"ping": 3, "pings_after": 2, "stop_us": 1000, "close_us": 3000, "codes_below": 64,
                  "stale": {"send_us": 1000, "earliest_us": 300, "latest_us": 2200},
                  "registers": {"PING_SAMPLES": 256, "BINS": 64, "DETECT_SHIFT": 0}},
    "tail_us": 500,
})
CASES["resets_core_stale_1500_280"] = dict(CASES["resets_core_stale_1500"])
CASES["resets_core_stale_1500_280"].update({
    "name": "resets_core_stale_1500_280",
    "description": "Core reset in ping 3 after noise on every stave, zero staves from the reset on, "
    "two pings after the host opens again with every beam sample and bin zero, 280-beam tables",
    "beams": p.BEAMS_RELEASE_2,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
})


# The fan writer's SDRAM client held off in ping 1 until the bin FIFO
# reaches the room limit, so that the ping is dropped by the room check
CASES["fan_stall_1400_280"] = reset_case(
    "fan_stall_1400_280", "Fan writer held off the SDRAM in mid-ping until its bin FIFO reaches the room "
    "limit, 280-beam tables at 1,400 m/s", ["fan_stall"], 3,
    {"fan_stall": {"COUNT_DROPPED": 1, "COUNT_ORPHAN_MARK": 0, "COUNT_ORPHAN_PING": 0, "COUNT_UNDERFLOW": 0,
                   "COUNT_NOT_LOADED": 0, "COUNT_ABANDONED": 0, "COUNT_LINK_LOST": 0}})
CASES["fan_stall_1400_280"].update({
    "sound_speed": 1400.0,
    "beams": p.BEAMS_RELEASE_2,
    "tables": [{"slot": 0, "preload": True, "generator": {"last_sample": 220, "table_id": 1}}],
    "targets": CASES["resets_1400_280"]["targets"],
    "fan_stall": {"ping": 1, "start_us": 600, "length_ns": 149425},
    "tail_us": 500,
})


# Tables selected while pinging is held, used from the first ping after
# pinging resumes. Slot 0 is active before the hold and slot 1 is selected
# during it. The staves cover every ping period of the run, idle ones too,
# because the board plays them on from the first mark.
RESTART_TARGETS = CASES["resets_1400_280"]["targets"]

# The stopped cases clear RUN 2.25 ms into their last 2.56 ms ping, after
# its records have left SDRAM and the spare bank holds the old table again
LATE_STOP_US = 2250


def restart_case(name, description, hold, beams=(p.BEAMS, p.BEAMS), speeds=(1400.0, 1600.0),
                 after=2, periods=14, counters=None, ci=True, hold_after_us=300):
    table_ids = (1, 2)
    counters_after = {"COUNT_DROPPED": 0, "COUNT_ORPHAN_MARK": 0, "COUNT_ORPHAN_PING": 0,
                      "COUNT_UNDERFLOW": 0, "COUNT_NOT_LOADED": 0, "COUNT_ABANDONED": 1,
                      "COUNT_LINK_LOST": 0, "COUNT_DUTY": 0}
    counters_after.update(counters or {})
    return {
        "generated_by": GENERATOR,
        "name": name,
        "description": description,
        "ci": ci,
        "scenario": "restart",
        "reset_plan": [],
        "sound_speed": speeds[0],
        "beams": beams[0],
        "registers": {"PING_SAMPLES": 256, "PULSE_CYCLES": PULSE_CYCLES,
                      "BINS": 256 // p.SAMPLES_PER_BIN, "DETECT_SHIFT": p.DEFAULT_DETECT_SHIFT},
        "pings": periods,
        "select": 0,
        "tables": [{"slot": slot, "preload": True, "beams": beams[slot], "sound_speed": speeds[slot],
                    "generator": {"last_sample": 220, "table_id": table_ids[slot]}} for slot in (0, 1)],
        "targets": RESTART_TARGETS,
        "echo": {"spreading": False, "noise_rms": 0.0, "seed": 1},
        "restart": {"hold": hold, "old_slot": 0, "new_slot": 1, "stop_after_ping": 1, "pings_after": after,
                    "hold_after_us": hold_after_us},
        "merged_volumes": [],
        "counters_after": counters_after,
        "timeout_s": 1700,
    }


CASES["restart_1400_1600"] = restart_case(
    "restart_1400_1600", "Sound speed changed from 1,400 to 1,600 m/s while stopped, 256 beams", "stopped",
    hold_after_us=LATE_STOP_US)
CASES["restart_1400_1600_280"] = restart_case(
    "restart_1400_1600_280", "Sound speed changed from 1,400 to 1,600 m/s while stopped, 280 beams",
    "stopped", beams=(p.BEAMS_RELEASE_2, p.BEAMS_RELEASE_2), hold_after_us=LATE_STOP_US)
CASES["restart_link_1400"] = restart_case(
    "restart_link_1400", "Table selected during a link outage with RUN set, used by the first ping "
    "after the lanes have trained again", "link", counters={"COUNT_LINK_LOST": 1})
CASES["restart_sdram_1400"] = restart_case(
    "restart_sdram_1400", "Restart load cut by an sdram reset while stopped, loaded again and used "
    "by the first ping after RUN", "sdram")


# Link outages timed by the board from the mark of ping 0, with RUN set. An
# outage 96 stave samples after the mark cuts the ping before its first
# sweep of the beams, and one 197 us after it after its first bin.
# Every lane, or lane 0 alone, then sends nothing for 300 frame periods.
OUTAGE_NS = 300 * 625


def outage_case(name, description, delay_ns, lanes=0xFF):
    case = restart_case(name, description, None, periods=6)
    del case["restart"]
    case.update({
        "scenario": "outage",
        "tables": case["tables"][:1],
        "link_drop": {"mark": 0, "delay_ns": delay_ns, "length_ns": OUTAGE_NS, "lanes": lanes},
        "pings_after": 2,
        "counters_after": {"COUNT_LINK_LOST": 1},
        "tail_us": 500,
    })
    return case


CASES["outage_early_1400"] = outage_case(
    "outage_early_1400", "Every lane silent from 96 stave samples after the mark of ping 0, before the "
    "ping's first beam sweep", 96 * 625)
CASES["outage_lane0_1400"] = outage_case(
    "outage_lane0_1400", "Lane 0 alone silent from 96 stave samples after the mark of ping 0", 96 * 625,
    lanes=0x01)
CASES["outage_late_1400"] = outage_case(
    "outage_late_1400", "Every lane silent from 197 us after the mark of ping 0, after the ping's first bin",
    197000)

# A stop in sweep 0, a 280-beam table selected while stopped, and the whole
# of sweep 1 merged at 280 beams (outside CI: a volume needs eight pings)
CASES["restart_widths_1500"] = restart_case(
    "restart_widths_1500", "Fan width changed from 256 to 280 beams while stopped in mid-sweep, the "
    "next sweep merged at 280 beams", "stopped", beams=(p.BEAMS, p.BEAMS_RELEASE_2),
    speeds=(1500.0, 1500.0), after=p.SECTORS, periods=18, ci=False, hold_after_us=LATE_STOP_US)
CASES["restart_widths_1500"]["merged_volumes"] = [1]
CASES["restart_widths_1500"]["timeout_s"] = 5400

# Send the volumes of the short runs at a pace of 40 cycles. Their tails and
# waits are timed for it, and at the default pace a volume of 64 bins would
# take five 256-sample pings to leave.
for name in ("link_1500", "resets_1500", "resets_tx_core_1500", "resets_1400_280", "sweep_1400",
             "sweep_1400_280", "widths_1500", "restart_widths_1500", "merge_reads_1500"):
    CASES[name]["registers"] = dict(CASES[name]["registers"], VOLUME_PACE=40)


def problems(case):
    """Reasons why a case would not run as intended, empty when none."""
    found = []
    speed = case["sound_speed"]
    registers = case["registers"]
    ping_samples = registers["PING_SAMPLES"]
    if registers["BINS"] * p.SAMPLES_PER_BIN > ping_samples:
        found.append("bins reach past the ping")

    # Check the table with the loader and its stream end
    for entry in case["tables"]:
        table = tables.generate(sound_speed=entry.get("sound_speed", speed),
                                beams=entry.get("beams", case["beams"]), **entry["generator"])
        reason = loader.check(table.to_bytes())
        if reason != loader.OK:
            found.append(f"table of slot {entry['slot']} rejected with reason {reason}")
        end = loader.stream_end_sample(table.records["boundary"], table.first_boundary)
        if end + INIT_LOAD_SAMPLES >= ping_samples:
            found.append(f"table stream ends at sample {end}, too late for a {ping_samples}-sample ping")
        last = table.last_boundary

    # Check the targets against the focused range and full scale
    pings = case["targets"] if case["targets"] and isinstance(case["targets"][0], list) else [case["targets"]]
    length = registers["PULSE_CYCLES"] * p.BASEBAND_RATE_HZ / p.CARRIER_HZ
    for ping_targets in pings:
        if sum(entry["amplitude"] for entry in ping_targets) > 32767:
            found.append("targets can sum past full scale")
        for entry in ping_targets:
            sample = float(geometry.range_sample(entry["range_m"], speed)) + length
            if sample > last or sample > ping_samples - 8:
                found.append(f"target at {entry['range_m']} m lies past the focused range")
            if abs(entry["azimuth_deg"]) > geometry.FAN_HALF_ANGLE_DEG:
                found.append(f"target at {entry['azimuth_deg']} deg lies outside the fan")
    return found


def write_cases(folder, names=None):
    os.makedirs(folder, exist_ok=True)
    written = []
    for name, case in CASES.items():
        if names and name not in names:
            continue
        path = os.path.join(folder, f"{name}.json")
        # Put the generator's name on the first line
        text = json.dumps(case, indent=1).replace('{\n "generated_by"', '{"generated_by"', 1)
        with open(path, "w") as output:
            output.write(text + "\n")
        written.append(path)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the point-target cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="report problems of every case")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    failed = 0
    for path in write_cases(arguments.out, arguments.names):
        print(f"case: wrote {os.path.relpath(path)}", flush=True)
        if arguments.check:
            found = problems(json.load(open(path)))
            failed += bool(found)
            print(f"{'FAIL' if found else 'PASS'} case {os.path.basename(path)}"
                  f"{': ' + '; '.join(found) if found else ''}", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
