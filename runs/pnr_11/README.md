# Full-design place and route, run 14

The netlist of commit f2fbd72: the second timing round (ccfec5d) with every
PLL clock and the core and sdram resets on DCCAs whose names give the
resets global lines 4 and 5 (run 13 records how the line assignment was
found). Seeds 1 to 4 were placed and routed side by side (router2, static
placer). Seeds 1 and 3 routed; seeds 2 and 4 still had 6,329 and 11,665
overused wires after 38 and 45 iterations and were stopped.
`scripts/check_routed.py` passed on both routed seeds: every driven net is
routed and each of the ten buffers has its line (link and PHY receive
clocks 0 and 1, eth_tx 2, tx 3, sdram reset 4, core reset 5, sdram 6, core
7, SDRAM pin clock 8, RGMII transmit clock 9).

## Result

| Clock | Run 11, seed 1 | Run 14, seed 1 | Run 14, seed 3 | Constraint |
|---|---|---|---|---|
| link | 152.6 MHz | 146.8 MHz | 156.2 MHz | 120 MHz |
| core | 100.5 MHz | 98.4 MHz | 107.6 MHz | 120 MHz |
| sdram | 102.4 MHz | 102.6 MHz | 106.0 MHz | 100 MHz |
| eth_rx | 164.3 MHz | 152.0 MHz | 156.7 MHz | 125 MHz |
| eth_tx | 129.2 MHz | 140.0 MHz | 124.3 MHz (fail) | 125 MHz |
| tx | 86.6 MHz | 95.2 MHz | 99.4 MHz | 51.2 MHz |
| hold | no violation | no violation | no violation | |

No reset path is among the failing endpoints any more. The survey gives:

| Core clock | Run 11, seed 1 | Run 14, seed 1 | Run 14, seed 3 |
|---|---|---|---|
| Failing endpoints | 107 | 73 | 38 |
| Worst slack | -1.618 ns | -1.833 ns | -0.959 ns |
| Total negative slack | -67.8 ns | -41.1 ns | -13.7 ns |

```
seed 1  -1.833   25  beams.stream_control (internal)
seed 1  -1.355   15  beams.chain (internal)        an engine's bank select through a carry chain
seed 1  -0.898    4  host.commands (internal)
seed 1  -0.688    3  registers (internal)         address decode through the select refusal
seed 3  -0.959   20  beams.stream_control (internal)
seed 3  -0.787    7  registers (internal)
seed 3  -0.451    4  beams.chain (internal)
```

The stream control's slot decision leads on both seeds. On seed 3 eth_tx
misses by 45 ps in the datagram sender. The fixes that follow (stream
control decision, register file decode, engine table lookup, datagram
sender write data) are measured in run 15.

## Not checked

Seeds 2 and 4 did not converge and are not reported. `make crossings` was
not run on this netlist. The placement picture is `placement.png` (seed 3).
