# Full-design place and route, run 13

Run 12's surveys showed the core reset copies routed for over 8 ns to their
loads: one copy of the host port drives 1,976 loads spread over 50 columns,
and no placement of a single flip-flop serves them all. This run carried
the core and sdram resets on global lines instead, through a DCCA fed by the
last synchronizer stage (the SDRAM pin registers keep a fabric copy, since
global lines do not reach the I/O cells' LSR inputs). The netlist of commit
d7d2996 (run 11's RTL) and that of the second timing round (c0d052a, now
ccfec5d) were each placed and routed on seeds 1 to 3.

## Result

| Clock | Run 11, seed 1 | d7d2996, seed 1 | d7d2996, seed 2 | ccfec5d, seed 1 | Constraint |
|---|---|---|---|---|---|
| link | 152.6 MHz | 129.4 MHz | 142.5 MHz | 151.4 MHz | 120 MHz |
| core | 100.5 MHz | 103.0 MHz | 83.9 MHz | 112.0 MHz | 120 MHz |
| sdram | 102.4 MHz | 108.8 MHz | 91.0 MHz | 98.8 MHz | 100 MHz |
| eth_rx | 164.3 MHz | 165.5 MHz | 157.0 MHz | 155.2 MHz | 125 MHz |
| eth_tx | 129.2 MHz | 149.5 MHz | 128.2 MHz | 110.7 MHz | 125 MHz |
| tx | 86.6 MHz | 113.8 MHz | 112.3 MHz | 105.9 MHz | 51.2 MHz |

None of these figures stands, because nextpnr left both reset nets
unrouted. It gives the global lines to its buffers in turn, the clocks it
promotes first, and a buffer that drives logic only gets one of lines 0 to
7. The eight clocks took all of them, so the two reset buffers were skipped
without an error, the router left their nets alone, and the timing report
shows their loads at zero routing delay:

```
Info:   clk-to-q  0.40  0.40 Source clocks.core_reset_sync.copies[0].last_TRELLIS_FF_Q.Q
Info:    routing  1.25  1.65 Net clocks.core_reset_local (67,2) -> (67,0)
Info:      logic  0.00  1.65 Source clocks.core_reset_buffer.CLKO
Info:    routing  0.00  1.65 Net core_reset (67,0) -> (22,16)
```

`scripts/check_routed.py` now reads the routed netlist and the log, and fails
a run in which a net with a driver and loads has no routing, or a DCCA has
no global line. On seed 1 of ccfec5d it gives:

```
FAIL 2 driven nets with loads are unrouted: core_reset, sdram_reset
FAIL clocks.core_reset_buffer drives core_reset on no global line
FAIL clocks.sdram_reset_buffer drives sdram_reset on no global line
8 passed, 3 failed
```

Leaving the reset loads aside, the survey of ccfec5d on seed 1 lists 36
failing core endpoints, worst -0.599 ns and total -6.0 ns, against 219
(worst -3.587 ns) for d7d2996 on seed 2. The second timing round was
therefore merged (ccfec5d). Its remaining groups are the stream control's
slot decision (-0.599 ns), the beam record FIFO's pop into a far block RAM
(-0.468), the detector's product into a LUT-built adder (-0.256), the
half-band's clear of `pair_coef` (-0.230) and the table checker's commit
(-0.144). In sdram, the arbiter grant into the snapshot's request length
(-0.121), and in eth_tx, the datagram sender's write data (-1.036).

## Second attempt

The buffers were then named so that, in nextpnr's reverse name order, the
two reset buffers came to lines 4 and 5, which reach the LSR inputs
directly. The reset nets were routed, but the core and sdram clock buffers
came last and were skipped in turn, because their loads include block RAM
and multiplier clocks, which also need one of lines 0 to 7. On seed 3 the
check gave:

```
FAIL 2 driven nets with loads are unrouted: core_clk, sdram_domain_clk
FAIL clocks.global_a_core drives core_clk on no global line
FAIL clocks.global_b_sdram drives sdram_domain_clk on no global line
```

Eight nets need lines 0 to 7 (the core, sdram, link, PHY receive,
Ethernet transmit and tx clocks, and the two resets), and only the two pin
clocks (`eth_txc_clk`, `sdram_pin_clk`, one I/O load each) can take a line
above 7. The names were changed to give them lines 8 and 9.

## Not checked

Seed 3 of d7d2996 and seeds 2 and 3 of ccfec5d were stopped in router2
once the reset nets were known to be unrouted. Hold and crossings were not
checked on these runs. The placement picture is `placement.png` (ccfec5d,
seed 1).
