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


# Runs with domain resets, where pings are matched by their marks

DISTURBING = ("link", "core", "sdram", "tx")
GUARD_PS = 200e6


def fan_order_bytes(work, order, header=False):
    """Bins, or the header, of the fan that closed as `order`, as the
    testbench wrote them, or nothing when there is no such file."""
    if order is None:
        return b""
    path = Path(work) / f"dut_fan_{'header_' if header else ''}order_{order}.bin"
    return path.read_bytes() if path.exists() else b""


def read_table(path, kinds):
    path = Path(path)
    if not path.exists():
        return []
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == len(kinds):
            rows.append([kind(field) for kind, field in zip(kinds, fields)])
    return rows


def read_pings_fans(work):
    """Ping starts and closed fans, as the testbench logs them."""
    return (read_table(Path(work) / "pings.txt", (int, int, int, float, int, int)),
            read_table(Path(work) / "fans.txt", (int, int, int, int, int, float, int)))


class ModelStream:
    """Model beams and baseband of a ping whose mark is at any stave sample.
    The staves are zero from stave sample silent_from on where it is given."""

    HISTORY = 64

    def __init__(self, model_dir, silent_from=None):
        import sys
        sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
        from sonar import beamformer, detect, downconverter
        from sonar.table_image import TableImage
        self.beamformer, self.detect, self.downconverter = beamformer, detect, downconverter
        self.staves = np.fromfile(Path(model_dir) / "staves.bin", dtype="<i2").reshape(-1, 64)
        if silent_from is not None:
            self.staves[max(0, silent_from):] = 0
        self.tables = {}
        for path in Path(model_dir).glob("table_*.bin"):
            self.tables[int(path.stem.split("_")[1])] = TableImage.from_bytes(path.read_bytes())

    def window(self, offset, outputs, fresh=False):
        """Staves from HISTORY outputs before the mark, zeros before the file,
        and zeros before the mark where it starts a phase."""
        first = offset - 16 * self.HISTORY
        stop = offset + 16 * (outputs + 32)
        window = np.zeros((stop - first, 64), dtype=np.int16)
        source = self.staves[max(0, first):max(0, min(stop, len(self.staves)))]
        at = max(0, -first)
        window[at:at + len(source)] = source
        if fresh:
            window[:offset - first] = 0
        return window

    def beams(self, offset, slot, samples, fresh=False):
        """Beams of the ping marked at stave sample offset. In a ping that
        starts a phase every output and half-sample before output 0 is zero,
        as the image emits the lead outputs as zeros and writes their
        half-samples as zeros, midpoints included."""
        base_i, base_q = self.downconverter.decimate(self.window(offset, samples, fresh))
        if fresh:
            base_i[:self.HISTORY] = 0
            base_q[:self.HISTORY] = 0
        half_i, half_q = self.downconverter.halfband(base_i, base_q)
        if fresh:
            half_i[:2 * self.HISTORY] = 0
            half_q[:2 * self.HISTORY] = 0
        return self.beamformer.form_beams(half_i, half_q, self.tables[slot], self.HISTORY, samples)

    def baseband(self, offset, first, count):
        base_i, base_q = self.downconverter.decimate(self.window(offset, first + count))
        return base_i[self.HISTORY + first:self.HISTORY + first + count], \
            base_q[self.HISTORY + first:self.HISTORY + first + count]


def mark_of(marks, number, started):
    """The latest mark before a ping start that carries its number."""
    found = None
    for index, mark in enumerate(marks):
        if mark["time"] < started and mark["number"] == number & 0xF:
            found = index
    return found


