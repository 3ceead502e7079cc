"""RGMII receive delay set by register, through the pins."""

import argparse
import math
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "tb"))

import host_script as h  # noqa: E402
import run_tb  # noqa: E402
from sonar import datagrams as d  # noqa: E402

results = run_tb.results

# Receive budget figures of "Input and output timing", section "RGMII",
# in ns, and the tap step of the DELAYF model (TAP_PS)
DATA_VALID = 1.200
BOARD_SKEW = 0.100
IDDR_SETUP = 0.305
IDDR_HOLD = 0.197
TAP = 0.025

# The PHY model sends ideal edges on its line clock and RXC 2 ns behind
# them, so its data is valid 2 ns on each side of RXC. The receive cells
# of this run take the difference to the PHY's 1.2 ns, and the board skew,
# on top of the IDDRX1F figures, which gives the budget's window of
# 1.698 ns: setup 1.205 and hold 1.097 ns.
RXC_HALF_PERIOD = 4.000
RXC_BEHIND_DATA = 2.000
CELL_SETUP = RXC_BEHIND_DATA - DATA_VALID + BOARD_SKEW + IDDR_SETUP
CELL_HOLD = RXC_HALF_PERIOD - RXC_BEHIND_DATA - DATA_VALID + BOARD_SKEW + IDDR_HOLD
SETUP_MARGIN = DATA_VALID - BOARD_SKEW - IDDR_SETUP
HOLD_MARGIN = DATA_VALID - BOARD_SKEW - IDDR_HOLD

# A data edge d late at the pins stands for a clock network delay of
# -d, and a whole half period only moves a nibble to the other IDDR
# output, so 2.860 ns of data delay is a delta of 1.140 ns. The budget's
# clean words are then (delta - 0.903) / s <= W <= (delta + 0.795) / s,
# 9.48 to 77.4, so words 10 to 77, with 39 inside.
DATA_DELAY_PS = 2860
DELTA = RXC_HALF_PERIOD - DATA_DELAY_PS / 1000.0
LOWEST = math.ceil(round((DELTA - HOLD_MARGIN) / TAP, 6))
HIGHEST = math.floor(round((DELTA + SETUP_MARGIN) / TAP, 6))

# Figures of the bench procedure in the same document, which works the
# tap step and delta back from the window's edges
BENCH_WINDOW = 1.698
BENCH_OFFSET = 0.054

BUILT_IN = d.RX_DELAY_BUILT_IN
OUTSIDE = 100
CONFIRMED = 62
TRIAL_IN_RESET = 20
LATE = 50

# Cells step one tap in 72 ns and settle within 1 us more
SETTLE_US = 10
FRAMES_PER_TRIAL = 3


def clean(word):
    return LOWEST <= word <= HIGHEST


def rx_delay(working, cells, trial=False, settled=True):
    return working | cells << 8 | int(trial) << 16 | int(settled) << 17


def trial_value(word, timeout_ms):
    return word | timeout_ms << 16


class Case:
    """Host script of the case, with the names of the words that the judge reads."""

    def __init__(self):
        self.script = h.Script()

    @property
    def lines(self):
        return self.script.lines

    def write(self, address, value, status=d.OK, retries=h.RETRIES):
        self.script.command(d.WRITE, d.write_payload([(address, value)]), status=status, retries=retries)

    def read(self, address, expected=(), shown=(), retries=h.RETRIES):
        """Read words from address, checking those given and showing those named."""
        count = max(len(expected), len(shown))
        self.script.command(d.READ, d.read_payload(address, count), retries=retries)
        for index, value in enumerate(expected):
            if value is not None:
                self.lines.append(f"expect_word {index} {value:08x}")
        for index, name in enumerate(shown):
            if name:
                self.lines.append(f"show_word {index} {name}")

    def answered(self, expected_delay):
        """One read that must be answered at the first attempt."""
        self.read(d.RX_DELAY, [expected_delay], retries=0)

    def lost(self, wait_us):
        frame = h.command_frame(d.READ, 0, d.read_payload(d.RX_DELAY, 1)).hex()
        self.lines.append(f"inject 0 1 0 {wait_us} 0 {frame}")

    def cells(self, word):
        self.lines.append(f"mark cells_{word}")
        self.lines.append("wait_mark_clear")

    def settle(self, target, working, trial):
        """Poll RX_DELAY until the cells hold the target and the trial flag is as given."""
        frame = h.command_frame(d.READ, 0, d.read_payload(d.RX_DELAY, 1)).hex()
        wanted = target | int(trial) << 8 | 1 << 9
        self.lines.append(f"poll 200 2 0 8 {0x37F} {wanted} -1 {frame}")
        self.read(d.RX_DELAY, [rx_delay(working, target, trial)])

    def echo(self, sequence):
        icmp = d.icmp_echo(8, 0x5244, sequence, bytes(range(64)))
        ip = d.ipv4_packet(h.HOST_IP, h.STATION_IP, 1, icmp, 200 + sequence)
        self.lines.append("send " + h.frame_without_fcs(h.STATION_MAC, h.HOST_MAC, d.ETHERTYPE_IPV4, ip).hex())
        self.lines.append("expect_icmp 200")

    def eth_reset_by_control(self):
        """Reset both Ethernet domains with CONTROL bit 11 and lose a frame sent during it."""
        self.lines.append("post " + h.command_frame(d.WRITE, 0, d.write_payload([(h.CONTROL, 0x800)])).hex())
        self.lines.append("wait_reset 1 200")
        self.lines.append("post_again " + h.command_frame(d.WRITE, 0, d.write_payload([(h.SNAP_START, 0x1111)])).hex())
        self.lines.append("wait_reset 0 200")

    def eth_reset_by_clock(self):
        """Stop the PHY receive clock in the middle of a frame, which is lost."""
        self.script.mark("reset_eth_rx")
        self.lines.append("post_again " + h.command_frame(d.WRITE, 0, d.write_payload([(h.SNAP_START, 0x3333)])).hex())
        self.lines.append("wait_reset 1 200")
        self.lines.append("wait_reset 0 200")


