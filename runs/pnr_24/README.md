# Runs 39 to 41: the layout after the fan writer's reset count

Run 39 ran `make pnr-seeds` on the RTL of commit cf3dcf9, whose only RTL
change from run 38 (commit bdc0db5) is in `rtl/fan/fan_writer.sv`: the
core side counts the end entries queued from pings not dropped for room,
the sdram side toggles a flip-flop outside its reset for each fan closed
from them, and the fans still queued when the FIFO's hold releases after
an sdram reset each pulse `ping_overflow` once. The netlist (sha256
eb83bda2) maps to 37,118 LUT4 equivalents, 47,693 flip-flops and 162
DP16KD, against 37,009, 47,669 and 162 in run 38. `make synth` judged its
crossings before placement (20 passed, 0 failed), with the new
`reset_sync` named `sdram_reset_cross` as in the merger, because the
check takes its reset chains from a list of instance names.

The four seeds ran side by side on a quiet machine and each took 12 to
13 minutes, against 26 to 38 minutes beside other work in run 38.

Run 40 ran `make pnr-seeds` on commit 22d2624. After run 39, `fan_stall_1400_280` showed that the drop for room
reached `ping_overflow` a cycle later than before, because the first form
registered the port once more. The port is now the room drop's register
ORed with a lost-fan pulse, and a lost fan is taken only in a cycle
without a room drop. The netlist (sha256 a02e85fd) maps to 37,111 LUT4
equivalents, 47,693 flip-flops and 162 DP16KD, and its crossings gave 20
passed, 0 failed. Each seed took 13 to 15 minutes beside seven testbench
simulations.

Run 41 ran `make pnr-seeds` on commit 7a56a2b, the RTL of this record's
commit. An independent review of the change after run 40 found that a
ping dropped for its unloaded bank, which the beam path counts in
`COUNT_DROPPED` and whose fan still closes, was counted a second time
when an sdram reset lost its fan. Its end entry and its close are now
left out of the count on both sides, as for a ping dropped for room. The
netlist (sha256 bbabbeda) maps to 22,553 LUT4 and 7,264 CCU2C (37,081
LUT4 equivalents), 47,693 flip-flops and 162 DP16KD, and its crossings
gave 20 passed, 0 failed. Each seed took 20 to 23 minutes beside a CI
run.

## Run 41

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 154.4 | 130.6 | 98.5 | 174.4 | 155.9 | 114.8 | 0 | fails sdram |
| 2 | 152.8 | 104.1 | 107.1 | 162.3 | 162.0 | 103.2 | 0 | fails core |
| 3 (committed) | 160.5 | 128.4 | 100.8 | 182.5 | 133.6 | 113.7 | 0 | meets |
| 4 | 129.7 | 132.9 | 109.9 | 157.2 | 158.3 | 92.0 | 0 | meets |

The seed table gave 6 passed, 0 failed: the committed seed and seed 4
meet every clock and hold, which is release 2.0's sign-off rule.

Seed 2 misses core at 104.1 MHz on the detector's accumulator block RAM,
read without its output register, whose 4.10 ns clock-to-out leaves 5.33
ns for the route to `detect.accumulated`. Seed 1 misses sdram at 98.5 MHz
on the fan writer's sdram side, from a register through a carry chain to
the clock enable of a state register, 2.48 ns of logic and 7.67 ns of
routing:

```
seed 1: fans.wr_data_..._CCU2C_S1_7_A0_TRELLIS_FF_Q -> fans.close_toggle_TRELLIS_FF_Q_CE_..._TRELLIS_FF_Q_1.CE   2.48 ns logic, 7.67 ns routing
seed 2: detect.accumulator.0.0.DOA12 -> detect.accumulated_TRELLIS_FF_Q_49.DI                                    4.28 ns logic, 5.33 ns routing
seed 3: arbiter.eligible_next_... -> fans.head_stage.out_data_..._TRELLIS_FF_Q.CE                                1.48 ns logic, 8.45 ns routing
```

The chain is eight LUT levels after the carry, and its second-last hop
passes the arbiter's write handshake. Synthesis named the last flip-flop
after the close toggle's enable, which shares the decode of the `CLOSE`
state. The same chain, with 2.48 ns of logic, is the worst sdram path of
seed 4 here (109.9 MHz), of seed 2 in run 40 and of seeds 6 and 7 in run
39. In run 38 a fan writer chain with 2.02 ns of logic, through the
arbiter to the bin FIFO's head, was seed 3's worst sdram path (111.5
MHz). The mend touched the sdram side only with the close toggle, so it
may have lengthened this chain by a LUT, which was not traced further.
Seed 3's sdram margin is 0.8 %.

`make crossings-seeds` gave 20 passed, 0 failed on each seed of run 41.
`make pack` packed seed 3 with the identity words of the commit of this
record read back from the bitstream (10 passed, 0 failed).

## Run 40

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 151.9 | 139.2 | 116.0 | 177.5 | 156.6 | 85.4 | 0 | meets |
| 2 | 147.1 | 132.6 | 112.8 | 171.1 | 147.8 | 110.7 | 0 | meets |
| 3 (committed) | 138.0 | 132.3 | 112.0 | 158.8 | 153.4 | 96.1 | 0 | meets |
| 4 | 150.5 | 115.8 | 116.1 | 158.3 | 153.0 | 112.7 | 0 | fails core |