def compare_reset_run(results, case, model_dir, work):
    work = Path(work)
    registers = case["registers"]
    samples = registers["PING_SAMPLES"]
    period_ps = samples * 10e6
    marks = read_marks(work)
    for index, line in enumerate((work / "marks.txt").read_text().splitlines() if (work / "marks.txt").exists() else []):
        marks[index]["offset"] = int(line.split()[2])
    pings, fans = read_pings_fans(work)
    windows = read_table(work / "resets.txt", (str, float, float))
    aim = case.get("core_bins", {})
    silence = read_silence(work) if aim.get("stale") else None
    stream = ModelStream(model_dir, silence[0] if silence else None)

    # Registers written again after a core reset, for the pings after it
    cores = [end for domain, _, end in windows if domain == "core"]
    reopened = dict(registers, **aim.get("registers", {}))
    results.check(len(pings) > 0 and len(marks) > 0, "reset_run_logs",
                  f"{len(pings)} pings, {len(marks)} marks, {len(windows)} reset windows, {len(fans)} fans")

    def disturbed(at):
        return [w for w in windows if w[0] in DISTURBING and
                w[1] - GUARD_PS <= at + period_ps and w[2] + GUARD_PS >= at - GUARD_PS]

    # Beams of every ping that no disturbing reset touched
    good, model_fans = {}, {}
    for ordinal, number, sweep, started, slot, table_id in pings:
        index = mark_of(marks, number, started)
        if index is None:
            results.check(False, f"ping_{ordinal}_has_a_mark", f"ping number {number} at {started / 1e6:.1f} us")
            continue
        mark = marks[index]
        path = work / f"dut_ping_{ordinal}.bin"
        seen = np.fromfile(path, dtype="<i4") if path.exists() else np.zeros(0, "<i4")
        hit = disturbed(mark["time"])
        if hit:
            results.note(f"ping {ordinal} (number {number}, mark at {mark['time'] / 1e6:.1f} us) overlaps the "
                         f"{hit[0][0]} reset, not compared")
            continue
        # The first mark played sets the phase of power-up
        beam_i, beam_q = stream.beams(mark["offset"], slot, samples, fresh=mark["offset"] == 0)
        expected = np.stack([beam_i, beam_q], axis=2).astype("<i4").ravel()
        if ordinal == pings[-1][0] and seen.size < expected.size:
            results.note(f"ping {ordinal} was still being formed when the run ended, not compared")
            continue
        detector = reopened if cores and started > cores[0] else registers
        bins = stream.detect.bins(beam_i, beam_q, detector["DETECT_SHIFT"], detector["BINS"])
        model_fans[ordinal] = bins.astype("<u2").tobytes()
        equal = seen.size == expected.size and np.array_equal(seen, expected)
        detail = f"number {number}, slot {slot}, mark at stave {mark['offset']}"
        if not equal and seen.size == expected.size:
            wrong = np.nonzero(seen != expected)[0]
            detail += f", {wrong.size} values differ, first at value {wrong[0]}"
        elif not equal:
            detail += f", {seen.size} values against {expected.size}"
        results.check(equal, f"ping_{ordinal}_beams_bit_equal", detail)
        good[ordinal] = (equal, mark["time"], number, sweep)

    # Pinging resumes after every reset, and a reset of an Ethernet domain
    # leaves the ping that it falls into untouched
    for domain, start, end in windows:
        if domain in DISTURBING:
            after = [o for o, (equal, at, _, _) in good.items() if equal and at > end]
            results.check(len(after) > 0, f"reset_{domain}_pinging_resumed",
                          f"{len(after)} equal pings after the reset ended at {end / 1e6:.1f} us")
        else:
            during = [o for o, (equal, at, _, _) in good.items() if equal and at <= start <= at + period_ps]
            results.check(len(during) > 0, f"reset_{domain}_ping_in_flight_equal",
                          f"reset at {start / 1e6:.1f} us, ping {during[0] if during else None}")
        if domain == "tx":
            later = sorted((at, number, sweep) for equal, at, number, sweep in good.values() if at > end)
            results.check(len(later) > 0 and later[0][1:] == (0, 0), "reset_tx_ping_and_sweep_restart_at_0",
                          f"first ping after the reset: {later[0][1:] if later else None}")

    stall = case.get("fan_stall")
    logged = compare_reset_fans(results, work, pings, fans, model_fans, stall["ping"] if stall else None)
    if stall:
        compare_stalled_fan(results, case, work, logged, fans, model_fans, stall["ping"])
    if case.get("fan_tail"):
        compare_tail_fans(results, case, pings, fans)
    if case.get("core_bins"):
        compare_core_bins_fans(results, case, pings, fans, windows)
    if aim.get("stale"):
        table = stream.tables.get(case.get("select", 0))
        compare_core_stale(results, case, work, pings, fans, windows, marks, silence, table)

    # Projector edges of every undisturbed mark against the model's pattern
    template = json.loads((Path(model_dir) / "tx_0.json").read_text())["projectors"]
    edges = projector_edges(work)
    worst, wrong, compared = 0.0, 0, 0
    for index, mark in enumerate(marks):
        if disturbed(mark["time"]):
            continue
        e0, tick = mark["time"], mark["period"] / 32.0
        end = marks[index + 1]["time"] if index + 1 < len(marks) else float("inf")
        compared += 1
        for projector, outputs in enumerate(template):
            for output in ("a", "b"):
                seen = [(at - e0) / tick for at, p, o, level in edges if p == projector and o == output
                        and e0 <= at < min(end, e0 + period_ps)]
                want = sorted(outputs[output]["rise"] + outputs[output]["fall"])
                if len(seen) != len(want):
                    wrong += 1
                    continue
                worst = max([worst] + [abs(a - b) for a, b in zip(seen, want)])
    results.check(compared > 0 and wrong == 0 and worst <= TICK_TOLERANCE, "reset_run_projector_edges",
                  f"{compared} marks, worst {worst:.2f} ticks, {wrong} outputs with a wrong edge count")

    if case.get("scenario") == "sweep":
        compare_sweep(results, case, model_dir, work, marks, pings, stream)
    if case.get("scenario") == "widths":
        compare_widths(results, case, model_dir, work, pings)