def power_up(case):
    case.lines.append("send " + h.arp_request().hex())
    case.lines.append("expect_arp 200")
    case.script.command(d.OPEN, d.open_payload(0x52584454))
    case.read(d.RX_DELAY, [rx_delay(BUILT_IN, BUILT_IN), 0, 0, 0, 0])
    case.cells(BUILT_IN)


def outside_trial(case):
    """A word outside the window loses every frame, and the port comes back by itself."""
    timeout_ms = 2
    case.script.mark("outside_trial")
    case.write(d.RX_DELAY_TRIAL, trial_value(OUTSIDE, timeout_ms))
    case.lines.append(f"wait_us {SETTLE_US}")
    case.cells(OUTSIDE)

    # Reads spread over the trial, the last about 30 us before its earliest end
    for _ in range(4):
        case.lost(200)
    case.lines.append("wait_us 1155")
    case.lost(10)

    # Back at the working word within 1 us and 72 ns a tap of the time-out
    case.lines.append("wait_us 30")
    case.answered(rx_delay(BUILT_IN, BUILT_IN))
    case.cells(BUILT_IN)
    case.read(d.RX_DELAY_TRIAL, [trial_value(OUTSIDE, timeout_ms), 0, 0],
              ["outside_RX_DELAY_TRIAL", None, "outside_TRIAL_GOOD", "outside_TRIAL_BAD"])


def window_edges(case):
    """The bench procedure's trials on each side of both edges of the window."""
    for word in (LOWEST - 1, LOWEST, HIGHEST, HIGHEST + 1):
        case.script.mark(f"edge_{word}")
        case.write(d.RX_DELAY_TRIAL, trial_value(word, 1))
        case.lines.append(f"wait_us {SETTLE_US}")
        case.cells(word)
        for _ in range(FRAMES_PER_TRIAL):
            if clean(word):
                case.answered(rx_delay(BUILT_IN, word, trial=True))
            else:
                case.lost(20)
        case.lines.append("wait_us 1000")
        case.answered(rx_delay(BUILT_IN, BUILT_IN))
        good = FRAMES_PER_TRIAL if clean(word) else 0
        case.read(d.TRIAL_GOOD, [good, 0 if clean(word) else None],
                  [f"edge_{word}_TRIAL_GOOD", f"edge_{word}_TRIAL_BAD"])


def confirmed_trial(case):
    """A word inside the window is confirmed and frames keep arriving."""
    timeout_ms = 20
    case.script.mark("confirmed_trial")
    case.write(d.RX_DELAY_TRIAL, trial_value(CONFIRMED, timeout_ms))
    case.settle(CONFIRMED, BUILT_IN, trial=True)
    case.cells(CONFIRMED)

    # Refused writes while the trial runs
    case.write(d.RX_DELAY_TRIAL, trial_value(LATE, 1), status=d.BUSY)
    case.write(d.RX_DELAY_CONFIRM, CONFIRMED - 1, status=d.BAD_VALUE)
    case.read(d.TRIAL_GOOD, [None, 0], ["confirmed_good_before"])

    # Four frames and the read are counted
    for sequence in range(2):
        case.echo(sequence)
        case.read(0x0000, [d.ID_VALUE], retries=0)
    case.read(d.TRIAL_GOOD, [None, 0], ["confirmed_good_during"])

    case.write(d.RX_DELAY_CONFIRM, CONFIRMED)
    case.read(d.RX_DELAY, [rx_delay(CONFIRMED, CONFIRMED), trial_value(CONFIRMED, timeout_ms), 0, None, 0],
              [None, None, None, "confirmed_good_at_confirm"])

    # Counting stops with the confirm
    for sequence in range(2, 4):
        case.echo(sequence)
        case.read(0x0000, [d.ID_VALUE], retries=0)
    case.read(d.TRIAL_GOOD, [None, 0], ["confirmed_good_after"])
    case.cells(CONFIRMED)


