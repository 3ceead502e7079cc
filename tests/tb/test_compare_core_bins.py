"""Fans around a core reset at a queued bin"""

import sys
from pathlib import Path

import pytest

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import compare  # noqa: E402
from test_compare import Results  # noqa: E402

CASE = {"core_bins": {"ping": 3, "pings_after": 4}}
PERIOD = 2.56e9
RESET = [("core", 0.85e9 + 3 * PERIOD, 0.85e9 + 3 * PERIOD + 0.2e6)]
FAULTS = {"none_after": "no fan for the pings after the reset",
          "cut_closed": "a fan for the ping that the reset cut",
          "invalid_after": "a fan without its valid flag after the reset",
          "twice": "two fans for ping 5",
          "missing_before": "no fan for ping 1",
          "three_after": "three pings after the reset",
          "early": "the reset in ping 2",
          "two_resets": "a second core reset"}
REFUSED_BY = {"none_after": ["core_bins_fans_after_reset"], "cut_closed": ["core_bins_fans_before_reset"],
              "invalid_after": ["core_bins_fans_after_reset"], "twice": ["core_bins_fans_after_reset"],
              "missing_before": ["core_bins_fans_before_reset"], "three_after": ["core_bins_fans_after_reset"],
              "early": ["core_bins_fans_before_reset", "core_bins_fans_after_reset"],
              "two_resets": ["core_bins_one_core_reset"]}


def pings(count=8, gap=2):
    """Pings 0 to 3 on the grid, then the rest after a gap of idle periods."""
    rows = []
    for ordinal in range(count):
        at = 0.1e9 + PERIOD * (ordinal + (gap if ordinal > 3 else 0))
        rows.append([ordinal, ordinal, ordinal // 8, at, 0, 1])
    return rows


def fans(ordinals, flags=1):
    return [[order, ordinal, 0, ordinal % 8, flags, 0.1e9 + PERIOD * (ordinal + 1.1), ordinal]
            for order, ordinal in enumerate(ordinals)]


def judge(ping_rows, fan_rows, windows=RESET):
    results = Results()
    compare.compare_core_bins_fans(results, CASE, ping_rows, fan_rows, windows)
    return results.failed


def test_core_bins_fans_pass():
    print("offering one valid fan for pings 0 to 2 and 4 to 7, none for ping 3")
    assert judge(pings(), fans([0, 1, 2, 4, 5, 6, 7])) == []


@pytest.mark.parametrize("fault", sorted(FAULTS))
def test_core_bins_fans_refused(fault):
    print(f"offering {FAULTS[fault]}")
    ping_rows, closed, windows = pings(), [0, 1, 2, 4, 5, 6, 7], RESET
    fan_rows = None
    if fault == "none_after":
        closed = [0, 1, 2]
    elif fault == "cut_closed":
        closed = [0, 1, 2, 3, 4, 5, 6, 7]
    elif fault == "invalid_after":
        fan_rows = fans(closed[:4]) + fans(closed[4:], flags=0)
    elif fault == "twice":
        closed = [0, 1, 2, 4, 5, 5, 6, 7]
    elif fault == "missing_before":
        closed = [0, 2, 4, 5, 6, 7]
    elif fault == "three_after":
        ping_rows, closed = pings(7), [0, 1, 2, 4, 5, 6]
    elif fault == "early":
        windows = [("core", RESET[0][1] - PERIOD, RESET[0][2] - PERIOD)]
    elif fault == "two_resets":
        windows = RESET + [("core", RESET[0][1] + 4 * PERIOD, RESET[0][2] + 4 * PERIOD)]
    assert judge(ping_rows, fan_rows or fans(closed), windows) == REFUSED_BY[fault]