def compare_reset_fans(results, work, pings, fans, model_fans, dropped=None):
    """Fans of the compared pings, paired with their pings by ordinal. The
    fan of a ping that the fan writer dropped on purpose is judged apart.
    Returns the ping number and sweep of every logged ping by ordinal."""
    logged = {ordinal: (number, sweep) for ordinal, number, sweep, *_ in pings}
    paired = {}
    for order, number, sweep, sector, flags, closed, ordinal in fans:
        if ordinal not in logged:
            results.check(False, f"fan_order_{order}_ping_known",
                          f"ping number {number}, sweep {sweep}, testbench ordinal {ordinal}")
            continue
        if ordinal not in model_fans or ordinal == dropped:
            continue
        paired.setdefault(ordinal, []).append(order)
        seen = fan_order_bytes(work, order)
        equal = seen == model_fans[ordinal] and logged[ordinal] == (number, sweep) and flags & 1 == 1
        results.check(equal, f"fan_order_{order}_equal",
                      f"ping {ordinal} (number {number}, sweep {sweep}, logged {logged[ordinal]}), "
                      f"sector {sector}, flags {flags:#x}, {len(seen)} bytes")

    # Require exactly one fan for every compared ping, the last one too
    for ordinal in sorted(model_fans):
        if ordinal == dropped:
            continue
        results.check(len(paired.get(ordinal, [])) == 1, f"ping_{ordinal}_one_fan",
                      f"fan orders {paired.get(ordinal, [])}")
    checked = sum(len(orders) for orders in paired.values())
    results.check(checked > 0, "reset_run_fans_compared", f"{checked} of {len(fans)} closed fans")
    return logged


