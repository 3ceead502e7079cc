# Full-design place and route, run 9

The netlist of commit beeb9f7, which differs from run 8 by the fan
writer's `req_write` fix found by the gate-level smoke test, placed and
routed with `make pnr-seeds` (router2, static placer, Yosys 0.69, nextpnr
0.11.1) while CI and gate-level runs shared the machine. Synthesis took 5
minutes. Seed 1 was placed in 14 minutes (simulated annealing 414 s) and
routed in 491 s, and is the committed seed from here on.

## Result, seed 1

| Clock | Run 8 (seed 3) | Run 9 (seed 1) | Constraint | Verdict |
|---|---|---|---|---|
| link | 148.9 MHz | 147.3 MHz | 120 MHz | pass |
| core | 75.8 MHz | 78.1 MHz | 120 MHz | fail |
| sdram | 90.4 MHz | 92.0 MHz | 100 MHz | fail |
| eth_rx | 166.2 MHz | 154.5 MHz | 125 MHz | pass |
| eth_tx | 123.9 MHz | 144.4 MHz | 125 MHz | pass |
| tx | 109.1 MHz | 105.8 MHz | 51.2 MHz | pass |
| hold | checked, no violation | checked, no violation | | pass |

41,582 TRELLIS_COMB, 44,709 flip-flops, 157 DP16KD and 131 MULT18X18D.

`scripts/seed_table.py` on the four seeds (seeds 2, 3 and 4 stopped after
about 55 minutes of routing):

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        147.3     78.1*    92.0*   154.5    144.4    105.8       0  fails: nextpnr exit status 1 (+2 more)
2             -        -        -        -        -        -      -  fails: nextpnr exit status 143 (+1 more)
3             -        -        -        -        -        -      -  fails: nextpnr exit status 143 (+1 more)
4             -        -        -        -        -        -      -  fails: nextpnr exit status 143 (+1 more)
```

| Seed | Last router2 iteration before the stop |
|---|---|
| 2 | iteration 66, 4,842 overused wires, rising from 391 at iteration 26 |
| 3 | iteration 19, 2,795 overused wires |
| 4 | iteration 27, 14,424 overused wires, rising |

CI's packing run of the same netlist and seed 1 (`--timing-allow-fail`)
routed in 511 s and packed.

## Causes

Both failing paths are again almost all routing:

```
core_clk  12.80 ns (logic 1.29, routing 11.51)  core_reset (21,29) 6.87 ns -> beams.stream_control load decision -> spare_table_id CE
sdram     10.87 ns (logic 1.12, routing 9.76)   table_check.word (84,23) 5.83 ns -> header compare (84,67) -> CE (91,71)
```

The core reset leaves its synchronizer as one net and enters the stream
control's load decision as logic on the other side of the die. The table
checker's registers are spread over 45 rows between the block RAM rows
that its eleven memories take. As in run 8, the fixes that follow are a
local register copy of each domain reset for the units that use it in
logic, and region constraints that hold a unit near its block RAM and
multiplier sites. Neither is in this build.

`make crossings` on this seed: 13 domain pairs synchronized, worst
crossing 3.59 ns (core to sdram), 93 reset assertions into reset chains, no fault.

## Not checked

The placement picture is `placement.png` (colours as in run 8).
