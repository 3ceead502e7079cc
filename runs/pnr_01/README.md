# Full-design place and route, run 1

The first place and route of the whole image at full size: 16 engines, 64
staves, 280-beam sizing, all real I/O cells and the three PLLs. It ran on a
copy of the working tree taken before the beam path was committed, without
the volume merger and the snapshot unit (their SDRAM clients were tied
idle). The beam path of that copy still read the record FIFO head straight
out of block RAM; the committed beam path registers it.

Seed 1, `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static`,
Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr 0.11.1. Synthesis took 6
minutes, placement 5 and routing 19 (router1, 1,164 s).

## Result

| Clock | Achieved | Constraint | Verdict |
|---|---|---|---|
| link | 118.8 MHz | 120 MHz | fail |
| core | 70.1 MHz | 120 MHz | fail |
| sdram | 63.0 MHz | 100 MHz | fail |
| eth_rx | 144.0 MHz | 125 MHz | pass |
| eth_tx | 165.5 MHz | 125 MHz | pass |
| tx | 123.2 MHz | 51.2 MHz | pass |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 40,945 | 83,640 |
| TRELLIS_FF | 37,634 | 83,640 |
| DP16KD | 149 | 208 |
| MULT18X18D | 129 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 117 | 365 |

`placement.png` shows the placement (red beam path, blue link receiver,
cyan down-converter, green host port, orange SDRAM, purple fans, grey
transmit).

## Causes

Every failing clock starts its worst path at a block RAM read without an
output register. The DP16KD clock-to-out is 4.1 to 4.3 ns, which leaves
about 4 ns for logic at 120 MHz.

```
core_clk   14.26 ns  clk-to-q 4.26 beams.record_fifo.memory -> beams.expander.popper_active ... batch_remaining
sdram      15.87 ns  clk-to-q 4.10 table_check.input_memory -> table_check.word -> state (carry chain)
link_clk    8.42 ns  link.g_lane[0].frames.push -> carry chain -> frames write pointer
```

The core path runs from the record FIFO head through the popper's
boundary compare into the batch counter. The sdram path runs from the
table checker's input memory through a 32-bit compare chain into its
state. The link path is the lane FIFO's push condition feeding its own
pointer increment.

## Fixes for the next run

- Register the record FIFO head in the beam path (committed with the beam
  path) and pipeline the slot event chain and the table reader's chunk
  computation, the next slowest paths out of context.
- Register the table checker's input word before any compare.
- Register the push decision of each lane FIFO, and give `async_fifo` a
  registered level.

## Not checked

Hold times are not reported by nextpnr for ECP5, and the routed delays of
the clock crossings were not read from this run when this record was
written. The crossing check, `scripts/check_crossings.py`, was written
next and run on this run's routed netlist: it found the ping descriptor,
already in the core domain, written into the ping tracker's FIFO on the
transmit clock, which commit 4ee1bda fixed with the check. Its output was
not kept, so the bits it listed are not recorded.