The seed table gave 6 passed, 0 failed: the committed seed and two of the
three others meet every clock and hold, which is release 2.0's sign-off
rule. Seed 4 misses core at 115.8 MHz on a command processor path, as in
run 38, from the payload length field's carry chain into the next header
group, 1.95 ns of logic and 6.68 ns of routing:

```
Source host.commands.payload_length_field_LUT4_Z_B_..._CCU2C_COUT_S1_CCU2C_S1_CIN_...
Sink   host.commands.header_group_next_LUT4_Z_123_C_..._TRELLIS_FF_Q_1.DI
1.95 ns logic, 6.68 ns routing
```

The worst core paths of the other seeds lie in the expander (seed 1, its
`closes_due` into a record's write enable), the command processor (seed
2) and the register file (seed 3). The sdram clock's worst paths lie in
the arbiter, the merger and, on seed 2, the fan writer's sdram side
(2.48 ns of logic, a carry chain into a clock enable, which the mend did
not touch), all at 112 MHz or more.

`make crossings-seeds` gave 20 passed, 0 failed on each seed of run 40.
`make pack` packed seed 3 with the identity words of commit 4aeaddd, whose
RTL is that of 22d2624, read back from the bitstream (10 passed, 0
failed; the tree was clean).

## Run 39

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 147.4 | 121.6 | 116.9 | 149.5 | 159.6 | 120.3 | 0 | meets |
| 2 | 138.9 | 122.1 | 119.2 | 166.0 | 150.5 | 111.9 | 0 | meets |
| 3 (committed) | 155.5 | 124.2 | 102.9 | 134.1 | 151.0 | 101.8 | 0 | meets |
| 4 | 134.5 | 129.5 | 106.2 | 153.8 | 146.8 | 93.4 | 0 | meets |

The seed table gave 6 passed, 0 failed, with every seed meeting every
clock and hold, the first run to do so on all four. Run 40 replaced it
because the RTL changed after it. Each seed's report
of `make pnr` gave 27 passed, 0 failed, with every global net on its
line. `make crossings-seeds` gave 20 passed, 0 failed on each seed.
`make pack` packed seed 3 with the identity words of commit cf3dcf9 read
back from the bitstream (10 passed, 0 failed; the tree was clean). None
of run 39's results is the layout of the final RTL.

The margins are thin. Core on seeds 1 and 2 ends in the beam expander,
on paths whose routing is five times their logic:

```
seed 1: beams.expander.start_match_q -> beams.expander.start_match_q_LUT4_B    1.29 ns logic, 6.93 ns routing
seed 2: beams.expander.not_loaded_event ... -> ... not_loaded_event ...LUT4_Z_1 1.29 ns logic, 6.89 ns routing
seed 3: beams.expander.ping_take -> beams.expander.request_valid ...            1.29 ns logic, 6.76 ns routing
```

The sdram clock of seed 3 ends in the merger's request issue, 1.91 ns of
logic and 7.81 ns of routing (`merger.issue_valid` carry into
`merger.issue_kind`). Neither unit was changed here, and the fan writer
appears in no worst path.

## Before and after

| Seed | Run 38 (bdc0db5) | Run 39 (cf3dcf9) | Run 40 (22d2624) | Run 41 (7a56a2b) |
|---|---|---|---|---|
| 1 | meets (core 130.2) | meets (core 121.6) | meets (core 139.2) | sdram 98.5 |
| 2 | core 117.6 | meets (core 122.1) | meets (core 132.6) | core 104.1 |
| 3 | meets (core 125.4) | meets (core 124.2, sdram 102.9) | meets (core 132.3) | meets (core 128.4, sdram 100.8) |
| 4 | core 112.2 | meets (core 129.5) | core 115.8 | meets (core 132.9) |

A change of about 100 LUTs in the fan writer moved every seed's
placement, so the seed that misses or meets follows the placer more than
the change. Seed 4 met in runs 39 and 41 and missed in run 40 on a
command processor path that no change touched, and seed 2 missed in run
41 on the detector's block RAM read.

## Seeds 5 to 8 of run 39

Seeds 5 to 8 ran on run 39's netlist (`make pnr-seed-5` to
`pnr-seed-8` side by side, beside two testbench runs), to see how far the
margins reach:

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| 5 | 146.6 | 119.7 | 118.2 | 146.6 | 140.3 | 104.3 | 0 | fails core |
| 6 | 156.5 | 128.3 | 120.6 | 162.7 | 155.4 | 112.9 | 0 | meets |
| 7 | 155.4 | 112.3 | 100.0 | 153.6 | 152.1 | 103.1 | 0 | fails core and sdram |
| 8 | 168.5 | 124.9 | 112.3 | 157.7 | 152.2 | 115.5 | 0 | meets |

Six of the eight seeds meet. Seed 5 misses core by 0.3 MHz on the
expander's `ping_take` (1.29 ns logic, 7.06 ns routing) and seed 7 by
7.7 MHz on its `not_loaded_event` (1.29 ns logic, 7.61 ns routing). Seed
7's sdram clock misses by 0.01 MHz on a carry chain of the fan writer's
sdram side into a clock enable, 2.48 ns of logic and 7.52 ns of routing,
of which 2.26 ns is the last hop to the enable. The mend added only the
close toggle to the sdram side, so the chain is older logic that this
placement stretched.

Not checked: seeds 5 to 8 on the netlists of runs 40 and 41, a survey of
the paths within 3 % of each clock, and the expander, merger, command
processor and fan writer paths out of context on the full device's
placement. The placement of run 41's committed seed is in
`placement.png`.
