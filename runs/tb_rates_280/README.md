# Rate run at 280 beams: four attempts, the fourth passed

`make test-tb-rates RATES_CASE=rates_full_1400_280` ran from a clean clone
of commit 0aad5b4 (the RTL of release 1.0, commit 8ad2077, before the
snapshot was armed in the rate run) with an empty build folder. Its two
simulations ran side by side with the place and route seeds, the CI runs
and the unit runs of the second release's RTL changes, under a load of 15
to 47 on 15 cores. The volume part ended. The pings part ran at 5,400 core
cycles a second when the machine was quiet and at a few hundred when it
was not, so it was stopped after 13,275 s at 403 ms of about 620 ms of
simulated time, just after the end of the first ping. The run gives no
verdict, and the items of the rate run at 280 beams stay open.

## Volume part

Eight fans of 280 beams and 5,000 bins were preloaded from the model
through the SDRAM model's backdoor and read out by the volume merger, 248
ms of simulated time in 8,688 s. Judged on its own (`rates.py --judge-only
--full --part volume`), it gave 37 passed, 1 failed; the failure is the
load with the pings added, which a run of one part cannot measure.

| Figure | Measured | Limit | Margin |
|---|---|---|---|
| Volume datagrams equal to the model | 20,000 and 8 of 8 fan headers | all | |
| Read-out time, last fan closed to last datagram | 239 ms | 1,600 ms (the sweep) | 1,361 ms |
| RGMII occupancy over a sweep | 0.121 | 1 | 0.879 |
| Volume merger over a sweep | 14.00 MB/s | | |
| SDRAM peak over 1 ms | 157 MB/s | 340 MB/s | 183 MB/s |
| Row cost | 0.0469 cycles a beat (38,601 ACTIVE for 5,759,396 beats) | 0.165 | 0.118 |
| Drop, underflow, abandon and other counters | 0 | 0 | |

At 256 beams the same read took 219 ms and 11.1 % of the line
(`runs/tb_rates`), so both grow with the beam count, as the
specification's size table predicts.

## The SDRAM timing fault

The testbench's SDRAM model counted one fault in the volume part, which
the simulation's own tally failed (41 passed, 1 failed):

```
     sdram: tRP before REFRESH at 81761.535 us
     sdram: tRP before REFRESH at 81761.535 us
     sdram: tRP before REFRESH at 81761.535 us
     sdram: tRP before REFRESH at 81761.535 us
FAIL sdram_command_timing  4 violations
```

A REFRESH reached the device less than t<sub>RP</sub> after the last
precharge of all four banks, once in 248 ms, while the merger read the
volume and nothing else ran but refresh. Every datagram was still equal to
the model. The 256-beam run never showed it. The cause is not found yet:
the run keeps no command trace, and reading the controller's refresh path
(`rtl/sdram/sdram_controller.sv`) found no sequence that gives it. A
bounded proof of the controller's command spacing is the next step.

## Pings part

The first full-length 280-beam ping through the pins (20,000 samples,
11,200,000 beam values, 30,234 of them non-zero) is byte-equal to the
model's `beams_0.bin`, the comparison that `compare.py` makes. The fan,
the projector edges, the engine cycles, the record FIFO level and the
loads of the pings were not judged, because the judge runs at the end of
the part.

## Not run or not checked

The second ping, the snapshot (not armed on that commit), the load of the
pings with the volume read, and every figure of the pings part. The run
must be made again on a quiet machine, about four and a half hours, and is
a part of the release.

## Second attempt, the rate part of the release 2.0 run

The release run of commit 64c3232 ran this case, with the snapshot armed,
as its rate part (`runs/release_3`), beside the release's other parts and,
in its first hour, a CI run of the same commit, and later four CI suites
and the unit timing runs. The SDRAM controller now
waits three cycles for tRP and tRCD (commit 58c3269).

