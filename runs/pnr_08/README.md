# Full-design place and route, run 11

The netlist of commit e7067e3 (the RTL of commit d31dec5): every unit
registered the inputs that run 9's and run 10's surveys showed arriving from
far away, split the decisions behind them and registered the operands of
its far multipliers and block RAMs, and the SDRAM controller decides each
command a cycle ahead of its pin registers. Seeds 1 to 5 were placed and
routed side by side (router2, static placer, Yosys 0.69, nextpnr 0.11.1)
while CI's dry run and unit simulations shared the machine. Synthesis
gives 41,300 TRELLIS_COMB, 46,623 flip-flops, 157 DP16KD and 131
MULT18X18D. Seed 1 was placed with 361 s of simulated annealing and routed
in 411 s; CI's packing run of the same netlist and seed routed as well.

## Result

| Clock | Run 10 (seed 2) | Run 11, seed 1 | Run 11, seed 2 | Constraint |
|---|---|---|---|---|
| link | 146.6 MHz | 152.6 MHz | 142.9 MHz | 120 MHz |
| core | 83.5 MHz | 100.5 MHz (fail) | 80.6 MHz (fail) | 120 MHz |
| sdram | 87.0 MHz | 102.4 MHz (pass) | 110.0 MHz (pass) | 100 MHz |
| eth_rx | 140.2 MHz | 164.3 MHz | 152.7 MHz | 125 MHz |
| eth_tx | 129.8 MHz | 129.2 MHz | 122.6 MHz (fail) | 125 MHz |
| tx | 103.0 MHz | 86.6 MHz | 110.4 MHz | 51.2 MHz |
| hold | no violation | no violation | no violation | |

The sdram clock closes on both routed seeds for the first time. `make
crossings` on seed 1: 13 domain pairs synchronized, worst 6.81 ns (tx to
core, against 8.33 ns), 170 reset assertions into reset chains, no fault.
Seeds 3, 4 and 5 were stopped while router2 still had overused wires (seed 3
had 10,928 after 7 iterations).

## What the survey shows

| Core clock | Run 10 | Run 11, seed 1 | Run 11, seed 2 |
|---|---|---|---|
| Failing endpoints | 565 | 107 | 124 |
| Worst slack | -3.648 ns | -1.618 ns | -4.069 ns |
| Total negative slack | -379.8 ns | -67.8 ns | -72.2 ns |

```
seed 1  -1.618   79  host.commands -> host.commands       a state register (fan-out 41) into the register write enables, 3.7 ns hop
seed 1  -0.842    8  interpolator -> snapshots            the half-band's own sample count (cells named after the snapshot's nets)
seed 1  -0.807    6  beams.stream_control (internal)      nine levels of the slot decision from proposal_valid
seed 2  -4.069   27  detect -> detect                     a detector multiplier placed far from its operand register
seed 2  -1.999   22  beams.stream_control (internal)
seed 2  -0.801   16  clocks.core_reset_sync -> host.commands   the host port's one reset copy into command logic
```

The two seeds share every group but the detector's. Its three 12 by 12
products are inferred multipliers with fabric registers on both sides, so a
multiplier placed far away puts two long routes and the multiplier delay
into one cycle. It is seed 2's worst path and was run 8's.

## Not checked

Seeds 3 to 5 are not reported here. The placement picture is
`placement.png` (colours as in run 8).
