"""Transmit timing and duty limiter, in ticks of the 51.2 MHz clock."""

from . import link, params as p

TICKS_PER_SAMPLE_CLOCK = p.TICKS_PER_STAVE_SAMPLE
SAMPLE_CLOCK_FALL = TICKS_PER_SAMPLE_CLOCK // 2
TICKS_PER_BASEBAND = p.TICKS_PER_STAVE_SAMPLE * p.DECIMATION

# Bridge outputs within a carrier cycle, as [rise, fall) ticks
A_HIGH = (p.DEAD_TICKS, p.TICKS_PER_CARRIER // 2 - p.DEAD_TICKS)
B_HIGH = (p.TICKS_PER_CARRIER // 2 + p.DEAD_TICKS, p.TICKS_PER_CARRIER - p.DEAD_TICKS)


def sample_clock_level(tick):
    """Sample clock: rising on tick 0 of every 32-tick period, falling on tick 16."""
    return 1 if tick % TICKS_PER_SAMPLE_CLOCK < SAMPLE_CLOCK_FALL else 0


def ping_sync_changes(ping, mark_tick):
    """(tick, level) changes of ping sync for a ping whose E0 is at mark_tick.

    The level for edge Ek is set on the falling sample clock edge 16 ticks
    before it, and the line returns low on the falling edge after E0.
    """
    changes = []
    for k, level in zip(range(-6, 1), link.ping_sync_levels(ping)):
        changes.append((mark_tick + k * TICKS_PER_SAMPLE_CLOCK - SAMPLE_CLOCK_FALL, level))
    changes.append((mark_tick + SAMPLE_CLOCK_FALL, 0))
    return changes


def ping_marks(first_mark_tick, ping_samples):
    """E0 tick of each ping for a list of ping periods in baseband samples."""
    marks = []
    tick = first_mark_tick
    for samples in ping_samples:
        marks.append(tick)
        tick += samples * TICKS_PER_BASEBAND
    return marks


def pulse_ticks(pulse_cycles):
    return pulse_cycles * p.TICKS_PER_CARRIER


def projector_edges(delays, pulse_cycles, cut_tick=None):
    """Rising and falling ticks from E0 of every projector's A and B output.

    delays holds the 16 steering delays of the sector in ticks.  An output
    is high from a rising tick up to, not including, its falling tick.
    cut_tick, from E0, forces every output low from that tick on.
    Returns [{"a": {"rise": [..], "fall": [..]}, "b": {...}}] per projector.
    """
    result = []
    for delay in delays:
        outputs = {}
        for name, (high, low) in (("a", A_HIGH), ("b", B_HIGH)):
            rises, falls = [], []
            for cycle in range(pulse_cycles):
                start = delay + cycle * p.TICKS_PER_CARRIER
                rise, fall = start + high, start + low
                if cut_tick is not None:
                    fall = min(fall, cut_tick)
                if rise < fall:
                    rises.append(rise)
                    falls.append(fall)
            outputs[name] = {"rise": rises, "fall": falls}
        result.append(outputs)
    return result


def driving_intervals(edges):
    """Merged [start, end) intervals in which any output is high."""
    spans = sorted((r, f) for projector in edges for output in projector.values()
                   for r, f in zip(output["rise"], output["fall"]))
    merged = []
    for rise, fall in spans:
        if merged and rise <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], fall)
        else:
            merged.append([rise, fall])
    return [tuple(span) for span in merged]


class DutyLimiter:
    """On-time level H of the projector outputs.

    H rises by 31, up to HMAX, after every tick in which any A or B output
    is high and falls by one, down to zero, after every other tick.  A
    ping may start its pulse at E0 only if H + 31 * length <= HMAX, where
    length is PULSE_CYCLES * 128 ticks.  Once a pulse has started, every
    output is forced low from the first tick at which H equals HMAX to the
    end of the ping.  H starts at HMAX at configuration and no reset
    changes it.  No pulse starts until H has fallen to zero once after
    configuration, so the first pulse waits a whole cool-down window.
    """

    def __init__(self, level=p.DUTY_LEVEL_MAX, tick=0, armed=False):
        self.level = level
        self.tick = tick
        self.armed = armed or level == 0
        self.refused = 0
        self.cut = 0

    def advance(self, tick):
        """Let H fall until `tick`, with every output low."""
        if tick < self.tick:
            raise ValueError("time runs backwards")
        self.level = max(0, self.level - (tick - self.tick))
        self.tick = tick
        if self.level == 0:
            self.armed = True

    def may_start(self, pulse_cycles):
        return self.armed and (self.level + p.DUTY_RISE * pulse_ticks(pulse_cycles)
                               <= p.DUTY_LEVEL_MAX)

    def fire(self, mark_tick, delays, pulse_cycles, stop_tick=None):
        """Run the pulse of a ping whose E0 is at mark_tick (absolute).

        stop_tick, from E0, ends the pulse as a lost link does.  Returns
        (edges from E0, refused, cut tick from E0 or None).
        """
        self.advance(mark_tick)
        if not self.may_start(pulse_cycles):
            self.refused += 1
            return projector_edges(delays, 0), True, None

        # Walk the driving spans of the uncut pulse
        edges = projector_edges(delays, pulse_cycles, stop_tick)
        now = 0
        cut = None
        for start, end in driving_intervals(edges):
            self.level = max(0, self.level - (start - now))
            needed = -(-(p.DUTY_LEVEL_MAX - self.level) // p.DUTY_RISE)
            if needed <= end - start:
                cut = start + needed
                self.level = p.DUTY_LEVEL_MAX
                now = cut
                break
            self.level += p.DUTY_RISE * (end - start)
            now = end
        if cut is not None:
            self.cut += 1
            edges = projector_edges(delays, pulse_cycles,
                                    cut if stop_tick is None else min(cut, stop_tick))
        self.tick = mark_tick + now
        return edges, False, cut
