# Run 44: the expander's record write from flip-flops

Run 44 ran `make pnr-seeds` on commit ebd77a5, which changes only
`rtl/beam/beam_expander.sv` from run 43. In run 43 three of eight seeds
missed core on the expander's record write, `ping_take` through the
boundary and `ping_info_write` into the enables of `info_flags`, with the
`ping_info_write` LUT placed between the expander's control and the
records (`runs/pnr_26`). Here the write and the overtake were registered
a cycle early from the next state of their terms, half_ready_valid, the
start compare, `pending_valid` and `closes_due`, with a kept copy for the
flags. A simulation check stops the run if the early decision differs
from its terms, and a copy without the overtake term stopped `make
test-beam` in case `linkpending`.

The netlist (sha256 2e2270ee) maps to 37,075 LUT4 equivalents and 47,715
flip-flops.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 140.3 | 122.9 | 99.8 | 161.1 | 144.8 | 105.5 | 0 | fails sdram |
| 2 | 144.2 | 129.8 | 108.3 | 156.7 | 152.2 | 109.3 | 0 | meets |
| 3 (committed) | 136.9 | 129.3 | 89.6 | 168.5 | 150.8 | 114.9 | 0 | fails sdram |
| 4 | 152.3 | 124.6 | 90.9 | 145.3 | 147.0 | 90.5 | 0 | fails sdram |

| | Run 43 (18a0dd2) | Run 44 (ebd77a5) |
|---|---|---|
| Seeds of 1 to 4 meeting core | 3, 4 | 1, 2, 3, 4 |
| Worst core of seeds 1 to 4 | 118.1 MHz | 122.9 MHz |
| Seeds of 1 to 4 meeting every clock and hold | 3 | 2 |

Core now meets on every seed, but the seed table failed its committed-seed
row (5 passed, 1 failed). On seeds 2 and 3 the worst core path ends at the
new `info_write` flip-flop, from `ping_valid_q` through the 16-bit start
compare and the next-state terms, 1.84 ns of logic, so the early write
moved the compare's depth in front of a new register. Each sdram miss is
one or two endpoints (`make survey`):

```
seed 1 sdram: table_check -> table_check, slack -0.020 ns, 1.295 ns logic, 8.725 ns routing
seed 3 sdram: table_check -> table_check, slack -1.155 ns, 1.295 ns logic, 9.860 ns routing
              net table_check.bank_selected_LUT4_Z_14_D[1] 6.71 ns from (92,80) to (87,79)
seed 4 sdram: merger.weight_memory -> merger, slack -1.002 ns, 4.263 ns logic, 6.739 ns routing
```

The table checker's misses run from the fetch address through five LUTs
of compares on the bank number, which select one of nine counter banks,
into `counter_held`. On seed 3 one of its nets detours 6.71 ns between
tiles five columns apart. The checker path limited seed 3 of run 42 too.

Run 45 therefore registers only the overtake early and forms the write in
one LUT from flip-flops, so that the start compare stays in front of
`start_match_q` alone, and selects the counter bank as a sum of banks
masked by a select register kept beside each bank. The merger's weight
read was left as it is, because a registered read would add a cycle to
every layer load of the merge. `make crossings-seeds` and `make pack`
were not run on this netlist. The placement picture is that of seed 3.
