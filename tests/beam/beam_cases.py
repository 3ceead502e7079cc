#!/usr/bin/env python3
"""Beam path test cases: random tables and stimulus, with expected beams."""

import argparse
import json
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.sonar import params as p                       # noqa: E402
from model.sonar.table_image import RECORD_DTYPE, TableImage  # noqa: E402

CYCLES_PER_OUTPUT = 1200
SLOT_WORDS = 0x40000
KIND_FORMED, KIND_NOT_LOADED, KIND_UNDERFLOW, KIND_CUT, KIND_LINK_LOST, KIND_CLOSED = 0, 1, 2, 3, 4, 5
START_CYCLE = 200


def phasor_table():
    angles = 2 * math.pi * np.arange(p.PHASORS) / p.PHASORS
    cos = np.array([round(p.PHASOR_SCALE * math.cos(a)) for a in angles], dtype=np.int64)
    sin = np.array([round(p.PHASOR_SCALE * math.sin(a)) for a in angles], dtype=np.int64)
    return cos, sin


def random_table(rng, beams, first_boundary, last_boundary, dense_samples, dense_count, table_id):
    """Random table whose codes never fall below zero."""
    first = rng.integers(0, 48, p.APERTURES)
    last = np.minimum(63, first + rng.integers(0, 64, p.APERTURES))
    first[0], last[0] = 0, 63
    weights = rng.integers(0, 1 << 16, (p.APERTURES, p.STAVES))
    initial_aperture = rng.integers(0, p.APERTURES, beams)

    # Every beam at N0, a dense near field, then a sparse tail
    rows = []
    for boundary in range(first_boundary, last_boundary + 1):
        if boundary == first_boundary:
            chosen = np.arange(beams)
        elif boundary < first_boundary + dense_samples:
            chosen = np.sort(rng.choice(beams, dense_count, replace=False))
        else:
            chosen = np.sort(rng.choice(beams, int(rng.integers(0, 24)), replace=False))
        for beam in chosen:
            aperture = int(rng.integers(0, p.APERTURES))
            span = np.zeros(p.STAVES, dtype=bool)
            span[first[aperture]:last[aperture] + 1] = True
            bits = (rng.random(p.STAVES) < 0.4) & span
            rows.append((boundary, beam, aperture, bits))

    records = np.zeros(len(rows), dtype=RECORD_DTYPE)
    decrements = np.zeros((beams, p.STAVES), dtype=np.int64)
    for index, (boundary, beam, aperture, bits) in enumerate(rows):
        word = 0
        for stave in np.nonzero(bits)[0]:
            word |= 1 << int(stave)
        records[index] = (boundary, beam, aperture, word)
        decrements[beam] += bits

    # Codes over the whole range, including the lowest delays
    headroom = 511 - decrements
    codes = decrements + (rng.random((beams, p.STAVES)) * (headroom + 1)).astype(np.int64)
    codes[0, :8] = decrements[0, :8]
    codes[1, :8] = 511
    return TableImage(beams, first_boundary, last_boundary, 1500000, table_id,
                      first.astype(np.uint8), last.astype(np.uint8), weights.astype(np.uint16),
                      initial_aperture.astype(np.uint8), codes.astype(np.uint16), records)


def form_ping(table, half_i, half_q, start, samples):
    """Beams of one ping, exactly as the signal chain defines them."""
    cos, sin = phasor_table()
    codes = table.initial_codes.astype(np.int64).copy()
    aperture = table.initial_aperture.astype(np.int64).copy()
    stave = np.arange(p.STAVES)
    inside = ((stave[None, :] >= table.aperture_first[:, None])
              & (stave[None, :] <= table.aperture_last[:, None]))
    weights = np.where(inside, table.weights.astype(np.int64), 0)
    records = table.records
    bits = ((records["increments"][:, None] >> np.arange(p.STAVES, dtype=np.uint64)) & np.uint64(1)).astype(np.int64)
    beams = np.zeros((samples, table.beams, 2), dtype=np.int64)

    for n in range(samples):
        for index in np.nonzero(records["boundary"] == n)[0]:
            beam = int(records["beam"][index])
            codes[beam] -= bits[index]
            aperture[beam] = int(records["aperture"][index])
        delay = codes - p.DELAY_OFFSET
        m0 = 2 * (start + n) + (delay >> 5)
        fraction = delay & 31
        phase = delay & 15
        i0, i1 = half_i[m0, stave], half_i[m0 + 1, stave]
        q0, q1 = half_q[m0, stave], half_q[m0 + 1, stave]
        u_i = (32 * i0 + fraction * (i1 - i0) + 16) >> 5
        u_q = (32 * q0 + fraction * (q1 - q0) + 16) >> 5
        c, s = cos[phase], sin[phase]
        r_i = (u_i * c - u_q * s + (1 << 15)) >> 16
        r_q = (u_i * s + u_q * c + (1 << 15)) >> 16
        w = weights[aperture]
        t_i = (r_i * w + (1 << 15)) >> 16
        t_q = (r_q * w + (1 << 15)) >> 16
        beams[n, :, 0] = t_i.sum(axis=1)
        beams[n, :, 1] = t_q.sum(axis=1)
    return beams


