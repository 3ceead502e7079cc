"""Judge of the restart load cases: every fired ping against its slot and fan."""

import json
import struct
import sys
from pathlib import Path

import numpy as np

import compare

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from sonar import datagrams, fans  # noqa: E402
from sonar.chain import REGISTER_DEFAULTS  # noqa: E402

STAVES_PER_SAMPLE = 16
SECTORS = 8

# Slot states around an sdram reset in the restart load, in ns from the end
# of the reset (interface specification, restart load)
CORE_NS = 1.0e3 / 120.0
PENDING_BY_NS = 1000.0
PENDING_CYCLES = (64, 72)
WATCH_FIELDS = ("slot", "reset_cycles", "loading_cycles", "pending_ns", "loading_again_ns", "stray_state")


def script_times(output):
    """Time in ps at which the host script reached each of its marks."""
    times = {}
    for line in output:
        words = line.split()
        if line.strip().startswith("script reached") and len(words) >= 5:
            times.setdefault(words[2], float(words[4]) * 1.0e6)
    return times


def link_events(work):
    """Drops and restores logged by the board, as (kind, time)."""
    path = Path(work) / "link_events.txt"
    events = []
    for line in (path.read_text().splitlines() if path.exists() else []):
        fields = line.split()
        if len(fields) >= 3 and fields[0] in ("drop", "restore"):
            events.append((fields[0], float(fields[2])))
    return events


def expected_positions(marks, period):
    """Sweep and position of every fired ping. A sweep starts over after
    its eighth ping and at the first ping after a period without one."""
    placed = []
    for index, mark in enumerate(marks):
        if index == 0:
            placed.append((0, 0))
            continue
        sweep, position = placed[-1]
        gap = mark["offset"] - marks[index - 1]["offset"]
        if position == SECTORS - 1 or gap > 1.5 * period:
            placed.append((sweep + 1, 0))
        else:
            placed.append((sweep, position + 1))
    return placed


def watch_figures(output):
    """Fields of the line that the restart watch prints at the end, or None
    when it is missing or does not parse."""
    lines = [line.split() for line in output if line.startswith("restart_watch ")]
    if len(lines) != 1 or lines[0][1::2] != list(WATCH_FIELDS):
        return None
    try:
        return {name: float(value) for name, value in zip(WATCH_FIELDS, lines[0][2::2])}
    except ValueError:
        return None


def compare_sdram_cut(results, plan, output):
    """The cut slot reads LOADING through the reset, then PENDING for the
    settling of the flush, then LOADING again."""
    figures = watch_figures(output)
    if not results.check(figures is not None, "restart_watch_figures",
                         "one line of six fields" if figures else "no single line of six fields in the output"):
        return
    results.check(figures["slot"] == plan["new_slot"] and figures["reset_cycles"] > 0 and
                  figures["loading_cycles"] == figures["reset_cycles"], "restart_slot_loading_through_sdram_reset",
                  f"slot {figures['slot']:.0f} LOADING in {figures['loading_cycles']:.0f} of "
                  f"{figures['reset_cycles']:.0f} core cycles of the reset")
    pending, loading = figures["pending_ns"], figures["loading_again_ns"]
    results.check(figures["stray_state"] < 0 and 0.0 <= pending <= PENDING_BY_NS,
                  "restart_slot_pending_after_sdram_reset",
                  f"PENDING {pending:.1f} ns after the reset, at most {PENDING_BY_NS:.0f}, "
                  f"stray state {figures['stray_state']:.0f}")
    cycles = round((loading - pending) / CORE_NS)
    results.check(pending >= 0.0 and loading > pending and PENDING_CYCLES[0] <= cycles <= PENDING_CYCLES[1],
                  "restart_slot_loading_after_pending",
                  f"PENDING for {loading - pending:.1f} ns, {cycles} core cycles, "
                  f"{PENDING_CYCLES[0]} to {PENDING_CYCLES[1]} wanted")


