# SDRAM load per ping period with the volume read, short rate runs

The rate judge added the volume merger's reads to the busiest ping as an
average over a sweep, while the target of 68 MB/s is an average over one
ping period. At a `VOLUME_PACE` of 40 the volume leaves at the line rate,
so almost all of its reads fall into one ping period. The judge now adds
the merger's highest rate over any window of one ping period to the
busiest ping period (`sdram_load_busiest_period`), and the reset value of
`VOLUME_PACE` is 5,000. The rate cases merge with overlapping weights and
never write the pace. The derivation of the pace is in the specification
("SDRAM budget").

## What ran

`tests/tb/rates.py --part split` on the short cases `rates_short_1400`
and `rates_short_1400_280`, on the RTL of commit b6155c9 (reset pace 40),
then with the reset value set to 5,000 in `host_pkg` and `volume_merger`.
Each was run with the committed overlapping weights and again with the
default (diagonal) weights from a copy of the case that was not kept. The
merger of commit b6155c9 reads a fan once for every layer that gives its
sector a nonzero weight, so with the overlapping weights it read every
fan word 4.25 times, and with the diagonal weights once. The pings part
does not depend on the pace or the weights and was shared.

```
FAIL sdram_load_busiest_period  measured 107 MB/s, limit < 68 MB/s, margin -39.2 MB/s, ping 1 13.71 MB/s
     at the default period (words: table stream 44,862, fan writer 8,200), snapshot 0.00, volume merger 93.50
     in the period from 2.560 ms
PASS sdram_load_busiest_period  measured 38.4 MB/s, limit < 68 MB/s, margin 29.6 MB/s, ping 1 13.71 MB/s
     at the default period (words: table stream 44,862, fan writer 8,200), snapshot 0.00, volume merger 24.70
     in the period from 2.560 ms
```

| Figure, 256 / 280 beams | Pace 40 | Pace 5,000 |
|---|---|---|
| Merger's busiest period, one read per fan | 93.5 / 94.1 MB/s | 24.7 / 26.8 MB/s |
| Judged sum, one read per fan | 107 / 109 MB/s, fails | 38.4 / 41.8 MB/s, passes |
| Merger's busiest period, 4.25 reads per fan | 303 / 301 MB/s | 122 / 133 MB/s |
| Judged sum, 4.25 reads per fan | 317 / 316 MB/s, fails | 136 / 148 MB/s, fails |
| Volume read-out, one read per fan | 2.89 / 3.13 ms | 11.15 / 11.21 ms |
| Volume datagram start to start, one read per fan | 11.0 µs at 256 beams | 42.1 / 42.4 µs |
| Checks, committed cases | 192 passed, 1 failed at 256; 280 judged from its two parts, 1 failed | 192 passed, 1 failed each |
| Wall time, committed case at 256 / 280 beams | 177 s / not timed | 348 s / 337 s |

The one failure at 5,000 is `sdram_load_busiest_period` with the 4.25
reads per fan of that merger. The committed cases pass only on a merger
that reads every fan once for any weights, and have not yet been run on
one. The `volume_pace_default` check was seen to fail on a case that
writes `VOLUME_PACE` and on a package whose reset value it cannot parse.

## On the merger that reads every fan once

In the CI runs on commits a185998 and 636d785, with the merger of commit
17c5006, the committed short cases passed (193 passed, 0 failed each):

```
PASS sdram_load_busiest_period  measured 39.4 MB/s, limit < 68 MB/s, ... volume merger 25.70 in the period from 2.240 ms
PASS sdram_load_busiest_period  measured 43.1 MB/s, limit < 68 MB/s, ... volume merger 28.10 in the period from 2.440 ms
```

The volume part of `make test-tb-rates RATES_CASE=rates_full_1400_280
RATES_PART=volume` ran on the RTL of commit 17c5006 at the default pace
with the overlapping weights. Its rate monitor rows were read while it
still ran, at 353 ms of about 880 ms of simulated time (17.5 s of wall
time a millisecond): the merger's reads began at 7.6 ms, and its worst
window of one ping period over the 1,529 windows of 200 ms, slid by 0.1
ms, was 26.48 MB/s, the 26.4 MB/s that the budget derives.

| Full-length figure, 280 beams | Pace 40, release 2.0 RTL | Pace 5,000, commit 17c5006 |
|---|---|---|
| Merger's worst one-period window | about 94 MB/s (22.4 MB in 239 ms) | 26.48 MB/s |
| With the busiest ping and its snapshot (27.2 MB/s) | about 121 MB/s | 53.7 MB/s |

## Not run

The full-length run did not reach its end, so its datagram compare, RGMII
occupancy and judged sum were not produced, and the pings part was not
run on this RTL. A split run takes about five hours at 5,000 and
`RATES_PART=all` about seven.
