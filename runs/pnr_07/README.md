# Full-design place and route, run 10

The netlist of commit 4cb6ffe, which differs from run 9 only in the reset
copies: the core and sdram resets reach each unit through its own copy of
the last synchronizer stage (19 core and 8 sdram copies). Seeds 1, 2 and 3
were placed and routed side by side with router2 and the static placer
(Yosys 0.69, nextpnr 0.11.1) while unit simulations loaded the machine
(load average 15 to 22 on 15 cores). Seed 2 was placed in about 20 minutes
(simulated annealing 404 s) and routed in 1,334 s. Seeds 1 and 3 were
stopped after 29 and 12 router2 iterations with 6,054 and 11,383 overused
wires, neither falling.

`scripts/check_reset_copies.py` first failed on this change: with the
keep attribute on the copy net alone, synthesis merged all 19 core copies
into one flip-flop. With a kept flip-flop per copy it passes (19 of 19 and
8 of 8).

## Result, seed 2

| Clock | Run 9 (seed 1) | Run 10 (seed 2) | Constraint | Verdict |
|---|---|---|---|---|
| link | 147.3 MHz | 146.6 MHz | 120 MHz | pass |
| core | 78.1 MHz | 83.5 MHz | 120 MHz | fail |
| sdram | 92.0 MHz | 87.0 MHz | 100 MHz | fail |
| eth_rx | 154.5 MHz | 140.2 MHz | 125 MHz | pass |
| eth_tx | 144.4 MHz | 129.8 MHz | 125 MHz | pass |
| tx | 105.8 MHz | 103.0 MHz | 51.2 MHz | pass |
| hold | checked, no violation | checked, no violation | | pass |

`make crossings`: 13 domain pairs synchronized, worst 2.44 ns (sdram to
core), 163 reset assertions into reset chains, no fault.

## What the survey shows

`make survey` on run 9 and on this run (`scripts/timing_survey.py`, which
agreed with nextpnr on all six clocks and every endpoint arrival):

| Core clock | Run 9 | Run 10 |
|---|---|---|
| Failing endpoints | 1,268 of 60,504 | 565 of 60,918 |
| Worst slack | -4.469 ns | -3.648 ns |
| Total negative slack | -1,046.9 ns | -379.8 ns |
| Failing paths through a core reset net | 843 | 78 |

The sdram clock has 40 failing endpoints against 85, but its worst slack
fell from -0.870 to -1.500 ns, in the table checker. The groups left on the
core clock are unit logic spread by placement:

```
-3.648   44  registers -> host.commands         register file decode into the command processor
-3.463   10  beams.stream_control -> beams.record_fifo   flush -> pop (fan-out 129) -> block RAM address 6.4 ns away
-3.135   67  beams.chain -> beams.chain          an engine's operand split across two multiplier rows (8.7 ns hop)
-2.072   32  clocks.core_reset_sync -> beams.stream_control   the stream control itself spread over 30 rows
-1.634   76  pings.desc_fifo -> pings            descriptor pairing, seven logic levels
```

Over the worst paths, a hop of 10 to 30 tiles took 1.1 to 1.9 ns at best
and 7.3 to 8.7 ns at worst, so part of the routing is detour around
congestion, not distance.

## Fixes that follow

Each group above was given to its unit: the register file registers its
inputs and splits its read multiplexer, the ping tracker registers the mark
where it arrives, the down-converter registers every multiplier operand, the
link aligner decides its bank shift a cycle ahead with kept copies, the
beam path registers its record FIFO pop and reader input, the SDRAM
controller decides each command a cycle ahead of the pins, the fan writer
registers its header fields and the snapshot's capture FIFO writes its
block RAM from registers. These are measured in run 11.

## Not checked

Seeds 1 and 3 did not route, so no second seed is reported. The placement
picture is `placement.png` (colours as in run 8).
