#!/usr/bin/env python3
"""Reduced slot decision terms of the stream control against the full rules."""

import itertools
import sys

import numpy as np

SLOTS = 4
STATES = "EKCRPLA"


def legal_states():
    """Slot states with at most one pending, one loading and one active slot."""
    for states in itertools.product(STATES, repeat=SLOTS):
        if all(states.count(kind) <= 1 for kind in "PLA"):
            yield states


def inputs():
    """Every legal state against every request of each kind, or none, and both results."""
    states = np.array([[STATES.index(kind) for kind in row] for row in legal_states()])
    choices = np.arange(SLOTS + 1)
    grid = np.array(list(itertools.product(choices, choices, choices, choices, (0, 1))))
    rows = np.repeat(np.arange(len(states)), len(grid))
    requests = np.tile(grid, (len(states), 1))
    state = states[rows]
    flag = {kind: state == STATES.index(kind) for kind in STATES}
    flag["W"] = flag["E"] | flag["C"] | flag["R"]
    slot = np.arange(SLOTS)
    wait = {name: requests[:, index, None] == slot for index, name in enumerate(("select", "write", "commit", "check"))}
    return flag, wait, requests[:, 4].astype(bool)


def shared_terms(flag, wait, passed):
    """Waits, flags and the select outcome, which both forms of the rules share."""
    sw, ww, cw, kw = wait["select"], wait["write"], wait["commit"], wait["check"]
    C, P, L, A, K, W, R = (flag[kind] for kind in "CPLAKWR")
    cany = K.any(axis=1, keepdims=True)
    pv = P.any(axis=1, keepdims=True)
    committed = (sw & C).any(axis=1, keepdims=True)
    active = (sw & A).any(axis=1, keepdims=True)
    cancel = active & pv & ~L.any(axis=1, keepdims=True)
    return sw, ww, cw, kw, C, P, L, A, K, W, R, cany, pv, passed[:, None], committed, cancel


def full_rules(flag, wait, passed):
    """Decision terms as the interface rules state them, on any flags."""
    sw, ww, cw, kw, C, P, L, A, K, W, R, cany, pv, p, committed, cancel = shared_terms(flag, wait, passed)
    returns = (committed | cancel) & P
    selects = committed & sw
    writes = ww & W
    commits = cw & W & ~cany
    checks = kw & K
    others = checks | commits | writes
    keep = ~others & ~selects & ~returns
    return {
        "committed": np.where(checks, p, ~others & ~selects & (returns | C)),
        "pending": ~others & (selects | (~returns & P)),
        "loading": keep & L,
        "active": keep & A,
        "checking": ~checks & (commits | (~writes & ~selects & ~returns & K)),
        "rejected": np.where(checks, ~p, keep & R),
        "writable": checks | (~commits & (writes | (~selects & (returns | W)))),
        "error": checks & ~p,
        "checking_any": (~checks & (commits | (~writes & ~selects & ~returns & K))).any(axis=1),
        "pending_valid": np.where(committed[:, 0], True, np.where(cancel[:, 0], False, pv[:, 0])),
    }


def reduced_rules(flag, wait, passed):
    """Decision terms as beam_stream_control forms them."""
    sw, ww, cw, kw, C, P, L, A, K, W, R, cany, pv, p, committed, cancel = shared_terms(flag, wait, passed)
    moves = committed | cancel
    commit_takes = cw & ~cany
    idle_kept = ~ww & ~commit_takes
    returned = moves & P
    checked = kw & K
    return {
        "committed": (checked & p) | (C & idle_kept & ~sw) | returned,
        "pending": (P & ~moves) | (C & idle_kept & sw),
        "loading": L,
        "active": A,
        "checking": (K & ~kw) | (W & commit_takes),
        "rejected": (checked & ~p) | (R & idle_kept),
        "writable": checked | (W & ~commit_takes & (ww | ~(sw & C))) | returned,
        "error": checked & ~p,
        "checking_any": (K & ~kw).any(axis=1) | (~cany[:, 0] & (W & cw).any(axis=1)),
        "pending_valid": committed[:, 0] | (pv[:, 0] & ~cancel[:, 0]),
    }


def check_rules(tally, break_term=None):
    print("slot rules: reduced decision terms against the full rules", flush=True)
    flag, wait, passed = inputs()
    full = full_rules(flag, wait, passed)
    reduced = reduced_rules(flag, wait, passed)
    if break_term:
        reduced[break_term] = ~reduced[break_term]
    for name in full:
        differ = (full[name] != reduced[name]).reshape(len(passed), -1).any(axis=1)
        tally.check(not differ.any(), f"slot rules: {name} equal on {len(passed)} legal states and "
                    f"requests ({int(differ.sum())} differ)")


def main():
    sys.path.insert(0, __file__.rsplit("/", 1)[0])
    from run_beam_tests import Tally
    tally = Tally()
    check_rules(tally, sys.argv[1] if len(sys.argv) > 1 else None)
    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
