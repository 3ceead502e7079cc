#!/usr/bin/env python3
"""Model smoke tests."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import traceback

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path[:0] = [str(ROOT / "model"), str(HERE)]

from sonar import (beamformer, chain, coeffs, datagrams as dg, detect,  # noqa: E402
                   downconverter, fans, filters, link, params as p, transmit)
from sonar.table_image import RECORD_DTYPE, TableImage  # noqa: E402
import point_echo  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# Filters

@check
def filters_meet_spec(bad, work):
    taps = np.array(coeffs.DDC_COEF)
    if bad:
        taps[10] += 4000
    ripple, stop = filters.lowpass_figures(taps)
    print(f"  ripple {ripple:.4f} dB, stopband {stop:.1f} dB")
    expect(len(taps) == p.DDC_TAPS, "tap count")
    expect(ripple <= filters.PASSBAND_RIPPLE_DB, "passband ripple")
    expect(stop <= -filters.STOPBAND_DB, "stopband")
    expect(np.abs(taps).max() <= filters.COEF_MAX, "18-bit taps")


@check
def halfband_interpolates(bad, work):
    g = np.array(coeffs.HB_COEF)
    if bad:
        g[1] += 3000
    e25 = filters.halfband_error_db(g, filters.PASSBAND_HZ)
    e30 = filters.halfband_error_db(g, filters.HB_BAND_HZ)
    print(f"  midpoint error {e25:.1f} dB to 25 kHz, {e30:.1f} dB to 30 kHz")
    expect(2 * g.sum() == 1 << coeffs.HB_SHIFT, "unity DC gain")
    expect(e25 <= -50 and e30 <= -40, "midpoint error")


@check
def full_scale_level(bad, work):
    t = np.arange(16 * 400)
    amplitude = 32767
    staves = np.zeros((len(t), p.STAVES), dtype=np.int16)
    envelope = (t >= 1600) & (t < 4800)
    phases = np.linspace(0, 2 * np.pi, p.STAVES, endpoint=False)
    wave = amplitude * np.cos(np.pi / 2 * t[:, None] + phases[None, :]) * envelope[:, None]
    staves[:] = np.rint(wave).astype(np.int16)
    if bad:
        staves[:] = np.clip(np.rint(1.4 * wave), -32768, 32767).astype(np.int16)
    base_i, base_q = downconverter.decimate(staves)
    half_i, half_q = downconverter.halfband(base_i, base_q)
    level = np.hypot(base_i[200], base_q[200])
    peak = max(np.abs(half_i).max(), np.abs(half_q).max())
    gain = level.mean() / amplitude
    print(f"  full-scale carrier gives {level.mean():.0f} ({gain:.4f} of amplitude), peak {peak}")
    expect(abs(gain - filters.DDC_DC_GAIN / 2) < 0.002, "baseband gain")
    expect(peak < 32767, "saturation")


@check
def decimate_direct_sum(bad, work):
    rng = np.random.default_rng(7)
    staves = rng.integers(-20000, 20000, (16 * 40 + 100, p.STAVES)).astype(np.int16)
    base_i, base_q = downconverter.decimate(staves)
    mixed_i, mixed_q = downconverter.mix(staves)
    h = np.array(coeffs.DDC_COEF, dtype=object)
    if bad:
        h[96] += 200
    for j in (0, 5, len(base_i) - 1):
        for stave in (0, 37):
            for mixed, out in ((mixed_i, base_i), (mixed_q, base_q)):
                acc = sum(int(h[k]) * int(mixed[16 * j + 96 - k, stave])
                          for k in range(p.DDC_TAPS) if 16 * j + 96 - k >= 0)
                want = min(32767, max(-32768, (acc + (1 << (coeffs.DDC_SHIFT - 1))) >> coeffs.DDC_SHIFT))
                expect(want == out[j, stave], f"output {j} stave {stave}")
    expect(len(base_i) == (len(staves) - 97) // 16 + 1, "output count")


@check
def generated_files_current(bad, work):
    import gen_coeffs
    for path, text in gen_coeffs.outputs().items():
        committed = path.read_text()
        if bad:
            committed = committed.replace("46341", "46340", 1)
        print(f"  {path.relative_to(ROOT)}: {'current' if committed == text else 'stale'}")
        expect(committed == text, f"{path.name} differs from its generator")


@check
def package_values_in_verilator(bad, work):
    if shutil.which("verilator") is None:
        raise AssertionError("verilator not found")
    source = work / "dump_coeffs.sv"
    source.write_text(
        '`include "filter_coeffs.svh"\n'
        "module dump_coeffs;\n"
        "  import filter_coeffs_pkg::*;\n"
        "  initial begin\n"
        '    $display("coef %0d %0d", DDC_SHIFT, HB_SHIFT);\n'
        '    for (int k = 0; k < DDC_TAPS; k++) $display("coef %0d", ddc_coef(k));\n'
        '    for (int k = 0; k < 4; k++) $display("coef %0d", hb_coef(k));\n'
        '    for (int k = 0; k < 16; k++) $display("coef %0d %0d", phasor_cos(k), phasor_sin(k));\n'
        "    $finish;\n"
        "  end\n"
        "endmodule\n")
    build = subprocess.run(["verilator", "--binary", "-Wall", "-Wno-UNUSEDPARAM",
                            f"-I{ROOT / 'rtl/generated'}", "--Mdir", str(work / "obj_coeffs"),
                            "-o", "dump_coeffs", str(source)], capture_output=True, text=True)
    expect(build.returncode == 0, "verilator build failed: " + build.stderr[-400:])
    out = subprocess.run([str(work / "obj_coeffs/dump_coeffs")], capture_output=True, text=True)
    values = [int(v) for line in out.stdout.splitlines() if line.startswith("coef ")
              for v in line.split()[1:]]
    want = [coeffs.DDC_SHIFT, coeffs.HB_SHIFT, *coeffs.DDC_COEF, *coeffs.HB_COEF]
    for c, s in zip(coeffs.PHASOR_COS, coeffs.PHASOR_SIN):
        want += [c, s]
    if bad:
        want[5] += 1
    print(f"  {len(values)} values read back from the package")
    expect(values == want, "package values differ from the model")

    # Read the package with the synthesis front end too
    lookup = work / "lookup_coeffs.sv"
    lookup.write_text(
        '`include "filter_coeffs.svh"\n'
        "module lookup_coeffs (input logic [7:0] tap, output logic signed [17:0] coef);\n"
        "  import filter_coeffs_pkg::*;\n"
        "  assign coef = ddc_coef(int'(tap)) + hb_coef(int'(tap[1:0])) + phasor_cos(int'(tap[3:0]))\n"
        "                + phasor_sin(int'(tap[3:0]));\n"
        "endmodule\n")
    slang = subprocess.run(["yosys", "-q", "-p",
                            f"read_slang -I {ROOT / 'rtl/generated'} {lookup}; hierarchy -top lookup_coeffs"],
                           capture_output=True, text=True)
    expect(slang.returncode == 0, "read_slang failed: " + slang.stderr[-400:])


# Link

@check
def frames_round_trip(bad, work):
    rng = np.random.default_rng(3)
    staves = rng.integers(-32768, 32768, (6, p.STAVES)).astype(np.int16)
    lanes = link.encode_lanes(staves, {2: 11})
    expect(all(len(bits) == 6 * p.FRAME_BITS for bits in lanes), "frame length")
    if bad:
        lanes[3][2 * p.FRAME_BITS + 100] ^= 1
        lanes[3][2 * p.FRAME_BITS + 101] ^= 1
    decoded, marks, errors = link.decode_lanes(lanes)
    expect(not errors.any(), "CRC or sync error on clean frames")
    expect(np.array_equal(decoded, staves), "samples differ")
    expect(marks == {2: 11}, "ping mark")

    # Find the frame boundary after a slip of 37 bits
    offset = link.find_frame_start([1] * 37 + lanes[5])
    expect(offset == 37, f"frame search found {offset}")


@check
def flipped_bit_caught(bad, work):
    rng = np.random.default_rng(4)
    staves = rng.integers(-32768, 32768, (3, p.STAVES)).astype(np.int16)
    caught = 0
    for position in range(p.FRAME_BITS):
        lanes = link.encode_lanes(staves)
        if not bad:
            lanes[1][p.FRAME_BITS + position] ^= 1
        decoded, _, errors = link.decode_lanes(lanes)
        caught += errors[1, 1] and not decoded[1, 8:16].any() and not errors.sum() > 1
    print(f"  {caught} of {p.FRAME_BITS} single-bit errors caught")
    expect(caught == p.FRAME_BITS, "a flipped bit passed the CRC")


@check
def crc_reference_value(bad, work):
    # Compare with the check value of this CRC-8 for "123456789"
    bits = []
    for byte in b"123456789":
        bits += link.to_bits(byte, 8)
    if bad:
        bits[0] ^= 1
    expect(link.crc8(bits) == 0xF4, f"crc8 gave 0x{link.crc8(bits):02x}")


@check
def ping_sync_decoded(bad, work):
    for ping in range(16):
        decoder = link.PingSyncDecoder()
        levels = [0, 0] + link.ping_sync_levels(ping) + [0] * 8
        if bad and ping == 5:
            levels[2 + 5] = 1
        seen = [(edge, value) for edge, level in enumerate(levels)
                if (value := decoder.edge(level)) is not None]
        expect(seen == [(8, ping)], f"ping {ping} decoded as {seen}")

    # Ignore a code without its guard bit
    decoder = link.PingSyncDecoder()
    broken = [1, 0, 1, 0, 0, 1, 1, 0, 0, 0]
    expect(all(decoder.edge(level) is None for level in broken), "broken code marked")


# Beams

@check
def expander_matches_definition(bad, work):
    image = point_echo.focus_table(220)
    samples = 220
    first_bits = beamformer.increment_bits(image.records)
    rows = list(beamformer.expand(image, samples))
    for n in (0, 133, 134, 160, 219):
        _, codes, apertures = rows[n]
        held = image.records["boundary"] <= n
        for beam in (0, 77, 255):
            mask = held & (image.records["beam"] == beam)
            want = image.initial_codes[beam].astype(int) - first_bits[mask].sum(axis=0)
            if bad and n == 160 and beam == 77:
                want[0] -= 1
            expect(np.array_equal(codes[beam], want), f"codes at {n}, beam {beam}")

    # Switch an aperture and force an underflow
    image.records["aperture"][image.records["boundary"] == 150] = 5
    apertures = [a for _, _, a in beamformer.expand(image, 170)]
    beam = int(image.records["beam"][image.records["boundary"] == 150][0])
    expect(apertures[149][beam] == 0 and apertures[150][beam] == 5, "aperture switch")
    image.initial_codes[9, 3] = 0
    try:
        list(beamformer.expand(image, 220))
        raise AssertionError("underflow not detected")
    except beamformer.DelayUnderflow as fault:
        expect(fault.beam == 9 and fault.stave == 3, "underflow location")


@check
def point_echo_peak(bad, work):
    samples = 400
    image = point_echo.focus_table(samples)
    sines = point_echo.beam_sines()
    target_beam, target_range = 100, 2.0
    if bad:
        target_range = 2.05
    staves = point_echo.point_staves(16 * samples + chain.TAIL_SAMPLES, 2.0, sines[target_beam])
    base_i, base_q = downconverter.decimate(staves)
    half_i, half_q = downconverter.halfband(base_i, base_q)
    beam_i, beam_q = beamformer.form_beams(half_i, half_q, image, 0, samples)
    energy = detect.power(beam_i, beam_q)
    n, beam = np.unravel_index(np.argmax(energy), energy.shape)

    # Expect the peak half a pulse after the two-way time
    expected = 2 * target_range / p.SOUND_SPEED_MPS / p.SAMPLE_PERIOD_S + 1
    print(f"  peak at beam {beam}, sample {n}, expected beam {target_beam}, sample {expected:.2f}")
    expect(beam == target_beam, "wrong beam")
    expect(abs(n - expected) <= 1.0, "wrong range")
    expect(np.abs(beam_i).max() < 1 << 23, "24-bit sum")


@check
def one_term_by_hand(bad, work):
    image = point_echo.focus_table(140)
    rng = np.random.default_rng(5)
    half_i = rng.integers(-30000, 30000, (600, p.STAVES))
    half_q = rng.integers(-30000, 30000, (600, p.STAVES))
    beam_i, beam_q = beamformer.form_beams(half_i, half_q, image, 20, 140)
    n, beam = 137, 201
    _, codes, apertures = list(beamformer.expand(image, 140))[n]
    total_i = total_q = 0
    for stave in range(p.STAVES):
        d = int(codes[beam, stave]) - 256
        m0, f, ph = 2 * (20 + n) + (d >> 5), d & 31, d & 15
        u = [(32 * int(h[m0, stave]) + f * (int(h[m0 + 1, stave]) - int(h[m0, stave])) + 16) >> 5
             for h in (half_i, half_q)]
        c, s = coeffs.PHASOR_COS[ph], coeffs.PHASOR_SIN[ph]
        r_i = (u[0] * c - u[1] * s + (1 << 15)) >> 16
        r_q = (u[0] * s + u[1] * c + (1 << 15)) >> 16
        w = int(image.weights[apertures[beam], stave])
        total_i += (r_i * w + (1 << 15)) >> 16
        total_q += (r_q * w + (1 << 15)) >> 16
    if bad:
        total_q += 1
    expect((total_i, total_q) == (beam_i[n, beam], beam_q[n, beam]), "beam sum by hand")


# Fans and volumes

@check
def bins_and_saturation(bad, work):
    beam_i = np.array([[3000], [0], [-4000], [100]] * 2 + [[1 << 22]] * 4)
    beam_q = np.array([[0], [5000], [0], [0]] * 2 + [[1 << 22]] * 4)
    result = detect.bins(beam_i, beam_q, 12 if not bad else 13, 3)
    first = (3000 ** 2 + 5000 ** 2 + 4000 ** 2 + 100 ** 2) >> 12
    expect(result[0, 0] == first and result[1, 0] == first, "bin sum")
    expect(result[2, 0] == 65535, "saturation")


@check
def overlap_reach(bad, work):
    expect(fans.first_overlap_bin(20000, 5000) == 4996, "default figure")
    expect(fans.first_overlap_bin(256, 64) == 60 and fans.first_overlap_bin(20000, 4000) == 4000,
           "short ping and no overlap")

    # Build the worst look-ahead table, every delay at +255 quanta
    beams, samples = p.BEAMS, 64
    image = TableImage(beams, 0, 0, 1500000, 1, np.zeros(64, np.uint8), np.full(64, 63, np.uint8),
                       np.full((64, 64), 65535, np.uint16), np.zeros(beams, np.uint8),
                       np.full((beams, 64), 511, np.uint16), np.zeros(0, RECORD_DTYPE))

    # Step the baseband at output J, first reaching beam sample J - 7
    step = samples + (1 if bad else 0)
    base = np.zeros((samples + 20, p.STAVES), dtype=np.int64)
    base[step:] = 20000
    half_i, half_q = downconverter.halfband(base, base)
    beam_i, beam_q = beamformer.form_beams(half_i, half_q, image, 0, samples)
    touched = np.nonzero((beam_i != 0).any(axis=1) | (beam_q != 0).any(axis=1))[0]
    print(f"  step at output {samples} first reaches beam sample {touched[0]}")
    expect(touched[0] == samples - fans.REACH_OUTPUTS, "beam reach in outputs")
    expect(fans.REACH_INPUTS == 16 * fans.REACH_OUTPUTS + 96, "down-converter reach")


@check
def volume_merge_and_abandon(bad, work):
    rng = np.random.default_rng(6)
    weights = fans.default_weights()
    weights[2, 3] = 0x4000
    assembler = fans.SweepAssembler(weights)
    stack = rng.integers(0, 65536, (8, 6, p.BEAMS)).astype(np.uint16)
    merged = []
    for ping in range(16):
        sector = (0x00FAC688 >> 3 * (ping % 8)) & 7
        flags = fans.ping_flags(link_lost=(ping == 12) != bad)
        header = fans.FanHeader(ping, ping // 8, sector, 0, p.BEAMS, 6, flags, 6, 1)
        merged += assembler.add(header, stack[sector], ping % 8)
    expect([m[0] for m in merged] == [0] and assembler.abandoned == [1], "sweep outcome")
    volume = merged[0][2]
    want = np.minimum((0x8000 * stack[2].astype(np.int64) + 0x4000 * stack[3].astype(np.int64) + 0x4000) >> 15, 65535)
    expect(np.array_equal(volume[2], want), "weighted layer")

    # Split that volume into datagrams
    payloads = dg.volume_datagrams(volume, 0, 0, merged[0][3], 1)
    expect(len(payloads) == 8 * 3 + 8, "datagram count")
    header = dg.DataHeader.unpack(payloads[-1])
    fan = fans.FanHeader.unpack(payloads[-1][24:], ">")
    expect(header.flags & dg.DATA_FLAG_LAST and fan.sector == 7, "fan header datagram")


# Transmit

@check
def duty_limiter_power_up(bad, work):
    delays = [0] * p.PROJECTORS
    limiter = transmit.DutyLimiter(level=0 if bad else p.DUTY_LEVEL_MAX)
    _, refused, _ = limiter.fire(1000, delays, 8)
    expect(refused, "pulse fired at power-up")

    # Refuse until a whole cool-down has passed, then fire, then refuse a long pulse
    _, refused, _ = limiter.fire(31 * transmit.pulse_ticks(8), delays, 8)
    expect(refused or bad, "pulse fired before a whole cool-down")
    edges, refused, cut = limiter.fire(p.DUTY_LEVEL_MAX, delays, 8)
    expect(not refused and cut is None, "pulse refused after cool-down")
    expect(edges[0]["a"]["rise"][:2] == [4, 132] and edges[0]["b"]["fall"][-1] == 7 * 128 + 124,
           "bridge edges")
    _, refused, _ = limiter.fire(p.DUTY_LEVEL_MAX + 4096, delays, 400)
    expect(refused, "long pulse not refused")


@check
def duty_limiter_cuts(bad, work):
    cycles = 400
    length = transmit.pulse_ticks(cycles)
    limiter = transmit.DutyLimiter(level=p.DUTY_LEVEL_MAX - 31 * length, tick=0)
    delays = [40 * i for i in range(p.PROJECTORS)]
    if bad:
        delays = [0] * p.PROJECTORS
    edges, refused, cut = limiter.fire(0, delays, cycles)
    expect(not refused and cut is not None, "spread pulse was not cut")
    last = max(f for e in edges for o in e.values() for f in o["fall"])
    expect(last <= cut, "output high after the cut")

    # Replay the level tick by tick
    level = p.DUTY_LEVEL_MAX - 31 * length
    high = np.zeros(cut + 2, dtype=bool)
    for start, end in transmit.driving_intervals(transmit.projector_edges(delays, cycles)):
        high[start:min(end, cut + 2)] = True
    for tick in range(cut):
        level = min(p.DUTY_LEVEL_MAX, level + 31) if high[tick] else max(0, level - 1)
    expect(level == p.DUTY_LEVEL_MAX, "cut tick")


@check
def ping_sync_timing(bad, work):
    mark = 32 * 313
    changes = transmit.ping_sync_changes(9, mark)
    levels = {}
    for edge in range(-8, 4):
        tick = mark + 32 * edge
        level = 0
        for when, value in changes:
            if when <= tick:
                level = value
        levels[edge] = level
    if bad:
        levels[-1] = 1
    expect([levels[k] for k in range(-6, 1)] == [1, 1, 0, 0, 1, 0, 1], "code levels")
    expect(all(when % 32 == 16 for when, _ in changes), "changes on the falling edge")
    expect(levels[1] == 0 and levels[-7] == 0, "quiet around the code")


# Host protocol

def command(executor, opcode, session, sequence, payload=b""):
    reply = executor.handle(dg.pack_command(opcode, session, sequence, payload))
    return None if reply is None else dg.parse_reply(reply)


@check
def sessions_and_replay(bad, work):
    executor = dg.CommandExecutor()
    _, status, body = command(executor, dg.OPEN, 0, 0, dg.open_payload(0x1234))
    session = int.from_bytes(body[:2], "big")
    expect(status == dg.OK and session == 1 and body[2:] == dg.open_payload(0x1234), "open")
    _, _, again = command(executor, dg.OPEN, 0, 0, dg.open_payload(0x1234))
    expect(again == body, "retransmitted open")

    expect(command(executor, dg.SNAPSHOT, session, 1)[1] == dg.OK, "snapshot armed")
    replay = command(executor, dg.SNAPSHOT, session, 1 if not bad else 2)[1]
    expect(replay == dg.OK, "replay executed again")
    expect(command(executor, dg.SNAPSHOT, session, 5) is None, "out-of-order command answered")
    expect(command(executor, dg.SNAPSHOT, session, 2)[1] == dg.BUSY, "second snapshot")

    # Write registers with one refused pair
    pairs = [(0x0010, 1000), (0x001C, 251), (0x0000, 1), (0x001C, 250)]
    _, status, body = command(executor, dg.WRITE, session, 3, dg.write_payload(pairs))
    expect(status == dg.BAD_VALUE and body == bytes([1]), "first refused pair")
    _, _, values = command(executor, dg.READ, session, 4, dg.read_payload(0x0010, 4))
    expect(values[:4] == (1000).to_bytes(4, "big") and values[12:16] == (250).to_bytes(4, "big"),
           "register values")

    # Open a new session, locking out the old one
    _, _, body = command(executor, dg.OPEN, 0, 0, dg.open_payload(0x9999))
    expect(int.from_bytes(body[:2], "big") == 2, "new session number")
    expect(command(executor, dg.READ, session, 5, dg.read_payload(0, 1))[1] == dg.BAD_SESSION,
           "old session")


@check
def slot_states(bad, work):
    executor = dg.CommandExecutor()
    command(executor, dg.OPEN, 0, 0, dg.open_payload(1))
    image = point_echo.focus_table(140).to_bytes()
    sequence = 1
    for offset in range(0, len(image), 1424):
        chunk = image[offset:offset + 1424]
        chunk += bytes(-len(chunk) % 4)
        expect(command(executor, dg.SLOT_WRITE, 1, sequence,
                       dg.slot_write_payload(2, offset, chunk))[1] == dg.OK, "slot write")
        sequence += 1
    crc = dg.image_crc(image) ^ (1 if bad else 0)
    command(executor, dg.SLOT_COMMIT, 1, sequence, dg.slot_commit_payload(2, len(image), crc))
    expect(executor.slot_state[2] == dg.COMMITTED, f"commit gave state {executor.slot_state[2]}")
    expect(command(executor, dg.SLOT_SELECT, 1, sequence + 1, dg.slot_select_payload(2))[1] == dg.OK,
           "select")
    expect(executor.start_load() == 2 and executor.slot_state[2] == dg.LOADING, "load")
    executor.ping_boundary()
    expect(executor.read_register(0x0024) == 0x12, "active slot register")
    status = command(executor, dg.SLOT_WRITE, 1, sequence + 2, dg.slot_write_payload(2, 0, b"abcd"))[1]
    expect(status == dg.SLOT_BUSY, "write to the active slot")


@check
def frames_and_fcs(bad, work):
    station = dg.Station()
    host_mac, host_ip = bytes.fromhex("020000000001"), bytes([192, 168, 1, 10])
    payload = dg.pack_command(dg.OPEN, 0, 0, dg.open_payload(77))
    frame = dg.udp_frame(host_mac, station.mac, host_ip, station.ip, 40000, 5000, payload)
    if bad:
        frame = frame[:20] + bytes([frame[20] ^ 0x10]) + frame[21:]
    replies = station.receive(dg.PREAMBLE + frame)
    expect(len(replies) == 1, "no reply to a good frame")
    _, _, _, ip = dg.parse_ethernet(replies[0])
    source, destination, protocol, udp = dg.parse_ipv4(ip)
    ports = dg.parse_udp(source, destination, udp)
    expect(ports[:2] == (5000, 40000), "reply ports")
    expect(dg.parse_reply(ports[2])[1] == dg.OK, "reply status")

    # Count a bad FCS, answer ARP and echo
    broken = frame[:-1] + bytes([frame[-1] ^ 1])
    expect(station.receive(broken) == [] and station.executor.registers[0x00A4] == 1, "rx bad count")
    arp = dg.arp_packet(1, host_mac, host_ip, bytes(6), station.ip)
    reply = station.receive(dg.ethernet_frame(dg.BROADCAST, host_mac, dg.ETHERTYPE_ARP, arp))
    expect(dg.parse_arp(dg.parse_ethernet(reply[0])[3])[1] == station.mac, "ARP reply")
    ping = dg.ipv4_packet(host_ip, station.ip, dg.PROTOCOL_ICMP, dg.icmp_echo(8, 3, 4, b"sonar"))
    reply = station.receive(dg.ethernet_frame(station.mac, host_mac, dg.ETHERTYPE_IPV4, ping))
    echo = dg.parse_ipv4(dg.parse_ethernet(reply[0])[3])[3]
    expect(echo[0] == 0 and echo[8:] == b"sonar", "echo reply")


# End to end

@check
def chain_case(bad, work):
    samples = 256
    case_dir = work / "case"
    case_dir.mkdir(exist_ok=True)
    image = point_echo.focus_table(samples)
    (case_dir / "table_0.bin").write_bytes(image.to_bytes())
    sines = point_echo.beam_sines()
    total = 8 * 16 * samples + chain.TAIL_SAMPLES
    staves = sum(point_echo.point_staves(total, 1.5, sines[60], start=16 * samples * k).astype(np.int32)
                 for k in range(8))
    np.clip(staves, -32768, 32767).astype("<i2").tofile(case_dir / "staves.bin")
    case = {"sound_speed": 1500.0, "beams": 256,
            "registers": {"PING_SAMPLES": samples, "BINS": 64, "DETECT_SHIFT": 20,
                          "PROJ_DELAY": [[16 * i for i in range(16)]] * 8},
            "tables": [{"slot": 0, "file": "table_0.bin"}],
            "pings": 8, "staves": "staves.bin"}
    if bad:
        case["registers"]["BINS"] = 65
    (case_dir / "case.json").write_text(json.dumps(case))
    out = work / "out"
    result = subprocess.run([sys.executable, "-m", "sonar.chain", str(case_dir / "case.json"), str(out)],
                            cwd=ROOT / "model", capture_output=True, text=True)
    expect(result.returncode == 0, "chain failed: " + result.stderr[-300:])
    shape = json.loads((out / "beams_3.json").read_text())["shape"]
    expect(shape == [samples, 256, 2], f"beam shape {shape}")
    fan_bytes = (out / "fan_6.bin").read_bytes()
    header = fans.FanHeader.unpack(fan_bytes[-32:])
    fan = np.frombuffer(fan_bytes[:-32], dtype="<u2").reshape(64, 256)
    expect(header.valid and header.sector == 6 and header.first_overlap == 60, "fan header")
    k, beam = np.unravel_index(np.argmax(fan), fan.shape)
    expect(beam == 60 and k == 50, f"fan peak at bin {k}, beam {beam}")
    volume = np.fromfile(out / "volume_0.bin", dtype="<u2").reshape(8, 64, 256)
    expect(np.array_equal(volume[6], fan), "volume layer of sector 6")
    tx = json.loads((out / "tx_0.json").read_text())
    expect(tx["projectors"][15]["a"]["rise"][0] == 240 + 4 and not tx["refused"], "transmit edges")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--break", dest="broken", default=None,
                        help="feed a bad input to the named check, which must then fail")
    parser.add_argument("--only", default=None, help="run only the named check")
    parser.add_argument("--list", action="store_true", help="print the check names")
    parser.add_argument("--work", default=str(ROOT / "build" / "model" / "smoke"),
                        help="scratch folder, emptied first")
    args = parser.parse_args()
    if args.list:
        print("\n".join(function.__name__ for function in CHECKS))
        return 0

    work = pathlib.Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    passed = failed = 0
    for function in CHECKS:
        name = function.__name__
        if args.only and name != args.only:
            continue
        try:
            function(args.broken == name, work)
            print(f"PASS {name}", flush=True)
            passed += 1
        except Exception as fault:
            print(f"FAIL {name}: {fault}", flush=True)
            if not isinstance(fault, AssertionError):
                traceback.print_exc(limit=3)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