def fan_headers(work, fans_logged):
    """Fan header of every closed fan, by the order in which it closed."""
    headers = {}
    for order, *_ in fans_logged:
        data = compare.fan_order_bytes(work, order, header=True)
        try:
            headers[order] = fans.FanHeader.unpack(data, "<")
        except (ValueError, struct.error):
            headers[order] = None
    return headers


def run_logs(work, model_dir):
    """Marks with their stave offsets, ping starts, closed fans with their
    headers, and the model stream of one run."""
    marks = compare.read_marks(work)
    for index, line in enumerate((work / "marks.txt").read_text().splitlines() if marks else []):
        marks[index]["offset"] = int(line.split()[2])
    pings, logged = compare.read_pings_fans(work)
    return marks, pings, logged, fan_headers(work, logged), compare.ModelStream(model_dir)


def ping_beams(stream, work, mark, slot, samples, ordinal):
    """Model beams of a ping on a slot, flattened as the image writes them,
    and the image's beams of that ping, empty when it wrote none."""
    beam_i, beam_q = stream.beams(mark["offset"], slot, samples)
    expected = np.stack([beam_i, beam_q], axis=2).astype("<i4").ravel()
    path = work / f"dut_ping_{ordinal}.bin"
    seen = np.fromfile(path, dtype="<i4") if ordinal is not None and path.exists() else np.zeros(0, "<i4")
    return beam_i, beam_q, expected, seen


