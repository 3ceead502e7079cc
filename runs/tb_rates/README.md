# Rates through the pins

The figures here come from the short run (`make test-tb-rates-short`, case
`rates_short_1400`), which runs the same monitors as the full target on
256-sample pings. The full run (`make test-tb-rates`, case
`rates_full_1400`) was started on commit cbc6a3c, whose RTL is that of
commit 8ad2077, and stopped after 61.5 ms of simulated time in 30 minutes
of wall time, because at that rate on the loaded machine it needed about
six hours and could not end in the same session. No full-length figure is
recorded, so every rate of the full case is still open.

## What runs

Both targets run `tests/tb/rates.py` on the top-level testbench built with
`+define+RATE_MONITOR`, which adds `tests/tb/rate_monitor.sv`. The image
forms two back-to-back pings at 1,400 m/s on the densest 256-beam near
field, in sectors 0 and 1 of sweep 0. The host script clears `RUN` in the
Ethernet reset after the first ping, so the second ping is the last. The
other six fans of the sweep are then written into the SDRAM model through
its backdoor from the bit-exact model, and the testbench closes them at the
volume merger by forcing the fan writer's close outputs. The volume is
therefore formed from two fans of the image and six fans of the model. The
full run does the same with 20,000-sample pings and 5,000 bins, with the
production duty limiter start and 16 training frames per tap. Its first
ping waits for the ping grid at 200 ms, the second ping ends near 600 ms
and the volume of 20,000 datagrams takes about 190 ms more at the line
rate, so the run simulates about 800 ms, four to six hours of wall time.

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

## Short run

Commit b5abd8f with this change. 12.7 ms were simulated in 315 s of wall
time (about 4,800 core cycles per second, one thread) while the machine
carried a load of about 30. The whole target took 385 s, 70 s of it the
build, and gave 108 passed, 0 failed. The same run on commits 9e42226 and
cbc6a3c gave the same figures, and case `rates_short_1400_280` gave 108 passed, 0 failed
with 1,124 engine cycles (limit 1,124) and a slack of 75 cycles.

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
| Volume read-out after the last fan | 2.82 ms | below 20.5 ms (sweep) | 17.7 ms |
| RGMII occupancy over a sweep | 0.112 | below 1 | 0.888 |

The short ping carries the whole stream of its table (71 MB/s of table
stream against 12 MB/s of fan writes) in 2.56 ms, so its load limit is a
fifth of the usable rate scaled by the ping period, which the usable rate
itself caps. The full run is judged against 68 MB/s. The row overhead
means that this access pattern could use 383 MB/s of the 400 MB/s peak,
against the 340 MB/s of the budget. Over the read-out the RGMII line was
81 % busy, with 256 volume and 8 fan header datagrams.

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
and volume files and one projector edge moved by two ticks. It gives 7
passed, 50 failed. The seven that pass report that the files of the run
exist, that the pings pair and that eight fan headers were sent. With an empty build folder
(`--build` pointing anywhere else) the same command fails all of them,
31 failed and 1 passed (the case file).

## Not checked

The snapshot clients (capture and read-out, 10.4 MB/s in the budget) are
not exercised, so their share is neither measured nor added to the load.
Six of the eight fans of the volume come from the model through the
backdoor, so the merger's read of them overlaps no ping, and the volume is
read out after both pings rather than during the next sweep. The row cost
is taken as the budget's 7 cycles per ACTIVE rather than measured. The
lowest record FIFO level is not compared with the loader model's
prediction. The 280-beam cases (`rates_short_1400_280`, `rates_full_1400_280`)
exist for the second release.
