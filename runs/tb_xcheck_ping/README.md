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
sonar_pkg::*`. A four-line module of that form gives x in Icarus 13 and the
right value with `sonar_pkg::SLOT_BASE_WORD` written out, so the testbench
forces the port with that expression. A forced expression is evaluated only
once in Icarus, so the force goes through a net.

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

## Open

The unknown data start with the first bin written, so they come from the
beam path, the detector or the fan writer's data path. They have not been
traced. A memory read before it is written, which the device initialises
at configuration, is a likely cause and must be shown before the check is
eased or the RTL changed. Every control pin (projectors, ping sync, SDRAM
command, address and mask, RGMII transmit, MDIO) stayed known through the
ping and the resets.
