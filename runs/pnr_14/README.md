# Full-design place and route, run 19

Run 19 places the netlist of commit 314c613, the fourth timing round, with
the engine multipliers bound in rows (`constraints/dsp_plan.py`) on seeds 1
to 6, static placer and router2, each seed in its own `make pnr` in a clone
of the commit. The netlist has 41,123 TRELLIS_COMB, 47,573 flip-flops, 157
DP16KD and 131 MULT18X18D (run 18: 41,069 and 47,294).

## Cause

Run 18 met every clock on seed 3 only. `scripts/timing_survey.py --margin
0.6` on its eight seeds grouped every core endpoint with less than 0.6 ns of
slack by unit. Nearly all were four to seven LUT levels or a carry chain
behind a flip-flop, with 80 to 90 % of the delay in routing, and the same
few decisions came back on seed after seed:

| Group (run 18) | Seeds within 0.6 ns | Worst slack | Shape |
|---|---|---|---|
| `beams.expander` | 1, 2, 3, 4, 5, 6, 7, 8 | -1.131 ns (seed 7, 47 endpoints) | swap select (fan-out 122, then 101) into a 16-bit subtract |
| `beams.chain` | 1, 2, 4, 6, 7, 8 | -0.471 ns (seed 4, 37 endpoints) | engine write enable decoded from the broadcast copy, fan-out 41 to clock enables |
| `fans.bin_fifo` | 1, 2, 3, 4, 5, 6, 8 | -0.883 ns (seed 1) | FIFO level subtract and the whole-bin compare, two carry chains |
| `host.commands` | 1, 2, 3, 6, 7, 8 | -0.528 ns (seed 2) | reply word multiplexer, frame classify compare |
| `host.commands -> registers` | 1, 7 | -0.358 ns (seed 1) | register bus decoded in the accept step |
| `beams.stream_control` | 3, 6, 7, 8 | -0.337 ns (seed 7) | slot state encoded and decoded again, seven levels |
| `table_check` | 2 | -0.262 ns (seed 2) | send slot picked with 66 loads mid-path |
| `pings -> pings.desc_fifo` | 6, 7 | 0.026 ns (seed 7) | FIFO pop into the block RAM read address |

## Fix

Each decision moved a cycle ahead or lost its logic levels (commit
314c613; the specification gives the behaviour):

- beam chain: each engine's half-sample and loader enables are decoded in
  the group copy stage into two kept flip-flops that share the clock
  enables, and the bank write flags are decided a cycle ahead;
- expander: the sample and cut values are formed against both origins and
  picked at the register by kept copies of the boundary terms;
- stream control: the boundary, load and abandon events set the decoded
  slot flags directly, and `load_allowed` and `loading_valid` are
  registers;
- command processor: the reply header rotates so the next word is always
  word 0, the classify compares are formed one step earlier, and the
  reply-header writes are registered before the memory multiplexer;
- register file: the bus lands in registers in the accept step and is
  decoded in a new identify step (an access now takes six core cycles);
- fan writer: the room for a whole bin is judged on the level of the
  cycle before, against a registered limit one entry lower, and entries
  are formed apart from the FIFO handshake;
- table checker: the slot to send is picked a cycle early in kept copies,
  one per quarter of the message.

The ping tracker's descriptor FIFO path was left as it was: it met on
every seed.

## Result

| Clock | Constraint | Run 18 seed 2 | Run 18 seed 3 | Run 18 seed 4 | Run 19 seed 2 | Run 19 seed 3 | Run 19 seed 4 |
|---|---|---|---|---|---|---|---|
| link | 120 | 148.5 | 151.8 | 158.6 | 153.8 | 135.3 | 143.5 |
| core | 120 | 112.9 | 123.1 | 109.8 | 126.2 | 129.4 | 126.2 |
| sdram | 100 | 112.4 | 110.3 | 113.2 | 114.1 | 110.2 | 112.5 |
| eth_rx | 125 | 166.8 | 168.2 | 178.9 | 170.2 | 180.4 | 185.7 |
| eth_tx | 125 | 137.9 | 129.3 | 134.4 | 135.2 | 137.6 | 131.7 |
| tx | 51.2 | 107.4 | 112.1 | 98.3 | 101.3 | 105.7 | 99.3 |
| hold | | no violation | no violation | no violation | no violation | no violation | no violation |

