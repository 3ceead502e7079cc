#!/usr/bin/env python3
"""Write the pings and expected datagrams of the snapshot reset testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from sonar import datagrams as dg  # noqa: E402
from sonar import params as p  # noqa: E402

OUTPUTS = 34500

# What may be missing from a snapshot's datagrams
WHOLE, PREFIX, GAP = 0, 1, 2

# Output index of the ping start, ping number, SNAP_START, table identifier,
# snapshot number (None for a ping that sends nothing) and what may be
# missing. The testbench holds the same order: a core reset in capture (A0),
# then in read-out (B0) with B1 armed during it and a ping (Bx) that must not
# start B1 while B0 is read out, an sdram reset in capture (C0), then in
# read-out (D0), an eth_tx reset in read-out (E0), each followed by a whole
# snapshot.
PINGS = [
    ("A0", 100, 21, 3, 0xBEEF0010, None, WHOLE),
    ("A1", 500, 22, 2, 0xBEEF0011, 1, WHOLE),
    ("B0", 4700, 23, 0, 0xBEEF0012, 2, WHOLE),
    ("Bx", 8810, 40, 2, 0xBEEF0018, None, WHOLE),
    ("B1", 8900, 24, 1, 0xBEEF0013, 3, WHOLE),
    ("C0", 13100, 25, 4, 0xBEEF0014, None, WHOLE),
    ("C1", 13500, 26, 0, 0xBEEF0015, 0, WHOLE),
    ("D0", 17700, 27, 5, 0xBEEF0016, 1, PREFIX),
    ("D1", 21900, 28, 3, 0xBEEF0017, 0, WHOLE),
    ("E0", 26100, 29, 6, 0xBEEF0019, 1, GAP),
    ("E1", 30300, 30, 2, 0xBEEF001A, 2, WHOLE),
]


def baseband(outputs):
    """The stream that the testbench forms from the same hash: I and Q as [output, stave]."""
    index = np.arange(outputs, dtype=np.uint64)[:, None]
    stave = np.arange(p.STAVES, dtype=np.uint64)[None, :]
    mask = np.uint64(0xFFFFFFFF)
    x = (index * np.uint64(40503) + stave * np.uint64(2654435761) + np.uint64(12345)) & mask
    x ^= x >> np.uint64(15)
    x = (x * np.uint64(2246822519)) & mask
    x ^= x >> np.uint64(13)
    i = (x >> np.uint64(16)).astype(np.int64)
    q = (x & np.uint64(0xFFFF)).astype(np.int64)
    return np.where(i >= 32768, i - 65536, i), np.where(q >= 32768, q - 65536, q)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    baseband_i, baseband_q = baseband(OUTPUTS)

    count = 0
    with open(out / "pings.txt", "w") as ping_file, open(out / "payloads.txt", "w") as payload_file:
        for group, (name, index, number, snap_start, table_id, snapshot, loss) in enumerate(PINGS):
            ping_file.write(f"{index} {number} {snap_start} {table_id:08x} {-1 if snapshot is None else snapshot}\n")
            if snapshot is None:
                continue
            snap_i, snap_q = dg.snapshot_window(baseband_i, baseband_q, index, snap_start)
            for payload in dg.snapshot_datagrams(snap_i, snap_q, snapshot, number, snap_start, table_id):
                words = np.frombuffer(payload, ">u4")
                payload_file.write(f"{group} {loss} {len(payload)} " + " ".join(f"{w:08x}" for w in words) + "\n")
                count += 1
    print(f"snapshot reset case: {OUTPUTS} outputs, {len(PINGS)} pings, {count} payloads")


if __name__ == "__main__":
    main()
