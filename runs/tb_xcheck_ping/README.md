# Four-state run with a ping

`make xcheck-tb` now covers one ping from `RUN` to its fan. Its Icarus
build alone starts the duty limiter cooled and trains each tap on 4
frames, as the short Verilator runs do. Icarus cannot compile the
top-level testbench's board and SDRAM models (unpacked structs, unpacked
array parameters), so the run has small models of its own
(`tests/tb/xcheck_models.sv`): a board that serializes frames of silent
staves with the mark and ping number decoded from ping sync, and an SDRAM
that follows the mode register's burst length and CAS latency without
timing checks. The host plan opens a session, writes a 256-sample ping with
64 bins, commits a 20,824-word table preloaded into slot 0, waits for
`COMMITTED`, selects it, sets `RUN`, waits up to 8 ms for the first fan and
then resets each domain as before. New checks are `ping_fired` and
`fan_closed_valid`.

## First attempt

The SDRAM command and address pins went unknown at the first table read
(256.4 µs) and the slot never committed; the run was stopped at 1,040 µs.
A waveform showed `next_address` of the table checker's `sdram_reader`
unknown from its start pulse. Its `start_address` is `SLOT_BASE_WORD +
{4'd0, slot, 18'd0}` with `SLOT_BASE_WORD` imported by `import
sonar_pkg::*`. Icarus 13 takes a wildcard-imported name that it first
meets in a port expression for an implicit net, so the port and every
later use of the name in that module read x. A four-line module of that
form gives x, and the right value with `default_nettype none` or with
`sonar_pkg::SLOT_BASE_WORD` written out. The first runs forced the port
from the testbench. The RTL now names the package in the four port
expressions of that form (the table checker's read start, the volume
merger's pass and header reads, the snapshot's read-out), and the force is
gone.

## Result

35 passed, 1 failed in 57 min 53 s of wall time, 5.57 ms simulated.

```
     host: committed at 638.908 us
     host: run at 694.484 us
     board: mark of ping number 0 at 2565.170 us
     sdram_dq: unknown value xxxxxxxxxxxxxxxxxxxxxxxxxxxxxxxx at 2757.600 us
     fans: first fan closed at 5288.290 us, buffer 0, sector 0
PASS ping_fired  2 marks at the board, 1024 projector edges
PASS fan_closed_valid  1 fans closed, first at 5288.290 us, header 314e4146 00010040
PASS sdram_a_known  1187500 samples, none unknown
FAIL sdram_dq_never_x  824 of 1167782 samples unknown, first at 2757.600 us
```

A probe run (lanes, alignment and link state printed) saw all eight lanes
locked at 425.8 µs and the link state clear at 1,056.5 µs. A second run
with a monitor on `sdram_dq` showed that the image drives the unknown
data itself:

```
     sdram_dq: xxxxxxxx at 2757.600 us, SDRAM model driving bytes 0000, 38332 words read, 0 never written
```

## Trace

A first run with monitors on the beam path, the detector and the fan
writer, each counting only the cycles that carry a term or a sample, found
the first unknown in the stave buffer reads of the first ping. The delay
codes and the weights were known:

```
     probe: engine 0 pair_s4 xxxxxxxx xxxxxxxx at 2717.638 us
     probe: engine 1 pair_s4 xxxxxxxx 00000000 at 2717.647 us
     probe: engine 3 r_i_s17 xxxxx at 2717.772 us
     probe: beam 0 sample 0 i xxxxxx q xxxxxx at 2717.963 us
     probe: detector accumulated x beam 0 phase 1 at 2728.005 us
     probe: bin beam 0 index 0 value xxxx at 2748.038 us
     probe: push entry 0xxxxxxxx at 2748.080 us
     probe: fan wr_data xxxxxxxx address 400000 at 2756.620 us
```

A second run kept a map of the stave buffer words written and of those
written with x, and watched the down-converter and half-band outputs. The
baseband stream starts with the ping, and its seventh output (sample 6)
is unknown on every stave. The half-band carries it into the half-samples
around it, and the stave buffer words that held them were written with x:

```
     probe3: bb stave 0 sample 0 at 2568.463 us
     probe3: bb x stave 0 sample 6 i xxxx q xxxx at 2628.455 us
     probe3: half x stave 0 index 7 i xxxx q xxxx at 2638.613 us
     probe3: engine 1 x read stave 1 sample_low 6 code 65 word 6: low known (written 1, with x 0) high     x (written 1, with x 1) at 2717.655 us
```

