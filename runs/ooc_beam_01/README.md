# Beam path out of context: block RAM reads registered in the RAMs

`make ooc-beam` on the RTL of release 2.0 gave 136.3 MHz core against
160, and every leading core path was a block RAM read with `REGMODE`
`NOREG`, whose 4.26 ns of clock-to-output delay left about 2 ns to reach
the register after it:

```
7.34 ns  expander.vector_even_q_TRELLIS_FF_Q.M  (driven by expander.vectors_even.0.0)
6.79 ns  record_fifo.g_output.out_data_TRELLIS_FF_Q.M  (driven by record_fifo.memory.0.2)
6.67 ns  record_fifo.memory.0.10.ADB7  (driven by record_fifo.rd_address_LUT4_Z_3)
6.29 ns  chain.engines.unit.weight_s16_TRELLIS_FF_Q.M  (driven by chain.engines[9].unit.weights.0.0)
```

Yosys maps every inferred block RAM with `REGMODE` `NOREG`, so the reads
now go through `registered_ram`, which instantiates the DP16KD with the
output register (0.72 ns clock-to-output on speed grade 8). Each output
register takes the place of the fabric register that followed the read,
so no read gains a cycle: the expander's vector and aperture RAMs, the
record FIFO (`async_fifo` with `RAM_OUTPUT`) and the weight RAM of every
engine. The record FIFO keeps only the 95 bits of a record that the
expander reads, in 11 block RAMs instead of 13.

## Three runs

The first run (the three reads and the narrower FIFO) gave 145.5 MHz. Its
worst path ran from the read pointer through its increment and the pop
multiplexer into a record FIFO RAM 19 columns away:

```
routing  3.68  6.70 Net record_fifo.rd_address[9] (56,47) -> (75,46)
Sink record_fifo.g_ram_output.memory.columns[5].block.ADB12
```

The second run registered the next read address, and the aperture RAMs,
which read the same way, took the output register too. The pop from the
expander's ready then led, through the address multiplexer to a RAM 34
columns away (132.4 MHz, 6.62 ns of routing in 7.55 ns). The third run
addresses the FIFO's RAMs from the read pointer register alone and takes
no pop in the cycle after one, because the RAMs show the new head a cycle
later. The port then passes at most one record in two cycles, and the
expander takes one at most every third cycle.

| Clock | Target | Release 2.0 RTL | First run | Second run | Third run |
|---|---|---|---|---|---|
| core | 160 MHz | 136.3 MHz | 145.5 MHz | 132.4 MHz | 151.6 MHz |
| sdram | 133 MHz | 141.7 MHz | 152.7 MHz | 145.4 MHz | 159.1 MHz |
| DP16KD | | 100 | 98 | 98 | 98 |

The third run still misses core. Its worst paths are a stave buffer read
and the init FIFO read, both inferred RAMs without the output register,
and a slot state decode of the stream control:

```
clk-to-q  4.10  4.10 Source chain.engines[8].unit.buffer_low.0.0.DOA11
routing   2.50  6.60 Net chain.engines[8].unit.pair_low_s4[11] (53,46) -> (52,42)
6.49 ns  init_fifo.g_output.out_data_TRELLIS_FF_Q.M  (driven by init_fifo.g_fabric_output.memory.0.0)
6.35 ns  stream_control.assumed_pending_TRELLIS_FF_Q.DI
```

The stave buffers are bound under their interpolators by the multiplier
plan, which names their cells, and `RAM_OUTPUT` on the init FIFO would
halve the rate of its port, so neither was changed in this round.

## Checks

| Check | Result |
|---|---|
| `make netlist-beam` | 298 passed, 0 failed; on the release 2.0 netlist 277 passed, 21 failed (no RAM of the listed reads carries `OUTREG`) |
| `make test-gate-primitives` | 15 passed, 0 failed, the three new outputs comparing `registered_ram` in the 36, 18 and 9-bit modes with the DP16KD model; 14 passed, 1 failed with the upper byte enable of the 18-bit mode dropped |
| `make test-common` | 85 passed, 0 failed, with a fifth build for `RAM_OUTPUT`; 15 passed, 2 failed there with the pop allowed in every cycle |
| `make synth` (whole design) | 155 DP16KD, 33 of them with the output register, 47,298 flip-flops; its reports 10 passed, 0 failed |
| `make lint-beam` and the seven other unit lints | clean |
| `make test-beam` | 252 passed, 0 failed |
| `make test-tb` | 205 passed, 0 failed |
| `make test-tb-280` | 316 passed, 0 failed in 802 s |
| `make test-tb-rates-short` | 188 passed, 0 failed: 1,028 engine cycles a sample, smallest slack 171, lowest record FIFO level 481 |
| `make test-tb-rates-short-280` | 188 passed, 0 failed: 1,124 engine cycles, smallest slack 75, lowest record FIFO level 235 and 239 |
| `make test-flowcheck` | every part 0 failed |
| `make ooc-beam` again on the final tree | the same 151.56 MHz core and 159.13 MHz sdram |

Each figure comes from one placement with the static placer, and a
placement of the same netlist can move it by 5 to 20 MHz. Not run on this
RTL: a full-device seed (`make pnr`, `make crossings`), the gate-level
smoke test, the four-state run and CI as one run. The 36-bit mode sets
both output registers of the DP16KD, which nextpnr times at 0.72 ns, but
which of them holds the low half of a 36-bit read has not been checked on
a device.
