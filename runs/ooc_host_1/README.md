# Host port out of context: eth_tx back above its figure

After the command processor's reply header moved into distributed RAM
(commit 3b94591), `make ooc-host` on seed 1 gave eth_tx 149.7 MHz against
166 (171.8 MHz on the release 2.0 RTL). No eth_tx RTL had changed. The
flattened host port is mapped differently, and the sender and transmitter
logic that sat just above the figure fell below it.

## Cause

The worst eth_tx paths of seeds 1 to 3 on commit 3b94591:

```
seed 1  149.7 MHz  1.84 ns logic, 4.84 ns routing, 8 LUTs
        sender state -> push -> reply_data_stage.give -> push -> buffer_state
seed 2  171.1 MHz  1.84 ns logic, 4.01 ns routing, 8 LUTs, the same chain
seed 3  167.1 MHz  2.35 ns logic, 3.64 ns routing
        reply_descriptor_stage read -> word count adder -> level compare -> reply_complete
```

The sender had one `push` term, formed from `state == SEND`, a choice
between the reply stage's valid and the buffer fetch step, and the word
stage's ready. Every register that steps on a word used it: the reply stage
pop, the word stage, the word and read counters, the frame end, the
scheduler state, the identification counter and the data buffer's release.
Synthesis built `push` once out of the reply stage's pop and fed it into the
one-hot next state of `buffer_state`, so the buffer release waited on the
reply stage's count although it only acts on data frames. On seed 3 the
reply descriptor was read out of the stage's distributed RAM, rounded up to
words by an adder and compared with the level by a second carry chain.

With those fixed, the transmitter's own count compares came next (164.4 to
175.6 MHz): the lane multiplexer and the pad step in front of the CRC,
`remaining > 1` into the word stage pop, and `remaining == 1` and
`sent + 1 < 60` into the state.

## Fix

Every change keeps the wire cycle for cycle. A lockstep bench (old and new
module side by side, random stimulus, 3,000,000 cycles on each of three
seeds, outside the project) found no output difference in either module,
and failed on each of seven planted errors in the new code.

- `datagram_sender`: `sending_reply` and `sending_data` are set and cleared
  with the move into and out of `SEND`. Push, the reply pop, the read
  pointer and the buffer release are formed from them, and the data frame's
  end (`data_done`) no longer passes through the reply stage.
- `datagram_sender`: a reply is complete when four times the level reaches
  the byte count. This equals the word compare and leaves one carry chain
  behind the descriptor read.
- `eth_transmitter`: the word is shifted up a byte at a time, so the CRC
  takes `word[31:24]`. The word is cleared at the last data byte, so pad
  bytes take the same CRC step.
- `eth_transmitter`: `word_ready`, `final_byte`, `more_after_next` and
  `pad_needed` are registers formed a cycle ahead from the counts.

`tests/host/eth_tx_checks.sv` binds a check to each module that stops the
run when a flag differs from the state or compare that it replaces. It
runs in the host testbench and the top-level testbench. Each check was seen
to fail in `make test-host` on a planted error (send flag, `word_ready`,
`final_byte`, `pad_needed`).

## Result

`make ooc-host HOST_SEED=n` for seeds 1, 2 and 3 side by side, each in its
own build folder.

| Clock | Target | Seed 1 before | Seed 1 after | Seed 2 before | Seed 2 after | Seed 3 before | Seed 3 after |
|---|---|---|---|---|---|---|---|
| eth_tx | 166 MHz | 149.7 | 180.1 | 171.1 | 177.1 | 167.1 | 178.1 |
| core | 160 MHz | 179.6 | 176.7 | 166.3 | 170.2 | 182.3 | 175.3 |
| eth_rx | 166 MHz | 186.3 | 208.6 | 195.7 | 212.3 | 195.7 | 201.4 |
| sdram | 133 MHz | 151.1 | 152.7 | 147.0 | 153.7 | 148.2 | 146.4 |
| register file | 160 MHz | 197.7 | 197.7 | 196.3 | 196.3 | 198.7 | 198.7 |

The worst eth_tx paths after the change:

```
seed 1  180.1 MHz  4.44 ns logic, 1.11 ns routing
        sender.buffer block RAM read (no output register) -> buffer_word
seed 2  177.1 MHz  1.99 ns logic, 3.66 ns routing
        sender frame_bytes -> frame_bytes - 3 carry chain -> transmitter flag
seed 3  178.1 MHz  1.99 ns logic, 3.62 ns routing, the same path
```

Intermediate steps, eth_tx in MHz (seeds 1, 2, 3):

| Step | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| Commit 3b94591 | 149.7 | 171.1 | 167.1 |
| Send flags, byte compare of the reply level | 183.3 | 175.6 | 166.6 |
| Shifted word and common CRC step | 174.1 | 168.6 | 179.6 |
| `word_ready` registered | 172.5 | 173.7 | 164.4 |
| `final_byte` and `pad_needed` registered | 171.7 | 180.6 | 175.1 |
| `more_after_next` registered, final | 180.1 | 177.1 | 178.1 |

The netlist grows by 6 flip-flops and 16 carry cells and loses 26 LUT4
(`make synth-host`, `host_port`: 3,637 LUT4, 852 CCU2C, 4,283 FF).

## Not checked

Only the worst path of each clock is printed by nextpnr, so paths behind it
were not read. Seeds 4 and up were not run out of context, and the full
device was not placed. The core and sdram figures move with the placement
and were not a target of these changes.