def write_case(directory, name, tables, pings, selects, stalls, outputs, seed, windows=(), commits=()):
    rng = np.random.default_rng(seed + 1)
    os.makedirs(directory, exist_ok=True)

    # Half-sample stimulus over the whole run, full scale
    half_count = 2 * outputs + 64
    half_i = rng.integers(-32768, 32768, (half_count, p.STAVES))
    half_q = rng.integers(-32768, 32768, (half_count, p.STAVES))
    half_i[:, 5] = 32767
    half_q[:, 6] = -32768
    with open(os.path.join(directory, "half.hex"), "w") as out:
        for m in range(half_count):
            for stave in range(p.STAVES):
                out.write(f"{(int(half_i[m, stave]) & 0xFFFF):04x}{(int(half_q[m, stave]) & 0xFFFF):04x}\n")

    # SDRAM image with every slot's table
    with open(os.path.join(directory, "sdram.hex"), "w") as out:
        for slot, table in tables.items():
            words = np.frombuffer(table.to_bytes(), dtype="<u4")
            out.write(f"@{slot * SLOT_WORDS:x}\n")
            for word in words:
                out.write(f"{int(word):08x}\n")

    # Scenario events, in core cycles
    with open(os.path.join(directory, "events.txt"), "w") as out:
        out.write(f"outputs {outputs}\n")
        for slot in tables:
            out.write(f"commit {30 + 4 * slot} {slot}\n")
        for cycle, slot in commits:
            out.write(f"commit {cycle} {slot}\n")
        for kind, first, last in windows:
            out.write(f"{kind} {first} {last}\n")
        for cycle, slot in selects:
            out.write(f"select {cycle} {slot}\n")
        for first, last in stalls:
            out.write(f"stall {first} {last}\n")
        for ping in pings:
            out.write(f"ping {ping['start']} {ping['number']} {ping['samples']}\n")
        out.write("end 0 0 0\n")

    # Expected pings and beams
    offset = 0
    with open(os.path.join(directory, "beams.hex"), "w") as beams_out, \
         open(os.path.join(directory, "expect.txt"), "w") as expect_out:
        for ping in pings:
            kind, slot = ping["kind"], ping.get("slot", 0)
            table = tables.get(slot)
            beams = table.beams if kind != KIND_NOT_LOADED else 0
            table_id = table.table_id if kind != KIND_NOT_LOADED else 0
            expect_out.write(f"{ping['number']} {kind} {slot} {beams} {table_id} {offset}\n")
            if kind == KIND_FORMED:
                formed = form_ping(table, half_i, half_q, ping["start"], ping["samples"])
                for n in range(ping["samples"]):
                    for beam in range(table.beams):
                        value_i = int(formed[n, beam, 0]) & 0xFFFFFF
                        value_q = int(formed[n, beam, 1]) & 0xFFFFFF
                        beams_out.write(f"{value_i:06x}{value_q:06x}\n")
                offset += ping["samples"] * table.beams
        expect_out.write("-1 0 0 0 0 0\n")

    with open(os.path.join(directory, "case.json"), "w") as out:
        json.dump({"name": name, "seed": seed, "outputs": outputs,
                   "pings": pings, "selects": selects, "stalls": stalls,
                   "slots": {str(slot): {"beams": table.beams, "records": len(table.records)}
                             for slot, table in tables.items()}}, out, indent=1)
    print(f"case {name}: {len(pings)} pings, {offset} expected beams, "
          f"records {[len(t.records) for t in tables.values()]}")


def output_cycle(output):
    """Core cycle near which the testbench starts down-converter output j."""
    return START_CYCLE + CYCLES_PER_OUTPUT * output


def ping_list(first_start, period, kinds, slots):
    return [{"start": first_start + index * period, "number": index, "samples": period,
             "kind": kind, "slot": slot} for index, (kind, slot) in enumerate(zip(kinds, slots))]


def make_cases(directory, seed):
    rng = np.random.default_rng(seed)
    period = 48

    # 256 beams: the first ping comes before the spare bank can load
    table = random_table(rng, 256, 6, 40, 8, 170, 0x1000)
    pings = ping_list(8, period, [KIND_NOT_LOADED, KIND_FORMED, KIND_FORMED], [0, 0, 0])
    write_case(os.path.join(directory, "basic256"), "basic256", {0: table}, pings,
               [(50, 0)], [], 8 + 3 * period + 16, seed)

    # Slot switch from 256 to 280 beams at a ping boundary
    table_256 = random_table(rng, 256, 4, 40, 6, 170, 0x2000)
    table_280 = random_table(rng, 280, 5, 44, 6, 170, 0x2801)
    start = 30
    pings = ping_list(start, period, [KIND_FORMED] * 4, [0, 0, 1, 1])
    select_cycle = (start + 4 + 6) * CYCLES_PER_OUTPUT
    write_case(os.path.join(directory, "switch280"), "switch280", {0: table_256, 1: table_280},
               pings, [(50, 0), (select_cycle, 1)], [], start + 4 * period + 16, seed + 7)

    # Underflow: a starved SDRAM during a dense near field
    period = 64
    table = random_table(rng, 256, 4, 44, 24, 170, 0x3000)
    start = 30
    pings = ping_list(start, period, [KIND_FORMED, KIND_UNDERFLOW, KIND_FORMED], [0, 0, 0])
    ping_one = (start + period + 4) * CYCLES_PER_OUTPUT
    stall = (ping_one, ping_one + 20 * CYCLES_PER_OUTPUT)
    write_case(os.path.join(directory, "underflow"), "underflow", {0: table}, pings,
               [(50, 0)], [stall], start + 3 * period + 16, seed + 11)


