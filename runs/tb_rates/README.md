# Rates through the pins

`make test-tb-rates` (case `rates_full_1400`) ran from a clean clone of
commit 0630d64, whose RTL is that of commit 8ad2077, the RTL of release
1.0, with an empty build folder. Both parts ran side by side and the
whole target took 15,732 s (4 h 22 min) of wall time, 464 s of it the
model and 57 s the build, and gave 188 passed, 0 failed. The pings part
simulated 604.7 ms in 15,205 s (about 4,800 core cycles per second, one
thread), the volume part 228.4 ms in 5,498 s, beside the release run of
commit 9cca48e for their first two and a half hours. Every stated rate is
met; the tables below give each figure, its limit and its margin.

## What runs

Both targets run `tests/tb/rates.py` on the top-level testbench built with
`+define+RATE_MONITOR`, which adds `tests/tb/rate_monitor.sv`, in two
simulations side by side (`--part split`, commit 0630d64):

- **Pings.** The image forms two back-to-back pings at 1,400 m/s on the
  densest 256-beam near field, in sectors 0 and 1 of sweep 0. The host
  script clears `RUN` in the Ethernet reset after the first ping, so the
  second ping is the last. The run ends once both fans have closed and the
  counters have been read.
- **Volume.** `RUN` is never set. After the same configuration and an
  Ethernet reset, the testbench claims the sweep's buffer at the merger
  as the fan writer does at the first position of a sweep, so that it
  takes the registered weights, writes all eight fans of the model's sweep
  into the SDRAM model through its backdoor and closes each at the merger
  by forcing the fan writer's close outputs. The volume is therefore
  formed from eight fans of the model, which the pings part proves the
  image writes.

Before commit 0630d64 both ran in one simulation, two fans of the image
and six of the model (`--part all`, still available as `RATES_PART=all`):
its first ping waits for the ping grid at 200 ms, the second ends near
600 ms and the volume of 20,000 datagrams takes about 220 ms more, so it
needed about 800 ms of simulated time, six hours or more of wall time,
and was stopped after 61.5 ms on commit cbc6a3c. Split, the run is bounded
by the pings part, about 605 ms. The judge adds the volume merger's load,
measured in the volume part, to the busiest ping of the pings part.

| Figure | Where it is measured |
|---|---|
| Beams, fans, projector edges, volume | Beam probe, SDRAM dump, `proj_a`/`proj_b`, RGMII datagrams against the model |
| Engine cycles per range sample, schedule slack, overruns | Internal, the expander's sweep requests and issue |
| Lowest record FIFO level | Internal, the read level of the record FIFO while each ping is formed |
| FIFO high-water marks | Internal, bound into every `async_fifo` and `payload_fifo` |
| Drop, overflow and underflow counters | Counter registers read through the host script |
| Ping start spacing | `ping_sync` marks seen by the board model |
| SDRAM beats, commands and refreshes | SDRAM model pins |
| Client shares | Internal, the read and write words of the arbiter and controller |
| Volume read-out time, line occupancy | RGMII transmit pins |

## Full run

Both pings: every beam of both pings (10,240,000 beam samples in
order) and both fans (2,560,000 bytes each, headers too) equal to the
model, every projector edge of both pings within one tick (worst 0.00),
and the two `ping_sync` marks exactly 20,000 samples apart. The sdram peak window starts at 204.1 ms, in the
first ping's near field.

| Rate | Measured | Limit | Margin |
|---|---|---|---|
| Engine cycles per range sample | 1,028 over 40,000 sweeps | 1,028 (4 × 256 + 4) | 0 |
| Smallest slack of the sample schedule | 171 cycles over 39,999 samples | above 0 | 171 cycles |
| Sample period | 1,200 to 1,201 cycles | | |
| Sweep overruns | 0 | 0 | |
| Lowest record FIFO level, each ping | 1,902 records (at sample 142) | above 0 | 1,902 |
| Fan bin FIFO high-water | 126 | below 512 | 386 |
| Link frame FIFO high-water, each lane | 3 | below 512 | 509 |
| Received frame FIFO high-water | 18 | below 512 | 494 |
| Ping descriptor FIFOs high-water | 1 | below 16 | 15 |
| FIFO pushes refused, and the nine drop, overflow and underflow counters | all 0 | 0 | |
| Ping start spacing | 20,000 samples (beam path: 24,001,200 core cycles) | 20,000 | 0 |
| SDRAM load, ping 0 | 15.3 MB/s (table stream 2.46, fan writer 12.79) | below 68 MB/s | 52.7 MB/s |
| SDRAM load, ping 1 | 15.3 MB/s (table stream 2.46, fan writer 12.80) | below 68 MB/s | 52.7 MB/s |
| Busiest ping and the volume read over a sweep | 28.1 MB/s | below 68 MB/s | 39.9 MB/s |
| SDRAM peak over 1 ms | 172 MB/s (table stream 158.7) | below 340 MB/s | 168 MB/s |
| Refresh share of cycles | 0.0100 (57,454 in 40,217,669 cycles) | 7 of 700 | under 0.0001 |
| Row cycles per data beat | 0.059 (12,826 ACTIVE for 1,526,364 beats) | 0.165 | 0.106 |
| Volume: 20,000 datagrams equal to the model | 8 of 8 fan headers | | |
| Volume read-out after the last fan | 219 ms | below 1,600 ms (sweep) | 1,381 ms |
| RGMII occupancy over a sweep | 0.111 | below 1 | 0.889 |
| SDRAM peak over 1 ms, volume part | 154 MB/s | below 340 MB/s | 186 MB/s |
| Volume merger, over a sweep | 12.80 MB/s | | |
| Refresh share, volume part | 0.0100 (32,612 in 22,834,467 cycles) | 7 of 700 | under 0.0001 |
| Row cycles per data beat, volume part | 0.036 | 0.165 | 0.129 |
| FIFO pushes refused, drop and overflow counters, volume part | 0 | 0 | |

