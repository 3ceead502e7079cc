# Third release run: release 2.0

`make release` ran from a clean clone of commit 64c3232 with an empty
build folder, starting at 03:11 on 2026-12-24 (the clock of the machine).
Its parts ran in seven chains side by side, as the release definition of
that commit gives them: the rate part on the 280-beam case
`rates_full_1400_280` with a snapshot armed, the gate-level test on a
280-beam ping and coverage over the CI cases with the 280-beam ones.
Commit 64c3232 holds the RTL of the second release: release 1.0's RTL
with the RGMII receive delay, the timing changes of runs 23 to 27
(`runs/pnr_16`), and three changes made just before this run:

- 58c3269: tRCD and tRP take three 10 ns cycles (20 ns of the assumed -7
  part), because the testbench SDRAM model faulted tRP before REFRESH by
  2 ps with two cycles on a clock 30 ppm fast (`runs/tb_rates_280`);
- e5402bb: the command processor's first emission address is registered
  a cycle ahead, off the path that missed core on seed 2 of run 27;
- 5e8f713: the SDRAM controller holds its first command for tRFC after
  any reset, so a reset of any length meets tRFC (`make formal-sdram`).

Every part but the rate part passed. The rate part, the longest, did not
end within the 18,000 s that `RELEASE_TIMEOUT` gives each part and was
stopped by the runner, so this run does not make release 2.0. The
runner's summary:

```
FAIL   test-tb-rates                0       1    5:00:00  timed out after 18000 s (log build/release/test-tb-rates.log)
total wall time 5:00:00
1207 passed, 1 failed
```

| Part | Result | Wall time |
|---|---|---|
| `pnr-seeds` | Seeds 2, 3 (committed) and 4 meet every clock and hold, seed 1 misses core at 117.0 MHz, all four routed: 6 passed, 0 failed | 4,037 s |
| `crossings-seeds` | 13 passed, 0 failed on each of the four seeds | 33 s |
| `pack` | Bitstream of seed 3 from its judged run: 10 passed, 0 failed | 8 s |
| `test-tb-full` | One full-length 256-beam ping, beams, fan and projector edges equal to the model: 69 passed, 0 failed | 12,608 s |
| `test-tb-rates` | `rates_full_1400_280`: stopped at the part's time limit, no verdict (see below) | 18,000 s |
| `test-tb-sweep` | Sweep, snapshot and the width swaps (`sweep_1400`, `widths_1500`): 538 passed, 0 failed | 4,090 s |
| `test-tb-payload` | 141 passed, 0 failed | 2,796 s |
| `test-tb-link-power` | 247 passed, 0 failed, range zero at sample 176 in all 18 pings | 1,089 s |
| `test-gate` | The 280-beam ping of `rates_short_1400_280` at gate level: 106 passed, 0 failed, 35,840 of 35,840 fan bytes | 5,034 s |
| `coverage-tb` | 90.4 % of the RTL's lines (5,467 of 6,045) over 14 runs: 35 passed, 0 failed | 3,307 s |
| `xcheck-tb` | 34 passed, 0 failed | 814 s |
| `model` | 8 passed, 0 failed | 345 s |

For its first hour the run shared the machine with a CI run of the same
commit (`.ci/run`, load up to 52 on 15 cores), and for about 40 minutes
after it with four CI suites run again and the out-of-context unit runs,
so the parts took longer than in the release 1.0 run: the full-length ping 12,608 s against 9,288 s,
the place and route seeds 4,037 s against 1,605 s.

## Rate part

The part ran its two simulations side by side: the pings (two
full-length 280-beam pings with a snapshot armed before `RUN`) and the
volume (eight fans of the model read out by the merger). The model took
900 s and the build 424 s. For the first five minutes of the simulations
the CI run's processes took most of the machine, because the kernel shares
the processor between sessions before it shares it between processes; from
then on the two simulations were given their own cores and first claim on
the processor.

The volume part ended at 248.2 ms of simulated time after 7,689 s. Judged
alone from a copy of its files (`rates.py --judge-only --full --part
volume`), it gave 37 passed, 3 failed; the three failures are the sums
with the pings part (load with the snapshot, load with the volume, RGMII
occupancy with the snapshot), which a judge of one part cannot form.

| Figure, volume part at 280 beams | Measured | Limit | Margin |
|---|---|---|---|
| Volume datagrams equal to the model | 20,000, and 8 of 8 fan headers | all | |
| Read-out, last fan closed to last datagram | 239 ms | 1,600 ms (the sweep) | 1,361 ms |
| RGMII occupancy over a sweep | 0.121 | 1 | 0.879 |
| Line busy over the read-out | 81.1 % | | |
| Merger output FIFO high-water | 403 of 512 | | |
| SDRAM peak over 1 ms | 157 MB/s | 340 MB/s | 183 MB/s |
| Row cycles per data beat | 0.0603 (38,578 ACTIVE for 5,759,396 beats at 9 cycles) | 0.165 | 0.104 |
| Refresh share | 0.0100 (35,429 in 24,806,427 cycles) | 7 of 700 | under 0.0001 |
| SDRAM command timing at the model | 0 violations | 0 | |
| Drop, overflow, underflow and abandon counters, refused pushes | 0 | 0 | |

The SDRAM model reported no timing fault this time. The run of commit
0aad5b4 had faulted tRP before REFRESH once in the same part
(`runs/tb_rates_280`); commit 58c3269 gives tRP and tRCD three cycles.

