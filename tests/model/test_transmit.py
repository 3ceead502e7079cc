"""Transmit timing and duty limiter tests"""

import pytest

import reference as ref
from sonar import transmit

HMAX = ref.HMAX
STEERED = [8 * index for index in range(16)]


def expected_edges(delay, cycles, cut=None):
    """Rising and falling ticks of A and B, high from rise up to but not including fall."""
    edges = {}
    for name, (high, low) in (("a", (4, 60)), ("b", (68, 124))):
        rises, falls = [], []
        for cycle in range(cycles):
            rise, fall = delay + 128 * cycle + high, delay + 128 * cycle + low
            if cut is not None:
                fall = min(fall, cut)
            if rise < fall:
                rises.append(rise)
                falls.append(fall)
        edges[name] = {"rise": rises, "fall": falls}
    return edges


def high_ticks(output):
    return {tick for rise, fall in zip(output["rise"], output["fall"]) for tick in range(rise, fall)}


def driven(edges):
    ticks = set()
    for projector in edges:
        ticks |= high_ticks(projector["a"]) | high_ticks(projector["b"])
    return ticks


@pytest.mark.parametrize("cycles", [1, 8, 400])
def test_projector_edges(cycles):
    delays = [0, 1, 37, 128, 1000, 4095] + [5 * index for index in range(10)]
    edges = transmit.projector_edges(delays, cycles)
    assert len(edges) == 16
    for delay, projector in zip(delays, edges):
        expected = expected_edges(delay, cycles)
        for name in ("a", "b"):
            assert list(projector[name]["rise"]) == expected[name]["rise"], f"delay {delay} output {name}"
            assert list(projector[name]["fall"]) == expected[name]["fall"], f"delay {delay} output {name}"


def test_bridge_dead_time():
    projector = transmit.projector_edges([3], 4)[0]
    a_ticks, b_ticks = high_ticks(projector["a"]), high_ticks(projector["b"])
    assert not a_ticks & b_ticks
    for cycle in range(4):
        start = 3 + 128 * cycle
        assert {start + tick for tick in range(4, 60)} <= a_ticks
        assert {start + tick for tick in range(68, 124)} <= b_ticks
        for gap in list(range(0, 4)) + list(range(60, 68)) + list(range(124, 128)):
            assert start + gap not in a_ticks | b_ticks
    assert len(a_ticks) == len(b_ticks) == 4 * 56


def test_pulse_ticks():
    assert transmit.pulse_ticks(8) == 1024 and transmit.pulse_ticks(400) == 51_200


def test_sample_clock():
    levels = [transmit.sample_clock_level(tick) for tick in range(96)]
    assert levels == ([1] * 16 + [0] * 16) * 3


def test_ping_marks_on_rising_edges():
    marks = transmit.ping_marks(HMAX, [20_000, 512, 300])
    assert marks == [HMAX, HMAX + 20_000 * 512, HMAX + 20_512 * 512]
    for mark in marks:
        assert transmit.sample_clock_level(mark) == 1 and transmit.sample_clock_level(mark - 1) == 0


def level_at(changes, tick):
    level = 0
    for when, value in sorted(changes):
        if when <= tick:
            level = value
    return level


@pytest.mark.parametrize("ping", [0, 6, 9, 15])
def test_ping_sync_waveform(ping):
    mark = HMAX + 32 * 100
    changes = transmit.ping_sync_changes(ping, mark)

    # Every change lands on a falling sample clock edge
    for tick, _ in changes:
        assert transmit.sample_clock_level(tick) == 0 and transmit.sample_clock_level(tick - 1) == 1

    # Sample the line on the rising edges around E0
    seen = [level_at(changes, mark + 32 * edge) for edge in range(-10, 10)]
    code = [1] + [(ping >> bit) & 1 for bit in range(4)] + [0, 1]
    assert seen[:4] == [0] * 4 and seen[4:11] == code and seen[11:] == [0] * 9


def armed(level, tick=10_000):
    return transmit.DutyLimiter(level=level, tick=tick, armed=True)


