# Full-design place and route, run 8

The first full-device run after every unit reached its out-of-context
figure but the beam path (157.6 MHz against 160), with router2. It ran on
commit 1e83b19 with `make pnr-seeds` (seeds 2, 1, 3 and 4) and one
`FLOORPLAN=1` run of seed 2, Yosys 0.69 (`synth_ecp5 -nowidelut`) and
nextpnr-ecp5 0.11.1 with the static placer, while CI runs shared the
machine. Synthesis took 5 minutes. Seed 3 was placed in 13 minutes and
routed in 470 s.

## Result, seed 3

| Clock | Run 5 (seed 2, router1) | Run 8 (seed 3, router2) | Constraint | Verdict |
|---|---|---|---|---|
| link | 150.9 MHz | 148.9 MHz | 120 MHz | pass |
| core | 81.5 MHz | 75.8 MHz | 120 MHz | fail |
| sdram | 82.2 MHz | 90.4 MHz | 100 MHz | fail |
| eth_rx | 173.5 MHz | 166.2 MHz | 125 MHz | pass |
| eth_tx | 152.5 MHz | 123.9 MHz | 125 MHz | fail |
| tx | 123.6 MHz | 109.1 MHz | 51.2 MHz | pass |
| hold | no line in the log | checked, no violation | | pass |

41,635 TRELLIS_COMB, 44,707 flip-flops, 157 DP16KD and 131 MULT18X18D.
`make crossings` on this run: 13 domain pairs synchronized, the worst
crossing 6.26 ns (core to sdram), 93 reset assertions into reset chains,
no fault.

| Seed | Outcome |
|---|---|
| 3 | Routed, figures above |
| 2 | Still 949 overused wires after 175 router2 iterations (about 40 minutes); stopped |
| 1 | 1,556 overused wires after 31 iterations; stopped |
| 4 | 809 overused wires after 21 iterations; stopped |
| 2 with `FLOORPLAN=1` | Still in the static placer's strict legalisation of 52,623 cells after 40 minutes; stopped |

Seed 3 became the committed seed, because CI's packing run needs a seed
that routes in bounded time and seed 2 did not.

## Causes

Every unit now meets its figure out of context except the beam path, yet
the device loses 40 % of the core clock. The worst paths are not logic
depth but distance:

```
core_clk  13.18 ns (logic 3.46, routing 9.72)  detect.operand (97,59) -> MULT18X18D (27,58) -> detect.product_middle (108,59)
sdram     11.06 ns (logic 0.75, routing 10.31) arbiter.reset (67,30) -> sdram_reset 8.77 ns -> beams.reader (119,76) CE
eth_tx     8.07 ns (logic 1.65, routing 6.41)  host.transmitter.state, eight LUT levels
```

The beam engines take 112 of the 156 multiplier sites, so one of the
detector's multipliers is placed 70 columns away from its registers. The
sdram reset leaves its synchronizer as one net of general routing and
enters the table reader's logic on the far side of the die. The placement
picture (`placement.png`; red beam path, blue link receiver, cyan
down-converter, green host port, orange SDRAM, purple fans, merger and
snapshot, grey transmit) shows the beam path over most of the die and the
down-converter scattered inside it.

## Fixes that follow, not in this build

- Region constraints that keep the detector and its four multipliers
  together, and the down-converter next to the multiplier sites that it
  uses. The first floorplan proposal (link, down-converter and tracker
  west, host north, SDRAM side east, beam path free) did not get through
  legalisation, so the regions have to leave the placer more room.
- A local register copy of each domain reset for every unit that uses it
  in logic, released with the unit's own FIFO holds.
- The transmitter state decode of the host port, eight LUT levels, which
  out of context reached 179.5 MHz and here misses 125 MHz by 1 %.

## Not checked

Seeds 1, 2 and 4 and the floorplan run did not finish, so no other seed is
reported. The fan writer's request was found afterwards to synthesize as
a read (a register set only in its reset branch, see the gate-level smoke
test), and the fix changes the netlist, so these figures are of a netlist
that never writes fans.