def compare_restart_run(results, case, model_dir, work, output):
    work = Path(work)
    registers = dict(REGISTER_DEFAULTS)
    registers.update(case["registers"])
    samples = registers["PING_SAMPLES"]
    bin_count = registers["BINS"]
    period = samples * STAVES_PER_SAMPLE
    plan = case["restart"]
    old, new = plan["old_slot"], plan["new_slot"]

    marks, pings, logged, headers, stream = run_logs(work, model_dir)
    times = script_times(output)
    stave_rows = len(stream.staves)
    results.check(len(marks) > 0 and len(pings) > 0, "restart_run_logs",
                  f"{len(marks)} marks, {len(pings)} ping starts, {len(logged)} fans closed")

    # Hold and restart from the host script, or from the board for a link outage
    selected = times.get("select", times.get("restart_load_cut"))
    resumed = times.get("restarted")
    disturbed = []
    if plan["hold"] == "link":
        events = link_events(work)
        drops = [at for kind, at in events if kind == "drop"]
        restores = [at for kind, at in events if kind == "restore"]
        results.check(len(drops) == 1 and len(restores) == 1 and selected is not None and
                      drops[0] < selected < restores[0], "restart_select_during_outage",
                      f"drops {drops}, restores {restores}, select at {selected}")
        resumed = restores[0] if restores else None
        disturbed = [index for index, mark in enumerate(marks) if drops and mark["time"] < drops[0]
                     and drops[0] < mark["time"] + period * mark["period"]]
    if not results.check(selected is not None and resumed is not None and selected < resumed,
                         "restart_script_marks", f"select at {selected}, resumed at {resumed}"):
        return

    # Slot states around the sdram reset
    if plan["hold"] == "sdram":
        compare_sdram_cut(results, plan, output)

    # Nothing fires while pinging is held
    held = [index for index, mark in enumerate(marks) if selected <= mark["time"] < resumed]
    before = [index for index, mark in enumerate(marks) if mark["time"] < selected]
    after = [index for index, mark in enumerate(marks) if mark["time"] >= resumed]
    results.check(not held, "restart_no_ping_while_held",
                  f"marks {held} between the select and the restart")
    results.check(len(before) >= 1 and len(after) >= plan["pings_after"], "restart_pings_either_side",
                  f"{len(before)} pings before the select, {len(after)} after the restart, "
                  f"{plan['pings_after']} wanted")

    # Ping numbers at the pins count every fired ping
    numbers = [mark["number"] for mark in marks]
    results.check(numbers == [index & 0xF for index in range(len(marks))], "restart_ping_numbers_at_pins",
                  f"echoed numbers {numbers}")

    images = stream.tables
    positions = expected_positions(marks, period)
    table_ids = {table["slot"]: table["generator"]["table_id"] for table in case["tables"]}
    first_overlap = fans.first_overlap_bin(samples, bin_count)
    ordinals = {number: ordinal for ordinal, number, *_ in pings}
    fired = set(range(len(marks)))

    # Every fired ping against its slot, its beams and its one fan
    model_fans, model_headers, whole = {}, {}, {}
    for index, mark in enumerate(marks):
        slot = new if index in after else old
        sweep, position = positions[index]
        sector = (registers["SECTOR_ORDER"] >> 3 * position) & 7
        image = images.get(slot)
        closed = [order for order, number, *_ in logged if number == index]
        label = f"ping_{index}"
        if index in disturbed:
            header = headers.get(closed[0]) if len(closed) == 1 else None
            results.check(header is not None and not header.valid and header.flags & fans.FLAG_LINK_LOST,
                          f"{label}_fan_link_lost", f"{len(closed)} fans, header {header}")
            continue

        # Beams of the ping against the model on its own slot
        ordinal = ordinals.get(index)
        beam_i, beam_q, expected, seen = ping_beams(stream, work, mark, slot, samples, ordinal)
        inside = mark["offset"] + period <= stave_rows
        equal = seen.size == expected.size and np.array_equal(seen, expected)
        detail = f"slot {slot}, mark at stave {mark['offset']} of {stave_rows}, beam ping {ordinal}"
        if not equal and seen.size == expected.size:
            detail += f", {np.count_nonzero(seen != expected)} values differ"
        elif not equal:
            detail += f", {seen.size} values against {expected.size}"
        results.check(equal and inside, f"{label}_beams_on_slot_{slot}", detail)

        # The first ping after the restart must tell the two tables apart
        if after and index == after[0]:
            other_i, other_q = stream.beams(mark["offset"], old, samples)
            other = np.stack([other_i, other_q], axis=2).astype("<i4").ravel()
            results.check(other.size != expected.size or not np.array_equal(other, expected),
                          f"{label}_old_table_differs", f"slots {old} and {new} at stave {mark['offset']}")

        # Fan header and bins, paired by the ping number in the header
        fan = stream.detect.bins(beam_i, beam_q, registers["DETECT_SHIFT"], bin_count)
        want = fans.FanHeader(index, sweep, sector, slot, image.beams if image else 0, bin_count,
                              fans.FLAG_VALID, first_overlap, table_ids.get(slot))
        model_fans[index], model_headers[index] = fan, want
        header = headers.get(closed[0]) if len(closed) == 1 else None
        body = (work / f"dut_fan_order_{closed[0]}.bin").read_bytes() if header else b""
        same = header == want and body == fan.astype("<u2").tobytes()
        results.check(same, f"{label}_fan", f"{len(closed)} fans, header {header}, expected {want}, "
                      f"bins {'equal' if body == fan.astype('<u2').tobytes() else 'different'}")
        whole[index] = equal and inside and same

    first = after[0] if after else None
    results.check(first is not None and whole.get(first, False), "restart_first_ping_on_selected_table",
                  f"ping {first}, slot {new}, table {table_ids.get(new)}")

    # No fan without a fired ping
    strays = [order for order, number, *_ in logged if number not in fired]
    results.check(not strays, "restart_every_fan_has_a_ping", f"fan orders {strays} name no fired ping")

    # Projector edges of every ping that the outage left whole
    template = json.loads((Path(model_dir) / "tx_0.json").read_text())["projectors"]
    edges = compare.projector_edges(work)
    worst, wrong = 0.0, 0
    for index, mark in enumerate(marks):
        if index in disturbed:
            continue
        e0, tick = mark["time"], mark["period"] / 32.0
        end = marks[index + 1]["time"] if index + 1 < len(marks) else float("inf")
        for projector, outputs in enumerate(template):
            for output_name in ("a", "b"):
                seen = [(at - e0) / tick for at, number, name, _ in edges
                        if number == projector and name == output_name and e0 <= at < min(end, e0 + period * mark["period"])]
                want = sorted(outputs[output_name]["rise"] + outputs[output_name]["fall"])
                if len(seen) != len(want):
                    wrong += 1
                    continue
                worst = max([worst] + [abs(a - b) for a, b in zip(seen, want)])
    results.check(wrong == 0 and worst <= compare.TICK_TOLERANCE, "restart_projector_edges",
                  f"{len(marks) - len(disturbed)} pings, worst {worst:.2f} ticks, {wrong} outputs with a "
                  f"wrong edge count")

    compare_restart_volumes(results, case, registers, work, positions, model_fans, model_headers)


