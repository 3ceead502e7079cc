# Run 42: the layout after the fan writer's core reset mend

Run 42 ran `make pnr-seeds` on the RTL of commit 62c399c, whose only RTL
change from run 41 (commit 7a56a2b) is in `rtl/fan/fan_writer.sv`.

A core reset empties the bin FIFO through its hold, but the sdram side
kept its ping state and the two entries of its head stage. With words of
an unfinished bin in the stage, those words still counted towards the
next segment. The segment then asked for more words than the FIFO held of
the cut ping, wrote the stale ones and waited for ever on the next ping's
start entry. With a segment already asked for or being written, it waited
for words that the reset had removed. In both cases no fan closed after
it, the FIFO filled and every later ping was dropped for room until an
sdram reset.

The sdram side now sees the core reset through a `sync_bits`. While it
does, the head stage takes nothing from the FIFO and gives up what it
holds, and the ping in hand ends, so the next ping begins at its start
entries. A segment asked for or being written is finished with
`wr_mask` 0, which writes nothing. A fan whose end entry was taken is
complete and still gets its header, so the end entry now leaves the FIFO
when it is taken, not at the close.

The netlist (sha256 c432960a) maps to 22,510 LUT4 and 7,269 CCU2C
(37,048 LUT4 equivalents), 47,696 flip-flops and 162 DP16KD, against
37,081, 47,693 and 162 in run 41. `make synth` judged its crossings
before placement (20 passed, 0 failed). The four seeds ran side by side
beside three testbench jobs and each took 11 to 12 minutes.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 149.9 | 93.1 | 113.3 | 175.5 | 149.5 | 94.7 | 0 | fails core |
| 2 | 154.8 | 127.7 | 109.6 | 135.4 | 167.9 | 109.6 | 0 | meets |
| 3 (committed) | 146.5 | 136.0 | 112.5 | 157.8 | 147.8 | 108.0 | 0 | meets |
| 4 | 145.8 | 121.8 | 104.3 | 147.4 | 156.0 | 110.9 | 0 | meets |

Before and after, on the committed seed and the seeds that meet:

| | Run 41 (7a56a2b) | Run 42 (62c399c) |
|---|---|---|
| Seeds meeting every clock and hold | 3, 4 | 2, 3, 4 |
| Seed 3 core / sdram | 128.4 / 100.8 MHz | 136.0 / 112.5 MHz |
| Worst sdram of the seeds that meet | 100.8 MHz (seed 3) | 104.3 MHz (seed 4) |

The seed table gave 6 passed, 0 failed: the committed seed and two of the
three others meet every clock and hold, which is release 2.0's sign-off
rule. Seed 1 misses core at 93.1 MHz on the detector's accumulator block
RAM read, placed at column 35 while its reader sits at column 101:

```
seed 1 core:  detect.accumulator.0.0.DOB14 -> detect.accumulated_TRELLIS_FF_Q_35.DI          4.44 ns logic, 6.30 ns routing
seed 3 core:  host.commands.reply_length_TRELLIS_FF_Q_7.Q -> host.commands.memory_write_data_...DI   1.58 ns logic, 5.77 ns routing
seed 3 sdram: table_check.fetch_address_TRELLIS_FF_Q_7.Q -> table_check.word_delay_...DI          1.12 ns logic, 7.77 ns routing
seed 4 sdram: arbiter.taken_..._TRELLIS_FF_Q_1.Q -> arbiter.grant_..._TRELLIS_FF_Q.DI              2.02 ns logic, 7.57 ns routing
```

The same block RAM read limited seed 2 in run 41. Its 4.1 to 4.4 ns
clock-to-out without the output register leaves about 4 ns for the route,
so the seed that places the RAM far from its reader misses. The fan
writer's sdram chain, which limited seed 1 of run 41, is the worst sdram
path of seed 2 here only (109.6 MHz).

`make crossings-seeds` gave 20 passed, 0 failed on each seed. `make pack`
packed seed 3 with the identity words of the commit of this record read
back from the bitstream; its counts are in the README's status.

Seeds 5 to 8 ran afterwards on the same netlist (`make pnr-seeds SEEDS="5
6 7 8"`, whose table fails its committed-seed row because seed 3 is not in
that set). Seeds 5, 7 and 8 meet every clock and hold; seed 6 misses core
at 104.7 MHz on the ping descriptor FIFO's read pointer into the clock
enables of its output register, 1.29 ns of logic and 8.25 ns of routing:

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| 5 | 139.5 | 133.4 | 104.1 | 154.4 | 156.5 | 98.7 | 0 | meets |
| 6 | 153.1 | 104.7 | 109.5 | 142.1 | 158.2 | 114.4 | 0 | fails core |
| 7 | 154.0 | 130.7 | 109.3 | 173.5 | 160.2 | 109.5 | 0 | meets |
| 8 | 146.9 | 136.9 | 105.3 | 164.0 | 152.3 | 110.5 | 0 | meets |

`make survey` on seed 1 groups its 58 failing core endpoints into seven
groups, led by the detector's accumulator read (30 endpoints, −2.41 ns)
and the ping descriptor FIFO into the sequencer (4, −1.46 ns), so that
placement is poor in several places at once.

Not run on this netlist: `make release`. The placement picture is that of
seed 3.
