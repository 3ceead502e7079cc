#!/usr/bin/env python3
"""Every clock of every seed in one table, judged by the release rule"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from report_pnr import DOMAINS, judge, routed_checks  # noqa: E402

SHORT = {"link_clk": "link", "core_clk": "core", "sdram_domain_clk": "sdram", "eth_rx_clk": "eth_rx",
         "eth_tx_clk": "eth_tx", "tx_clk": "tx"}


def seed_of(folder):
    name = Path(folder).name
    return name[4:] if name.startswith("seed") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="run folders, one per seed")
    parser.add_argument("--committed", required=True, help="seed that the flow commits to")
    arguments = parser.parse_args()

    rows = []
    for folder in arguments.runs:
        print(f"seed_table: reading {folder}", flush=True)
        verdicts, summary = judge(folder)

        # A seed meets timing only on a routing that make pnr accepts
        verdicts += routed_checks(Path(folder))[0]
        failures = [text for good, text in verdicts if not good]
        reported = all(clock in summary["fmax"] for clock in DOMAINS) and summary["hold"] is not None
        rows.append((seed_of(folder), summary, failures, reported))

    # One row per seed, a clock below its constraint marked with *
    header = f"{'seed':<6}" + "".join(f"{SHORT[clock]:>9}" for clock in DOMAINS) + f"{'hold':>7}  result"
    print(header)
    print(f"{'target':<6}" + "".join(f"{DOMAINS[clock]:>9.1f}" for clock in DOMAINS))
    for seed, summary, failures, reported in rows:
        cells = []
        for clock in DOMAINS:
            entry = summary["fmax"].get(clock)
            if entry is None:
                cells.append(f"{'-':>9}")
            else:
                mark = "*" if entry["achieved"] < entry["constraint"] else " "
                cells.append(f"{entry['achieved']:>8.1f}{mark}")
        hold = "-" if summary["hold"] is None else str(summary["hold"])
        result = "meets" if not failures else f"fails: {failures[0]}" + (
            f" (+{len(failures) - 1} more)" if len(failures) > 1 else "")
        print(f"{seed:<6}" + "".join(cells) + f"{hold:>7}  {result}")
    print("* below its constraint, - no result")

    # Release rule: every seed reported, the committed one and one other meet timing
    passed = failed = 0
    for seed, summary, failures, reported in rows:
        text = f"seed {seed} reported" if reported else f"seed {seed} has no complete result"
        print(("PASS " if reported else "FAIL ") + text)
        passed += reported
        failed += not reported
    committed = [row for row in rows if row[0] == arguments.committed]
    meets = bool(committed) and not committed[0][2]
    print(("PASS " if meets else "FAIL ") + f"committed seed {arguments.committed} meets every clock and hold")
    others = [row for row in rows if row[0] != arguments.committed]
    winners = [row[0] for row in others if not row[2]]
    good = bool(winners)
    print(("PASS " if good else "FAIL ") + f"{len(winners)} of {len(others)} other seeds meet every clock and hold"
          + (f" ({', '.join(winners)})" if winners else ""))
    passed += meets + good
    failed += (not meets) + (not good)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
