# Runs 37 and 38: the layout after the session, overtaken ping, merger, abandon count and STATUS mends

Run 37 ran `make pnr-seeds` on commit 17c5006, the first netlist with the
session number outside the core reset, the overtaken ping's fan, the
merger's pair buffer, the merger's sweep record outside the sdram reset
and the STATUS synchronizer. Run 38 ran the same RTL on commit bdc0db5
with the two pin clock buffers moved into `sonar_top`; its netlist maps to
162 DP16KD, 37,009 LUT4 equivalents and 47,669 flip-flops. `make
crossings-seeds` and `make pack` followed on run 38 in the same tree,
beside a CI run and a full-length rate run.

## Run 37: two global nets left unrouted

Every seed of run 37 failed the routed check of `make pnr`:

```
FAIL routing: 2 driven nets with loads are unrouted: core_clk, core_reset
FAIL routing: clocks.global_c_core drives core_clk on no global line
FAIL routing: clocks.global_e_core_reset drives core_reset on no global line
```

nextpnr 0.11.1 gives each DCCA the lowest free global line in the order of
its cell table, and only lines 0 to 7 reach logic inputs and the block RAM
and multiplier clocks. A buffer that needs one of those lines when none is
left is skipped with no message. Eight nets need them (core, sdram, tx and
eth_tx clocks, the core and sdram resets, and the two pin clocks that
nextpnr promotes itself), and the two pin-only clocks `sdram_pin_clk` and
`eth_txc_clk` came third and seventh in the table and took lines 2 and 6.
The order follows the deletions of the packer, so the instance names of
`clock_reset`, which had set it since run 27, no longer did. The fix keeps
the two pin clock buffers at the head of the table, which nextpnr walks
last: they moved into `sonar_top` under capital names (`CLOCK_BUFFER_*`),
which sort ahead of every other cell of the netlist. A new pre-place
script, `scripts/check_global_lines.py`, works out the assignment from the
cell table as nextpnr does. On run 37's netlist it fails:

```
FAIL clocks.global_e_core_reset drives core_reset to logic inputs and finds no global line of 0 to 7
FAIL clocks.global_c_core drives core_clk to logic inputs and finds no global line of 0 to 7
FAIL global lines: 10 buffers, 2 without a line
```

On run 38's netlist it passes with the pin clocks on lines 8 and 9, and
`make synth-pack` runs it in CI.

Run 37 also showed a fault of the flow. A source file was written while
the parent make synthesized, so all four `pnr-seed-N` sub-makes found the
netlist out of date and synthesized into the same file at once. The file
they left equals a clean synthesis of commit ddd7172 (sha256 2752be0d),
but seed 4 failed its synthesis report in the race. The sub-makes now take
the netlist as old.

## Run 38

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 144.1 | 130.2 | 117.1 | 185.3 | 146.5 | 110.0 | 0 | meets |
| 2 | 146.9 | 117.6 | 112.9 | 160.4 | 160.4 | 115.6 | 0 | fails core |
| 3 (committed) | 160.1 | 125.4 | 111.5 | 164.2 | 154.1 | 113.9 | 0 | meets |
| 4 | 145.7 | 112.2 | 110.9 | 187.6 | 139.2 | 115.7 | 0 | fails core |

The seed table gave 6 passed, 0 failed: the committed seed and one of the
three others meet every clock and hold, the sign-off rule of release 2.0.
`make crossings-seeds` gave 20 passed, 0 failed on each seed, the first
routed runs judged with the rules on first flip-flops, sources without a
clock and reset chains. `make pack` packed seed 3 with the identity words
read back (10 passed, 0 failed; `IMAGE_COMMIT` of commit a185998, whose RTL
is that of bdc0db5; the tree was clean).

Seed 2 misses core on the overtaken ping's record write, which the mend
added to the expander: `ping_take` reaches the enables of `info_flags`
through two LUTs and 5.8 ns of routing across 24 columns.

```
Info:   clk-to-q  0.40  0.40 Source beams.expander.ping_take_TRELLIS_FF_Q.Q
Info:    routing  1.74  2.13 Net beams.expander.ping_take (62,59) -> (62,68)
Info:    routing  1.94  4.26 Net beams.expander.ping_info_write_LUT4_Z_C[0] (62,68) -> (86,54)
Info:    routing  2.12  6.56 Net beams.expander.ping_info_write (86,54) -> (62,62)
```

Seed 4 misses core at 112.2 MHz on a command processor path through cells
that synthesis named after the snapshot FIFO (`host.commands.exec_snapshot`
into `snapshots.capture_fifo.rd_pointer_sync...`, 1.48 ns of logic and 7.44
ns of routing). Neither path was changed here.

## Before and after

| Seed | Run 36 (2a6b2a4) | Run 37 (17c5006) | Run 38 (bdc0db5) |
|---|---|---|---|
| 1 | meets (core 129.4) | unrouted clocks | meets (core 130.2) |
| 2 | core 109.5 | unrouted clocks | core 117.6 |
| 3 | meets (core 127.1) | unrouted clocks | meets (core 125.4) |
| 4 | meets (core 133.5) | unrouted clocks | core 112.2 |

Not checked: a survey of the paths within 3 % of each clock, seeds 5 to 8,
and the expander path of seed 2 out of context. The placement of the
committed seed is in `placement.png`.
