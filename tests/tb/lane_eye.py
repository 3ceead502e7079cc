"""Lane eye and image identity judges."""

from itertools import product
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TAPS = 128
LANES = 8

# Tolerance of the predicted eye. The prediction takes each lane's skew
# modulo the bit period and counts a tap clean when the delayed data edge
# stays out of the capture window of the cell model. Two things can move
# the true ends of the clean run from it: the simulator rounds every edge to
# 1 ps, so an edge that lands on a window boundary can fall on either side,
# and the board's bit period carries the TCXO's 50 ppm, 0.4 ps over two bits
# of skew. Both are far below the 25 ps tap step, so each end of the run
# moves by one tap at most. The width is then within two taps, and the
# chosen tap, start + width / 2, within one.
TAP_TOLERANCE = 1
WIDTH_TOLERANCE = 2

# A frame cut by a drop or by the start of the link is still on the wire for
# one sample period after the data returns
FRAME_PS = 625000.0

# Reads of the eye case, with whether every lane must show lock
EXPECT_LOCKED = {"TRAINED": True, "DROPPED": False, "RETRAINED": True, "CLEARED": False, "RELOCKED": True}


def read_cells(path):
    """Cell model figures and the tap events of each lane."""
    figures, events = {}, {lane: [] for lane in range(LANES)}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "step":
            figures = {"step": float(words[1]), "setup": float(words[3]), "hold": float(words[5])}
        else:
            events[int(words[0])].append((float(words[1]), int(words[2])))
    return figures, events


def read_board(path):
    """Timing changes, the first frame with data, and the drops of the board."""
    timings, quiet, start = [], [], None
    drop_at = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "timing":
            numbers = [float(w) for w in words[1:]]
            timings.append({"time": numbers[0], "offset": numbers[1], "bit": numbers[2],
                            "skew_bits": numbers[3::2], "delay": numbers[4::2]})
        elif words[0] == "start":
            start = float(words[1])
        elif words[0] == "drop":
            drop_at = float(words[2])
        elif words[0] == "restore" and drop_at is not None:
            quiet.append((drop_at, float(words[2]) + FRAME_PS))
            drop_at = None
    if start is not None:
        quiet.insert(0, (0.0, start + FRAME_PS))
    if drop_at is not None:
        quiet.append((drop_at, float("inf")))
    return timings, quiet


def sweeps_of(events):
    """Completed sweeps of one lane: taps 0 to 127 one step at a time, then a
    return to tap 0. Each is the end time and the visit interval of every tap."""
    sweeps = []
    visits = [0.0]
    for time, tap in events:
        if tap == 0:
            if len(visits) == TAPS:
                sweeps.append({"end": time, "visits": [(visits[k], visits[k + 1] if k + 1 < TAPS else time)
                                                        for k in range(TAPS)]})
            visits = [time]
        elif visits and tap == len(visits):
            visits.append(time)
        else:
            visits = []
    return sweeps


def cell_tap(events, at):
    tap = 0
    for time, value in events:
        if time > at:
            break
        tap = value
    return tap


def timing_at(timings, at):
    chosen = timings[0]
    for timing in timings:
        if timing["time"] <= at:
            chosen = timing
    return chosen


def geometric_clean(timing, lane, tap, figures):
    """Clean when the data edge, delayed by the lane's skew and the tap, keeps
    the setup and hold of the cell model from every clock edge."""
    bit = timing["bit"]
    skew = timing["skew_bits"][lane] * bit + timing["delay"][lane]
    phase = (timing["offset"] - skew - tap * figures["step"]) % bit
    return figures["setup"] <= phase <= bit - figures["hold"]


