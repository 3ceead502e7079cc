# Full-design place and route, run 28: the reply header words on a flag of their own

Seed 1 of the release 2.0 netlist (commit 64c3232, repeated on commit
0623731 in `runs/release_4`) misses core at 117.0 MHz on the command
processor: a one-hot state flag through three LUTs into the reply header
word `reply_header[0]`, 7.61 ns of routing in an 8.55 ns path. The
committed seed 3 meets at 122.5 MHz on a path of the same kind. Two earlier
changes were made for the command processor's core paths (commit 314c613,
the reply word and classify step registered; commit e5402bb, the emission
start address registered a cycle ahead). This run is the third.

## The change

`header_emit.patch` (in this folder) applies to commit 30c648d, whose RTL
is that of commit 64c3232. It is not committed to the RTL.

- The 352 reply header flip-flops load in every state but `EMIT`, instead
  of in `EMIT_WAIT` alone, and rotate in `EMIT` while the header flag is
  set. The words of the last `EMIT_WAIT` step are the ones sent, as before.
- Their step comes from `header_emit`, a flip-flop of their own with
  `(* keep *)`. It is set on the same conditions as the move into `EMIT`
  and cleared with the move out of it. The state decode and its other loads
  leave the header words' enables.
- A bound check, `tests/host/command_processor_checks.sv`, stops the run
  in any cycle in which `header_emit` differs from the `EMIT` state. It
  was added to the host unit testbench and to the top-level testbench's
  sources.

To repeat the run: `git apply runs/pnr_17/header_emit.patch` on commit
30c648d, then `make pnr-seeds`.

## Checks run on the change

| Check | Result |
|---|---|
| `make lint-host` | clean |
| `make test-host` (with the new bound check) | 192 passed, 0 failed |
| Host testbench with `header_emit <= 1'b1` in place of `header_emit <= emit_index != emit_last` | the bound check stopped the run: "FAIL command processor header_emit 1 differs from the EMIT state 0" |
| `make test-tb-commands` (top level, the check bound) | 169 passed, 0 failed |
| Synthesis of the full design | `host.commands.header_emit` kept as its own flip-flop |
| `make ooc-host`, seed 1 | core 176.2 MHz (166.8 before), eth_rx 186.4 (210.7), sdram 148.0 (148.9), register file 197.7 (197.7); eth_tx 162.0 MHz against 166 (171.8 before), on the datagram sender's word stage, which the change does not touch |

## Seed table

`make pnr-seeds`, four seeds side by side beside the first hour of the
release run of commit 30c648d:

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        108.3*    94.8*   101.3    154.2    117.3*    96.3       0  fails: nextpnr exit status 1 (+3 more)
2        145.8    118.0*   108.5    176.3    131.5    102.5       0  fails: nextpnr exit status 1 (+1 more)
3        136.1    110.8*   104.9    134.9    148.3    112.7       0  fails: nextpnr exit status 1 (+1 more)
4        147.0    128.7    113.6    164.3    150.0    107.4       0  meets
* below its constraint, - no result
FAIL committed seed 3 meets every clock and hold
PASS 1 of 3 other seeds meet every clock and hold (4)
5 passed, 1 failed
```

Worst core paths, read from each seed's `nextpnr.log`:

| Seed | Core | Path | Logic / routing |
|---|---|---|---|
| 1 | 94.8 MHz | `link.g_lane[1].frames` read-ready through the pop into the output register's enable; the pop net runs from column 13 to 103 (8.00 ns) | 0.75 / 9.79 ns |
| 2 | 118.0 MHz | A command processor flip-flop through the reply descriptor's write-data LUTs, which the synthesis shares with the header load, into `reply_header[0]` | 1.12 / 7.36 ns |
| 3 | 110.8 MHz | `beams.expander` half-ready select through the carry chain and five LUTs into `start_match_select` | 1.65 / 7.37 ns |
| 4 | 128.7 MHz | `transmit.sequencer.desc_fifo` block RAM output into `pings.desc_fifo`'s write data | 4.39 / 3.38 ns |

Seed 1 also misses link at 108.3 MHz (the link reset routed from (26,40)
to (2,86), 8.55 ns) and eth_tx at 117.3 MHz (the merger's output FIFO
pointer, 5.57 ns on one net).

## Before and after

| | Release 2.0 netlist (`runs/release_4`) | With the change (this run) |
|---|---|---|
| Seed 1 core | 117.0 MHz | 94.8 MHz |
| Seed 2 core | 132.6 MHz | 118.0 MHz |
| Seed 3 core (committed) | 122.5 MHz | 110.8 MHz |
| Seed 4 core | 129.4 MHz | 128.7 MHz |
| Seeds meeting every clock | 2, 3, 4 | 4 |
| Reply header words on the worst core path | seeds 1 and 3 | seed 2 |

## Cause and decision

The change took the state decode off the header words on seeds 1 and 3,
and the worst paths of those seeds moved elsewhere: the link frame FIFO
and link reset on seed 1 (90 columns of routing), the beam expander on
seed 3. Neither path passes through the command processor. The netlist
differs from the release netlist in one flip-flop and the header words'
enable logic, and the placer moved the whole design, as five more I/O
cells did in run 23. Seed 2 still ends at `reply_header[0]`, now through
the reply kind's mux, whose LUTs the synthesis shares with the reply
descriptor's write data. So the change does not remove the header words
from every seed's worst paths, and the placements of this netlist are
worse on three of four seeds.

The change is not committed. Release 2.0 keeps the RTL of commit 64c3232,
whose committed seed and two of the three others meet every clock. Seed 1's
117.0 MHz stays in the known issues, with the three changes tried for the
command processor.

## Not checked

- The change was not run through CI's other suites, the full-length ping
  or the rate run, since it was not kept.
- Seeds 5 to 8 were not run, so whether the change moves the odds of a
  seed meeting, rather than these four placements, is not known.
- The seed 2 path's shared LUTs were read from net names only. The
  synthesis was not asked to keep the reply kind's mux apart.

`placement.png` is the placement of seed 3, the committed seed.
