# Run 45: the overtake registered alone, and the checker's bank sum

Run 45 ran `make pnr-seeds` on the netlist of commit ab3de8a, which
changes `rtl/beam/beam_expander.sv` and `rtl/sdram/table_checker.sv` from
run 44 (`runs/pnr_27`).

Run 44 had put the expander's 16-bit start compare in front of the new
`info_write` register, which became the worst core path of two seeds.
Here only the overtake is registered a cycle early, from terms that hold
no compare, and the write is one LUT from flip-flops (`boundary ||
info_overtaken`), with a kept copy of the overtake for the flags. The
table checker's fetched counter word is the OR of the nine banks, each
masked by a select register kept beside its RAM, instead of five LUT
levels of compares on the bank number. A simulation check in each unit
compares the new form with the old in every cycle, and each was seen to
stop its unit testbench on a broken copy.

The netlist maps to 37,053 LUT4 equivalents and 47,722 flip-flops.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 160.2 | 115.2 | 107.0 | 162.6 | 144.0 | 108.2 | 0 | fails core |
| 2 | 145.6 | 121.2 | 112.3 | 141.6 | 152.2 | 109.2 | 0 | meets |
| 3 (committed) | 154.7 | 117.0 | 110.5 | 157.2 | 151.3 | 103.2 | 0 | fails core |
| 4 | 146.9 | 120.4 | 101.8 | 157.3 | 154.4 | 109.9 | 0 | meets |

| | Run 43 (18a0dd2) | Run 44 (ebd77a5) | Run 45 (ab3de8a) |
|---|---|---|---|
| Worst sdram of seeds 1 to 4 | 88.7 MHz | 89.6 MHz | 101.8 MHz |
| Worst core of seeds 1 to 4 | 118.1 MHz | 122.9 MHz | 115.2 MHz |
| Seeds of 1 to 4 meeting every clock and hold | 3 | 2 | 2, 4 |

Every seed now meets sdram, and no failing path runs through the
expander's record write or the checker's bank select. The seed table
failed its committed-seed row (5 passed, 1 failed). The core misses are
in the register file (`make survey`):

```
seed 3 core: registers -> clocks.rx_toggle_sync, 3 endpoints, slack -0.211 ns, 0.935 ns logic, 7.609 ns routing
             net count_duty_TRELLIS_FF_DI_Q[2] (fan-out 404) 4.769 ns, bit 2 of registers.state
seed 1 core: registers -> registers.table_memory, slack -0.351 ns, 1.469 ns logic, 7.215 ns routing
             clocks.core_reset_sync -> host.address_cross, 16 endpoints, slack -0.183 ns
```

Bit 2 of the register file's state drove 404 loads across the unit,
because every block that acts on a step decoded the state itself. Run 46
flags the identify, check, decode and access steps in kept registers of
their own. The table memory address path and the bus crossing's reset
guard of seed 1 were left as they are. `make crossings-seeds` and `make
pack` were not run on this netlist. The placement picture is that of
seed 3.
