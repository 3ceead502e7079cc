# First release run

`make release` ran from a clean clone of commit 552e63d, whose RTL is that
of commit 8ad2077, with an empty build folder. Its parts ran in six chains
side by side and the whole run took 3 h 6 min of wall time. Every
simulation part passed except the Murphi models, which failed one broken
variant on thread timing. The place-and-route chain failed, because the
committed seed 3 did not converge in router2 and was stopped at the
90-minute limit, so it had no routed run for the crossing check or the
bitstream. That netlist and seed are the case that the engine block RAM
study of `runs/pnr_15` took apart.

| Part | Result | Wall time |
|---|---|---|
| `pnr-seeds` | 4 passed, 2 failed | 6,236 s |
| `crossings-seeds` | 13 passed, 1 failed | 20 s |
| `pack` | 2 passed, 7 failed | 0 s |
| `test-tb-full` | 69 passed, 0 failed | 10,548 s |
| `xcheck-tb` | 34 passed, 0 failed | 613 s |
| `test-tb-sweep` | 244 passed, 0 failed | 2,675 s |
| `test-tb-payload` | 141 passed, 0 failed | 2,604 s |
| `test-tb-link-power` | 247 passed, 0 failed | 774 s |
| `test-gate` | 106 passed, 0 failed | 4,170 s |
| `coverage-tb` | 29 passed, 0 failed | 2,651 s |
| `model` | 7 passed, 1 failed | 309 s |
| Whole release | 896 passed, 11 failed | 11,162 s (3 h 6 min) |

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
target    120.0    120.0    100.0    125.0    125.0     51.2
1        159.2    130.0    104.8    170.8    126.3    105.6       0  meets
2        154.9    109.9*   103.0    174.8    155.7    109.1       0  fails: nextpnr exit status 1 (+1 more)
3             -        -        -        -        -        -      -  fails: nextpnr exit status 124 (stopped at the time limit of make pnr) (+1 more)
4        153.2    122.2    106.5    170.4    143.1    104.3       0  meets
FAIL seed 3 has no complete result
FAIL committed seed 3 meets every clock and hold
PASS 2 of 3 other seeds meet every clock and hold (1, 4)
```

The four-state run waited for the full-length ping, whose build folder it
shared; commit fe04f9b gives it a folder of its own, which would have
ended the release with the full-length ping's chain, about ten minutes
earlier.

```
PASS rtl_line_coverage_90_percent  5420 of 5995 lines, 90.4 % over 11 runs
PASS reset_run_fans_compared  25 of 25 closed fans          (test-tb-sweep)
PASS range_zero_across_power_ups  18 pings in 3 runs, peak samples [176]
PASS gate_fan_0_bins_equal  32768 of 32768 bytes
FAIL host_protocol with CHECK_NONCE: false: expected 'host took a session of another host', got an error (1289 states in 0 s)
```

## Causes and fixes

Seed 3 repeated run 20 exactly: 7,774 overused wires after six iterations,
where the seeds that route are near 3,500, and router2 never converged.
Seeds 2 and 4 repeated run 20's figures too. Seed 1 did not: on the same
netlist (the same digest as run 20's) its first legalisation ended at a
wirelength of 396,377 against 410,032 in run 20, and it closed core at
130.0 MHz against 123.7. The static placer is therefore not repeatable on
every seed, which is listed in the known issues. The fix for seed 3 is the
stave buffer binding of commit de84e76 (`runs/pnr_15`), a change of the
placement inputs only. `pnr-seeds`, `crossings-seeds` and `pack` were then
run again from a clean clone of that commit, below.

The broken nonce variant of the host protocol model breaks two properties.
The verifier ran on four threads, and on the loaded machine it reached the
other assertion first, so the run reported an error other than the one the
variant is there to show. Commit c9d966e runs every model that must find an
error on one thread, which makes the first error found fixed, and names the
assertion found in a failing verdict. `make model` then gave 8 passed,
0 failed, and a planted wrong expectation fails with the assertion named.

## Place and route on commit de84e76

`pnr-seeds`, `crossings-seeds` and `pack` ran again from a clean clone of
commit de84e76, which binds both stave buffer copies of each engine under
its multipliers, one after another through `scripts/run_tests.py` as the
release runs them (run 22, `runs/pnr_15`). The netlist is the same. All
four seeds routed and seed 3 met every clock and hold, so the
place-and-route parts passed.

| Part | Result | Wall time |
|---|---|---|
| `pnr-seeds` | 6 passed, 0 failed | 1,698 s |
| `crossings-seeds` | 13 passed, 0 failed on each seed | 36 s |
| `pack` | 10 passed, 0 failed | 7 s |

```
seed       link     core    sdram   eth_rx   eth_tx       tx   hold  result
1        139.5    121.7    106.1    149.7    126.9    106.1       0  meets
2        138.0    116.3*   109.0    170.8    135.5    105.1       0  fails: nextpnr exit status 1 (+1 more)
3        130.4    134.7    111.7    175.4    129.6    110.2       0  meets
4        122.1    124.1    113.3    172.4    139.0    108.7       0  meets
PASS bitstream build/flow/seed3/sonar_top.bit packed from the judged configuration (1438715 bytes)
```

| Part | Commit 552e63d | Commit de84e76 |
|---|---|---|
| `pnr-seeds` | 4 passed, 2 failed (seed 3 not routed) | 6 passed, 0 failed |
| `crossings-seeds` | 13 passed, 1 failed | 13 passed, 0 failed |
| `pack` | 2 passed, 7 failed | 10 passed, 0 failed |
| `model` | 7 passed, 1 failed | 8 passed, 0 failed on commit c9d966e |

## Not run or not checked

The parts above ran on one commit, but the release as a whole did not pass
on it, and the place-and-route parts that passed ran on a later commit with
other placement inputs. No single commit has yet passed every part of
`make release`. The full-length rate run (`make test-tb-rates`) is not a
part of the release and has no result (`runs/tb_rates`).
