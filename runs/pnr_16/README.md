# Full-design place and route, runs 23 to 27: the RGMII receive delay and margin on the near-critical paths

Runs 23 to 27 place the netlists of the second release's first RTL changes
with `make pnr` as committed (static placer, router2, the multiplier and
stave buffer plan), each seed one core, side by side with other runs on the
machine. Run 22 (`runs/pnr_15`, the netlist of commit 8ad2077) met every
clock and hold on seeds 1, 3 and 4 and missed core on seed 2, and a fresh
`make pnr-seeds` of commit 0aad5b4 at the start of this work repeated every
figure of that run.

## Run 23: the receive delay alone

Commit 28ad6db puts a DELAYG of 39 taps in front of each of the five
IDDRX1F cells of the RGMII receive pins and changes nothing else. Seeds 2
and 4 met every clock and hold, while the committed seed 3 missed core at
119.4 MHz (`link.aligner`, `registers`) and eth_tx at 116.0 MHz
(`host.sender` into the datagram sender's last-word pointer), and seed 1
missed eth_tx at 122.1 MHz. None of these paths passes through the new
cells. Five more I/O logic cells moved the whole placement.

## Run 24: the register file's table read held, alone

The RTL of commit 8ad2077 with the change of commit 533704f only (the
table memory's read word held in a register beside the block RAM). Seed 2
now met core at 126.5 MHz, and no seed met every clock: core 119.0 and
119.5 MHz on seeds 1 and 3, sdram 99.1 MHz on seeds 2 and 4. `make survey
SURVEY_MARGIN=0.6` on the four seeds gave these worst groups.

| Seed | Clock | Worst slack | Group (source -> destination) | Cause |
|---|---|---|---|---|
| 1 | core | -0.068 ns | registers -> registers | Register identifier decode into the setting read mux, six LUT levels and a 4.21 ns net of fan-out 16 |
| 2 | sdram | -0.088 ns | merger -> merger | The arbiter's read strobe, fan-out 15 over 3.35 ns, into the merger's pass-end adder and compare |
| 3 | core | -0.037 ns | link.aligner -> link.aligner | Lane head registers through the all-lanes reductions into the pop decision |
| 4 | sdram | -0.093 ns | beam table reader -> arbiter | The arbiter's own open-request register, placed by the reader, through ten LUTs into the grant |

## Run 25: eight seeds of the combined netlist

Commit c68d4ad holds both changes and the fan writer's entry formed without
the FIFO handshake. Eight seeds ran side by side.

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        153.2    129.0    116.5    177.6    129.8     94.8       0  meets
2        154.8    134.2    107.1    161.1    146.4    113.7       0  meets
3        164.7    124.5    109.6    169.1    144.5    103.1       0  meets
4        119.1*   121.9    105.2    158.2    145.6    111.8       0  fails: nextpnr exit status 1 (+1 more)
5        133.9    130.4    113.4    162.0    132.2    106.3       0  meets
6        130.2    120.2    106.1    170.6    129.2    113.2       0  meets
8        144.8    118.0*   100.5    172.5    150.5    104.3       0  fails: nextpnr exit status 1 (+1 more)
```

Seed 7 routed slowly (174 overused wires at iteration 37) and was left
out of the table. Seed 4 missed the link clock on the link reset: one
fabric flip-flop drives 2,211 loads, and its route to lane 5 at the left
edge took 7.72 ns. Seed 8 missed core on the command processor, a state
flag of fan-out 88 through the reply descriptor FIFO's write data into the
reply base, 2.82 and 3.21 ns of routing, and its sdram clock came within
0.052 ns on the arbiter's grant, which commit c2cb6a9 rewrites.

The runs show that many core, sdram and eth_tx paths sit within half a
nanosecond of their limit, so any netlist change deals a new placement in
which a different one of them fails. The fixes that follow go after the
whole population found in runs 23 to 25, not the worst path of one seed.

| Unit | Change | Commit |
|---|---|---|
| Register file | One-hot setting read selects set in the check step, value checks registered a step ahead, the word offset and page decoded apart | e3e4dbc, 031fa70, a065f4d |
| Ping sequencer, host port | The settings and address crossings offered `!core_reset` instead of a constant, so their pending flags no longer merge with every reset release flop of the core domain | 785bfa9, 8c5006e |
| Volume merger | End of a read pass decided from flags compared a word ahead | 03dd073 |
| SDRAM arbiter | Eligible and overdue flags registered from the next request state, the grant one sum of terms | 9cf25fd, c2cb6a9 |
| Datagram sender | Last-word pointer and length check formed for each source before the pick | c64eaa5 |
| Lane aligner | All-lanes checks registered, two cycles masked after a pop, first beat flagged from the next beat (one core cycle more link latency, range zero unchanged) | 52a3a91, d659861 |
| Detector, fan writer | `DETECT_SHIFT` registered beside the shifter, the bin range decided at beam 0 | 7380e06, 68dea0b |

The command processor path of seed 8 is not changed.

## Run 26: the link reset on a global line

Commit bed366f also carried the link reset on a DCCA, as the core and
sdram resets are, with the lanes' IDDRX1F cells taken off it because a
global line does not reach an I/O cell's LSR. Eight seeds of commit
a453fd1 routed, and on every one of them the routed check of `make pnr`
failed: `core_clk` was left off the global network and unrouted.

```
routing: 1 driven nets with loads are unrouted: core_clk
routing: clocks.global_c_core drives core_clk on no global line
```

nextpnr's own figures for those seeds (core 108.6 to 132.9 MHz) time a
clock that was never routed and mean nothing. `scripts/seed_table.py` used
to judge the clocks and hold alone and printed "meets" for five of these
seeds. It now applies the routing and RGMII receive delay checks of the
sealed verdict as well (commit 9a3734d, with a flow test that fails on the
old script). Commit 759f6bb reverts the link reset change, so the link
reset of seed 4 in run 25 stays a near-critical fabric net.

## Run 27: the netlist of commit 759f6bb

Commit 759f6bb holds every change of the table above. Six seeds ran side
by side (about 45 minutes under the load of the CI run and the rate run),
then `make crossings-seeds` on all six and `make pack` on seed 3.

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        124.9    131.5    105.6    183.2    148.7    104.3       0  meets
2        147.3    116.5*   107.7    173.4    146.0    102.7       0  fails: nextpnr exit status 1 (+1 more)
3        143.2    131.3    106.2    161.1    147.4     99.9       0  meets
4        150.7    125.1    122.8    164.1    140.7    103.3       0  meets
5        157.4    137.3    106.6    175.4    148.7    108.6       0  meets
6        123.4     79.8*   108.1    176.9    133.1    109.2       0  fails: nextpnr exit status 1 (+1 more)
PASS committed seed 3 meets every clock and hold
PASS 3 of 5 other seeds meet every clock and hold (1, 4, 5)
PASS bitstream build/flow/seed3/sonar_top.bit packed from the judged configuration (1439087 bytes)
```

Every seed passed the routing check and the RGMII receive delay check,
and the crossings gave 13 passed, 0 failed on each. Against run 22 the
eth_tx clock gained margin (133.1 MHz at worst over six seeds, against
126.9 over four), sdram stayed about where it was (105.6 MHz at worst,
against 106.1), and the committed seed meets core at 131.3 MHz. Seed 2 still misses core, now on the command
processor: a state flag through the reply descriptor FIFO's write data,
7.47 ns of routing, the path that also failed seed 8 of run 25 and seed 3
of run 26. Seed 6 misses core at 79.8 MHz on a down-converter control bit
routed 73 columns (5.62 ns) to a read address. The placement picture is
that of seed 3.

| Clock, worst of seeds 1 to 4 | Run 22 (commit 8ad2077) | Run 27 (commit 759f6bb) |
|---|---|---|
| link | 122.1 MHz | 124.9 MHz |
| core | 116.3 MHz (seed 2) | 116.5 MHz (seed 2) |
| sdram | 106.1 MHz | 105.6 MHz |
| eth_tx | 126.9 MHz | 140.7 MHz |
| Seeds of 1 to 4 meeting | 1, 3, 4 | 1, 3, 4 |

After the run, commit a628f63 gives the SDRAM controller a refresh
interval parameter with the old value as its default, and commit 52eda09
forms the register file's three page compares once. Neither changes the
logic, and neither was placed.

## Not checked

The placements of runs 23 to 26 were not packed, and their clock crossings
were not checked with `make crossings`. The command processor path and
the down-converter path of run 27 are not changed. No run of 27 was made
again from a clean clone through `make pnr-seeds`.