def compare_stalled_fan(results, case, work, logged, fans, model_fans, ordinal):
    """The ping dropped for room in the fan writer: one fan closed without
    its valid flag, holding the model's bins up to the drop, and nothing of
    its sweep sent. logged is the map that compare_reset_fans returns."""
    rows = read_table(Path(work) / "fan_stall.txt", (int, int, int, int, int, int))
    dropped, taken = (rows[0][0], rows[0][1]) if rows else (None, 0)
    closed = [(order, number, sweep, flags) for order, number, sweep, _, flags, _, o in fans if o == ordinal]
    model = model_fans.get(ordinal, b"")
    bin_bytes = len(model) // case["registers"]["BINS"]
    detail = f"ping {ordinal}, testbench drop in ping {dropped} after {taken} bins, {len(closed)} fans closed"
    ok = dropped == ordinal and taken > 0 and len(model) > 0 and len(closed) == 1
    if len(closed) == 1:
        order, number, sweep, flags = closed[0]
        seen = fan_order_bytes(work, order)
        same = seen[:taken * bin_bytes] == model[:taken * bin_bytes] and len(seen) == len(model)
        ok = ok and flags & 1 == 0 and logged.get(ordinal) == (number, sweep) and same
        detail += (f", number {number}, sweep {sweep}, flags {flags:#x}, "
                   f"bins before the drop {'equal' if same else 'different'}")
    results.check(ok, f"ping_{ordinal}_fan_closed_invalid", detail)

    sweep = logged.get(ordinal, (None, None))[1]
    sent = data_payloads(work)
    results.check(sweep is not None and sweep not in sent, f"ping_{ordinal}_sweep_not_sent",
                  f"sweep {sweep}, volumes sent {sorted(sent)}")


def compare_tail_fans(results, case, pings, fans):
    """Fans closed after sdram resets in fan tails: none for a fan cut in
    its tail or for the ping running at the reset, one for every other
    ping started."""
    tail = case["fan_tail"]
    dropped = sorted({ping for fan in tail["fans"] for ping in (fan, fan + 1)})
    started = [ordinal for ordinal, *_ in pings]
    closed = sorted(ordinal for *_, ordinal in fans)
    wanted = [ordinal for ordinal in started if ordinal not in dropped]
    results.check(len(started) == tail["stop_ping"] + 1 and closed == wanted, "fan_tail_fans_closed",
                  f"{len(started)} pings started, fans closed for pings {closed}, expected {wanted} "
                  f"with none for pings {dropped}")


def compare_core_bins_fans(results, case, pings, fans, windows):
    """Fans around a core reset in mid-ping: one valid fan for every ping
    before the reset but the one it cut, none for that one, and one valid
    fan for each ping after it."""
    aim = case["core_bins"]
    cores = [(start, end) for domain, start, end in windows if domain == "core"]
    if not results.check(len(cores) == 1, "core_bins_one_core_reset", f"{len(cores)} core reset windows"):
        return
    start, end = cores[0]
    before = [ordinal for ordinal, _, _, started, _, _ in pings if started < start]
    after = [ordinal for ordinal, _, _, started, _, _ in pings if started > end]
    closed = {}
    for *_, flags, _, ordinal in fans:
        closed.setdefault(ordinal, []).append(flags)
    cut = before[-1] if before else None

    def valid_once(ordinal):
        return [flags & 1 for flags in closed.get(ordinal, [])] == [1]

    kept = [ordinal for ordinal in before if ordinal != cut and valid_once(ordinal)]
    results.check(cut == aim["ping"] and kept == before[:-1] and cut not in closed, "core_bins_fans_before_reset",
                  f"pings {before} started before the reset, ping {cut} cut (ping {aim['ping']} aimed at), "
                  f"one valid fan for pings {kept}, fan flags of the cut ping {closed.get(cut, [])}")
    valid = [ordinal for ordinal in after if valid_once(ordinal)]
    results.check(len(after) == aim["pings_after"] and valid == after, "core_bins_fans_after_reset",
                  f"pings {after} started after the reset ({aim['pings_after']} wanted), one valid fan for "
                  f"pings {valid}, flags by ping {[closed.get(ordinal, []) for ordinal in after]}")


# Flags of a fan formed without fault
VALID_ONLY = 0x01


def read_silence(work):
    """Stave sample and time at which the board silenced every stave, or None."""
    rows = read_table(Path(work) / "silence.txt", (int, float))
    return tuple(rows[0]) if len(rows) == 1 else None