def compare_restart_volumes(results, case, registers, work, positions, model_fans, model_headers):
    """Sweeps with eight whole pings are merged as the model merges them,
    and no other volume is sent."""
    sweeps = {}
    for index, (sweep, position) in enumerate(positions):
        sweeps.setdefault(sweep, {})[position] = index
    complete = sorted(sweep for sweep, members in sweeps.items()
                      if len(members) == SECTORS and all(index in model_fans for index in members.values()))
    results.check(complete == case["merged_volumes"], "restart_complete_sweeps",
                  f"sweeps {complete} whole, case expects {case['merged_volumes']}")

    sent = compare.data_payloads(work)
    weights = registers.get("MERGE_WEIGHT", fans.default_weights().tolist())
    for sweep in complete:
        members = [sweeps[sweep][position] for position in range(SECTORS)]
        headers = sorted((model_headers[index] for index in members), key=lambda header: header.sector)
        stack = np.stack([model_fans[index] for index in sorted(members, key=lambda i: model_headers[i].sector)])
        volume = fans.merge_volume(stack, weights)
        expected = datagrams.volume_datagrams(volume, sweep, members[0], headers, headers[0].table_id)
        seen = sent.get(sweep, [])
        same = [a == b for a, b in zip(seen, expected)]
        detail = f"{len(seen)} of {len(expected)} datagrams, {volume.shape[2]} beams"
        if False in same:
            detail += f", first difference in datagram {same.index(False)}"
        results.check(len(seen) == len(expected) and all(same), f"volume_{sweep}_datagrams_equal", detail)
    extra = sorted(set(sent) - set(complete))
    results.check(not extra, "restart_no_other_volume_sent", f"volumes sent {sorted(sent)}")


HEADER_WORDS = 8


def written_headers(results, work):
    """Fan headers written at the SDRAM pins, each taken when the last word
    of its block is written, or None when the log is missing or garbled."""
    path = Path(work) / "fan_header_writes.txt"
    lines = path.read_text().splitlines() if path.exists() else []
    fields = lines[0].split() if lines else []
    if not results.check(len(fields) == 2 and fields[0] == "map", "fan_header_log_present",
                         f"{path.name}, first line {fields}"):
        return None
    base = int(fields[1], 16)
    blocks, written, bad = {}, [], 0
    for line in lines[1:]:
        try:
            address, word = (int(field, 16) for field in line.split())
        except ValueError:
            bad += 1
            continue
        block, index = divmod(address - base, HEADER_WORDS)
        blocks.setdefault(block, [0] * HEADER_WORDS)[index] = word
        if index == HEADER_WORDS - 1:
            data = struct.pack(f"<{HEADER_WORDS}I", *blocks.pop(block))
            try:
                written.append(fans.FanHeader.unpack(data, "<"))
            except ValueError:
                bad += 1
    results.check(bad == 0, "fan_header_log_parsed", f"{len(written)} headers written, {bad} lines or blocks bad")
    return written


