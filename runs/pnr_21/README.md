# Run 35: four seeds after the first round for margin

`make pnr-seeds` on commit e9960fe: the netlist of run 34 (commit c76aa54)
with the receive delay fixes, the datagram sender and transmitter
restructured for eth_tx, the stave buffer, init FIFO and delay bank reads
through the block RAM output register, the engines' kept flag pairs, the
expander's batch decision and lookup changes, the detector's two-cycle
shift, the command processor's descriptor from flip-flops and its header
word in registered stages, and the SDRAM and restart load changes. The
machine ran up to seven other jobs beside the seeds.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 112.8 | 125.2 | 117.7 | 154.8 | 142.9 | 74.5 | 0 | fails link |
| 2 | 145.1 | 124.4 | 116.1 | 162.5 | 157.3 | 93.1 | 0 | meets |
| 3 (committed) | 145.6 | 118.7 | 104.1 | 165.2 | 159.0 | 109.2 | 0 | fails core |
| 4 | 149.4 | 115.5 | 109.0 | 166.3 | 154.4 | 106.1 | 0 | fails core |

The seed table gave 5 passed, 1 failed. Against run 34 (core 123.2, 107.5,
111.8 and 110.0 MHz) core rose on seeds 2 to 4, and the reply descriptor
limits no seed. Every seed now fails on a different kind of path, each
with more than three quarters of its delay in routing:

```
seed 1 link  clocks.link_reset_sync.copies[0] -> link.g_lane[7].receiver.history (LSR)
             net link_reset (19,29) -> (14,88), 8.18 ns routing, 0.68 ns logic
seed 3 core  link.g_lane[1].bad_sync.toggle_sync.q -> link.g_lane[0].bad_sync (CRC error pulse, core side)
             1.65 ns logic, 6.77 ns routing
seed 4 core  host.commands.header_select_next -> host.commands.header_group
             net routed (48,26) -> (53,24) in 7.57 ns, 0.75 ns logic
seed 2 core  pings.desc_fifo push flag, 1.32 ns logic, 6.72 ns routing (meets)
```

## Cause

Seed 1's link reset is one fabric net from the reset synchronizer to the
history registers of all eight lanes. Lane 7 lies 59 rows away, and the
link reset cannot take a global buffer (run 26 left `core_clk` unrouted
with it on a DCCA). Seed 3's path gathers the eight lanes' CRC error
toggles on the core side into one counter pulse, across the width of the
link receiver. Seed 4's is a single register-to-register hop of the
command processor's header select, placed 7.6 ns of routing apart by the
congestion around the host port; the change of commit e9960fe left one
LUT on it, so only placement can lengthen it.

## Next

Each lane's link reset needs a copy of its own beside the lane, as the
lane eye crossings already have. The core-side gathering of the CRC error
pulses needs a register per lane before the OR. The header select hop is
a pure route and no RTL change removes it; a placement constraint on the
host port or fewer cells near it would. Not run for this netlist: the
crossings of each seed, the pack and a survey of the paths within 3 %.
The placement of the committed seed is in `placement.png`.