Over the read-out the RGMII line was 81 % busy with the pace gap between
datagrams, and the merger's output FIFO rose to 379 of 512 words. The
volume part simulated 228.4 ms in 5,498 s of wall time (about 5,000 core
cycles per second) beside the release run of commit 9cca48e.

## Short run

`make test-tb-rates-short` (case `rates_short_1400`, 256-sample pings) on
the tree of commit 0630d64, split: 188 passed, 0 failed in 286 s of wall
time, the pings part simulating 9.8 ms and the volume part 7.3 ms, 66 s of
it the build. It runs in CI, where it gave 188 passed in the runs of
`.ci/run` on commits 0630d64 and 7e37576. Before the split, in one
simulation, commit b5abd8f simulated 12.7 ms in 315 s of wall time (about
4,800 core cycles per second, one thread) under a load of about 30 and gave
108 passed, 0 failed, as did commits 9e42226 and cbc6a3c; case
`rates_short_1400_280` gave 108 passed, 0 failed with 1,124 engine cycles
(limit 1,124) and a slack of 75 cycles. The figures below are those of the
split run; where the one-simulation run differed, its figure is in
brackets.

| Rate | Measured | Limit | Margin |
|---|---|---|---|
| Engine cycles per range sample | 1,028 | 1,028 (4 × 256 + 4) | 0 |
| Smallest slack of the sample schedule | 171 cycles | above 0 | 171 cycles |
| Sample period | 1,200 to 1,201 cycles | | |
| Sweep overruns | 0 | 0 | |
| Lowest record FIFO level, each ping | 481 records | above 0 | 481 |
| Fan bin FIFO high-water | 221 | below 512 | 291 |
| Link frame FIFO high-water, each lane | 3 | below 512 | 509 |
| Received frame FIFO high-water | 18 | below 512 | 494 |
| Ping descriptor FIFOs high-water | 1 | below 16 | 15 |
| Drop, overflow and underflow counters | all 0 | 0 | |
| Ping start spacing | 256 samples | 256 | 0 |
| SDRAM load, ping 0 | 83.7 MB/s | below 340 MB/s (short ping) | 256 MB/s |
| SDRAM load, ping 1 | 82.9 MB/s | below 340 MB/s (short ping) | 257 MB/s |
| SDRAM peak over 1 ms | 192 MB/s | below 340 MB/s | 148 MB/s |
| Busiest ping and the volume read | 96.5 MB/s | below 340 MB/s (short ping) | 243 MB/s |
| Refresh share of cycles | 0.0100 | 7 of 700 | under 0.0001 |
| Row cycles per data beat | 0.034 | 0.165 | 0.131 |
| Volume read-out after the last fan | 2.89 ms (2.82) | below 20.5 ms (sweep) | 17.6 ms |
| RGMII occupancy over a sweep | 0.112 | below 1 | 0.888 |

The short ping carries the whole stream of its table (71 MB/s of table
stream against 12 MB/s of fan writes) in 2.56 ms, so its load limit is a
fifth of the usable rate scaled by the ping period, which the usable rate
itself caps. The full run is judged against 68 MB/s. The row overhead
means that this access pattern could use 383 MB/s of the 400 MB/s peak,
against the 340 MB/s of the budget. Over the read-out the RGMII line was
79 % busy (81 %), with 256 volume and 8 fan header datagrams.

## Failures on the way

The first short run, on commit 9e42226, gave 102 passed, 5 failed. The engine figure counted
the take cycle as well as the 1,028 issue cycles (1,029), so the monitor
now counts from the first issue cycle. `COUNT_ABANDONED` read 1, because a
released force keeps its value until the driver writes again, so the
merger saw every preloaded fan close twice (14 closes for 8 fans) and the
second close of position 7 abandoned the queued volume. The testbench now
forces the close low for a cycle before it releases it. The three SDRAM
load checks failed at 83.7, 82.9 and 96.5 MB/s against 68 MB/s, because
the short ping carries a whole table stream, which led to the scaled limit
above.

## Checks seen failing

`python3 tests/tb/rates.py --judge-only --plant all rates_short_1400`
judges the files of the last run again with every limit moved just past
its figure and one value flipped in each of the model's beam, fan, header
and volume files and one projector edge moved by two ticks. On the one
simulation it gave 7 passed, 50 failed; on the split run (`--part split`,
commit c33c641) 11 passed, 77 failed. The eleven that pass report that the
case and the files of each part exist, that the pings pair and that eight
fan headers were sent. With an empty build folder (`--build` pointing
anywhere else) the one-simulation command failed all of them, 31 failed
and 1 passed (the case file). Judged alone, the full run's volume part
gives 37 passed, 1 failed: the load of the busiest ping plus the volume
read fails as not measured without the pings part.

## Not checked

The snapshot clients (capture and read-out, 10.4 MB/s in the budget) are
not exercised, so their share is neither measured nor added to the load.
The volume is formed in a simulation of its own from eight fans of the
model, so the merger's read overlaps no ping and the fans that the image
writes are compared with the model in the pings part rather than carried
into the volume; the volume's load is added to the busiest ping by
arithmetic. How far the second ping's table stream and near-field burst overlapped the first ping's last fan writes was not read from the rows. The row cost is taken as the budget's 7 cycles per ACTIVE
rather than measured. The lowest record FIFO level is not compared with
the loader model's prediction. The 280-beam cases (`rates_short_1400_280`,
`rates_full_1400_280`) exist for the second release; the full one has not
been run.
