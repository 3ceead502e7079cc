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

## Second round: stave buffers and the init FIFO

The two reads left without the output register are now registered in the
RAMs. Each stave buffer copy is a `registered_ram` whose output register
is `pair_low_s5` (`pair_high_s5`), in place of the fabric register that
followed the read, so the engine latency and the beam schedule are
unchanged. The multiplier plan binds the copies under their new cell
names (`chain.engines[e].unit.buffer_low.columns[0].block`), and
`make netlist-beam` counts one registered DP16KD for each copy.

The init FIFO takes `RAM_OUTPUT`, as the record FIFO does. Its 32-bit
words would take the 36-bit mode, whose port A output register runs on
the write clock (sdram), so `registered_ram` gained `ONE_CLOCK`, which
`async_fifo` clears. The init FIFO then takes two 18-bit columns, and the
beam path 99 DP16KD instead of 98. Its port passes one word in two core
cycles (60 M words/s at 120 MHz), which equals the guaranteed refill of
600 words in 1,000 sdram cycles. The bank loader takes a word in one cycle
only in the header and the aperture table (70 words) and needs two or four
cycles for every other word, so a load takes about 70 cycles longer.

The reads no longer limit. Across the five placements of this round, the
stave buffer reads end at `pair_low_s6` and `pair_high_s6` by 3.65 ns at
most (6.60 ns into `pair_low_s5` before), and no init FIFO endpoint is
slower than 5.91 ns. The core figure fell nevertheless, and the worst paths are now control
logic of the expander and the stream control, with most of the delay in
routing:

```
seed 1  7.11 ns  stream_control.stream_state -> load_start -> step enable -> words_left.LSR  (1.58 logic, 5.53 routing)
seed 2  8.06 ns  expander.vectors_even.columns[1].block.DOB16 (96,46) -> vector_read -> even_from_a -> even_address  (3.54 ns first hop)
seed 5  8.09 ns  expander.batch_bound -> sweep_check -> batch_steady -> decision_due -> next_batch_last -> batch_last  (9 LUTs, 6.07 routing)
```

Each figure below is one placement with the static placer (`make
ooc-beam` is seed 1). The columns are the netlist of commit 8402b1f, this
round with the stave buffers alone and with the init FIFO alone, and the
whole round, each as core / sdram:

| Seed | 8402b1f | Stave buffers alone | Init FIFO alone | This round |
|---|---|---|---|---|
| 1 | 151.6 / 159.1 MHz | 157.3 / 137.6 MHz | 139.2 / 156.1 MHz | 140.7 / 152.5 MHz |
| 2 | 148.5 / 151.7 MHz | 138.2 / 131.2 MHz | 146.4 / 159.8 MHz | 124.1 / 133.8 MHz |
| 3 | 154.2 / 158.7 MHz | 136.5 / 131.1 MHz | 143.1 / 129.5 MHz | 141.7 / 141.9 MHz |
| 4 | 129.9 / 145.6 MHz | | | 137.5 / 147.0 MHz |
| 5 | | | | 123.7 / 144.1 MHz |
| DP16KD, flip-flops | 98, 23,542 | | | 99, 22,487 |

With one change alone, the read left unregistered still led on some seeds
(the init FIFO read at 7.24 and 7.30 ns, a stave buffer read at 6.65 ns),
and the sdram domain missed 133 MHz on three of six placements, each time
in the table reader's own logic, which this round does not change.

No seed meets 160 MHz core. The spread of one netlist over seeds is 20 to
25 MHz, so the columns cannot be ranked from these runs, although the
whole round is below commit 8402b1f on three of four seeds. The next
limits are the expander's batch decision (`batch_last`, `batch_remaining`,
`flag_underflow_set`) and its vector read decode into `even_address` and
`even_data`, which lead on four of five seeds, then the stream control's
loader reset and `assumed_pending` (5.71 to 7.53 ns), and the delay bank
reads into `code0_s2` and `code1_s2` (6.01 to 6.81 ns), the last
inferred block RAM reads of the engines. The stream control was not
changed in this round.

