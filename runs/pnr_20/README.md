# Run 34: four seeds of the first release 3.0 netlist

`make pnr-seeds` on commit c76aa54, the release 2.0 RTL with the reply
header in distributed RAM (3b94591), the RGMII receive delay set by
register (01b837e), the beam path's block RAM output registers (8402b1f)
and the lane eye report and image identity memory (c76aa54). The SDRAM and
restart load changes came later and are not in this netlist. The machine
ran eight other jobs beside the four seeds, under a load of about 19.
`make survey SURVEY_MARGIN=0.25` listed every endpoint within 3 % of its
clock (0.25 ns at 120 MHz) on each seed.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 148.9 | 123.2 | 109.8 | 166.1 | 149.3 | 95.1 | 0 | meets |
| 2 | 152.7 | 107.5 | 104.9 | 169.5 | 121.4 | 99.9 | 0 | fails core, eth_tx |
| 3 (committed) | 138.8 | 111.8 | 107.8 | 165.3 | 142.7 | 101.3 | 0 | fails core |
| 4 | 149.8 | 110.0 | 109.6 | 161.9 | 148.6 | 98.9 | 0 | fails core |

The seed table gave 5 passed, 1 failed ("committed seed 3 meets every
clock and hold"). Release 2.0 gave core 117.0, 132.6, 122.5 and 129.4 MHz
on the same seeds.

## Cause

The reply header no longer limits any seed, but the reply descriptor's
write data took its place on seeds 1 to 3. Synthesis builds the
descriptor's length fields with carry chains in the push cycle and shares
their LUTs with the header word sources, so one state flag of fan-out 42
and the descriptor's own registers reach the FIFO's write data through up
to seven LUTs and a 16-bit carry chain:

```
seed 2  host.commands -> host.reply_descriptor_fifo: slack -0.971 ns, 1.655 ns logic, 7.649 ns routing
seed 3  host.reply_descriptor_fifo -> host.reply_descriptor_fifo: slack -0.609 ns, 1.683 ns logic, 7.259 ns routing
seed 1  host.reply_descriptor_fifo -> host.commands: slack 0.218 ns, 0.935 ns logic, 7.180 ns routing
```

Seed 4 failed on one flip-flop of beam engine 10, `first_q_s21`, whose 20
loads lie 74 columns away, and had the detector's shift of the bin sum
within 0.19 ns:

```
seed 4  beams.chain -> beams.chain: slack -0.754 ns, 0.575 ns logic, 8.512 ns routing
        net beams.chain.engines[10].unit.first_q_s21 (fan-out 20) (40,20) -> (114,29)
seed 4  detect -> detect: slack -0.191 ns, 1.475 ns logic, 7.049 ns routing
```

Seed 2's eth_tx path is the datagram sender's volume payload handshake,
the same path that `make ooc-host` showed at 149.7 MHz after commit
3b94591.

## Next

The descriptor fields are to be formed in registers ahead of the push,
apart from the header word sources. The engine's `first_q` register is to
be copied beside its loads and the detector's shift split over two
cycles. Each path within 3 % of its clock on any seed is taken in the next
run. The placement of the committed seed is in `placement.png`.

Not checked in this run: the crossings of each seed and the pack, since no
committed seed met.
