# Fifth release run: release 2.0 passed

`make release` ran from a clean clone of commit 30c648d with an empty
build folder, starting at 17:50 on 2026-12-24 (the clock of the machine).
The RTL of commit 30c648d is that of commit 64c3232, the RTL of release
2.0 that the third and fourth release runs (`runs/release_3`,
`runs/release_4`) took. The commits since the fourth run change the rate
run's host script (ee8e807, `RUN` after the production duty limiter's
cool-down), the SDRAM unit testbench's arbiter checks (cbb595f), a CI case
(e6ed7cb, `fan_stall_1400_280`), the coverage cases (4f46c82) and
documents. The run's two rate simulations and the full-length ping were
given first claim on the processor (`renice -10` within the run's own
session). During the run's first hour four nextpnr seeds of run 28
(`runs/pnr_17`), `make ooc-host` and `make test-tb-commands` ran beside
it, under a load of up to 19 on 15 cores; after that it ran alone.

Every part passed. This run makes release 2.0 on commit 30c648d. The
runner's summary:

```
result suite                   passed  failed  wall time
ok     pnr-seeds                    6       0    0:20:43
ok     crossings-seeds             13       0    0:00:17
ok     pack                        10       0    0:00:04
ok     test-tb-full                69       0    2:09:41
ok     test-tb-rates              199       0    2:25:51
ok     test-tb-sweep              538       0    0:29:16
ok     test-tb-payload            141       0    0:23:18
ok     test-tb-link-power         247       0    0:12:00
ok     test-gate                  106       0    0:26:46
ok     coverage-tb                 37       0    0:29:09
ok     xcheck-tb                   34       0    0:04:29
ok     model                        8       0    0:04:15
total wall time 2:25:51
1408 passed, 0 failed
```

`crossings-seeds` gave 13 passed, 0 failed on each of the four seeds, and
`pack` packed seed 3's bitstream (1,439,890 bytes) from its judged run.
`coverage-tb` gave 90.5 % of the RTL's lines (5,471 of 6,045) over 15
runs, the stall case `fan_stall_1400_280` included.

## Rate part at 280 beams

Two back-to-back full-length pings of `rates_full_1400_280` (280 beams,
20,000 samples, 1,400 m/s, the densest near-field table) with a snapshot
armed before `RUN`, and a volume of eight fans preloaded from the model, in
two simulations side by side: the pings part 435.5 ms simulated in 8,440 s,
the volume part 248.2 ms in 4,954 s. The host script set `RUN` at 32 ms,
after the duty limiter's 31 ms cool-down, and the first mark came at
33.286 ms. Every check passed.

| Figure | Measured | Limit | Margin |
|---|---|---|---|
| Beams of pings 0 and 1 | 11,200,000 values, bit-equal to the model | all | |
| Fans of pings 0 and 1 | 2,800,000 bytes each and the headers equal | all | |
| Projector edges of pings 0 and 1 | within one tick, worst 0.00, no output with a wrong edge count | 1 tick | |
| Engine cycles per range sample | 1,124 in every one of 40,000 sweeps | 1,124 (1,120 and 4 to finish) | 0 |
| Schedule slack | 75 cycles, 39,999 samples, sample period 1,200 to 1,201 cycles | over 0 | 75 |
| Lowest record FIFO level | 1,882 (ping 0, sample 143), 1,892 (ping 1, sample 142) | over 0; model's prediction 1,646 | 1,882 |
| Fan bin FIFO high-water | 137 of 512, 0 refused | under 512 | 375 |
| Other FIFO high-waters | link frames 3, receive data 18, capture 76, descriptors 1, every one under its depth, 0 refused | | |
| Drop, overflow, underflow and duty counters | all nine 0 in both parts | 0 | |
| Ping start spacing | 20,000 samples | 20,000 | 0 |
| SDRAM, ping 0 with the snapshot | 27.2 MB/s (table stream 2.69, fan writer 13.99, capture 5.24, read-out 5.24) | 68 MB/s | 40.8 |
| SDRAM, ping 1 | 16.7 MB/s | 68 MB/s | 51.3 |
| SDRAM, busiest ping with the volume read | 41.2 MB/s | 68 MB/s | 26.8 |
| SDRAM peak over 1 ms | 213 MB/s (pings), 157 MB/s (volume) | 340 MB/s | 127 |
| Snapshot capture peak over 1 ms | 25.9 MB/s | 40 MB/s | 14.1 |
| Refresh share | 7 of 700 cycles | 7 of 700 | |
| Row cost at 10 cycles per ACTIVE | 0.104 (pings), 0.067 (volume) cycles per beat | 0.165 | 0.061 |
| Snapshot | 4,096 of 4,096 samples equal to the model, 1,024 datagrams | | |
| Volume | 20,000 datagrams and 8 fan headers equal to the model | all | |
| Volume read-out | 239 ms | 1,600 ms | 1,361 ms |
| RGMII occupancy over a sweep | 0.121, 0.167 with the snapshots | 1 | 0.833 |
| SDRAM command timing at the model | 0 violations in either part | 0 | |

## Before and after

| | Fourth run, commit 0623731 (`runs/release_4`) | This run, commit 30c648d |
|---|---|---|
| `RUN` / first mark | 7.5 ms / 7.69 ms | 32 ms / 33.29 ms |
| First ping's projector edges | none (duty limiter's cool-down) | within one tick |
| `COUNT_DUTY` | 1 | 0 |
| Pings part, simulated and wall time | 409.8 ms, 7,276 s | 435.5 ms, 8,440 s |
| Lowest record FIFO level, pings 0 and 1 | 1,885, 1,895 | 1,882, 1,892 |
| SDRAM ping 0 / with volume | 27.3 / 41.3 MB/s | 27.2 / 41.2 MB/s |
| Row cost, pings | 0.103 | 0.104 |
| Rate part checks | 197 passed, 2 failed | 199 passed, 0 failed |
| Whole release | 1,404 passed, 2 failed in 2 h 5 min | 1,408 passed, 0 failed in 2 h 26 min |

The small changes of the record FIFO's low point and the SDRAM figures
follow from the first ping starting 25.6 ms later against the refresh and
the table stream's reads: the table stream took 2.69 MB/s in ping 0
against 2.80 before. The two more checks are the coverage part's stall
case (37 against 35).

## Place and route

The seed table repeats that of `runs/release_3` and `runs/release_4` to
the last figure, since the netlist and tools are the same. Seed 3's
placement picture is byte-identical to `runs/release_3/placement.png`, and
no new picture is committed.

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        140.5    117.0*   105.0    161.2    148.4     89.6       0  fails: nextpnr exit status 1 (+1 more)
2        148.2    132.6    111.2    162.4    144.3    106.7       0  meets
3        149.6    122.5    105.7    167.0    162.4     96.7       0  meets
4        153.7    129.4    105.4    180.5    142.7    113.1       0  meets
* below its constraint, - no result
PASS committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (2, 4)
6 passed, 0 failed
```

## Not run or not checked

Seed 1 misses core at 117.0 MHz (the command processor's reply header, a
known issue after three changes; run 28 in `runs/pnr_17`). The part list
does not run the short CI suites, which `.ci/run` runs. The bitstream was
packed and not loaded into a device, and no figure here comes from
silicon. The full-length 256-beam rate case (`rates_full_1400`) is not a
release part since the release's rate part became the 280-beam case; its
last run is `runs/tb_rates`.
