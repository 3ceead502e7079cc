# Full-design place and route, runs 17 and 18

Run 17 placed the netlist of commit 54f7734 (the register file's address
decode moved to the accept step; the expander serial copies and the merger
weight copies of that commit were merged back by synthesis, see below) on
seeds 1 to 6 with the static placer and router2. None routed. Every seed
brought router2 down to a few hundred or thousand overused wires and then
climbed again:

```
seed 4 overused wires by iteration: ... 566 570 594 543 568 ... 1419 1768 2441 3484 4439 (stopped)
seed 1 least 1,482 (iteration 19), seed 3 least 2,158, seed 6 least 2,752, seed 5 least 5,402
```

The router2 heatmaps (`--router2-heatmap`, summarized by
`scripts/congestion_report.py`) put the congestion in general routing
(H02, V02, H06, V06) between the multiplier rows, in tile rows 40 to 49
from column 30 to 99 (most in columns 70 to 89), and on beam engine nets. On seed 4 at its least
overuse, 405 of 1,086 overused net crossings were in `beams.chain`, 142 in
the expander and 90 in the table reader. The placement of run 16's seed 4,
which did route, showed the cause: the static placer spreads the seven
multipliers of every engine over all three multiplier rows (engine 4 had
sites in rows 10, 34 and 58, from column 18 to 96), so every engine
pipeline crosses the die and the fabric of each engine spans from column
20 to 120.

Two router and placer settings were tried on run 17's netlist and
rejected. `--router2-alt-weights` (history-driven congestion cost) still
had 3,300 to 6,350 overused wires after 33 to 55 iterations on all six
seeds, falling by a few dozen per iteration. The heap placer with a lower
density (`--placer-heap-beta` 0.8 and 0.7, seeds 1 to 3) stopped in
legalization on every run ("Unable to find legal placement for cell
... after 10001 attempts").

Run 17's netlist also showed both new register copies merged: the merger
had 16 weight flip-flops instead of 32 and the expander one serial copy.
Yosys keeps equal registers apart only when the always block that assigns
them is kept too, so commit df18a0c gives each set its own kept block, and
`make netlist-beam` and `make netlist-fan2` now check that the copies
survive.

## Fix

`constraints/dsp_plan.py` binds the 112 engine multipliers before
placement: each engine gets seven neighbouring sites of one row in pipeline
order from left to right (interpolator I and Q, the three Gauss products,
the two weights),
engines 0 to 5 in row 58, 6 to 10 in row 34 running back, and 11 to 15 in
row 10, so the chain turns at the row ends. Every other cell, the other 19
multipliers included, is left to the placer. `make pnr` applies it unless
`DSP_PLAN=0`.

Run 18 placed the netlist of commit df18a0c (41,069 TRELLIS_COMB, 47,294
flip-flops, 157 DP16KD, 131 MULT18X18D) twice: seeds 1 to 8 without the
plan and seeds 1 to 4 with it.

| Run 18 | Seeds routed | Overused wires, router2 iteration 1 | Core, routed seeds |
|---|---|---|---|
| No plan, seeds 1 to 8 | 3, 7, 8 (5 and 6 climbing again when stopped; 1, 2, 4 stopped at 1,539 to 6,195 to free cores) | 58,981 to 63,272 | 103.2, 109.3, 110.4 MHz |
| Plan, seeds 1 to 4 | all four, in 51 to 62 iterations | 53,278 to 53,975 | 108.5, 112.9, 123.1, 109.8 MHz |

| Clock | Constraint | Run 16, seed 4 (`runs/pnr_12`) | Run 18, seed 8, no plan | Run 18, seed 3, plan |
|---|---|---|---|---|
| link | 120 MHz | 134.8 MHz | 118.6 MHz (fail) | 151.8 MHz |
| core | 120 MHz | 109.2 MHz (fail) | 110.4 MHz (fail) | 123.1 MHz |
| sdram | 100 MHz | 103.2 MHz | 108.2 MHz | 110.3 MHz |
| eth_rx | 125 MHz | 160.2 MHz | 159.4 MHz | 168.2 MHz |
| eth_tx | 125 MHz | 140.8 MHz | 99.3 MHz (fail) | 129.3 MHz |
| tx | 51.2 MHz | 105.9 MHz | 104.2 MHz | 112.1 MHz |
| hold | | no violation | no violation | no violation |

Seed 3 with the plan is the first run in which every clock meets its
constraint on the full device, hold included (`make pnr` report: 9 passed,
0 failed; `scripts/check_routed.py` 11 passed). The survey gives worst
slacks of 0.208 ns (core), 0.264 ns (eth_tx), 0.935 ns (sdram), 1.744 ns
(link), 2.053 ns (eth_rx) and 10.608 ns (tx). The committed seed is now 3.

The other three planned seeds miss core only:

```
seed 1  core 108.5 MHz  3 failing endpoints, worst -0.883 ns  fans.bin_fifo, host.commands -> registers
seed 2  core 112.9 MHz  2 failing endpoints, worst -0.528 ns  host.commands, table_check
seed 4  core 109.8 MHz 11 failing endpoints, worst -0.777 ns  fans.bin_fifo, beams.chain
```

## Crossings

`scripts/check_crossings.py` on the planned seed 3: 13 domain pairs
synchronized, worst 2.93 ns (tx to core), 148 reset assertions into reset
chains, and the core and sdram resets traced through their DCCA buffers to
their synchronizers (1.53 ns and 1.65 ns): 13 passed, 0 failed. On run 18
seed 8 without the plan it also gave 13 passed, 0 failed.

## Not checked

Seeds 5 to 8 with the plan, run after the closing run, all routed (seed 5
after 84 router2 iterations) and miss core only: seed 5 113.5 MHz, seed 6
116.9 MHz, seed 7 105.7 MHz, seed 8 117.4 MHz, every other clock and hold
met on each. Crossings were not run on them. The seeds above were run with `make pnr` in clones of the commit, with
the plan passed as a pre-place option before it became the default.
`make pnr-seeds` was then started from a clean clone of commit 7c359a8,
where the plan is the default and the netlist differs only in source line
attributes. Seed 3 gave the same figures, every clock and hold met (report
9 passed, 0 failed). Its seeds 1, 2 and 4 finished later with the same
figures as above, and the target ended with this table and its one failed
check:

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        147.8    108.5*   106.4    168.6    130.5     96.0       0  fails: nextpnr exit status 1 (+1 more)
2        148.5    112.9*   112.4    166.8    137.9    107.4       0  fails: nextpnr exit status 1 (+1 more)
3        151.8    123.1    110.3    168.2    129.3    112.1       0  meets
4        158.6    109.8*   113.2    178.9    134.4     98.3       0  fails: nextpnr exit status 1 (+1 more)
PASS committed seed 3 meets every clock and hold
FAIL 0 of 3 other seeds meet every clock and hold
5 passed, 1 failed
```

`make pack` was not run. No run was made with the
floorplan regions. The placement picture is `placement.png` (seed 3 with
the plan).
