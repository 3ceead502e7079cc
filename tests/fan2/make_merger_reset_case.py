#!/usr/bin/env python3
"""Write pings, fans, weights and the expected volumes of the merger reset testbench."""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from sonar import datagrams as dg  # noqa: E402
from sonar import fans  # noqa: E402
from sonar import params as p  # noqa: E402

SECTOR_SEQUENCE = (3, 0, 5, 1, 7, 2, 6, 4)
FAN_BINS = 6
PING_SAMPLES = 20
SLOT = 1
TABLE_ID = 0xCAFE0001
FIRST_PING = 16
LAST_PING = 64
CORE_RESET_PING = 32        # before this ping, in the read-out of volume 3
SDRAM_RESET_PING = 40       # before this ping, in the read-out of volume 4
ETH_TX_RESET_PING = 48      # before this ping, in the read-out of volume 5
CUT_PING = 63               # sdram reset in this last ping of sweep 7, counted when ping 64 closes

# What may be missing from a volume's datagrams
WHOLE, PREFIX, GAP = 0, 1, 2
LOSS = {4: PREFIX, 5: GAP}


def weight_sets(rng):
    """Weights written before ping 16 and in the first cycle after each reset."""
    first = fans.default_weights()
    first[2, 3] = 0x4000
    second = rng.integers(0, 0x10000, (8, 8))
    second[second < 0x5000] = 0
    third = fans.default_weights()
    third[6, 7] = 0x7FFF
    third[1, :] = 0
    return {FIRST_PING: first, CORE_RESET_PING: second, SDRAM_RESET_PING: third}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=11)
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
            sector = SECTOR_SEQUENCE[position]
            fan = rng.integers(0, 0x10000, (FAN_BINS, p.BEAMS)).astype(np.uint16)
            fan[:, :4] = 0xFFFF
            header = fans.FanHeader(ping, sweep, sector, SLOT, p.BEAMS, FAN_BINS, fans.ping_flags(),
                                    fans.first_overlap_bin(PING_SAMPLES, FAN_BINS), TABLE_ID)
            write_weights = " ".join(f"{int(w):04x}" for w in np.asarray(weights_at[ping]).ravel()) \
                if ping in weights_at else "-"
            ping_file.write(f"{ping} {sweep} {position} {sector} {p.BEAMS} {FAN_BINS} {PING_SAMPLES} 0 "
                            f"{write_weights}\n")
            fan_file.write("".join(f"{int(v):04x}\n" for v in fan.ravel()))

            if ping == CUT_PING:
                continue
            assembler.weights = np.asarray(sweep_weights[sweep])
            for number, first_ping, volume, headers in assembler.add(header, fan, position):
                for payload in dg.volume_datagrams(volume, number, first_ping, headers, headers[0].table_id):
                    payloads.append((number, payload))

    with open(out / "payloads.txt", "w") as payload_file:
        for number, payload in payloads:
            words = np.frombuffer(payload + bytes(-len(payload) % 4), ">u4")
            loss = LOSS.get(number, WHOLE)
            payload_file.write(f"{number} {loss} {len(payload)} " + " ".join(f"{w:08x}" for w in words) + "\n")
    merged = sorted({number for number, _ in payloads})
    print(f"merger reset case: pings {FIRST_PING} to {LAST_PING}, volumes {merged}, {len(payloads)} payloads, "
          f"core reset before ping {CORE_RESET_PING}, sdram reset before ping {SDRAM_RESET_PING}, "
          f"eth_tx reset before ping {ETH_TX_RESET_PING}, sdram reset in ping {CUT_PING}, "
          f"abandoned in the model {assembler.abandoned}")


if __name__ == "__main__":
    main()
