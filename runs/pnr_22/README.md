# Run 36: four seeds with a link reset copy per lane

`make pnr-seeds` on commit 2a6b2a4, the netlist of run 35 (commit e9960fe)
with the table checker's commit registered on arrival, the four-state
fixes (simulation-only RAM clearing, package-scoped constants, the
`inside` operator and the command processor's source groups written for
Icarus), the restart outcomes, and a link reset copy beside each lane with
each lane's CRC error pulse registered before the count. The seeds ran
beside a CI run and a four-state run. `make crossings-seeds` and `make
pack` followed on the same tree.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 166.0 | 129.4 | 107.6 | 160.1 | 135.4 | 94.7 | 0 | meets |
| 2 | 138.6 | 109.5 | 103.5 | 157.4 | 153.2 | 90.2 | 0 | fails core |
| 3 (committed) | 138.7 | 127.1 | 103.1 | 152.6 | 145.6 | 107.4 | 0 | meets |
| 4 | 154.8 | 133.5 | 107.4 | 157.6 | 153.2 | 90.4 | 0 | meets |

The seed table gave 6 passed, 0 failed: the committed seed and two of the
three others meet every clock and hold, the sign-off rule of release 2.0.
Seed 1's link clock went from 112.8 to 166.0 MHz with the reset copies.
Seed 3's core went from 118.7 to 127.1 MHz. `make crossings-seeds` gave
20 passed, 0 failed on each seed, and `make pack` packed seed 3 with the
identity words read back from the bitstream (10 and 6 passed, 0 failed;
`IMAGE_COMMIT` 0xAB194FDD, the HEAD at pack time, whose RTL is that of
2a6b2a4).

## Seed 2

Seed 2 misses core at 109.5 MHz on the ping descriptor passed from the
sequencer's descriptor FIFO in the transmit domain's crossing to the
ping tracker's FIFO, a block RAM read without its output register and a
route of 27 columns and 36 rows:

```
Info:   clk-to-q  4.26  4.26 Source transmit.sequencer.desc_fifo.g_fabric_output.memory.0.0.DOB10
Info:    routing  4.74  9.01 Net desc[28] (91,46) -> (64,82)
Info:      setup  0.13  9.14 Source pings.desc_fifo.g_fabric_output.memory.0.0.DIB10
Info: 4.39 ns logic, 4.74 ns routing
```

The descriptor FIFO's read takes the block RAM's clock-to-output of 4.26
ns and then the whole route to the next FIFO's write port. The FIFO's
output register (`OUTPUT_REG`) or `RAM_OUTPUT` would take the
clock-to-output off the route. Not changed in this run.

## Before and after

| Seed | Run 34 (c76aa54) | Run 35 (e9960fe) | Run 36 (2a6b2a4) |
|---|---|---|---|
| 1 | meets (core 123.2) | link 112.8 | meets (core 129.4) |
| 2 | core 107.5, eth_tx 121.4 | meets (core 124.4) | core 109.5 |
| 3 | core 111.8 | core 118.7 | meets (core 127.1) |
| 4 | core 110.0 | core 115.5 | meets (core 133.5) |

Not checked: a survey of the paths within 3 % of each clock on this run,
and seeds 5 to 8. The placement of the committed seed is in
`placement.png`.