def table_aim(table, below):
    """Whether both edge beams of a table start, at sample 0, with a code
    below `below` on an outer stave of their aperture, with the detail."""
    from sonar import beamformer
    _, codes, apertures = next(beamformer.expand_blocks(table, 1))
    outer, hits = [], 0
    for beam in range(table.beams):
        aperture = apertures[0][beam]
        first, last = int(table.aperture_first[aperture]), int(table.aperture_last[aperture])
        inside = codes[0][beam][first:last + 1]
        hits += int((inside < below).any())
        if beam in (0, table.beams - 1):
            outer.append((beam, int(codes[0][beam][first]), int(codes[0][beam][last])))
    ok = all(min(low, high) < below for _, low, high in outer)
    detail = ", ".join(f"beam {beam} codes {low} and {high} on staves at its aperture ends"
                       for beam, low, high in outer)
    return ok, f"{detail}; {hits} of {table.beams} beams have a code below {below} at sample 0"


def expected_fan_header(registers, number, sweep, position, slot, beams, table_id):
    """Header of a valid fan of ping `number` at a sweep position, with the
    given registers."""
    from sonar import fans as model_fans
    sector = (registers.get("SECTOR_ORDER", 0x00FAC688) >> 3 * position) & 7
    return model_fans.FanHeader(number, sweep, sector, slot, beams, registers["BINS"],
                                model_fans.FLAG_VALID,
                                model_fans.first_overlap_bin(registers["PING_SAMPLES"], registers["BINS"]),
                                table_id).pack("<")