def resets(case):
    """Three eth_rx resets in a row keep the confirmed word, one of them in a trial."""
    kept = rx_delay(CONFIRMED, CONFIRMED)

    case.script.mark("reset_by_control")
    case.eth_reset_by_control()
    case.lines.append(f"wait_us {SETTLE_US}")
    case.answered(kept)
    case.cells(CONFIRMED)
    case.read(h.CONTROL, [0])
    case.read(h.SNAP_START, [0])

    case.script.mark("reset_by_clock")
    case.eth_reset_by_clock()
    case.lines.append(f"wait_us {SETTLE_US}")
    case.answered(kept)
    case.cells(CONFIRMED)
    case.read(h.SNAP_START, [0])

    # The third in a trial on the other side of the built-in word
    timeout_ms = 3
    case.script.mark("reset_in_trial")
    case.write(d.RX_DELAY_TRIAL, trial_value(TRIAL_IN_RESET, timeout_ms))
    case.settle(TRIAL_IN_RESET, CONFIRMED, trial=True)
    case.eth_reset_by_control()
    case.lines.append(f"wait_us {SETTLE_US}")
    case.answered(rx_delay(CONFIRMED, TRIAL_IN_RESET, trial=True))
    case.cells(TRIAL_IN_RESET)
    case.read(d.RX_DELAY_TRIAL, [trial_value(TRIAL_IN_RESET, timeout_ms)], retries=0)
    case.read(h.SNAP_START, [0], retries=0)
    case.lines.append(f"wait_us {1000 * timeout_ms}")
    case.answered(kept)
    case.cells(CONFIRMED)
    case.read(d.TRIAL_GOOD, [None, 0], ["reset_trial_good"])


def late_confirm(case):
    """A confirm after the time-out is refused and changes nothing."""
    case.script.mark("late_confirm")
    case.write(d.RX_DELAY_TRIAL, trial_value(LATE, 1))
    case.settle(LATE, CONFIRMED, trial=True)
    case.lines.append("wait_us 1010")
    case.write(d.RX_DELAY_CONFIRM, LATE, status=d.BAD_VALUE)
    case.read(d.RX_DELAY, [rx_delay(CONFIRMED, CONFIRMED), trial_value(LATE, 1), 0])
    case.cells(CONFIRMED)
    case.read(0x0000, [d.ID_VALUE], retries=0)
    case.script.mark("done")


def words_fit():
    """The words of the case lie where the case needs them."""
    # The bench procedure works the step and delta back from the edges with
    # its own figures, to within 3 % and one step
    step = BENCH_WINDOW / (HIGHEST - LOWEST)
    delta = step * (LOWEST + HIGHEST) / 2 + BENCH_OFFSET

    # A cell that an eth_rx reset does not reload moves by the confirmed word
    # less the built-in one at each reset, and must leave the window at once
    drifted = 2 * CONFIRMED - BUILT_IN
    checks = [
        (LOWEST > 0 and HIGHEST < 127, "rx_delay_window_inside_the_cell",
         f"delta {DELTA:.3f} ns, clean words {LOWEST} to {HIGHEST}, {HIGHEST - LOWEST + 1} taps"),
        (clean(BUILT_IN) and not clean(OUTSIDE), "rx_delay_built_in_inside_trial_word_outside",
         f"built-in {BUILT_IN}, outside {OUTSIDE}"),
        (all(clean(word) for word in (CONFIRMED, TRIAL_IN_RESET, LATE)) and not clean(drifted),
         "rx_delay_confirmed_word_drifts_out_without_loadn",
         f"confirmed {CONFIRMED}, after one reset without LOADN {drifted}"),
        (abs(step - TAP) <= 0.03 * TAP and abs(delta - DELTA) <= TAP, "bench_procedure_step_and_delta",
         f"step {1000 * step:.2f} ps against {1000 * TAP:.0f}, delta {delta:.3f} ns against {DELTA:.3f}"),
    ]
    outcomes = [results.check(*check) for check in checks]
    return all(outcomes)


