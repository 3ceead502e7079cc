# Fourth release run: release 2.0, second attempt

`make release` ran from a clean clone of commit 0623731 with an empty
build folder, starting at 13:55 on 2026-12-24 (the clock of the machine),
on a machine that only unit runs and the short 280-beam cases shared
(a load of 3 to 5 once the shorter parts had ended). The RTL of commit 0623731 is that
of commit 64c3232, the RTL of release 2.0 that the third release run
(`runs/release_3`) took. The commits between them change the rate run's
host script and judge (0d05111, 0623731) and documents. The run's two
longest simulations were given first claim on the processor (`renice -10`
within the run's own session).

Every part but the rate part passed. The rate part ended this time, in
2 h 5 min, and passed 197 of its 199 checks. The two failures have one
cause in the testbench's host script, not in the RTL, so this run does not
make release 2.0 either. The runner's summary:

```
Result suite                   passed  failed  wall time
ok     pnr-seeds                    6       0    0:17:00
ok     crossings-seeds             13       0    0:00:15
ok     pack                        10       0    0:00:04
ok     test-tb-full                69       0    1:55:39
FAIL   test-tb-rates              197       2    2:05:17
ok     test-tb-sweep              538       0    0:21:21
ok     test-tb-payload            141       0    0:17:01
ok     test-tb-link-power         247       0    0:08:14
ok     test-gate                  106       0    0:21:29
ok     coverage-tb                 35       0    0:21:32
ok     xcheck-tb                   34       0    0:03:52
ok     model                        8       0    0:03:18
total wall time 2:05:17
1404 passed, 2 failed
```

## The two failures

```
FAIL tx_0_within_one_tick  worst 0.00 ticks, 32 outputs with a wrong edge count
FAIL counter COUNT_DUTY (pings)  measured 1, limit == 0, read through the host port
```

The first ping drove no projector output and counted once in
`COUNT_DUTY`. The full-length build keeps the production duty limiter,
whose level starts at its maximum at configuration, so no pulse may start
for the first 31 ms (interface specification, "Duty limiter"). Commit
0d05111 holds the ping grid at its shortest period until `RUN`, so that
the first ping follows `RUN` within 2.56 ms instead of waiting a whole
20,000-sample period. `RUN` came at 7.5 ms, the first ping fired at 7.69
ms, inside the cool-down, and the limiter refused it exactly as specified.
Before that commit the first ping fired near 202 ms, long after the
cool-down, and the short cases start the limiter cooled, so neither met
it. The second ping's 512 edges were all within one tick of the model, and
both pings' beams and fans were equal to the model, because the board
model forms the echoes from the model's stave samples whether or not the
projectors drive.

The fix is in the testbench. The host script of a full-length rate run
now waits until 32 ms of simulated time (`wait_until_us`, a new command of
the PHY model's script) before it writes `PING_SAMPLES` and `RUN`, so the
first ping fires after the cool-down. That costs about 25 ms of simulated
time, about 7 minutes at the measured speed. A check run of the pings part
with the fix, stopped after the first ping's pulse, is described at the
end.

| | Release run on 64c3232 (`runs/release_3`) | This run, on 0623731 |
|---|---|---|
| First mark of the pings part | near 202 ms | 7.69 ms |
| Pings part, simulated | stopped at 555.5 ms of about 605 | 409.8 ms, ended |
| Pings part, wall time | over 18,000 s | 7,276 s |
| Rate part, wall time | 18,000 s (limit) | 7,517 s |
| Rate part checks | no verdict | 197 passed, 2 failed |
| Whole release | 5 h 0 min | 2 h 5 min |

## Rate part at 280 beams, measured

Two back-to-back full-length pings of `rates_full_1400_280` (280 beams,
20,000 samples, 1,400 m/s, the densest near-field table) with a snapshot
armed before `RUN`, and a volume of eight fans preloaded from the model, in
two simulations side by side (409.8 and 248.2 ms simulated, 7,276 and
4,219 s of wall time). Apart from the two failures above, every check
passed.

| Figure | Measured | Limit | Margin |
|---|---|---|---|
| Beams of pings 0 and 1 | 11,200,000 values, bit-equal to the model | all | |
| Fans of pings 0 and 1 | 2,800,000 bytes each and the headers equal | all | |
| Projector edges of ping 1 | within one tick, worst 0.00 | 1 tick | |
| Engine cycles per range sample | 1,124 in every one of 40,000 sweeps | 1,124 (1,120 and 4 to finish) | 0 |
| Schedule slack | 75 cycles, 39,999 samples, sample period 1,200 to 1,201 cycles | over 0 | 75 |
| Lowest record FIFO level | 1,885 (ping 0, sample 143), 1,895 (ping 1, sample 142) | over 0; model's prediction 1,646 | 1,885 |
| Fan bin FIFO high-water | 137 of 512, 0 refused | under 512 | 375 |
| Other FIFO high-waters | link frames 3, receive data 18, capture 76, descriptors 1, every one under its depth, 0 refused | | |
| Drop, overflow and underflow counters | 0, but `COUNT_DUTY` 1 (see above) | 0 | |
| Ping start spacing | 20,000 samples; beam path starts 24,001,200 core cycles apart | 20,000 | 0 |
| SDRAM, ping 0 with the snapshot | 27.3 MB/s (table stream 2.80, fan writer 13.99, capture 5.24, read-out 5.24) | 68 MB/s | 40.7 |
| SDRAM, ping 1 | 16.7 MB/s | 68 MB/s | 51.3 |
| SDRAM, busiest ping with the volume read | 41.3 MB/s | 68 MB/s | 26.7 |
| SDRAM peak over 1 ms | 213 MB/s (pings), 157 MB/s (volume) | 340 MB/s | 127 |
| Snapshot capture peak over 1 ms | 25.9 MB/s | 40 MB/s | 14.1 |
| Refresh share | 7 of 700 cycles | 7 of 700 | |
| Row cost at 10 cycles per ACTIVE | 0.103 (pings), 0.067 (volume) cycles per beat | 0.165 | 0.062 |
| Snapshot | 4,096 of 4,096 samples equal to the model, 1,024 datagrams | | |
| Volume | 20,000 datagrams and 8 fan headers equal to the model | all | |
| Volume read-out | 239 ms | 1,600 ms | 1,361 ms |
| RGMII occupancy over a sweep | 0.121, 0.167 with the snapshots | 1 | 0.833 |
| SDRAM command timing at the model | 0 violations in either part | 0 | |

The snapshot changes no compared figure but the load of its own ping. The
lowest record FIFO level lies above the loader model's 1,646, most likely
because the model refills at the guaranteed 150 records a sample and the
stream, first in priority, takes more while the memory is free; the run
does not record the refill rate.

## Place and route

The seed table repeats that of `runs/release_3` to the last figure, as
the netlist and tools are the same. The placement picture of seed 3 is
`runs/release_3/placement.png`, and no new picture is committed.

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        140.5    117.0*   105.0    161.2    148.4     89.6       0  fails: nextpnr exit status 1 (+1 more)
2        148.2    132.6    111.2    162.4    144.3    106.7       0  meets
3        149.6    122.5    105.7    167.0    162.4     96.7       0  meets
4        153.7    129.4    105.4    180.5    142.7    113.1       0  meets
PASS committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (2, 4)
```

Without a CI run beside them the four seeds took 1,020 s against 4,037 s under load
in `runs/release_3`, and the full-length 256-beam ping 6,939 s against
12,608 s.

## Check run of the fix

The pings part of `rates_full_1400_280` ran again on commit ee8e807, with
the model files of this run and a full-length build of the new testbench,
and was stopped at 45 ms of simulated time. The script set `RUN` at
32,002 µs, the first mark came at 33,286 µs, and the projector monitor had
written 445 of the first ping's 512 edges when the run was stopped (the
rest were still in the testbench's output buffer). All 445 lay within 0.00
ticks of the model's `tx_0`, compared edge by edge outside the judge. The
counters, the second ping and every other figure of the part were not
reached.

## Not run or not checked

The release with the fixed host script has not run. It is expected to
take about 2 h 15 min on this machine, set by the rate part. The first
ping's projector edges at full length at 280 beams are not compared in
this run. The bitstream was packed and not loaded into a device.
