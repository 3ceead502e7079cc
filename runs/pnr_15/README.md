# Full-design place and route, run 20 and the stave buffer sites

Run 20 places the netlist of commit 8ad2077 (the RTL of run 19 with the
forms that Icarus rejected rewritten) on seeds 1 to 4 with the multiplier
plan, static placer and router2, as `make pnr` does. Seeds 1, 2 and 4
routed, in 38, 55 and 45 router2 iterations (core 123.7, 109.9 and 122.3
MHz). Seed 3, the committed seed, did not converge: router2 was at 7,774
overused wires after six iterations, where the seeds that routed were at
3,400 to 4,100, and its log ends there.

## Cause

On run 19's netlist the same seed and options give the same placement, so
seeds 3 (routed) and 6 (closest of the three that did not) were placed
again with a pre-route script that writes the site of every cell and the
bounding box of every net, and routed with `--router2-heatmap`. Both runs
repeat run 19 exactly, iteration lines and seed 3's core 129.37 MHz
included. `scripts/congestion_report.py` now also groups the heatmaps by
net pattern, with the indices folded, and by band of tile rows.

At iteration 8 the overuse of seed 6 sits in one band between the middle
and bottom multiplier rows, and seed 3 has little there:

| Run 19, iteration 8 | Seed 3 (routed) | Seed 6 (not routed) |
|---|---|---|
| Overused wires (log) | 1,620 | 3,697 |
| Congestion summed over overused wires | 3,243 | 7,412 |
| Of which in tile rows 40 to 55 | 945 (29 %) | 4,473 (60 %) |
| Of which in columns 32 to 95 of those rows | 641 (20 %) | 3,952 (53 %) |
| Busiest blocks of 10 by 10 tiles | (80, 80) 194, (110, 40) 100 | (60, 40) 794, (70, 40) 761 |
| Most overused wire types | V02 351, H01 283, H06 246 | H06 874, V02 776, H02 701 |
| Stave buffer nets (`pair_low`, `pair_high`, `half_q`, `half_group`) | 283 | 1,153 |

```
least iteration 27, by net pattern: beams.chain.engines[#].unit.pair_low_s#[#] 90, beams.chain.engines[#].unit.pair_high_s#[#] 74, beams.chain.engines[#].unit.half_q[#] 58, beams.chain.half_group[#] 49, ...
least iteration 27, busiest row bands of 1620: y 44-47 339, y 48-51 277, y 52-55 236, y 40-43 232, y 36-39 194
```

Counted by engine, the stave buffer read buses of seed 6 hold 184 and 157
units of overuse on engines 4 and 5 at iteration 8, and 48 and 61 at its
least iteration (27), against 0 to 24 on every other engine and 4 to 20 on
every engine of seed 3. The placement shows why. The static placer
legalises the block RAMs in one step, after the continuous placement and
before the fabric, and on seed 6 it put both stave buffer copies of engine
4 at columns 15 and 17 of block RAM row 46 and those of engine 5 at columns
37 and 40, while their multipliers sit at columns 79 to 92 and 96 to 109
of row 58. Every half-sample write (32 bits, from the group copy) and every
buffer read (two 32-bit words into the interpolator) of those engines then
runs 40 to 70 columns along row 46, the one block RAM row that serves both
the middle and the bottom engine rows (28 engine block RAMs there on seed
6, 27 on seed 5, 21 on seed 3).

The legalisation step shows the same split on every seed of both runs.
The wirelength it adds is at most 134,000 on the seeds that routed and at
least 166,000 on those that did not, and their placement ends 7 % longer:

| Seed | Wirelength added by the block RAM legalisation | Wirelength after placement | Overused wires, iteration 1 | Least overused wires (iteration) | Routed |
|---|---|---|---|---|---|
| Run 19, 1 | 166,830 | 416,356 | 54,953 | 3,987 (16) | no |
| Run 19, 2 | 121,093 | 389,162 | 53,364 | 0 (48) | yes |
| Run 19, 3 | 121,281 | 388,933 | 53,682 | 0 (38) | yes |
| Run 19, 4 | 134,287 | 396,305 | 54,068 | 0 (43) | yes |
| Run 19, 5 | 169,355 | 417,191 | 55,152 | 1,487 (30) | no |
| Run 19, 6 | 187,131 | 423,762 | 55,856 | 809 (27) | no |
| Run 20, 1 | 108,869 | 383,864 | 52,961 | 0 (38) | yes |
| Run 20, 2 | 131,300 | 387,188 | 53,849 | 0 (55) | yes |
| Run 20, 3 | 191,201 | 435,952 | 55,837 | 7,774 (6, log ends) | no |
| Run 20, 4 | 132,208 | 394,096 | 54,592 | 0 (45) | yes |

