# Second release run: release 1.0

`make release` ran from a clean clone of commit 9cca48e, whose RTL is that
of commit 8ad2077, with an empty build folder, on 2026-12-23. Its parts ran
in six chains side by side (the release definition of that commit), and
the whole run took 2 h 35 min of wall time, set by the full-length ping.
Every part passed: 907 passed, 0 failed. This is the run that makes
release 1.0.

| Part | Result | Wall time |
|---|---|---|
| `pnr-seeds` | 6 passed, 0 failed | 1,605 s |
| `crossings-seeds` | 13 passed, 0 failed on each of the four seeds | 25 s |
| `pack` | 10 passed, 0 failed | 6 s |
| `test-tb-full` | 69 passed, 0 failed | 9,288 s |
| `test-tb-sweep` | 244 passed, 0 failed | 1,811 s |
| `test-tb-payload` | 141 passed, 0 failed | 1,641 s |
| `test-tb-link-power` | 247 passed, 0 failed | 752 s |
| `test-gate` | 106 passed, 0 failed | 2,705 s |
| `coverage-tb` | 29 passed, 0 failed | 1,635 s |
| `xcheck-tb` | 34 passed, 0 failed | 559 s |
| `model` | 8 passed, 0 failed | 302 s |
| Whole release | 907 passed, 0 failed | 9,288 s (2 h 35 min) |

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        139.5    121.7    106.1    149.7    126.9    106.1       0  meets
2        138.0    116.3*   109.0    170.8    135.5    105.1       0  fails: nextpnr exit status 1 (+1 more)
3        130.4    134.7    111.7    175.4    129.6    110.2       0  meets
4        122.1    124.1    113.3    172.4    139.0    108.7       0  meets
PASS committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (1, 4)
PASS bitstream build/flow/seed3/sonar_top.bit packed from the judged configuration (1438715 bytes)
PASS rtl_line_coverage_90_percent  5420 of 5995 lines, 90.4 % over 11 runs
PASS range_zero_across_power_ups  18 pings in 3 runs, peak samples [176]
PASS reset_run_fans_compared  25 of 25 closed fans          (test-tb-sweep)
PASS fan_0_bins_equal  2560000 of 2560000 bytes           (test-tb-full)
PASS top_full_1500_within_time  9164 s of 21600 s
```

The seed table repeats run 22 (`runs/pnr_15`, commit de84e76, the same
netlist and placement inputs) figure for figure on every seed, and seed
3's placement picture is byte-identical to the one committed there
(`runs/pnr_15/placement.png`), so no new picture is committed. Seed 2
misses core at 116.3 MHz, as it did there. The sign-off rule, the
committed seed and at least one of the three others meeting every clock
and hold, is met by seeds 3, 1 and 4.

| Part | Release run 1 (commit 552e63d) | Release run 2 (commit 9cca48e) |
|---|---|---|
| `pnr-seeds` | 4 passed, 2 failed (seed 3 not routed) | 6 passed, 0 failed |
| `crossings-seeds` | 13 passed, 1 failed | 13 passed, 0 failed on each seed |
| `pack` | 2 passed, 7 failed | 10 passed, 0 failed |
| `model` | 7 passed, 1 failed | 8 passed, 0 failed |
| `test-tb-full` | 69 passed, 10,548 s | 69 passed, 9,288 s |
| Whole release | 896 passed, 11 failed, 3 h 6 min | 907 passed, 0 failed, 2 h 35 min |

## Causes

The two fixes between the runs are those recorded in `runs/release_1`: the
stave buffer binding of commit de84e76, which made every seed route, and
the one-thread Murphi runs of commit c9d966e. The four-state run now has a
build folder of its own (commit fe04f9b) and ended after 9 min instead of
waiting for the full-length ping. The full-length ping took 20 minutes
less than in the first run, on a machine that carried less beside it.

## Not run or not checked

The release of commit 9cca48e does not contain the rate run. Commit
bb9f655 adds `make test-tb-rates` to the release as a seventh chain; that
release definition has not been run as a whole. The rate run itself ran
from a clean clone of commit 0630d64 beside this release, on the same RTL
(`runs/tb_rates`). The bitstream was packed and not loaded into a device.
