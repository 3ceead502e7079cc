"""Comparison of a top-level run with the model's expected files."""

import json
import struct
from pathlib import Path

import numpy as np

TICK_TOLERANCE = 1


def read_marks(work):
    path = Path(work) / "marks.txt"
    if not path.exists():
        return []
    marks = []
    for line in path.read_text().splitlines():
        index, number, offset, at, period = line.split()
        marks.append({"number": int(number), "time": float(at), "period": float(period)})
    return marks


def dut_ping_numbers(work, prefix):
    numbers = []
    for path in Path(work).glob(f"{prefix}_*.bin"):
        tail = path.stem[len(prefix) + 1:]
        if tail.isdigit():
            numbers.append(int(tail))
    return sorted(numbers)


def ping_map(results, model_dir, work, marks):
    """Model ping k is the DUT ping whose low bits match the first played mark, plus k."""
    model_pings = sorted(int(p.stem.split("_")[1]) for p in Path(model_dir).glob("beams_*.bin"))
    dut_pings = dut_ping_numbers(work, "dut_beams")
    first = None
    if marks:
        candidates = [n for n in dut_pings if n & 0xF == marks[0]["number"]]
        first = candidates[0] if candidates else None
    results.check(first is not None, "ping_numbers_paired",
                  f"model {model_pings}, image {dut_pings}, first mark {marks[0]['number'] if marks else None}")
    return {k: (first + k if first is not None else None) for k in model_pings}


def compare_beams(results, model_dir, work, mapping):
    for k, dut in mapping.items():
        expected = np.fromfile(Path(model_dir) / f"beams_{k}.bin", dtype="<i4")
        path = Path(work) / f"dut_beams_{dut}.bin"
        seen = np.fromfile(path, dtype="<i4") if path.exists() else np.zeros(0, "<i4")
        shape = json.loads((Path(model_dir) / f"beams_{k}.json").read_text())["shape"]
        if seen.size != expected.size:
            results.check(False, f"beams_{k}_bit_equal", f"{seen.size // 2} beam samples, expected {expected.size // 2}")
            continue
        wrong = np.nonzero(seen != expected)[0]
        detail = "all equal"
        if wrong.size:
            n, beam, part = np.unravel_index(wrong[0], shape)
            detail = (f"{wrong.size} values differ, first at sample {n} beam {beam} "
                      f"{'IQ'[part]}: {seen[wrong[0]]} against {expected[wrong[0]]}")
        results.check(wrong.size == 0, f"beams_{k}_bit_equal", detail)


def projector_edges(work):
    edges = []
    path = Path(work) / "projector_edges.txt"
    if path.exists():
        for line in path.read_text().splitlines():
            at, projector, output, level = line.split()
            edges.append((float(at), int(projector), output, int(level)))
    return edges


def compare_projectors(results, model_dir, work, marks):
    edges = projector_edges(work)
    for k, path in enumerate(sorted(Path(model_dir).glob("tx_*.json"),
                                    key=lambda p: int(p.stem.split("_")[1]))):
        record = json.loads(path.read_text())
        if k >= len(marks):
            results.check(False, f"tx_{record['ping']}_within_one_tick", "no mark for this ping")
            continue
        e0, tick = marks[k]["time"], marks[k]["period"] / 32.0
        end = marks[k + 1]["time"] if k + 1 < len(marks) else float("inf")
        worst, missing = 0.0, 0
        for projector, outputs in enumerate(record["projectors"]):
            for output in ("a", "b"):
                seen = [(at - e0) / tick for at, p, o, level in edges
                        if p == projector and o == output and e0 - 4096 * tick <= at < end]
                rises = [seen[i] for i in range(len(seen)) if i % 2 == 0]
                falls = [seen[i] for i in range(len(seen)) if i % 2 == 1]
                want_r, want_f = outputs[output]["rise"], outputs[output]["fall"]
                if len(rises) != len(want_r) or len(falls) != len(want_f):
                    missing += 1
                    continue
                for got, want in zip(rises + falls, want_r + want_f):
                    worst = max(worst, abs(got - want))
        results.check(missing == 0 and worst <= TICK_TOLERANCE, f"tx_{record['ping']}_within_one_tick",
                      f"worst {worst:.2f} ticks, {missing} outputs with a wrong edge count")


def compare_fans(results, model_dir, mapping, work):
    for k, dut in mapping.items():
        path = Path(model_dir) / f"fan_{k}.bin"
        if not path.exists():
            continue
        data = path.read_bytes()
        expected_bins, expected_header = data[:-32], data[-32:]
        seen_path = Path(work) / f"dut_fan_{dut}.bin"
        header_path = Path(work) / f"dut_fan_header_{dut}.bin"
        seen = seen_path.read_bytes() if seen_path.exists() else b""
        header = header_path.read_bytes() if header_path.exists() else b""
        results.check(seen == expected_bins, f"fan_{k}_bins_equal", f"{len(seen)} of {len(expected_bins)} bytes")
        fields = "<IIIBBHHHHHII"
        results.check(header[:4] == expected_header[:4] and header[8:] == expected_header[8:],
                      f"fan_{k}_header_equal",
                      f"{struct.unpack(fields, header) if len(header) == 32 else 'missing'}")


def decode_datagrams(work):
    """Volumes, fan headers and snapshots from the PHY's data log."""
    path = Path(work) / "datagrams.bin"
    data = path.read_bytes() if path.exists() else b""
    volumes, headers, snapshots, at = {}, {}, {}, 0
    while at + 4 <= len(data):
        length = struct.unpack("<I", data[at:at + 4])[0]
        payload = data[at + 4:at + 4 + length]
        at += 4 + length
        if len(payload) < 24:
            continue
        magic, kind, layer, number, ping, first, count, width, flags, table = struct.unpack(
            ">HBBIIHHHHI", payload[:24])
        body = payload[24:]
        if kind == 1:
            volumes.setdefault(number, {})[(layer, first)] = np.frombuffer(body, ">u2").reshape(count, width)
        elif kind == 3:
            headers.setdefault(number, []).append(body[:32])
        elif kind == 2:
            snapshots.setdefault(number, []).append(body)
    for number, chunks in snapshots.items():
        (Path(work) / f"dut_snapshot_{number}.bin").write_bytes(b"".join(chunks))
    return volumes, headers


def compare_volumes(results, model_dir, work):
    volumes, headers = decode_datagrams(work)
    for path in sorted(Path(model_dir).glob("volume_*.bin")):
        v = int(path.stem.split("_")[1])
        shape = json.loads(path.with_suffix(".json").read_text())["shape"]
        expected = np.fromfile(path, dtype="<u2").reshape(shape)
        seen = np.zeros_like(expected)
        pieces = volumes.get(v, {})
        for (layer, first), block in pieces.items():
            seen[layer, first:first + block.shape[0], :] = block
        results.check(len(pieces) > 0 and np.array_equal(seen, expected), f"volume_{v}_equal",
                      f"{len(pieces)} datagrams")
        results.check(len(headers.get(v, [])) == 8, f"volume_{v}_fan_headers",
                      f"{len(headers.get(v, []))} of 8")


def compare_run(results, model_dir, work):
    marks = read_marks(work)
    mapping = ping_map(results, model_dir, work, marks)
    compare_beams(results, model_dir, work, mapping)
    compare_projectors(results, model_dir, work, marks)
    compare_fans(results, model_dir, mapping, work)
    compare_volumes(results, model_dir, work)