def compare_outage_run(results, case, model_dir, work, output):
    """A link outage with RUN set: the ping that it cuts closes one fan with
    the valid flag clear and the link lost flag set, and every other fired
    ping one fan equal to the model."""
    work = Path(work)
    registers = dict(REGISTER_DEFAULTS)
    registers.update(case["registers"])
    samples = registers["PING_SAMPLES"]
    bin_count = registers["BINS"]
    period = samples * STAVES_PER_SAMPLE
    slot = case["select"]

    marks, pings, logged, headers, stream = run_logs(work, model_dir)
    results.check(len(marks) > 0 and len(pings) > 0, "outage_run_logs",
                  f"{len(marks)} marks, {len(pings)} ping starts, {len(logged)} fans closed")

    # One drop, inside the period of the mark that the board timed it from
    drop = case["link_drop"]
    events = link_events(work)
    drops = [at for kind, at in events if kind == "drop"]
    restores = [at for kind, at in events if kind == "restore"]
    cut = [index for index, mark in enumerate(marks)
           if drops and mark["time"] < drops[0] < mark["time"] + period * mark["period"]]
    delay = (drops[0] - marks[drop["mark"]]["time"]) / 1.0e3 if drops and len(marks) > drop["mark"] else None
    if not results.check(len(drops) == 1 and len(restores) == 1 and cut == [drop["mark"]] and
                         delay is not None and abs(delay - drop["delay_ns"]) < 1000.0,
                         "outage_cuts_its_ping", f"drops {drops}, restores {restores}, pings cut {cut}, "
                         f"{delay} ns after the mark, {drop['delay_ns']} wanted"):
        return

    # Ping numbers at the pins count every fired ping, and pinging resumes
    numbers = [mark["number"] for mark in marks]
    after = [index for index, mark in enumerate(marks) if mark["time"] > restores[0]]
    results.check(numbers == [index & 0xF for index in range(len(marks))], "outage_ping_numbers_at_pins",
                  f"echoed numbers {numbers}")
    results.check(len(after) >= case["pings_after"], "outage_pinging_resumed",
                  f"{len(after)} pings after the outage, {case['pings_after']} wanted")

    # Fan headers written at the SDRAM pins, one for every fired ping
    written = written_headers(results, work)
    if written is not None:
        counts = [sum(header.ping == index for header in written) for index in range(len(marks))]
        strays = [header.ping for header in written if header.ping >= len(marks)]
        results.check(counts == [1] * len(marks) and not strays, "outage_one_header_written_per_ping",
                      f"headers written for pings 0 to {len(marks) - 1}: {counts}, for other pings {strays}")

    # Every fired ping against its one fan
    positions = expected_positions(marks, period)
    image = stream.tables.get(slot)
    table_id = {table["slot"]: table["generator"]["table_id"] for table in case["tables"]}.get(slot)
    ordinals = {number: ordinal for ordinal, number, *_ in pings}
    first_overlap = fans.first_overlap_bin(samples, bin_count)
    for index, mark in enumerate(marks):
        closed = [order for order, number, *_ in logged if number == index]
        label = f"ping_{index}"
        results.check(len(closed) == 1, f"{label}_one_fan", f"fan orders {closed}")
        header = headers.get(closed[0]) if len(closed) == 1 else None
        if index in cut:
            results.check(header is not None and not header.valid and bool(header.flags & fans.FLAG_LINK_LOST),
                          f"{label}_fan_link_lost", f"header {header}")
            continue

        # Beams and fan of a whole ping against the model
        ordinal = ordinals.get(index)
        beam_i, beam_q, expected, seen = ping_beams(stream, work, mark, slot, samples, ordinal)
        equal = seen.size == expected.size and np.array_equal(seen, expected)
        results.check(equal and mark["offset"] + period <= len(stream.staves), f"{label}_beams_equal",
                      f"mark at stave {mark['offset']}, beam ping {ordinal}, {seen.size} values")
        sweep, position = positions[index]
        sector = (registers["SECTOR_ORDER"] >> 3 * position) & 7
        fan = stream.detect.bins(beam_i, beam_q, registers["DETECT_SHIFT"], bin_count)
        want = fans.FanHeader(index, sweep, sector, slot, image.beams if image else 0, bin_count,
                              fans.FLAG_VALID, first_overlap, table_id)
        body = (work / f"dut_fan_order_{closed[0]}.bin").read_bytes() if header else b""
        same = body == fan.astype("<u2").tobytes()
        results.check(header == want and same, f"{label}_fan",
                      f"header {header}, expected {want}, bins {'equal' if same else 'different'}")

    # No fan without a fired ping
    strays = [order for order, number, *_ in logged if number >= len(marks)]
    results.check(not strays, "outage_every_fan_has_a_ping", f"fan orders {strays} name no fired ping")
