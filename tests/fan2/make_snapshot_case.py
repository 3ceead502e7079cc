#!/usr/bin/env python3
"""Write a baseband stream, its ping events and the expected snapshot datagrams."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from sonar import datagrams as dg  # noqa: E402
from sonar import params as p  # noqa: E402

FIRST_SAMPLE = 64000
OUTPUTS = 8700
# (output index of the ping start, ping number, SNAP_START, table identifier, snapshot number)
PINGS = [(100, 11, 37, 0xBEEF0001, 0), (4500, 12, 5, 0xBEEF0002, 1)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    # Random baseband with the extreme values on a few staves
    baseband_i = rng.integers(-32768, 32768, (OUTPUTS, p.STAVES))
    baseband_q = rng.integers(-32768, 32768, (OUTPUTS, p.STAVES))
    baseband_i[::97, 0] = -32768
    baseband_q[::89, 63] = 32767
    with open(out / "baseband.hex", "w") as stream:
        for row_i, row_q in zip(baseband_i, baseband_q):
            stream.write("".join(f"{int(i) & 0xFFFF:04x}{int(q) & 0xFFFF:04x}\n" for i, q in zip(row_i, row_q)))

    payloads = []
    with open(out / "pings.txt", "w") as ping_file:
        for index, number, snap_start, table_id, snapshot_number in PINGS:
            ping_file.write(f"{index} {number} {snap_start} {table_id:08x}\n")
            snap_i, snap_q = dg.snapshot_window(baseband_i, baseband_q, index, snap_start)
            payloads += dg.snapshot_datagrams(snap_i, snap_q, snapshot_number, number, snap_start, table_id)

    with open(out / "payloads.txt", "w") as payload_file:
        for payload in payloads:
            words = np.frombuffer(payload, ">u4")
            payload_file.write(f"{len(payload)} " + " ".join(f"{w:08x}" for w in words) + "\n")
    print(f"snapshot case: {OUTPUTS} outputs from sample {FIRST_SAMPLE}, {len(PINGS)} snapshots, "
          f"{len(payloads)} payloads")


if __name__ == "__main__":
    main()
