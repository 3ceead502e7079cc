#!/usr/bin/env python3
"""Transmit domain tests against the model."""

import argparse
import bisect
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from sonar import link, params, transmit  # noqa: E402

TICKS = params.TICKS_PER_STAVE_SAMPLE
APPLY_TICKS = 7 * TICKS - 16        # announcement point before E0

passed = 0
failed = 0


def report(ok, name, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(("PASS " if ok else "FAIL ") + name + ("  " + detail if detail else ""), flush=True)


def run_testbench(binary, events):
    """Run the simulation and take over its own checks."""
    try:
        result = subprocess.run([binary, "+events=" + events], capture_output=True, text=True,
                                timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        report(False, "testbench runs", str(error))
        return False
    summary = None
    for line in result.stdout.splitlines():
        if line.startswith(("PASS ", "FAIL ")):
            report(line.startswith("PASS "), "testbench: " + line[5:].strip())
        elif re.fullmatch(r"\d+ passed, \d+ failed", line):
            summary = line
    report(result.returncode == 0 and summary is not None, "testbench finished",
           summary or "no summary line, exit %d" % result.returncode)
    return summary is not None


def read_events(path):
    """Pin changes and testbench notes by kind."""
    events = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        events[fields[0]].append([int(value) for value in fields[1:]])
    return events


def level_at(changes, cycle):
    """Level of a signal during a cycle, from its (cycle, level) changes."""
    index = bisect.bisect_right(changes, (cycle, 2)) - 1
    return changes[index][1] if index >= 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--events", required=True)
    parser.add_argument("--reuse", action="store_true", help="check an existing event file")
    args = parser.parse_args()

    if not args.reuse:
        print("     running the transmit testbench", flush=True)
        if not run_testbench(args.binary, args.events):
            print("%d passed, %d failed" % (passed, failed))
            return 1
    try:
        events = read_events(args.events)
    except OSError as error:
        report(False, "event file readable", str(error))
        print("%d passed, %d failed" % (passed, failed))
        return 1
    end_cycle = events["N"][0][0] if events["N"] else 0
    report(end_cycle > 0, "event file complete", "%d cycles" % end_cycle)

    # Check the sample clock
    rises = [c for c, level in events["S"] if level == 1]
    falls = [c for c, level in events["S"] if level == 0]
    steady = all(b - a == TICKS for a, b in zip(rises, rises[1:]))
    halves = all(f - r == TICKS // 2 for r, f in zip(rises, [f for f in falls if f > rises[0]]))
    report(len(rises) > 1000 and steady and halves, "sample clock 32 ticks, high 16",
           "%d rising edges" % len(rises))
    phase = rises[0] % TICKS

    # Check that ping sync changes only on falling sample clock edges
    sync = [(c, level) for c, level in events["P"]]
    off_edge = [c for c, _ in sync if (c - phase) % TICKS != TICKS // 2]
    report(bool(sync) and not off_edge, "ping sync changes only on the falling edge",
           "%d changes, %d off the edge" % (len(sync), len(off_edge)))

    # Decode ping sync as the board does
    decoder = link.PingSyncDecoder()
    marks = []
    for rise in range(rises[0], end_cycle, TICKS):
        number = decoder.edge(level_at(sync, rise))
        if number is not None:
            marks.append((rise, number))
    report(len(marks) > 20, "pings decoded from ping sync", "%d marks" % len(marks))

    # Check one descriptor per mark, with the same ping number
    descriptors = events["Q"]
    numbers_agree = len(descriptors) == len(marks) and all(
        (d[1] & 15) == number for d, (_, number) in zip(descriptors, marks))
    report(numbers_agree, "one descriptor per ping, numbers match ping sync",
           "%d descriptors, %d marks" % (len(descriptors), len(marks)))

    # Check the sweep order and its change only at a sweep boundary
    orders = [(c, order) for c, _, _, _, order in events["C"]]
    sweep_ok = True
    last = None
    for (mark, _), d in zip(marks, descriptors):
        _, number, sweep, position, sector, samples = d
        if last and (sweep, position) != (last[0], last[1] + 1) and position != 0:
            sweep_ok = False
        if position == 0:
            start_order = [o for c, o in orders if c < mark - APPLY_TICKS - 64]
            order = start_order[-1] if start_order else 0xFAC688
        if sector != (order >> (3 * position)) & 7:
            sweep_ok = False
        last = (sweep, position)
    report(sweep_ok, "sectors follow SECTOR_ORDER, changed only at sweep boundaries")

    # Check the ping period against the descriptor of each ping
    resets = [c for c, level in events["R"] if level == 1]
    spacing_ok = True
    for (mark, _), (next_mark, _), d in zip(marks, marks[1:], descriptors):
        if any(mark < r < next_mark for r in resets):
            continue
        period = d[5] * 512
        if (next_mark - mark) % period:
            spacing_ok = False
    report(spacing_ok, "ping period follows PING_SAMPLES of each ping")

    # Follow every projector edge through the model and its duty limiter
    changes = defaultdict(list)
    for kind in ("A", "B"):
        for cycle, projector, level in events[kind]:
            changes[(kind.lower(), projector)].append((cycle, level))
    delay_writes = events["D"]
    levels = {c: (level, length) for c, level, length in events["H"]}
    lost = [c for c, level in events["L"] if level == 1]
    limiter = transmit.DutyLimiter()
    edges_ok, level_ok, length_ok = True, True, True
    refused, cut, stopped_by_link, stopped_by_reset = [], [], 0, 0
    first_drive = min((c for lst in changes.values() for c, level in lst if level), default=None)
    for index, ((mark, _), d) in enumerate(zip(marks, descriptors)):
        sector = d[4]
        table = {}
        for cycle, s, projector, value in delay_writes:
            if cycle < mark - APPLY_TICKS - 64 and s == sector:
                table[projector] = value
        delays = [table.get(i, 0) for i in range(params.PROJECTORS)]
        level, length = levels.get(mark - 1, (None, None))
        if length is None or length % 128:
            length_ok = False
            continue
        cycles = length // 128
        following = marks[index + 1][0] if index + 1 < len(marks) else end_cycle

        # End the pulse where the link was lost or the domain was reset
        stop = None
        for c in lost:
            if mark <= c < following:
                stop, stopped_by_link = c + 1 - mark, stopped_by_link + 1
                break
        for c in resets:
            if mark <= c < following and (stop is None or c - mark < stop):
                stop, stopped_by_reset = c - mark, stopped_by_reset + 1
                break

        limiter.advance(mark - 1)
        if level != limiter.level:
            level_ok = False
            print("     ping at %d: level %s, model %d" % (mark, level, limiter.level))
        expected, was_refused, cut_at = limiter.fire(mark - 1, delays, cycles, stop)
        if was_refused:
            refused.append((mark, cycles))
        if cut_at is not None:
            cut.append((mark, cycles))
        for projector in range(params.PROJECTORS):
            for output in ("a", "b"):
                seen = [(c - mark, level) for c, level in changes[(output, projector)]
                        if mark <= c < following]
                rises = [t for t, level in seen if level]
                falls = [t for t, level in seen if not level]
                if rises != expected[projector][output]["rise"] or \
                        falls != expected[projector][output]["fall"]:
                    if edges_ok:
                        print("     ping at %d projector %d %s: seen %s..., model %s..." % (
                            mark, projector, output, rises[:3],
                            expected[projector][output]["rise"][:3]))
                    edges_ok = False
    report(length_ok, "pulse length of every ping readable and whole cycles")
    report(edges_ok, "every projector edge equals the model",
           "%d pings, %d projectors, A and B" % (len(marks), params.PROJECTORS))
    report(level_ok, "limiter level at E0 equals the model on every ping")
    report(first_drive is None or first_drive >= marks[0][0], "no drive before the first ping")

    # Check that the scenarios happened as intended
    early = [m for m, c in refused if m < 1_587_200]
    report(len(early) >= 10, "power-up: long pulses refused until cool-down",
           "%d refused" % len(early))
    report(any(c == 300 for _, c in refused), "too close together: a 300-cycle pulse refused")
    report(any(c == 400 for m, c in refused if resets and m > resets[-1]),
           "after a tx reset: a 400-cycle pulse refused")
    report(len(cut) >= 1, "a spread 400-cycle pulse cut at the limit", "%d cut" % len(cut))
    report(stopped_by_link >= 1, "link lost in mid-pulse ended the pulse")
    report(stopped_by_reset >= 1, "tx reset in mid-pulse ended the pulse")
    counted = events["N"][0][1] if events["N"] else -1
    if counted != len(refused) + len(cut):
        print("     limiter events at %s" % [c for c, in events["U"]])
        print("     model refused at %s, cut in pings at %s" % ([m for m, _ in refused],
                                                              [m for m, _ in cut]))
    report(counted == len(refused) + len(cut), "COUNT_DUTY pulses equal refused and cut pulses",
           "%d counted, model %d" % (counted, len(refused) + len(cut)))

    # Check that no ping fired while the link was lost
    ups = [c for c, level in events["L"] if level == 0]
    during_loss = []
    for c in lost:
        recovered = [u for u in ups if u > c]
        back = recovered[0] if recovered else end_cycle
        during_loss += [m for m, _ in marks if c + APPLY_TICKS < m < back]
    report(not during_loss, "no ping announced while the link was lost", str(during_loss[:3]))

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failed check, never a silent pass
        report(False, "checker ran to the end", "%s: %s" % (type(error).__name__, error))
        print("%d passed, %d failed" % (passed, failed))
        sys.exit(1)
