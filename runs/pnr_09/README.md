# Full-design place and route, run 12

The netlist of commit c0d052a on branch `timing-round-2`, a second round
of fixes from run 11's survey: the command processor flags each command in
PREPARE so its register loads no longer decode the state, the register
file registers its status read select, the detector takes its products
from multipliers with their input and product registers inside the block
(one more cycle of latency), the half-band registers the in-sequence
compare of each new sample, and the stream control keeps copies of
`proposal_valid`. Seeds 1 to 5 were placed and routed side by side (router2,
static placer) beside CI's dry run. Seeds 3 and 5 routed in about 470 s;
seeds 2 and 4 had 936 and 4,450 overused wires after 27 and 14 iterations
and were stopped, and seed 1 fell to 21 overused wires by iteration 168 and
rose again to 2,200 by iteration 391, when it was stopped.

## Result

| Clock | Run 11, seed 1 (main) | Run 12, seed 3 | Run 12, seed 5 | Constraint |
|---|---|---|---|---|
| link | 152.6 MHz | 140.4 MHz | 150.7 MHz | 120 MHz |
| core | 100.5 MHz | 93.2 MHz | 92.5 MHz | 120 MHz |
| sdram | 102.4 MHz | 96.1 MHz | 97.9 MHz | 100 MHz |
| eth_rx | 164.3 MHz | 135.3 MHz | 123.8 MHz | 125 MHz |
| eth_tx | 129.2 MHz | 126.4 MHz | 129.2 MHz | 125 MHz |
| tx | 86.6 MHz | 104.5 MHz | 83.2 MHz | 51.2 MHz |

`make crossings` on seed 5: 13 domain pairs synchronized, no fault.

The survey of seed 5 lists 134 failing core endpoints with a total negative
slack of -54.2 ns (run 11, seed 1: 107 and -67.8 ns). Its worst paths are
two command processor endpoints at -2.476 ns and the reset copies of the
engine groups, the down-converter and the host port at -0.4 to -0.8 ns, a
copy's net routed over 8 ns to the flip-flops it resets:

```
-2.476    2  host.commands -> host.commands
-0.971    8  beams.stream_control -> beams.stream_control
-0.838   33  clocks.core_reset_sync -> beams.chain
-0.751    9  clocks.core_reset_sync -> ddc
-0.608   17  clocks.core_reset_sync -> host.commands
```

The round did not raise the core clock on either routed seed, and the
sdram clock, closed by run 11, failed on both. The branch is therefore not
merged, and main keeps run 11's RTL and its committed seed 1. What follows
from the two surveys is a copy of the core reset per engine, not per group
of four, and per block inside the host port, and the remaining host paths.

## Not checked

Seeds 1, 2 and 4 of this netlist did not converge and were stopped, so only
two seeds are reported. The placement picture is `placement.png` (seed
5, colours as in run 8).