def tap_states(sweep, lane, timings, quiet, figures):
    """Each tap of a sweep clean, dirty, or either where its visit meets the
    edge of a time without data."""
    states = []
    for tap, (begin, end) in enumerate(sweep["visits"]):
        inside = any(a <= begin and end <= b for a, b in quiet)
        touching = any(begin < b and a < end for a, b in quiet)
        if inside:
            states.append(False)
        elif touching:
            states.append(None)
        else:
            states.append(geometric_clean(timing_at(timings, begin), lane, tap, figures))
    return states


def widest_runs(clean):
    """Clean runs as (start, width), widest first and nearest tap 0 among equals."""
    runs, start = [], None
    for tap, good in enumerate(list(clean) + [False]):
        if good and start is None:
            start = tap
        elif not good and start is not None:
            runs.append((start, tap - start))
            start = None
    return sorted(runs, key=lambda run: (-run[1], run[0]))


def predictions(states):
    """Every (tap, width) the sweep can give, taking both outcomes of each
    uncertain tap and any run within the width tolerance of the widest."""
    open_taps = [tap for tap, state in enumerate(states) if state is None][:6]
    options = set()
    for outcome in product((False, True), repeat=len(open_taps)):
        clean = [bool(state) for state in states]
        for tap, value in zip(open_taps, outcome):
            clean[tap] = value
        runs = widest_runs(clean)
        if not runs:
            options.add((0, 0))
            continue
        for start, width in runs:
            if width >= runs[0][1] - WIDTH_TOLERANCE:
                options.add((start + width // 2, width))
    return sorted(options)


def fields(word):
    return {"tap": word & 0x7F, "width": (word >> 8) & 0xFF, "locked": (word >> 16) & 1, "count": word >> 24}


def lane_state(sweeps, at, since):
    done = [sweep for sweep in sweeps if since < sweep["end"] <= at]
    return len(done), (done[-1] if done else None)


def check_eye(results, work, values, marks, skew_limit_bits=2):
    """LANE_EYE of every lane through the pins against the cells and the applied skew."""
    cells_path, board_path = Path(work) / "lane_cells.txt", Path(work) / "link_events.txt"
    if not results.check(cells_path.exists() and board_path.exists(), "eye_logs_present",
                         f"{cells_path.name}, {board_path.name}"):
        return
    try:
        figures, events = read_cells(cells_path)
        timings, quiet = read_board(board_path)
        problem = ""
    except (ValueError, IndexError, KeyError) as error:
        figures, timings, problem = {}, [], f"{type(error).__name__}: {error}"
    if not results.check(bool(figures) and bool(timings), "eye_logs_parsed",
                         problem or f"cell figures {figures}, {len(timings)} board timings"):
        return
    for index, timing in enumerate(timings):
        totals = [b * timing["bit"] + d for b, d in zip(timing["skew_bits"], timing["delay"])]
        results.check(all(0 <= total <= skew_limit_bits * timing["bit"] for total in totals),
                      f"eye_skew_within_budget_{index}",
                      f"from {timing['time'] / 1e6:.1f} us, lane skews {', '.join(f'{t:.0f}' for t in totals)} ps, "
                      f"clock {timing['offset']:.0f} ps after the data")
    sweeps = {lane: sweeps_of(events[lane]) for lane in range(LANES)}
    results.note("eye: completed sweeps per lane " + " ".join(str(len(sweeps[l])) for l in range(LANES)))
    released = marks.get("link_released")
    seen = {}

    for label, locked_expected in EXPECT_LOCKED.items():
        name = f"eye_{label.lower()}"
        words = [values.get(f"EYE_{label}_{lane}") for lane in range(LANES)]
        if not results.check(name in marks and f"{name}_end" in marks and None not in words,
                             f"{name}_read", "marks and eight words"):
            continue
        window = (marks[name], marks[f"{name}_end"])
        since = released if released is not None and released <= window[0] else -1.0
        for lane in range(LANES):
            reported = fields(words[lane])
            seen[(label, lane)] = reported
            prefix = f"{name}_lane_{lane}"

            # The read samples the register somewhere in its window
            states = [lane_state(sweeps[lane], at, since) for at in window]
            count, last = next(((c, s) for c, s in states if c % 256 == reported["count"]), states[-1])
            results.check(reported["count"] == count % 256, f"{prefix}_count",
                          f"{reported['count']}, cells show {count} sweeps since the link reset")
            results.check(reported["locked"] == int(locked_expected), f"{prefix}_locked",
                          f"bit 16 {reported['locked']}")

            if last is None:
                results.check(reported["tap"] == 0 and reported["width"] == 0, f"{prefix}_untrained",
                              f"tap {reported['tap']}, width {reported['width']} before any sweep")
                continue
            if locked_expected:
                cell = {cell_tap(events[lane], at) for at in window}
                results.check(cell == {reported["tap"]}, f"{prefix}_tap_of_cell",
                              f"tap {reported['tap']}, cell at {sorted(cell)}")
            options = predictions(tap_states(last, lane, timings, quiet, figures))
            if label == "DROPPED":
                results.check(options == [(0, 0)], f"{prefix}_sweep_in_drop",
                              f"last sweep ended {last['end'] / 1e6:.1f} us, predicted {options}")
            fit = [(tap, width) for tap, width in options
                   if (tap, width) == (0, 0) and reported["tap"] == 0 and reported["width"] == 0
                   or width > 0 and abs(reported["tap"] - tap) <= TAP_TOLERANCE
                   and abs(reported["width"] - width) <= WIDTH_TOLERANCE]
            results.check(bool(fit), f"{prefix}_eye_from_skew",
                          f"tap {reported['tap']}, width {reported['width']}; from the skew "
                          f"{' or '.join(f'{t}/{w}' for t, w in options)} (tap/width), "
                          f"within {TAP_TOLERANCE}/{WIDTH_TOLERANCE}")

    # The retrain after the drop moves every lane to its new eye
    for lane in range(LANES):
        before, after = seen.get(("TRAINED", lane)), seen.get(("RETRAINED", lane))
        if results.check(before is not None and after is not None, f"eye_retrain_lane_{lane}_read"):
            results.check(after["count"] > before["count"] and after["tap"] != before["tap"],
                          f"eye_retrain_lane_{lane}_updated",
                          f"count {before['count']} to {after['count']}, tap {before['tap']} to {after['tap']}, "
                          f"width {before['width']} to {after['width']}")
        relocked = seen.get(("RELOCKED", lane))
        if relocked is not None:
            results.check(relocked["count"] >= 1, f"eye_relocked_lane_{lane}_counted_from_reset",
                          f"count {relocked['count']}")


def identity_file_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def check_identity(results, work, values, source="tests/cases/identity_tb.hex"):
    """IMAGE_RELEASE, IMAGE_COMMIT and IMAGE_SEED through the pins against the
    words that the testbench build's block RAM holds at configuration."""
    ram_path = Path(work) / "identity_ram.txt"
    if not results.check(ram_path.exists(), "identity_ram_logged", str(ram_path.name)):
        return
    try:
        ram = [int(line, 16) for line in ram_path.read_text().split()]
        expected = identity_file_words(ROOT / source)
    except (ValueError, OSError) as error:
        results.check(False, "identity_words_parsed", f"{type(error).__name__}: {error}")
        return
    results.check(len(ram) == 3 and ram == expected[:3], "identity_ram_from_file",
                  f"RAM {' '.join(f'{w:08X}' for w in ram)}, {source} "
                  f"{' '.join(f'{w:08X}' for w in expected)}")
    for index, name in enumerate(("IMAGE_RELEASE", "IMAGE_COMMIT", "IMAGE_SEED")):
        seen = values.get(name)
        results.check(seen is not None and index < len(ram) and seen == ram[index], f"identity_{name.lower()}",
                      f"{seen:08X} read, RAM word {index} {ram[index]:08X}" if seen is not None and index < len(ram)
                      else "not read")