- The volume part ended (248.2 ms in 7,689 s). Judged alone: 20,000
  datagrams and 8 fan headers equal to the model, read out in 239 ms,
  RGMII 0.121 of a sweep, 157 MB/s peak, row overhead 0.0603 cycles a
  beat at 9 cycles per ACTIVE, no SDRAM command timing fault, every
  counter 0 (37 passed; the 3 failures are the sums with the pings part).
- The pings part did not end within the part's 18,000 s. A copy of its
  files at 409 ms, judged alone: ping 0's 5,600,000 beam values bit-equal
  to the model, its projector edges within one tick, the marks 20,000
  samples apart, the SDRAM load of ping 0 with the snapshot 27.2 MB/s
  against 68, the 1 ms peak 214 MB/s against 340, and 4,080 of the
  snapshot's 4,096 samples written and equal to the model.

The engine cycles per sample against 1,120, the schedule slack, the
lowest record FIFO level against the prediction of 1,646, the FIFO
high-water marks, the counters of the pings part, the second ping and the
fans are still not measured at full length at 280 beams. The part spent
its first 195 ms of simulated time waiting for the ping grid; commit
0d05111 removes that wait, and the run must be made again.

## Third attempt, the rate part of the second release 2.0 run

The release run of commit 0623731 (the same RTL, with commit 0d05111's
host script) ran this case as its rate part, with no CI run beside it
(`runs/release_4`). Both simulations ended: the pings part at 409.8 ms in
7,276 s, the volume part at 248.2 ms in 4,219 s. The part gave 197
passed, 2 failed in 7,517 s, and its table of figures is in that record.

| Figure | Second attempt (commit 64c3232) | Third attempt (commit 0623731) |
|---|---|---|
| First mark | near 202 ms | 7.69 ms |
| Pings part | stopped at 555.5 ms | ended at 409.8 ms |
| Engine cycles per sample | not reached | 1,124 in 40,000 sweeps |
| Schedule slack | not reached | 75 cycles |
| Lowest record FIFO level | not reached | 1,885 (prediction 1,646) |
| Ping 0 projector edges | within one tick | none driven (duty cool-down) |
| Ping 1 projector edges | not reached | within one tick |
| `COUNT_DUTY` | not read | 1 |

The first ping now fired inside the production duty limiter's 31 ms
cool-down, so the limiter refused it and counted it. The host script
caused this, and commit ee8e807 sets `RUN` at 32 ms in a full-length
build. A run of the pings part with that commit, stopped at 45 ms, had the
first ping's first 445 edges within 0.00 ticks of the model. The case has
not yet passed whole.

## Fourth attempt, the rate part of release 2.0

The release run of commit 30c648d (the same RTL, with commit ee8e807's
host script) ran this case as its rate part (`runs/release_5`). The
script set `RUN` at 32 ms and the first mark came at 33.29 ms, after the
cool-down. Both simulations ended: the pings part at 435.5 ms in 8,440 s,
the volume part at 248.2 ms in 4,954 s. The part gave 199 passed, 0 failed
in 8,751 s, and its table of figures is in that record.

| Figure | Third attempt (commit 0623731) | Fourth attempt (commit 30c648d) |
|---|---|---|
| First mark | 7.69 ms | 33.29 ms |
| Pings part | ended at 409.8 ms | ended at 435.5 ms |
| Engine cycles per sample | 1,124 in 40,000 sweeps | 1,124 in 40,000 sweeps |
| Schedule slack | 75 cycles | 75 cycles |
| Lowest record FIFO level | 1,885 and 1,895 | 1,882 and 1,892 (prediction 1,646) |
| Ping 0 projector edges | none driven (duty cool-down) | within one tick |
| Ping 1 projector edges | within one tick | within one tick |
| `COUNT_DUTY` | 1 | 0 |
| SDRAM, ping 0 with the snapshot / with the volume | 27.3 / 41.3 MB/s | 27.2 / 41.2 MB/s |
| Checks | 197 passed, 2 failed | 199 passed, 0 failed |

The case has passed whole from a clean clone.