## Fix

`constraints/dsp_plan.py` now binds both stave buffer copies of every
engine as well as its multipliers: on the two block RAM sites nearest its
interpolator multipliers, in the next block RAM row below the engine's
multiplier row, low copy on the left. The top engine row takes row 22, the
middle row 46 and the bottom row 70, so each row holds the buffers of one
engine row only. The delay banks, the weight RAMs, the other 125 block
RAMs, the other 19 multipliers and every fabric cell are left to the
placer. The script stops nextpnr when a multiplier row has no block RAM row
below it or that row has too few free sites, and `make test-flowcheck`
checks the sites on a model of the device.

A first form bound all five block RAMs of each engine (both delay banks
and the weights too, 80 sites). It routed every seed it was given, but
left the other block RAMs only the ends of rows 22, 46 and 70 and row 82,
and the placement 4 to 8 % longer than with the buffers alone: seed 1 closed core
at 93.5 MHz (one 5.5 ns detour at the detector, beside the last engine
block RAMs of row 46) and seed 3 eth_tx at 122.0 MHz.

Results on run 20's netlist (commit 8ad2077), figures in MHz from
nextpnr's post-route analysis, each seed placed and routed once with the
options of `make pnr` plus `--pre-route` and `--router2-heatmap`:

| Run 20 | Plan | Legalisation adds | Wirelength after placement | Overused wires, iterations 1, 8 and last | link | core | sdram | eth_rx | eth_tx | tx | hold |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Seed 1 | multipliers | 108,869 | 383,864 | 52,961, 1,470, 0 at 38 | 128.0 | 123.7 | 108.0 | 169.1 | 147.0 | 100.9 | no violation |
| Seed 1 | all engine block RAMs | 103,282 | 405,353 | 54,453, 1,724, 0 at 56 | 152.1 | 93.5 (fail) | 107.1 | 129.3 | 141.8 | 104.9 | no violation |
| Seed 1 | stave buffers | 109,994 | 387,923 | 54,366, 1,830, 0 at 47 | 139.5 | 121.7 | 106.1 | 149.7 | 126.9 | 106.1 | no violation |
| Seed 2 | multipliers | 131,300 | 387,188 | 53,849, 1,956, 0 at 55 | 154.9 | 109.9 (fail) | 103.0 | 174.8 | 155.7 | 109.1 | no violation |
| Seed 2 | all engine block RAMs | 98,115 | 401,969 | 54,524, 1,644, 0 at 77 | 133.1 | 131.4 | 109.1 | 169.6 | 129.6 | 98.5 | no violation |
| Seed 2 | stave buffers | 100,711 | 377,333 | 54,097, 1,575, 0 at 32 | 138.1 | 116.3 (fail) | 109.0 | 170.8 | 135.5 | 105.1 | no violation |
| Seed 3 | multipliers | 191,201 | 435,952 | 55,837, -, 7,774 at 6 | - | - | - | - | - | - | - |
| Seed 3 | all engine block RAMs | 109,590 | 404,891 | 54,321, 1,443, 0 at 65 | 151.3 | 123.4 | 112.3 | 137.1 | 122.0 (fail) | 113.7 | no violation |
| Seed 3 | stave buffers | 90,531 | 375,979 | 54,045, 1,421, 0 at 42 | 130.4 | 134.7 | 111.7 | 175.4 | 129.6 | 110.2 | no violation |
| Seed 4 | multipliers | 132,208 | 394,096 | 54,592, 1,906, 0 at 45 | 153.2 | 122.3 | 106.5 | 170.4 | 143.1 | 104.3 | no violation |
| Seed 4 | stave buffers | 86,598 | 374,447 | 53,321, 1,703, 0 at 62 | 122.1 | 124.1 | 113.3 | 172.4 | 139.0 | 108.7 | no violation |

With the stave buffers bound every seed routed, in 32 to 62 iterations,
and the placement is as short as on the seeds that routed before (374,000
to 388,000). The band of rows 40 to 55 holds 26 % of the congestion at
iteration 8 of seed 3 (746 of 2,843) and the stave buffer nets 205, against
60 % and 1,153 on run 19's seed 6.