## Checks of the second round

| Check | Result |
|---|---|
| `make netlist-beam` | 331 passed, 0 failed; on the netlist of commit 8402b1f 298 passed, 33 failed (the 32 stave buffer copies and the init FIFO without `OUTREG`); with `ONE_CLOCK` ignored 330 passed, 1 failed (the init FIFO in one 36-bit cell) |
| `make test-common` | 85 passed, 0 failed |
| `make test-flowcheck` | every part 0 failed, the stave buffer plan with the new cell names |
| `make test-gate-primitives` | 16 passed, 0 failed, with a 34-bit RAM built with `ONE_CLOCK` clear in two 18-bit columns |
| `make synth` (whole design) | 156 DP16KD, 67 with the output register, and the 32 stave buffer copies under the names of the plan; its reports 5 passed, 0 failed |
| `make lint-beam` and the seven other unit lints | clean |
| `make test-beam` | 252 passed, 0 failed |
| `make test-tb` | 207 passed, 0 failed |
| `make test-tb-280` | 316 passed, 0 failed in 650 s |
| `make test-tb-rates-short` | 188 passed, 0 failed: 1,028 engine cycles a sample, smallest slack 171, lowest record FIFO level 481 |
| `make test-tb-rates-short-280` | 188 passed, 0 failed: 1,124 engine cycles, smallest slack 75, lowest record FIFO level 227 (235 and 239 before) |

Not run on this RTL: a full-device seed (`make pnr`, `make crossings`),
the gate-level smoke test, the four-state run and CI as one run. The
primitive probe runs both ports on one clock, so it cannot show the
hazard that `ONE_CLOCK` avoids. The lower record FIFO level at 280 beams
is most likely the longer initial block load, which no monitor records.

## Third round: control paths and the delay banks

This round takes the control paths that led the second round, the last
inferred block RAM reads of the engines, and the engine flag that failed
seed 4 of the full-device run 34. No change moves a cycle, so the beam
schedule is unchanged.

The expander's batch decision ran from nine registers through the
qualifier `evaluate` (nine inputs), the decision, the count compare and
three batch multiplexers into `batch_last`. The register half of the
qualifier is now one flip-flop, `decision_armed`, formed from the next
values of the registers it stands for, so only the sweep request and the
flush remain in front of the decision. The test of the count for 2 is
formed a cycle ahead, beside the decremented count, and for the same
reason (no decision in the cycle after a batch load). The vector read
decode ran from the `vectors_even` output register through the buffer
select and the hit bit into the select of 9 address and 71 data
registers. A lookup in flight now steers its buffer's write port to the
clear whether it hits or not, so the read reaches only the two write
enables. Clearing a word that missed writes zeros that no lookup reads.
The aperture banks do the same.

In the stream control, the loader's enables decoded `stream_state`. A
flag of its own, `stream_loading`, now holds the load state. Each delay
bank of every engine is a `registered_ram`, whose output register is
`code0_s2` (`code1_s2`), in place of the fabric register after the read.

The engine flag `first_q_s21` of seed 4 was decoded from the last stage of
the stave shift register, which the placer had left beside the delay
banks and stave buffers at column 40. Its 20 loads are the local sum,
which sits with the partial sum chain at column 114. Each sum now has a
pair of kept flags, decoded a stage earlier (`first_i_s20`,
`first_q_s20`) and copied once (`first_i_s21`, `first_q_s21`). The copy
loads only its adder and is fed by a plain register, so any long hop falls
on a net of one load. `make netlist-beam` checks both pairs for copies of
their own and the second flag of each pair for a plain register input.

Bound checks hold each new register equal to what it replaces in every
beam and top-level simulation: `decision_armed` against its registers,
the early count test at each decision, `stream_loading` against the
state, and no lookup in the aperture bank that the loader is writing.

## Results of the third round

Each figure is one placement of the same netlist with the static placer
(`nextpnr-ecp5 --seed n` with the options of `make ooc-beam`), as core /
sdram against 160 / 133 MHz:

