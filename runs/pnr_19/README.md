# Full-design place and route, runs 31 to 33: lane eye crossing and identity pack

Seed 3 of the netlist with the lane eye report and the image identity
memory, on the working tree of commit 2951f32 with those changes. `make
synth` and `make pnr SEED=3` ran three times, each followed by `make
crossings` and `make pack` once it passed. No other seed was routed.

## Run 31: link misses on the eye crossing's reset

The link clock missed at 115.5 MHz. Every lane's `bus_sync` for the eye
word took the link reset straight from `clocks.link_reset_sync`, which is
routed in fabric, and `bus_sync` reads its source reset in logic (`ready`)
on the way to the clear of the held word:

```
Info:   clk-to-q  0.40  0.40 Source clocks.link_reset_sync.copies[0].last_TRELLIS_FF_Q.Q
Info:    routing  5.04  5.44 Net link_reset (22,32) -> (6,45)
Info:                          Sink link.g_lane[4].eye_sync.guard_LUT4_A.D
...
Info:      setup  0.29  8.66 Source link.g_lane[4].eye_sync.held_TRELLIS_FF_Q_22.LSR
Info: 1.22 ns logic, 7.44 ns routing
```

## Fix

Each lane's eye crossing now takes its source reset from a two-stage
`reset_sync` of its own beside it (`eye_reset_sync` in
`rtl/link/link_receiver.sv`). The assertion is still asynchronous, and the
release comes two link cycles after the link reset's, long before a sweep
can end. `make test-link` passed again (34 passed, 0 failed). The link's
worst path on run 32 is the lane's own reset into `tap_seen`
(6.70 ns, 6.02 ns of it routing), as before the change.

## Results

| Clock | Constraint | Release 2.0, seed 3 (`runs/release_3`) | Run 31 | Run 32 |
|---|---|---|---|---|
| link | 120 MHz | 149.6 MHz | 115.5 MHz (misses) | 149.2 MHz |
| core | 120 MHz | 122.5 MHz | 133.8 MHz | 133.3 MHz |
| sdram | 100 MHz | 105.7 MHz | 114.0 MHz | 108.5 MHz |
| eth_rx | 125 MHz | 167.0 MHz | 169.0 MHz | 184.0 MHz |
| eth_tx | 125 MHz | 162.4 MHz | 137.7 MHz | 141.2 MHz |
| tx | 51.2 MHz | 96.7 MHz | 100.7 MHz | 113.6 MHz |
| hold | | no violation | no violation | no violation |

Run 32 passed `make pnr` (27 passed, 0 failed) with 41,618
TRELLIS_COMB, 48,809 TRELLIS_FF and 158 DP16KD, one more block RAM than
release 2.0 for the identity memory. `make synth` gave 36,677 LUT4
equivalents and 48,963 flip-flops against 36,267 and 47,817 on release 2.0.

`make crossings` passed 15 of 15: the 13 domain pairs, and the two named
crossings of the eye words (192 nets from link to core, worst of the pair
3.15 ns, and 16 acknowledge and refresh nets back).

`make pack` passed (9, 1, 6, 6 and 10 checks in its five steps, 23 s). The
identity memory is `.bram_init 19`, and the copy differs from the sealed
configuration in its 256 lines only. The words read back from the bitstream
were 0x00030000, 0x2951F32E and 0x00000003. The working tree had
uncommitted changes, so the pack printed its `NOTE` and the commit word is
that of HEAD. The `ecpbram` output itself differed from the sealed file in
300 `.tile_group` lines besides the identity block, which is why the pack
takes only the identity block's lines from it.

## Run 33: identity file parameter untyped

The four-state run (`make xcheck-tb`) did not build after run 32,
because Icarus 13 cannot pass a `parameter string` down the hierarchy
("Unable to bind variable `IDENTITY_FILE'"). The identity file parameters
of `sonar_top`, `register_file` and `image_identity` are now untyped, and
`make xcheck-tb` passed (34 passed, 0 failed, 379 s). Synthesis gave the
same cell counts, and run 33 repeated every clock figure of the
second, with `make crossings` 15 passed and `make pack` 32 checks passed
again.

## Not run

Seeds 1, 2 and 4, so the rule of the committed seed and one other is not
shown for this netlist. No top-level case reads the new registers through
the pins beyond `make test-tb-commands` (175 passed), which reads them
without comparing their values.