def compare_core_stale(results, case, work, pings, fans, windows, marks, silence, table):
    """The pings after a core reset that cut noisy staves, formed from zero
    staves alone: two valid fans with the right headers, every bin and beam
    sample zero, and before them the fans of the pings before the reset
    with their headers. The table must aim at the lead half-samples, and
    the silence must cover the model's window of every ping after the reset.
    marks carry the stave offset of each mark. The pings before the reset
    run from power-up, and the first ping after it starts the next sweep at
    position 0, because the cut ping's successor did not fire."""
    import sys
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
    from sonar import params
    aim = case["core_bins"]
    registers = case["registers"]
    reopened = dict(registers, **aim.get("registers", {}))
    beams = case["beams"]

    # Aim of the table at the half-samples before output 0
    if table is None:
        results.check(False, "core_stale_table_aims_at_lead", f"no table in slot {case.get('select', 0)}")
    else:
        ok, detail = table_aim(table, aim["codes_below"])
        results.check(ok, "core_stale_table_aims_at_lead", detail)

    # Pings before, at and after the single core reset
    cores = [(start, end) for domain, start, end in windows if domain == "core"]
    if not results.check(len(cores) == 1 and silence is not None, "core_stale_reset_and_silence_logged",
                         f"{len(cores)} core reset windows, silence {silence}"):
        return
    start, end = cores[0]
    before = [row for row in pings if row[3] < start]
    after = [row for row in pings if row[3] > end]
    cut = before[-1] if before else None

    # Silence from the cut ping on, before the reset, and ahead of the
    # model window of every ping after it
    silent_from, silent_at = silence
    cut_mark = mark_of(marks, cut[1], cut[3]) if cut else None
    after_marks = [mark_of(marks, row[1], row[3]) for row in after]
    history = 16 * ModelStream.HISTORY
    ok = (cut_mark is not None and marks[cut_mark]["time"] < silent_at <= start and
          marks[cut_mark]["offset"] < silent_from and len(after) > 0 and None not in after_marks and
          all(marks[index]["offset"] - history >= silent_from for index in after_marks))
    results.check(ok, "core_stale_silence_before_pings_after",
                  f"staves zero from stave sample {silent_from} at {silent_at / 1e6:.3f} us, core reset at "
                  f"{start / 1e6:.3f} us, cut ping mark at stave "
                  f"{marks[cut_mark]['offset'] if cut_mark is not None else None}, marks after the reset at "
                  f"{[marks[index]['offset'] if index is not None else None for index in after_marks]}, "
                  f"model window {history} stave samples before each")

    # Headers of the fans before the reset
    closed = {}
    for order, number, sweep, sector, flags, _, ordinal in fans:
        closed.setdefault(ordinal, []).append((order, number, flags))
    for ordinal, number, _, _, slot, table_id in before[:-1]:
        found = closed.get(ordinal, [])
        seen = fan_order_bytes(work, found[0][0] if len(found) == 1 else None, header=True)
        wanted = expected_fan_header(registers, number, number // params.SECTORS, number % params.SECTORS,
                                     slot, beams, table_id)
        results.check(seen == wanted, f"core_stale_ping_{ordinal}_header",
                      f"{len(found)} fans, header {seen.hex() if seen else 'missing'}, expected {wanted.hex()}")

    # Two fans after the reset, each valid, numbered on from the cut ping,
    # with every bin zero
    expected_numbers = [(cut[1] + 1 + index) & 0xFFFF for index in range(aim["pings_after"])] if cut else []
    results.check([row[1] for row in after] == expected_numbers, "core_stale_pings_after_reset",
                  f"ping numbers {[row[1] for row in after]} after the reset, expected {expected_numbers}")
    for position, (ordinal, number, _, _, slot, table_id) in enumerate(after):
        found = closed.get(ordinal, [])
        order = found[0][0] if len(found) == 1 else None
        header = fan_order_bytes(work, order, header=True)
        data = fan_order_bytes(work, order)
        wanted = expected_fan_header(reopened, number, cut[1] // params.SECTORS + 1, position, slot, beams,
                                     table_id)
        size = 2 * reopened["BINS"] * beams
        values = np.frombuffer(data, dtype="<u2") if len(data) == size else np.zeros(0, "<u2")
        detail = f"ping {ordinal} (number {number}), {len(found)} fans"
        if values.size:
            first_bin = values.reshape(reopened["BINS"], beams)[0]
            detail += (f", {np.count_nonzero(values)} nonzero bins, bin 0 nonzero on "
                       f"{np.count_nonzero(first_bin)} beams, largest {int(first_bin.max())}, largest bin "
                       f"{int(values.max())}")
        else:
            detail += f", {len(data)} bytes of {size}"
        if position == 0:
            results.note(f"first fan after the core reset: {detail}")
        results.check(len(found) == 1 and found[0][2] == VALID_ONLY and header == wanted,
                      f"core_stale_ping_{ordinal}_fan_valid_header",
                      f"{detail}, flags {[flags for _, _, flags in found]}, header "
                      f"{header.hex() if header else 'missing'}, expected {wanted.hex()}")
        results.check(values.size > 0 and not values.any(), f"core_stale_ping_{ordinal}_bins_zero", detail)

        # Beam samples of the ping, where the testbench captured them
        path = Path(work) / f"dut_ping_{ordinal}.bin"
        seen = np.fromfile(path, dtype="<i4") if path.exists() else np.zeros(0, "<i4")
        size = 2 * reopened["PING_SAMPLES"] * beams
        detail = f"{seen.size // 2} beam samples of {size // 2}"
        if seen.size == size and seen.any():
            samples = np.unique(np.nonzero(seen.reshape(-1, beams, 2).any(axis=2))[0])
            detail += f", {np.count_nonzero(seen)} values nonzero at samples {samples[:8].tolist()}"
        results.check(seen.size == size and not seen.any(), f"core_stale_ping_{ordinal}_beams_zero", detail)