def test_level_rises_31_and_falls_1():
    limiter = armed(1000)
    edges, refused, cut = limiter.fire(10_000, [0] * 16, 1)
    assert not refused and cut is None

    # 112 driven ticks and 16 dead ticks in the carrier cycle
    limiter.advance(10_000 + 128)
    assert limiter.level == 1000 + 31 * 112 - 16
    limiter.advance(10_000 + 128 + 4456 - 1)
    assert limiter.level == 1
    limiter.advance(10_000 + 128 + 4456 + 50)
    assert limiter.level == 0


def test_reference_limiter_on_one_cycle():
    assert ref.limiter_pulse(1000, [0], 1) == (None, 1000 + 31 * 112 - 12)


@pytest.mark.parametrize("cycles", [1, 8, 400])
def test_pulse_starts_only_when_it_fits(cycles):
    length = 128 * cycles
    fits = HMAX - 31 * length
    limiter = armed(fits)
    assert limiter.may_start(cycles)
    edges, refused, cut = limiter.fire(10_000, [0] * 16, cycles)
    assert not refused and cut is None and edges[0]["a"] == expected_edges(0, cycles)["a"]

    # One more count of H refuses the pulse and drives nothing
    limiter = armed(fits + 1)
    assert not limiter.may_start(cycles)
    edges, refused, cut = limiter.fire(10_000, [0] * 16, cycles)
    assert refused and cut is None and not driven(edges)
    assert limiter.refused == 1


def test_longest_pulse_is_one_millisecond():
    assert armed(0).may_start(400)
    assert not armed(1).may_start(400)
    assert not armed(0).may_start(401)


def test_running_pulse_is_cut_at_hmax():
    level = HMAX - 31 * 1024
    cut_expected, _ = ref.limiter_pulse(level, STEERED, 8)
    assert cut_expected is not None, "steered pulse does not reach HMAX"
    limiter = armed(level)
    edges, refused, cut = limiter.fire(10_000, STEERED, 8)
    assert not refused and cut == cut_expected
    assert limiter.cut == 1
    for delay, projector in zip(STEERED, edges):
        expected = expected_edges(delay, 8, cut_expected)
        for name in ("a", "b"):
            assert list(projector[name]["rise"]) == expected[name]["rise"], f"delay {delay}"
            assert list(projector[name]["fall"]) == expected[name]["fall"], f"delay {delay}"
    assert max(driven(edges)) == cut_expected - 1


def test_uncut_steered_pulse_below_hmax():
    level = HMAX - 31 * 1024 - 31 * 400
    cut_expected, _ = ref.limiter_pulse(level, STEERED, 8)
    assert cut_expected is None
    edges, refused, cut = armed(level).fire(10_000, STEERED, 8)
    assert not refused and cut is None
    assert driven(edges) == set().union(*ref.driven_ticks(STEERED, 8))


def test_first_pulse_waits_a_whole_cooldown():
    limiter = transmit.DutyLimiter()
    assert limiter.level == HMAX and not limiter.armed
    _, refused, _ = limiter.fire(HMAX - 1, [0] * 16, 1)
    assert refused

    # H reaches zero on tick HMAX after configuration
    _, refused, _ = transmit.DutyLimiter().fire(HMAX, [0] * 16, 1)
    assert not refused


def test_no_pulse_before_level_has_reached_zero():
    limiter = transmit.DutyLimiter(level=5, tick=0, armed=False)
    _, refused, _ = limiter.fire(4, [0] * 16, 1)
    assert refused
    _, refused, _ = limiter.fire(5, [0] * 16, 1)
    assert not refused


def test_restart_state_grants_nothing():
    # The limiter restarts only with configuration, saturated and disarmed
    limiter = transmit.DutyLimiter()
    assert not limiter.may_start(1)
    for tick in (0, 1, 1000, HMAX // 2, HMAX - 1):
        limiter.advance(tick)
        assert not limiter.may_start(1), f"tick {tick}"


def test_long_run_stays_under_one_thirty_second():
    limiter = armed(0, tick=0)
    period = 256 * 512
    total = 0
    granted = 0
    for ping in range(200):
        mark = period * (ping + 1)
        edges, refused, _ = limiter.fire(mark, [0] * 16, 400)
        total += len(driven(edges))
        granted += not refused
    window = period * 201
    assert granted > 10
    assert 32 * total <= window + HMAX + 31