## Cause and fix

The down-converter's polyphase filter keeps its delay lines in block RAM
(`memory` of `g_bank`, `g_stage[*].g_ram` and `g_stage[*].g_last`) and the
newest sample of each stave for tap 192 in distributed RAM (`oldest`). The
first outputs after the stream starts read taps that have never been
written. The device clears every block and distributed RAM at
configuration and the model starts the filter from zero, so in hardware
these taps read zero, while Icarus reads x. The stave buffers have the
same property: the sweeps of the first beam samples read half-samples up
to 8 before the first one written, which the model takes as zero. Both
sets of RAMs now start at zero in simulation, in initial blocks that
synthesis does not see (`ifndef SYNTHESIS` in the down-converter, and the
simulation model of `registered_ram`, which the stave buffers became in
the merged tree, so every RAM of that cell starts at zero). Verilator already starts
memories at zero, which is why the top-level cases were equal to the model.

The stave buffer initialisation alone left the count unchanged (824 of
1,167,784 samples unknown from 2,757.590 µs, 35 passed, 1 failed in
4,733 s), because the unknown baseband sample covers the same bins. It is
kept because those reads happen in every first ping.

A zero initial value that synthesis saw kept every DP16KD and its INITVAL
and the 48,504 flip-flops, but moved ABC's mapping by 48 LUT4 and 16
CCU2C, so the initial blocks are hidden from synthesis. With them hidden
the netlist has the same cells, parameters and connections as without
them (only the `src` line numbers differ), and so does the final tree.

| Synthesis (`make synth`) | LUT4 | CCU2C | TRELLIS_FF | DP16KD | INITVAL digest |
|---|---|---|---|---|---|
| Commit 84ff1dc | 22,607 | 7,182 | 48,504 | 156 | 757df92495f86190 |
| With the package named in the four port expressions | 22,607 | 7,182 | 48,504 | 156 | 757df92495f86190 |
| Also with the `inside` rewrite | 22,620 | 7,190 | 48,504 | 156 | 757df92495f86190 |
| Also with the stave buffer zero seen by synthesis | 22,572 | 7,206 | 48,504 | 156 | 757df92495f86190 |
| Also with the stave buffer zero hidden from synthesis | 22,620 | 7,190 | 48,504 | 156 | 757df92495f86190 |
| Final tree, down-converter zero hidden too | 22,620 | 7,190 | 48,504 | 156 | 757df92495f86190 |

The INITVAL digest covers every INITVAL parameter of the 156 DP16KD and
144 distributed RAM cells. The stream control's restart load (commit
9c6d317) had also added an `inside` operator, which Icarus 13 does not
support, so `make xcheck-tb` no longer built. It is now written as three
compares, which moves the mapping by 13 LUT4 and 8 CCU2C.

## Result

`make xcheck-tb` on the final tree (build folder `build/verify`) had
reached 3,540 µs of its 5.57 ms, 2,485 s of wall time under load, when
this record was written. The mark of ping 0 came at 2,565.170 µs as
before, and no unknown value has been seen on `sdram_dq` or any other pin,
past 2,757.6 µs where the first bin was written in the failing runs. The
fan close, the domain resets and the final tally have not been seen, so
the run is not yet a pass.

| Run | `sdram_dq_never_x` | Tally | Wall time |
|---|---|---|---|
| Before, stave buffers not cleared | 824 of 1,167,782 unknown from 2,757.600 µs | 35 passed, 1 failed | 57 min 53 s |
| Stave buffers cleared | 824 of 1,167,784 unknown from 2,757.590 µs | 35 passed, 1 failed | 4,733 s |
| Stave buffers and down-converter RAMs cleared | none unknown up to 3,540 µs | not ended | |

Other runs on the final tree: `make test-tb` 207 passed, 0 failed (291 s),
`make test-beam` 283 passed, 0 failed, `make test-ddc` 32 passed, 0
failed, `make test-fan2` 159 passed, 0 failed (before the down-converter
change, which it does not build), and `make lint-beam`, `lint-ddc`,
`lint-fan2`, `lint-sdram` and `lint-fan` clean.