def compare_sweep(results, case, model_dir, work, marks, pings, stream):
    """Volumes, the abandoned sweep's gap and the snapshot."""
    compare_volumes(results, model_dir, work)
    volumes, _ = decode_datagrams(work)
    abandoned = case.get("abandoned_volumes", [])
    for number in abandoned:
        results.check(number not in volumes, f"volume_{number}_abandoned_leaves_a_gap",
                      f"volumes sent {sorted(volumes)}")

    # Snapshot against the model's baseband of its ping
    data = Path(work) / "datagrams.bin"
    raw = data.read_bytes() if data.exists() else b""
    header, at = None, 0
    while at + 4 <= len(raw):
        length = struct.unpack("<I", raw[at:at + 4])[0]
        payload = raw[at + 4:at + 4 + length]
        at += 4 + length
        if len(payload) >= 24 and payload[2] == 2:
            header = struct.unpack(">HBBIIHHHHI", payload[:24])
            break
    snapshots = sorted(Path(work).glob("dut_snapshot_*.bin"))
    if not results.check(header is not None and len(snapshots) == 1, "snapshot_sent",
                         f"{len(snapshots)} snapshots, first header {header}"):
        return
    ping_number, first_sample = header[4], header[5]
    started = [started for _, number, _, started, _, _ in pings if number == ping_number]
    index = mark_of(marks, ping_number, started[0]) if started else None
    if not results.check(index is not None, "snapshot_ping_found", f"ping {ping_number}"):
        return
    body = np.frombuffer(snapshots[0].read_bytes(), dtype=">i2")
    want_i, want_q = stream.baseband(marks[index]["offset"], first_sample, 4096)
    expected = np.stack([want_i, want_q], axis=2).astype(">i2").ravel()
    detail = f"ping {ping_number}, first sample {first_sample}, {body.size // 128} of 4096 samples"
    if body.size == expected.size and not np.array_equal(body, expected):
        wrong = np.nonzero(body != expected)[0]
        detail += f", {wrong.size} values differ, first at sample {wrong[0] // 128}"
    results.check(body.size == expected.size and np.array_equal(body, expected), "snapshot_equals_model_staves",
                  detail)


def data_payloads(work):
    """Volume and fan header datagrams by volume number, in the order sent."""
    path = Path(work) / "datagrams.bin"
    data = path.read_bytes() if path.exists() else b""
    sent, at = {}, 0
    while at + 4 <= len(data):
        length = struct.unpack("<I", data[at:at + 4])[0]
        payload = data[at + 4:at + 4 + length]
        at += 4 + length
        if len(payload) >= 24 and payload[2] in (1, 3):
            sent.setdefault(struct.unpack(">I", payload[4:8])[0], []).append(payload)
    return sent


def compare_widths(results, case, model_dir, work, pings):
    """Table of every ping, and each volume's datagrams against the model."""
    import sys
    sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
    from sonar import datagrams, fans

    # Check the slot and table of every ping in order
    table_ids = {table["slot"]: table["generator"]["table_id"] for table in case["tables"]}
    logged = {ordinal: (slot, table_id) for ordinal, _, _, _, slot, table_id in pings}
    for ordinal, entry in enumerate(case["pings"]):
        wanted = (entry["slot"], table_ids[entry["slot"]])
        results.check(logged.get(ordinal) == wanted, f"ping_{ordinal}_table",
                      f"slot and table {logged.get(ordinal)}, expected {wanted}")
    results.check(len(logged) == len(case["pings"]), "pings_formed",
                  f"{len(logged)} pings, expected {len(case['pings'])}")

    # Compare every datagram of each merged volume with the model's
    sent = data_payloads(work)
    for number in case["merged_volumes"]:
        path = Path(model_dir) / f"volume_{number}.bin"
        if not results.check(path.exists(), f"volume_{number}_merged_by_model", str(path.name)):
            continue
        shape = json.loads(path.with_suffix(".json").read_text())
        volume = np.fromfile(path, dtype="<u2").reshape(shape["shape"])
        headers = []
        for fan in Path(model_dir).glob("fan_*.json"):
            header = fans.FanHeader(**json.loads(fan.read_text())["header"])
            if header.sweep == number:
                headers.append(header)
        headers.sort(key=lambda header: header.sector)
        expected = datagrams.volume_datagrams(volume, number, shape["first_ping"], headers,
                                              headers[0].table_id)
        seen = sent.get(number, [])
        same = [a == b for a, b in zip(seen, expected)]
        detail = f"{len(seen)} of {len(expected)} datagrams, {volume.shape[2]} beams"
        if False in same:
            detail += f", first difference in datagram {same.index(False)}"
        results.check(len(seen) == len(expected) and all(same), f"volume_{number}_datagrams_equal", detail)
    for number in case["abandoned_volumes"]:
        results.check(number not in sent, f"volume_{number}_abandoned_leaves_a_gap",
                      f"volumes sent {sorted(sent)}")
    extra = sorted(set(sent) - set(case["merged_volumes"]))
    results.check(not extra, "no_other_volume_sent", f"volumes sent {sorted(sent)}")