def make_fault_cases(directory, seed):
    rng = np.random.default_rng(seed + 13)
    period = 48

    # Link lost in mid-ping: that ping is flagged, the stream flushed and
    # reloaded, and pinging resumes after the retraining gap
    table = random_table(rng, 256, 6, 40, 8, 170, 0x4000)
    starts = [8, 56, 104, 200, 248]
    kinds = [KIND_NOT_LOADED, KIND_FORMED, KIND_LINK_LOST, KIND_FORMED, KIND_FORMED]
    pings = [{"start": start, "number": index, "samples": period, "kind": kind, "slot": 0}
             for index, (start, kind) in enumerate(zip(starts, kinds))]
    window = ("linklost", output_cycle(114), output_cycle(120))
    write_case(os.path.join(directory, "linklost"), "linklost", {0: table}, pings,
               [(50, 0)], [], starts[-1] + period + 16, seed + 13, windows=[window])

    # Core reset alone in mid-ping, a commit in the first cycle after it
    # and a select soon after; the next ping is formed from a fresh load
    table = random_table(rng, 256, 6, 40, 8, 170, 0x5000)
    starts = [8, 56, 104, 152, 200]
    kinds = [KIND_NOT_LOADED, KIND_FORMED, KIND_CUT, KIND_FORMED, KIND_FORMED]
    pings = [{"start": start, "number": index, "samples": period, "kind": kind, "slot": 0}
             for index, (start, kind) in enumerate(zip(starts, kinds))]
    first = output_cycle(110) + 37
    last = first + 300
    write_case(os.path.join(directory, "corereset"), "corereset", {0: table}, pings,
               [(50, 0), (last + 20, 0)], [], starts[-1] + period + 16, seed + 17,
               windows=[("corereset", first, last)], commits=[(last, 0)])

    # Core reset while the reader streams the next ping's records, with
    # reads in flight and records already in the FIFO. The reader keeps
    # streaming into the emptied FIFO until the core's flush reaches it, so
    # ping 3 must come from the fresh load alone.
    table = random_table(rng, 256, 6, 40, 8, 170, 0x5100)
    starts = [8, 56, 104, 180, 228]
    kinds = [KIND_NOT_LOADED, KIND_FORMED, KIND_CUT, KIND_FORMED, KIND_FORMED]
    pings = [{"start": start, "number": index, "samples": period, "kind": kind, "slot": 0}
             for index, (start, kind) in enumerate(zip(starts, kinds))]
    first = output_cycle(131) + 37
    last = first + 300
    write_case(os.path.join(directory, "corereset_stream"), "corereset_stream", {0: table}, pings,
               [(50, 0), (last + 20, 0)], [], starts[-1] + period + 16, seed + 23,
               windows=[("corereset_streaming", first, last)], commits=[(last, 0)])

    # Link lost after ping 2 has started and before its first sweep. The
    # stream stops until ping 3 has started, as the down-converter's does
    # until the lanes have trained and the next mark has arrived, so ping 3
    # overtakes ping 2, which must still close, flagged link lost. The link
    # is lost again after the first output of ping 3, so ping 4 overtakes
    # ping 3 while ping 2 still waits behind the running ping 1
    table = random_table(rng, 256, 6, 40, 8, 170, 0x6000)
    starts = [8, 56, 104, 106, 107, 155]
    kinds = [KIND_NOT_LOADED, KIND_LINK_LOST, KIND_CLOSED, KIND_CLOSED, KIND_FORMED, KIND_FORMED]
    pings = [{"start": start, "number": index, "samples": period, "kind": kind, "slot": 0}
             for index, (start, kind) in enumerate(zip(starts, kinds))]
    gap = 60 * CYCLES_PER_OUTPUT
    windows = [("linklost", output_cycle(105) + 600, output_cycle(106) + gap - 2 * CYCLES_PER_OUTPUT),
               ("linklost", output_cycle(106) + gap + 600, output_cycle(107) + 2 * gap - 2 * CYCLES_PER_OUTPUT),
               ("gap", 106, gap), ("gap", 107, gap)]
    write_case(os.path.join(directory, "linkpending"), "linkpending", {0: table}, pings,
               [(50, 0)], [], starts[-1] + period + 16, seed + 19, windows=windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    make_cases(args.out, args.seed)
    make_fault_cases(args.out, args.seed)


if __name__ == "__main__":
    main()
