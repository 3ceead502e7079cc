# Full-length ping through the pins

`make test-tb-full` ran case `full_1500` once: one 20,000-sample ping at
1,500 m/s, 256 beams, 5,000 bins, with the production duty limiter start
(a 31 ms cool-down after configuration) and 16 training frames per tap. The
tree was commit 75cd000. Verilator simulated 404.5 ms in 6,895 s of wall
time (7,040 core cycles per second, one thread) while other jobs shared
the machine.

## Result

61 passed, 4 failed.

```
PASS beams_0_bit_equal  all equal
PASS fan_0_bins_equal  2560000 of 2560000 bytes
PASS fan_0_header_equal  (827212102, 0, 0, 0, 0, 256, 5000, 1, 4996, 0, 3, 0)
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS ping_numbers_paired  model [0], image [0, 1], first mark 0
FAIL phy_waited_for_1_pings  0 at 25799.0 us
FAIL phy_waited_for_1_pings  0 at 55839.6 us
FAIL phy_reply_word_14  word 0 is 00000005, expected 00000006
FAIL phy_script_complete  14 commands, 0 retransmits, 0 timeouts
```

Every beam of all 20,000 samples, the whole 2.56 MB fan, its header (first
overlapping bin 4,996) and every projector edge are equal to the model.

## Cause of the four failures

The host script of the case is the one written for the short pings. It
waits 20 ms and then 30 ms for pings to be formed, which is shorter than
the 31 ms cool-down plus the 200 ms ping, so both waits time out, the
Ethernet reset in its middle lands before the ping, and the last register
read (reply 14, which read 5 where the script expected 6) is taken while
the ping is still being formed. These are faults of the script's timing for this case,
not of the image: the beams, fan and edges that the script does not time
are all equal. The fix is to scale the script's waits with the ping period
and to read the counters after the ping ends; it has not been made or run.

## Not checked

The full run was not repeated after the later timing passes on the beam
path, link receiver, host port and table checker. The short runs (`make
test-tb`, `make test-tb-speeds`) were.

## Second run, with the host script's waits scaled

`make test-tb-full` ran again on commit 6fd9a11, after the host script's
waits were made to scale with the ping period. Verilator simulated
404.5 ms in 12,378 s of wall time (3,935 core cycles per second, one
thread) while place-and-route runs and unit simulations loaded the machine.

```
PASS phy_waited_for_1_pings  1 at 402724.8 us
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS beams_0_bit_equal  all equal
PASS fan_0_bins_equal  2560000 of 2560000 bytes
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
69 passed, 0 failed
```

| Run | Commit | Result |
|---|---|---|
| First | 75cd000 | 61 passed, 4 failed (script waits) |
| Second | 6fd9a11 | 69 passed, 0 failed |

The second run is of the RTL before the timing round of commits d31dec5
and after (registered unit inputs, reset copies, the slot decision formed
and applied over two cycles, the detector's registered multipliers). It
was not repeated on that RTL, whose short pings pass (`make test-tb`).

## Third run, after the timing rounds of runs 13 to 16

`make test-tb-full` ran again on commit 5584c64, which carries every RTL
change of the timing rounds recorded in runs 13 to 16 (global reset lines,
datagram sender, stream control, register file, engines, detector,
half-band, table checker, snapshot and lane aligner). Verilator simulated
404.5 ms in 6,366 s of wall time (7,625 core cycles per second, one
thread) beside a place-and-route run and CI.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS beams_0_bit_equal  all equal
PASS fan_0_bins_equal  2560000 of 2560000 bytes
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS top_full_1500_within_time  6370 s of 21600 s
69 passed, 0 failed
```

## Fourth run, after the register decode moved to the accept step

`make test-tb-full` ran on commit 54f7734 (the register file's address
decode in the accept step, and copies of the expander's ping serial and of
the merger's weight). Verilator simulated 404.5 ms in 11,382 s of wall
time (4,267 core cycles per second, one thread) while up to thirteen
place-and-route runs and CI shared the machine.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS top_full_1500_within_time  11382 s of 21600 s
PASS beams_0_bit_equal  all equal
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS fan_0_bins_equal  2560000 of 2560000 bytes
69 passed, 0 failed
```

## Fifth run, on the RTL that closed timing

Commit df18a0c, the RTL that closed timing in run 18, changes only how
those copies are written (each set in an always block of its own, so that
synthesis keeps them apart). `make test-tb-full` on it simulated 404.5 ms
in 11,346 s of wall time (4,278 core cycles per second, one thread)
beside place-and-route runs and CI.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS top_full_1500_within_time  11352 s of 21600 s
PASS beams_0_bit_equal  all equal
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS fan_0_bins_equal  2560000 of 2560000 bytes
69 passed, 0 failed
```

## Sixth run, after the fourth timing round

Commit 314c613, the RTL of run 19, registers a cycle ahead the decisions of
the beam control, engines, command processor, register file, fan writer
and table checker, and an access of the register bus takes six core
cycles instead of five. `make test-tb-full` on it, from a clean clone,
simulated 404.5 ms in 10,022 s of wall time (4,843 core cycles per
second, one thread) beside place-and-route runs and CI.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS top_full_1500_within_time  10029 s of 21600 s
PASS beams_0_bit_equal  all equal
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS fan_0_bins_equal  2560000 of 2560000 bytes
69 passed, 0 failed
```

## Seventh run, in the first release run

Commit 552e63d carries the RTL of commit 8ad2077 (the record FIFO's head
shown from its empty flag alone, and the forms that Icarus rejected
rewritten) and the stream control checker bound into the testbench.
`make test-tb-full`, as a part of `make release` from a clean clone,
simulated 404.5 ms in 10,238 s of wall time (4,741 core cycles per second,
one thread) beside the other parts of the release (`runs/release_1`). The
checker did not fire.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS beams_0_bit_equal  all equal
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS fan_0_bins_equal  2560000 of 2560000 bytes
69 passed, 0 failed
```

## Eighth run, in release 1.0

Commit 9cca48e, the same RTL and testbench as the seventh run.
`make test-tb-full`, as a part of `make release` from a clean clone
(`runs/release_2`), simulated 404.5 ms in 9,164 s of wall time (5,297 core
cycles per second, one thread) beside the other parts of the release and,
for most of it, the two simulations of the rate run. The checker did not
fire.

```
PASS phy_script_complete  14 commands, 0 retransmits, 0 timeouts
PASS top_full_1500_within_time  9164 s of 21600 s
PASS beams_0_bit_equal  all equal
PASS tx_0_within_one_tick  worst 0.00 ticks, 0 outputs with a wrong edge count
PASS fan_0_bins_equal  2560000 of 2560000 bytes
69 passed, 0 failed
```
