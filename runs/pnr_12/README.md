# Full-design place and route, run 16

The netlist of commit 5584c64: run 14's netlist with the fixes that run 14
named (stream control decision, register file read select, engine table
lookup a stage early, datagram sender write data) and a further round on
the detector, half-band, table checker, snapshot write stage and lane
aligner. Synthesis: 41,054 TRELLIS_COMB, 47,279 flip-flops, 157 DP16KD and
131 MULT18X18D. Seeds 1 to 6 were placed and routed side by side
(router2, static placer). Seeds 4 and 6 routed in about 12 minutes each
(seed 4: placement 276 s, router2 261 s). Seeds 1, 2, 3 and 5 still had
8,000 to 12,000 overused wires after 25 to 137 router2 iterations, having
fallen to a few hundred and risen again, and were stopped after an hour;
they are not reported. `scripts/check_routed.py` passed on seeds 4 and 6.

Run 15, on the working tree between runs 14 and 16 without the snapshot
and lane-aligner changes, gave core 104.8 MHz and sdram 98.3 MHz on seed 5
and core 91.9 MHz on seed 3. Its files were lost with the machine that ran
it, so only those figures, taken from its timing survey at the time,
remain.

## Result

| Clock | Run 14, seed 3 | Run 16, seed 4 | Run 16, seed 6 | Constraint |
|---|---|---|---|---|
| link | 156.2 MHz | 134.8 MHz | 143.4 MHz | 120 MHz |
| core | 107.6 MHz | 109.2 MHz | 99.4 MHz | 120 MHz |
| sdram | 106.0 MHz | 103.2 MHz | 83.2 MHz | 100 MHz |
| eth_rx | 156.7 MHz | 160.2 MHz | 150.7 MHz | 125 MHz |
| eth_tx | 124.3 MHz (fail) | 140.8 MHz | 133.6 MHz | 125 MHz |
| tx | 99.4 MHz | 105.9 MHz | 107.8 MHz | 51.2 MHz |
| hold | no violation | no violation | no violation | |

On seed 4 every clock but core meets its constraint, hold included, and
core has its best figure so far. The survey (`scripts/timing_survey.py`)
gives on seed 4 34 failing core endpoints, worst -0.825 ns, total
-15.1 ns (run 14 seed 3: 38, -0.959 ns, -13.7 ns), and no failing
endpoint in any other clock:

```
seed 4  -0.825  17  beams.expander -> beams.expander   marker line bit, fan-out 106, 6.1 ns of routing
seed 4  -0.825  13  registers -> registers             address decode in the check step, 8 LUT levels
seed 4  -0.735   2  beams.chain -> beams.chain
seed 4  -0.622   1  beams.expander -> registers
seed 4  -0.032   1  host.commands -> host.commands
seed 6  -1.728  39  beams.stream_control               core
seed 6  -2.027  32  merger -> merger                   sdram: merge weight register to a multiplier 4.4 ns away
```

The next fixes these paths name: a copy of the expander's marker line per
consumer group (one bit drives 106 loads across the die), the register
file's address decode moved into the accept step so the check step reads
a registered identifier, and the merger's weight register placed beside
its multiplier (a register copy at the multiplier). None was made or run.

## Crossings

`scripts/check_crossings.py` on seed 4: 13 domain pairs synchronized, worst
4.06 ns (sdram to core), 148 reset assertions into reset chains, and two
failures. Both are the core and sdram resets, which since run 13 leave
their synchronizers through a DCCA on a global line, entering the first
flip-flop of a reset synchronizer of the other domain as data. The script
accepts only a flip-flop as the driver of a crossing, so it does not see
through the buffer; the crossing itself is a synchronizer input. The
script was not changed, and the two lines stay as failures.

```
FAIL unsynchronized core_clk -> sdram_domain_clk: DCCA clocks.global_e_core_reset drives TRELLIS_FF snapshots.core_reset_sync.meta_TRELLIS_FF_Q.M (net core_reset, 1.10 ns)
FAIL unsynchronized sdram_domain_clk -> core_clk: DCCA clocks.global_f_sdram_reset drives TRELLIS_FF table_check.sdram_reset_sync.meta_TRELLIS_FF_Q.M (net sdram_reset, 1.74 ns)
13 passed, 2 failed
```

## Not checked

The committed seed 1 did not route this netlist, so `make pack`, which
routes seed 1, was not run on it. Crossings were not run on seed 6. The
placement picture is `placement.png` (seed 4).
