"""Fan and ping pairing of the domain reset runs"""

import struct
import sys
from pathlib import Path

import numpy as np
import pytest

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import compare  # noqa: E402

# Ordinal, ping number, sweep and start of each ping, with a tx reset after
# ordinal 1, so that ordinals 2 and 3 have the numbers of 0 and 1 again
PINGS = [(0, 0, 0, 2.7e9), (1, 1, 0, 5.3e9), (2, 0, 0, 10.4e9), (3, 1, 0, 13.0e9), (4, 2, 0, 15.5e9)]
VALID = 0x1
LINK_LOST = 0x10


class Results:
    def __init__(self):
        self.failed = []

    def check(self, ok, name, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{'  ' + detail if detail else ''}", flush=True)
        if not ok:
            self.failed.append(name)
        return ok

    def note(self, text):
        print(f"     {text}", flush=True)


def model_bins(ordinal):
    return (np.arange(16) + 100 * ordinal).astype("<u2").tobytes()


def write_run(work, fans, columns=7):
    """Write the logs of a run. Each fan gives the ordinal that the testbench
    logged, the ping number of its header, its flags and the ping whose bins
    it holds."""
    (work / "pings.txt").write_text("".join(f"{o} {n} {s} {t:.0f} 0 1\n" for o, n, s, t in PINGS))
    lines = []
    for order, (ordinal, number, flags, source) in enumerate(fans):
        closed = PINGS[min(source, len(PINGS) - 1)][3] + 2.6e9
        fields = [order, number, 0, 0, flags, f"{closed:.0f}", ordinal]
        lines.append(" ".join(str(field) for field in fields[:columns]) + "\n")
        (work / f"dut_fan_order_{order}.bin").write_bytes(model_bins(source))
    (work / "fans.txt").write_text("".join(lines))


def compare_fans(work, compared):
    pings, fans = compare.read_pings_fans(work)
    results = Results()
    compare.compare_reset_fans(results, work, pings, fans, {o: model_bins(o) for o in compared})
    return results.failed


def own_fans():
    return [(o, n, VALID, o) for o, n, _, _ in PINGS]


def test_own_fans_pass(tmp_path):
    print("checking every fan against its own ping")
    write_run(tmp_path, own_fans())
    assert compare_fans(tmp_path, [0, 1, 2, 3, 4]) == []


@pytest.mark.parametrize("missing", [False, True])
def test_last_fan_required(tmp_path, missing):
    print(f"offering {'no fan' if missing else 'its own fan'} for the last compared ping")
    write_run(tmp_path, own_fans()[:-1] if missing else own_fans())
    assert compare_fans(tmp_path, [0, 1, 2, 3, 4]) == (["ping_4_one_fan"] if missing else [])


def test_fan_of_touched_ping_left_out(tmp_path):
    print("checking that the fan of a touched ping is not judged against an earlier ping of its number")
    fans = own_fans()
    fans[3] = (3, 1, LINK_LOST, 99)
    write_run(tmp_path, fans)
    assert compare_fans(tmp_path, [0, 1, 2, 4]) == []


@pytest.mark.parametrize("stale", [False, True])
def test_stale_fan_refused(tmp_path, stale):
    print(f"offering ping 3 {'the fan of ping 1, the same ping number' if stale else 'its own fan'}")
    fans = own_fans()
    if stale:
        fans[3] = (1, 1, VALID, 1)
    write_run(tmp_path, fans)
    failed = compare_fans(tmp_path, [0, 1, 2, 3, 4])
    assert failed == (["ping_1_one_fan", "ping_3_one_fan"] if stale else [])


@pytest.mark.parametrize("stale", [False, True])
def test_stale_bins_refused(tmp_path, stale):
    print(f"offering ping 3 {'the bins of ping 1' if stale else 'its own bins'} under its own ordinal")
    fans = own_fans()
    if stale:
        fans[3] = (3, 1, VALID, 1)
    write_run(tmp_path, fans)
    assert compare_fans(tmp_path, [0, 1, 2, 3, 4]) == (["fan_order_3_equal"] if stale else [])


def test_wrong_header_number_refused(tmp_path):
    print("offering ping 3 a fan whose header carries ping number 0")
    fans = own_fans()
    fans[3] = (3, 0, VALID, 3)
    write_run(tmp_path, fans)
    assert compare_fans(tmp_path, [0, 1, 2, 3, 4]) == ["fan_order_3_equal"]


def test_unknown_ordinal_refused(tmp_path):
    print("offering a fan that the testbench could not follow to a ping")
    fans = own_fans()
    fans[4] = (-1, 2, VALID, 4)
    write_run(tmp_path, fans)
    assert compare_fans(tmp_path, [0, 1, 2, 3]) == ["fan_order_4_ping_known"]


def test_log_without_ordinals_refused(tmp_path):
    print("offering a fan log without ping ordinals")
    write_run(tmp_path, own_fans(), columns=6)
    assert compare_fans(tmp_path, [0, 1, 2, 3, 4]) == [f"ping_{o}_one_fan" for o in range(5)] + \
        ["reset_run_fans_compared"]


# Ping 1 dropped for room in the fan writer after 2 of its 4 bins
STALL_CASE = {"registers": {"BINS": 4}}


def compare_dropped(work, sent_sweep=None):
    (work / "fan_stall.txt").write_text("1 2 2 417 417 280\n")
    if sent_sweep is not None:
        payload = struct.pack(">HBBIIHHHHI", 0x5344, 1, 0, sent_sweep, 0, 0, 2, 4, 0, 1) + bytes(16)
        (work / "datagrams.bin").write_bytes(struct.pack("<I", len(payload)) + payload)
    pings, fans = compare.read_pings_fans(work)
    model = {o: model_bins(o) for o, *_ in PINGS}
    results = Results()
    logged = compare.compare_reset_fans(results, work, pings, fans, model, 1)
    compare.compare_stalled_fan(results, STALL_CASE, work, logged, fans, model, 1)
    return results.failed


def dropped_fans():
    fans = own_fans()
    fans[1] = (1, 1, 0, 1)
    return fans


def test_dropped_fan_passes(tmp_path):
    print("offering ping 1, dropped for room, its own fan without the valid flag")
    write_run(tmp_path, dropped_fans())
    assert compare_dropped(tmp_path) == []


DROPPED_FAULTS = {"valid": "a fan with the valid flag set", "bins": "a fan holding the bins of ping 3",
                  "missing": "no fan"}


@pytest.mark.parametrize("fault", sorted(DROPPED_FAULTS))
def test_dropped_fan_refused(tmp_path, fault):
    print(f"offering ping 1, dropped for room, {DROPPED_FAULTS[fault]}")
    fans = dropped_fans()
    if fault == "valid":
        fans[1] = (1, 1, VALID, 1)
    elif fault == "bins":
        fans[1] = (1, 1, 0, 3)
    else:
        del fans[1]
    write_run(tmp_path, fans)
    assert compare_dropped(tmp_path) == ["ping_1_fan_closed_invalid"]


def test_sweep_of_dropped_ping_sent_refused(tmp_path):
    print("offering a volume datagram of the sweep of the dropped ping")
    write_run(tmp_path, dropped_fans())
    assert compare_dropped(tmp_path, sent_sweep=0) == ["ping_1_sweep_not_sent"]


def test_ping_after_drop_without_fan_refused(tmp_path):
    print("offering no fan for the ping after the dropped one")
    fans = dropped_fans()
    del fans[2]
    write_run(tmp_path, fans)
    assert compare_dropped(tmp_path) == ["ping_2_one_fan"]


def test_last_fan_after_drop_missing_refused(tmp_path):
    print("offering a stall run without the fan of its last compared ping")
    write_run(tmp_path, dropped_fans()[:-1])
    assert compare_dropped(tmp_path) == ["ping_4_one_fan"]


# Fan reads of a merged sweep and fan headers written, as the SDRAM model
# logs them at its pins
import compare_restart  # noqa: E402
import run_tb  # noqa: E402
from sonar import fans  # noqa: E402

READ_MAP = (0x140000, 0x400000, 0x0C0000)
READ_CASE = {"registers": {"BINS": 2}, "beams": 4}
FAN_WORDS = 4


def write_reads(work, reads=lambda block, word: 1, blocks=range(8), extra=()):
    lines = ["map %06x %06x %06x" % READ_MAP]
    for block in blocks:
        lines += [f"{READ_MAP[0] + 8 * block + word:06x} 0" for word in range(8)]
        for word in range(FAN_WORDS):
            lines += [f"{READ_MAP[1] + block * READ_MAP[2] + word:06x} 0"] * reads(block, word)
    lines += [f"{address:06x} 0" for address in extra]
    (work / "fan_reads.txt").write_text("\n".join(lines) + "\n")


def judge_reads(work, monkeypatch):
    results = Results()
    monkeypatch.setattr(run_tb, "results", results)
    run_tb.compare_fan_reads(READ_CASE, work)
    return results.failed


def test_fan_words_read_once_pass(tmp_path, monkeypatch):
    write_reads(tmp_path)
    assert judge_reads(tmp_path, monkeypatch) == []


READ_FAULTS = {
    "word_read_twice": {"reads": lambda block, word: 2 if (block, word) == (3, 1) else 1},
    "word_not_read": {"reads": lambda block, word: 0 if (block, word) == (7, 3) else 1},
    "every_word_per_layer": {"reads": lambda block, word: 1 + (block > 0) + (block < 7)},
    "other_fan_read": {"extra": [READ_MAP[1] + 9 * READ_MAP[2]]},
}


@pytest.mark.parametrize("fault", sorted(READ_FAULTS))
def test_fan_read_faults_refused(tmp_path, monkeypatch, fault):
    write_reads(tmp_path, **READ_FAULTS[fault])
    assert "volume_fan_words_read_once" in judge_reads(tmp_path, monkeypatch)


def test_seven_headers_read_refused(tmp_path, monkeypatch):
    write_reads(tmp_path, blocks=range(7))
    assert "volume_fan_headers_read" in judge_reads(tmp_path, monkeypatch)


def test_missing_read_log_refused(tmp_path, monkeypatch):
    assert judge_reads(tmp_path, monkeypatch) == ["fan_read_log_present"]


def write_headers(work, pings, magic=True):
    lines = [f"map {READ_MAP[0]:06x}"]
    for block, ping in enumerate(pings):
        header = fans.FanHeader(ping, 0, block, 0, 256, 64, VALID, 60, 1).pack("<")
        words = struct.unpack("<8I", header if magic else bytes(4) + header[4:])
        lines += [f"{READ_MAP[0] + 8 * block + index:06x} {word:08x}" for index, word in enumerate(words)]
    (work / "fan_header_writes.txt").write_text("\n".join(lines) + "\n")


def test_written_headers_read_back(tmp_path):
    write_headers(tmp_path, [0, 1, 1])
    results = Results()
    written = compare_restart.written_headers(results, tmp_path)
    assert results.failed == [] and [header.ping for header in written] == [0, 1, 1]


def test_written_header_without_magic_refused(tmp_path):
    write_headers(tmp_path, [0], magic=False)
    results = Results()
    compare_restart.written_headers(results, tmp_path)
    assert results.failed == ["fan_header_log_parsed"]


def test_missing_header_log_refused(tmp_path):
    results = Results()
    assert compare_restart.written_headers(results, tmp_path) is None
    assert results.failed == ["fan_header_log_present"]


# sdram resets in the tails of fan 1, so that pings 1 and 2 close no fan
TAIL_CASE = {"fan_tail": {"fans": [1], "stop_ping": 4}}
TAIL_FAULTS = {"cut": "a fan for ping 1, whose tail was cut", "running": "a fan for ping 2, running at the reset",
               "missing": "no fan for ping 3", "stopped": "a ping 5 after the stop"}


def compare_tail(work, extra_ping=False):
    pings, fans = compare.read_pings_fans(work)
    if extra_ping:
        pings.append([5, 3, 0, 18.1e9, 0, 1])
    results = Results()
    compare.compare_tail_fans(results, TAIL_CASE, pings, fans)
    return results.failed


def tail_fans():
    return [fan for fan in own_fans() if fan[0] not in (1, 2)]


def test_tail_fans_pass(tmp_path):
    print("offering fans for pings 0, 3 and 4 after resets in the tail of fan 1")
    write_run(tmp_path, tail_fans())
    assert compare_tail(tmp_path) == []


@pytest.mark.parametrize("fault", sorted(TAIL_FAULTS))
def test_tail_fans_refused(tmp_path, fault):
    print(f"offering {TAIL_FAULTS[fault]}")
    fans = tail_fans()
    if fault == "cut":
        fans.insert(1, own_fans()[1])
    elif fault == "running":
        fans.insert(1, own_fans()[2])
    elif fault == "missing":
        del fans[1]
    write_run(tmp_path, fans)
    assert compare_tail(tmp_path, extra_ping=fault == "stopped") == ["fan_tail_fans_closed"]