| Seed | Second round | Third round |
|---|---|---|
| 1 | 140.7 / 152.5 MHz | 148.7 / 143.5 MHz |
| 2 | 124.1 / 133.8 MHz | 139.7 / 166.6 MHz |
| 3 | 141.7 / 141.9 MHz | 150.1 / 146.4 MHz |
| 4 | 137.5 / 147.0 MHz | 139.0 / 134.5 MHz |
| DP16KD, flip-flops | 99, 22,487 | 99, 22,216 |

Core rose on every seed, and sdram met 133 MHz on every seed, but no seed
meets 160 MHz core. `make ooc-beam` itself, which passes no seed, gave
142.5 MHz core and 147.0 MHz sdram on the same netlist, limited by the
same slot state decision (7.02 ns into `assumed_writable`). It is
therefore not the placement of `--seed 1`, as the earlier rounds took it
to be. The paths that this round took are now well inside
the period on every seed:

| Endpoint | Second round | Third round, seeds 1 to 4 |
|---|---|---|
| Expander `batch_last` | 8.09 ns | 4.49 to 5.49 ns |
| Expander `even_address` | 8.06 ns | 3.29 to 4.20 ns |
| Stream control `words_left` | 7.11 ns | 4.29 to 4.58 ns |
| Engine `code0_s2`, `code1_s2` | 6.81 ns | in the block RAM |

The worst core path of every seed is now the stream control's slot state
decision, from a load or boundary flag through `stage_take` and the
staged slot flags into the assumed and registered states, five or six
LUTs with most of the delay in routing:

```
seed 1  6.72 ns  load_allowed -> stage_take -> stage_flags -> is_rejected  (5.07 ns routing)
seed 2  6.73 ns  load_allowed -> stage_take -> stage_flags -> is_committed  (5.08 ns routing)
seed 3  6.66 ns  request_waiting -> stage_take -> stage_flags -> assumed_rejected  (5.01 ns routing)
seed 4  7.20 ns  expander.boundary_swap -> stage_take -> assumed_checking_any  (2.14 ns first hop)
```

Behind it, on seeds 2 to 4, the engines' delay decrement from the delay
bank output register into `code_s3` reaches 6.48 to 6.67 ns. The slot
state decision is the restart load's logic, and the slot pipeline model
follows its one-cycle form, so it was not changed in this round.

## Checks of the third round

| Check | Result |
|---|---|
| `make lint-beam` | clean |
| `make netlist-beam` | 427 passed, 0 failed, the delay banks counted as 32 registered DP16KD; on the netlist of the tree before this round 347 passed, 80 failed (both delay banks of every engine without `OUTREG`, no early flags, every first-stave flag loaded through logic) |
| `make test-beam` | 283 passed, 0 failed |
| Planted faults, `basic256` of `make test-beam` | caught each: `decision_armed` without `compare_ready`, the count tested for 3, `stream_loading` a cycle late, the lookup write-back in the spare aperture bank |
| `make test-gate-primitives` | 16 passed, 0 failed |
| `make test-tb` | 207 passed, 0 failed |
| `make test-tb-280` | 319 passed, 0 failed |
| `make test-tb-rates-short` | 188 passed, 0 failed: 1,028 engine cycles a sample, smallest slack 171, lowest record FIFO level 481 |
| `make test-tb-rates-short-280` | 188 passed, 0 failed: 1,124 engine cycles, smallest slack 75, lowest record FIFO level 228 |
| `make synth` (whole design) | 157 DP16KD, 47,168 flip-flops; its reports 5 passed, 0 failed |
| `make test-flowcheck` | every part 0 failed |

Not run on this RTL: a full-device seed (`make pnr`, `make survey`), so
the engine flag of run 34's seed 4 has not been seen on the full device,
and nextpnr's report does not list the flag's own net out of context. The
gate-level smoke test, the four-state run and CI as one run were not run
either. A second run of `--seed 1` repeated 148.72 and 143.45 MHz exactly. The slot state decision and the delay
decrement were left for a later round.