Seeds 1, 3 and 4 meet every clock and hold (`scripts/report_pnr.py`), so
the committed seed and two of the three others meet and the sign-off rule
holds on this netlist. Seed 2 misses core, as it did without the plan, at
116.3 MHz: the register file's table memory at (35, 22) read into
`registers.merge_weight_data` at (80, 37), 4.26 ns in the block RAM and
4.33 ns of routing. `scripts/check_routed.py` gives 11 passed, 0 failed and
`scripts/check_crossings.py` 13 passed, 0 failed on seeds 1, 3 and 4. The
report's other two failures on these runs (the configuration file and the
netlist folder) come from the study's run folders, which wrote no
configuration and kept the netlist elsewhere.

`scripts/timing_survey.py --margin 0.6`:

```
seed 3  eth_tx  0.282 ns  1  host.reply_descriptor_stage -> host.reply_descriptor_stage
        eth_tx  0.291 ns  1  host.reply_descriptor_stage -> host.sender
        core    none within 0.6 ns
seed 1  core    0.115 ns  2  fans.bin_fifo -> fans
        core    0.320 ns  1  clocks.sdram_reset_sync -> registers
        eth_tx  0.117 ns  7  host.sender -> host.sender
        sdram   0.579 ns  1  merger.reader -> merger.reader
```

## Runs 21 and 22, from clean clones

Run 21 is the place-and-route part of the first release run (`make
release` from a clean clone of commit 552e63d, the RTL of commit 8ad2077,
with the multiplier plan only; `runs/release_1`). It repeated run 20 on
seeds 2, 3 and 4: seed 3 stopped at the 90-minute limit, seed 2 missed
core at 109.9 MHz and seed 4 met at 122.2 MHz. Seed 1 did not repeat run
20. On the same netlist (the same digest) its first legalisation ended at a
wirelength of 396,377 against 410,032, and it met with core at 130.0 MHz
against 123.7, so the static placer is not repeatable on every seed.

Run 22 is `make pnr-seeds`, `make crossings-seeds` and `make pack` from a
clean clone of commit de84e76, which binds the stave buffers, run one after
another by `scripts/run_tests.py` as the release runs them. Every seed
repeated the study's figures above exactly, and every seed routed, in 32 to
62 iterations. The four seeds took 28 minutes side by side on a lightly
loaded machine.

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        139.5    121.7    106.1    149.7    126.9    106.1       0  meets
2        138.0    116.3*   109.0    170.8    135.5    105.1       0  fails: nextpnr exit status 1 (+1 more)
3        130.4    134.7    111.7    175.4    129.6    110.2       0  meets
4        122.1    124.1    113.3    172.4    139.0    108.7       0  meets
PASS committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (1, 4)
6 passed, 0 failed
PASS bitstream build/flow/seed3/sonar_top.bit packed from the judged configuration (1438715 bytes)
```

`make crossings-seeds` found the 13 domain pairs of every seed
synchronized and within their bounds (13 passed on each). `make pack`
passed its gate (10 passed, 0 failed) and packed the bitstream of seed 3
from the configuration that `make pnr` wrote. The placement of seed 3 is
`placement.png` in this folder.

| Run | Commit | Plan | Seeds that routed | Seeds that meet every clock and hold |
|---|---|---|---|---|
| 19 | 314c613 | multipliers | 2, 3, 4 of 6 | 2, 3, 4 |
| 20 | 8ad2077 | multipliers | 1, 2, 4 of 4 | 1, 4 |
| 21 | 552e63d | multipliers | 1, 2, 4 of 4 | 1, 4 |
| 22 | de84e76 | multipliers and stave buffers | 1, 2, 3, 4 of 4 | 1, 3, 4 |

## Unchecked

- The study's own runs above were not made by `make pnr-seeds`; run 22
  repeats them from a clean clone. Each study seed was placed and routed once by a
  script that gives nextpnr the options of `make pnr` with `--pre-route`
  (a dump of the placement) and `--router2-heatmap` added and without
  `--placed-svg` and `--textcfg`. These do not change placement or
  routing: run 19's seeds 3 and 6 repeated that run's iteration lines and
  figures exactly. The multiplier plan was given as a copy of the final
  script that differs from it only in comments and messages.
- Run 20's seed 3 was stopped at iteration 6. Run 21 repeated its first
  iterations and ran it to the 90-minute limit without converging.
- Seeds 5 and 6 with the stave buffers bound were stopped in placement
  and have no result. Their legalisation added 91,354 and 93,834, in the
  range of the seeds that routed.
- The form with all five engine block RAMs bound was not tried on seed 4,
  and its seed 1 core failure was not surveyed (the run had no detailed
  timing report).
- Run 19's seeds 1, 2, 4 and 5 were not routed again with heatmaps; seed 5
  was placed again to confirm the block RAM rows (27 engine block RAMs in
  row 46).