def case_script(path):
    case = Case()
    power_up(case)
    outside_trial(case)
    window_edges(case)
    confirmed_trial(case)
    resets(case)
    late_confirm(case)
    case.script.write(path)
    return len(case.lines)


SHOWN = re.compile(r"^\s+(\S+) reads (\d+) \(0x")


def judge(lines):
    """Counts across reads and the outcome at each edge of the window."""
    shown = {}
    for line in lines:
        match = SHOWN.match(line)
        if match:
            shown[match.group(1)] = int(match.group(2))
    needed = ["outside_TRIAL_GOOD", "outside_TRIAL_BAD", "confirmed_good_before", "confirmed_good_during",
              "confirmed_good_at_confirm", "confirmed_good_after", "reset_trial_good"]
    needed += [f"edge_{word}_TRIAL_GOOD" for word in (LOWEST - 1, LOWEST, HIGHEST, HIGHEST + 1)]
    missing = [name for name in needed if name not in shown]
    if not results.check(not missing, "rx_delay_counts_read", f"missing {missing}" if missing else ""):
        return

    results.check(shown["outside_TRIAL_GOOD"] == 0, "outside_trial_counts_no_good_frame",
                  f"{shown['outside_TRIAL_GOOD']} good, {shown['outside_TRIAL_BAD']} bad")
    before, during = shown["confirmed_good_before"], shown["confirmed_good_during"]
    results.check(before >= 4 and during - before == 5, "confirmed_trial_counts_every_frame",
                  f"{before} good before, {during} after two echo requests, two reads and the read of the count")
    at_confirm, after = shown["confirmed_good_at_confirm"], shown["confirmed_good_after"]
    # The confirm's own frame ends well before the confirm takes effect, so it is counted
    results.check(at_confirm == during + 1 and after == at_confirm, "confirm_stops_the_count",
                  f"{during} before the confirm, {at_confirm} after it, {after} after four more frames")
    results.check(shown["reset_trial_good"] >= 5, "trial_across_reset_counts_frames",
                  f"{shown['reset_trial_good']} good frames")

    # Edges from the trials, then the step and delta of the bench procedure
    outcome = {word: shown[f"edge_{word}_TRIAL_GOOD"] == FRAMES_PER_TRIAL
               for word in (LOWEST - 1, LOWEST, HIGHEST, HIGHEST + 1)}
    edges_found = not outcome[LOWEST - 1] and outcome[LOWEST] and outcome[HIGHEST] and not outcome[HIGHEST + 1]
    results.check(edges_found, "rx_delay_window_edges",
                  " ".join(f"{word}:{'clean' if ok else 'lost'}" for word, ok in outcome.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--make", default="make")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra plusarg for the simulation, for diagnostic runs")
    parser.add_argument("--phy-data-delay-ps", type=float, default=DATA_DELAY_PS,
                        help="data delay of the PHY model, for a run that the checks must fail")
    arguments = parser.parse_args()
    arguments.build = str((ROOT / arguments.build).resolve()) if not os.path.isabs(arguments.build) \
        else arguments.build
    results.build = arguments.build

    work = Path(arguments.build) / "top" / "run_rx_delay"
    work.mkdir(parents=True, exist_ok=True)
    for stale in list(work.glob("*.txt")) + list(work.glob("*.script")):
        stale.unlink()
    print(f"Deriving the receive window: delta {DELTA:.3f} ns, words {LOWEST} to {HIGHEST}", flush=True)
    if words_fit():
        count = case_script(work / "host.script")
        results.note(f"host script of {count} lines")

        print("Running the receive delay case", flush=True)
        started = time.time()
        lines = []
        if run_tb.build(arguments.make, "tb-build", "top"):
            plusargs = [f"+phy_script={work / 'host.script'}", f"+reply_log={work / 'replies.txt'}",
                        f"+out={work}", "+pings=0", "+timeout_us=30000", "+tail_us=100",
                        f"+phy_data_delay_ps={arguments.phy_data_delay_ps}", "+iddr_scope=receive_pins",
                        f"+iddr_setup_ps={1000 * CELL_SETUP:.0f}", f"+iddr_hold_ps={1000 * CELL_HOLD:.0f}",
                        "+rx_first_cycle_unplaced"] + arguments.plusarg
            run_tb.simulate(Path(arguments.build) / "top" / "tb_top", plusargs, "top_rx_delay", 1800, lines=lines,
                            log_path=work / "simulation.txt")
            judge(lines)
        results.note(f"case rx_delay: {time.time() - started:.0f} s of wall time")

    print(f"{results.passed} passed, {results.failed} failed", flush=True)
    sys.exit(1 if results.failed else 0)


if __name__ == "__main__":
    main()