Figures in MHz, from nextpnr's post-route analysis (`make pnr` report, 9
passed on each of seeds 2, 3 and 4; routing check 11 passed on each).
Seeds 2, 3 and 4 routed in 38 to 48 router2 iterations and meet every
clock and hold. The committed seed is 3, so the sign-off rule (the
committed seed and one of three others) is met with seeds 2 and 4.

Worst core slack: seed 2 0.407 ns (expander `boundary_swap` into the
stream control, 1.655 ns logic, 6.271 ns routing), seed 3 0.603 ns
(register file `detect_shift_copy` into the detector's shift, 1.48 ns
logic, 6.26 ns routing), seed 4 0.406 ns (the same detector path). Core
endpoints with less than 0.6 ns of slack (`timing_survey.py --margin 0.6`):
4 on seed 2, none on seed 3, 2 on seed 4, against 3 to 47 per seed in run
18. Worst sdram slack 0.924 to 1.232 ns, eth_tx 0.405 to 0.732 ns.

`scripts/check_crossings.py` on the routed netlists of seeds 2, 3 and 4:
13 passed, 0 failed on each (every crossing synchronized and within its
bound, the core and sdram resets traced through their global buffers).

Seeds 1, 5 and 6 did not route. router2 brought them down to at least
3,987 (seed 1, iteration 16), 1,487 (seed 5, iteration 30) and 809 (seed
6, iteration 27) overused wires and then rose again (4,667, 1,730 and
1,818 at the last iterations logged), and the 80-minute limit of the run
stopped them. `make pnr` now stops a seed at 90 minutes
(`PNR_TIME_LIMIT`), so `make pnr-seeds` ends with its table even when a
seed does not converge.

The placement picture is `placement.png` (seed 3).

## Unit timing on the same commit

Out of context, each unit's own target, once each while the machine was
shared (the specification's Timing table holds the same figures):

| Unit | Clock | Target | Achieved |
|---|---|---|---|
| Link receiver | link / core | 160 / 160 | 187.1 / 176.8 |
| Down-converter, half-band, ping tracker | core | 160 | 192.0, 194.7, 195.6 |
| Beam path (engines, expander, stream control, table reader) | core / sdram | 160 / 133 | 138.4 / 139.3 |
| Detector and fan writer | core / sdram | 160 / 133 | 176.9 / 158.4 |
| Volume merger | sdram / eth_tx | 133 / 166 | 160.7 / 179.9 |
| Snapshot | core / sdram | 160 / 133 | 194.2 / 158.3 |
| Table checker | core / sdram | 160 / 133 | 224.4 / 168.3 |
| SDRAM controller with arbiter | sdram | 133 | 147.8 |
| Host port | core / eth_rx / eth_tx / sdram | 160 / 166 / 166 / 133 | 166.9 / 200.2 / 174.2 / 153.7 |
| Register file | core | 160 | 168.1 |
| Transmit domain | tx | 68 | 160.3 |

The beam path misses its figure. Its worst path runs from the record
FIFO's read-side reset hold through the FIFO's pop into the read address
of the FIFO's thirteen block RAMs (1.11 ns logic, 6.12 ns routing). The
reset hold term there is redundant with the FIFO's empty flag, which the
same hold resets, so it could be dropped; that would change the netlist
of the closing run and was left for a later round. With router1, which
`make ooc-beam` used until this run, the same netlist left 46 arcs
unrouted after 20 minutes; the beam netlists with only the chain change or
only the control change reached 166.3 and 164.9 MHz with router1.

## make pnr-seeds from a clean clone

`make pnr-seeds` from a clean clone of commit 9a02132 (the RTL of 314c613
with the time limit in the flow) gave seeds 2, 3 and 4 with the same
figures as above, and stopped seed 1 at the 90-minute limit:

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1             -        -        -        -        -        -      -  fails: nextpnr exit status 124 (stopped at the time limit of make pnr) (+1 more)
2        153.8    126.2    114.1    170.2    135.2    101.3       0  meets
3        135.3    129.4    110.2    180.4    137.6    105.7       0  meets
4        143.5    126.2    112.5    185.7    131.7     99.3       0  meets
FAIL seed 1 has no complete result
PASS committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (2, 4)
5 passed, 1 failed
```

The target fails on its own rule that every seed has a complete result;
the timing rule of the committed seed and one of three others passes.

## Unchecked

- Crossings were not run on seeds 1, 5 and 6, which did not route.
- `make pack` was not run.