The pings part simulated at a median of 4,344 core cycles a second over
its 500 µs steps (3,306 to 4,886 for the middle 80 % of them), about 1.8
to 2.4 ms of simulated time a minute, slower in the pings than before
them. Its first ping fired at the ping grid's boundary near 202
ms, because the grid had taken the 20,000-sample period before `RUN`. At
06:58 it had reached 409 ms, with the first ping formed and the second
begun, and when the runner stopped it at the part's limit it had reached
555.5 ms of the about 605 ms it needed.

A copy of the pings part's files taken at 409 ms, with the half-written
last line of two running files cut, was judged alone in the same way. The
judge gives figures only for what the first ping completed:

| Figure, first 280-beam ping | Measured | Limit | Margin |
|---|---|---|---|
| Beams of ping 0 | 5,600,000 beam values bit-equal to the model | all | |
| Projector edges of ping 0 | within one tick, worst 0.00 | 1 tick | |
| Ping start spacing | 20,000 samples between the two marks | 20,000 | 0 |
| SDRAM load of ping 0, snapshot included | 27.2 MB/s (table stream 2.69, fan writer 13.99, snapshot capture 5.24, snapshot read-out 5.24) | 68 MB/s | 40.8 MB/s |
| SDRAM peak over 1 ms | 214 MB/s, from 204.1 ms (the near field of ping 0 with the snapshot capture) | 340 MB/s | 126 MB/s |
| Snapshot of ping 0 | 4,080 of 4,096 samples written so far, all equal to the model's baseband | | |

The last 16 snapshot samples were still in the testbench's output buffer
when the copy was taken, so the judge's own check of the snapshot fails on
the short file; the 4,080 samples were compared with the model's baseband
by the same function outside the judge. The engine cycles per sample, the
schedule slack, the lowest record FIFO level, the FIFO high-water marks,
the counters, the refresh and row figures of the pings and the fans come
from the monitor summary, the counter reads and the SDRAM dump that the
testbench writes at the end of the run, so none of them was measured at
full length at 280 beams.

The grid takes the reset value of `PING_SAMPLES` (20,000) at its first
announcement, about 2.5 ms after the tx reset, so writing the register
with `RUN` alone (commit 40a2d8a) changed nothing at full length. Commit
0d05111 writes 256 during configuration and the case's value with `RUN`.
In a full-length 280-beam build the first mark then came 0.2 ms after
`RUN`, at 7.685 ms instead of near 202 ms (that simulation was stopped
there). That removes about 195 ms of the 605 ms, about 80 to 100 minutes
of wall time at the measured speeds, so the part should end in about four
hours. No full-length run has been made with it.


## Place and route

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
PASS bitstream build/flow/seed3/sonar_top.bit packed from the judged configuration (1439890 bytes)
```

All four seeds routed and passed the routing check and the RGMII receive
delay check (`DEL_VALUE=39` on all five inputs), and `make crossings-seeds`
gave 13 passed, 0 failed on each. Seeds 2, 3 (the committed seed) and 4
meet every clock and hold. Seed 2, which missed core in runs 22 and 27,
now meets it at 132.6 MHz. Seed 1 misses core at 117.0 MHz, again in the
command processor: a one-hot state flag through three LUTs into
`reply_header[0]`, 7.61 ns of the 8.55 ns path in routing across the host
port (from column 35 to 48). The committed seed's worst core path is the
same kind of path (the transmit hold's core copy into `reply_header[0]`,
7.05 ns of routing, 122.5 MHz). The command processor's reply header
words are the core clock's weak point on this RTL; the registered
emission start of commit e5402bb took the subtraction off seed 2's path of
run 27 but not the state decode into the header words.

| Clock, worst of seeds 1 to 4 | Run 22 (release 1.0, commit 8ad2077) | Run 27 (commit 759f6bb) | This run (commit 64c3232) |
|---|---|---|---|
| link | 122.1 MHz | 124.9 MHz | 140.5 MHz |
| core | 116.3 MHz (seed 2) | 116.5 MHz (seed 2) | 117.0 MHz (seed 1) |
| sdram | 106.1 MHz | 105.6 MHz | 105.0 MHz |
| eth_rx | 149.7 MHz | 161.1 MHz | 161.2 MHz |
| eth_tx | 126.9 MHz | 140.7 MHz | 142.7 MHz |
| tx | 105.1 MHz | 99.9 MHz | 89.6 MHz |
| Seeds of 1 to 4 meeting | 1, 3, 4 | 1, 3, 4 | 2, 3, 4 |

The place and route seeds ran beside the CI run of the same commit and
the other parts, under a load of 25 to 52 on 15 cores, and took 4,037 s.
The placement picture of seed 3 is `placement.png`.

Synthesis of the whole design (`make synth` in this run): 22,043 LUT4,
7,112 CCU2C (36,267 LUT4 equivalents, 43 %), 47,817 flip-flops (57 %), 157
DP16KD, 131 MULT18X18D, 136 TRELLIS_DPR16X4 and 3 EHXPLLL.

## Not run or not checked

The rate part's figures above, apart from the volume part's and the first
ping's, and the second ping. The bitstream was packed and not loaded into
a device. `make test-gate-fault` ran beside the rate part on the same RTL
and caught its planted fault on the 280-beam ping (1 passed, 0 failed, 45
min).
