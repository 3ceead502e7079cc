#!/usr/bin/env python3
"""Write pings, fans, weights and the expected volume datagrams for the merger testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from sonar import datagrams as dg  # noqa: E402
from sonar import fans  # noqa: E402
from sonar import params as p  # noqa: E402

SECTOR_SEQUENCE = (3, 0, 5, 1, 7, 2, 6, 4)
REPEATED_SEQUENCE = (3, 0, 5, 1, 7, 2, 6, 3)   # sweep 4 leaves sector 4 with a fan of sweep 2
REPEATED_SWEEP = 4
FAN_BINS = 6
PING_SAMPLES = 20
SLOT = 1
TABLE_ID = 0xCAFE0001
FIRST_PING = 16
LAST_PING = 95
MISSING = {47}              # sweep 5 loses its last ping
LINK_LOST = {27}            # sweep 3 has an invalid fan
LINK_ERROR = {18}           # sweep 2 is merged with the link error flag
WIDE_FROM = 48              # 280 beams from sweep 6 on
ABORTED_SWEEP = 7           # held back by the testbench until sweep 9 claims its buffer
OVERLAP_PING = 80           # sweep 10 merges overlapping sectors
EVERY_PING = 88             # sweep 11 has every weight nonzero


def overlapping_weights():
    """0x8000 where the layer equals the sector, 0x4000 one sector away and 0x1000 two away."""
    distance = np.abs(np.subtract.outer(np.arange(8), np.arange(8)))
    return np.select([distance == 0, distance == 1, distance == 2], [0x8000, 0x4000, 0x1000], 0)


def weight_sets(rng):
    """Weights written at the start of pings 16, 41, 50, 80 and 88."""
    first = fans.default_weights()
    first[2, 3] = 0x4000
    first[5, :] = 0
    first[7, :] = 0xFFFF
    second = rng.integers(0, 0x10000, (8, 8))
    second[second < 0x6000] = 0
    third = fans.default_weights()
    third[0, 1] = 0x2000
    third[6, 7] = 0x7FFF
    every = rng.integers(1, 0x2000, (8, 8))
    return {16: first, 41: second, 50: third, OVERLAP_PING: overlapping_weights(), EVERY_PING: every}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=3)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)

    weights_at = weight_sets(rng)
    assembler = fans.SweepAssembler()
    weights = None
    sweep_weights = {}
    payloads = []

    with open(out / "pings.txt", "w") as ping_file, open(out / "fans.hex", "w") as fan_file:
        for ping in range(FIRST_PING, LAST_PING + 1):
            if ping in weights_at:
                weights = weights_at[ping]
            sweep, position = ping // 8, ping % 8
            if position == 0:
                sweep_weights[sweep] = weights
            if ping in MISSING:
                continue
            sector = (REPEATED_SEQUENCE if sweep == REPEATED_SWEEP else SECTOR_SEQUENCE)[position]
            beams = p.BEAMS_RELEASE_2 if ping >= WIDE_FROM else p.BEAMS
            fan = rng.integers(0, 0x10000, (FAN_BINS, beams)).astype(np.uint16)
            fan[:, :8] = 0xFFFF
            flags = fans.ping_flags(link_error=ping in LINK_ERROR, link_lost=ping in LINK_LOST)
            hardware_flags = (8 if ping in LINK_LOST else 0) | (1 if ping in LINK_ERROR else 0)
            header = fans.FanHeader(ping, sweep, sector, SLOT, beams, FAN_BINS, flags,
                                    fans.first_overlap_bin(PING_SAMPLES, FAN_BINS), TABLE_ID)
            write_weights = " ".join(f"{int(w):04x}" for w in np.asarray(weights_at[ping]).ravel()) \
                if ping in weights_at else "-"
            ping_file.write(f"{ping} {sweep} {position} {sector} {beams} {FAN_BINS} {PING_SAMPLES} "
                            f"{hardware_flags} {write_weights}\n")
            fan_file.write("".join(f"{int(v):04x}\n" for v in fan.ravel()))

            assembler.weights = np.asarray(sweep_weights[sweep])
            for number, first_ping, volume, headers in assembler.add(header, fan, position):
                for index, payload in enumerate(dg.volume_datagrams(volume, number, first_ping, headers,
                                                                    headers[0].table_id)):
                    payloads.append((number, payload))

    aborted = sum(1 for number, _ in payloads if number == ABORTED_SWEEP)
    with open(out / "payloads.txt", "w") as payload_file:
        for number, payload in payloads:
            padded = payload + bytes(-len(payload) % 4)
            words = np.frombuffer(padded, ">u4")
            prefix = 1 if number == ABORTED_SWEEP else 0
            payload_file.write(f"{number} {prefix} {len(payload)} " + " ".join(f"{w:08x}" for w in words) + "\n")
    expected_abandoned = len(assembler.abandoned) + 1
    (out / "summary.txt").write_text(f"{len(payloads)} {expected_abandoned} {LAST_PING // 8}\n")
    merged = sorted({number for number, _ in payloads})
    print(f"merger case: pings {FIRST_PING} to {LAST_PING}, volumes {merged}, abandoned in the model "
          f"{assembler.abandoned}, {len(payloads)} payloads, {aborted} of them in volume {ABORTED_SWEEP}")


if __name__ == "__main__":
    main()
