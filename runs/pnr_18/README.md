# Full-design place and route, runs 29 and 30: the receive delay set by register

Both runs are `make pnr` on seed 3 of the working tree on top of commit
2951f32, with the RGMII receive inputs on DELAYF cells stepped by
`rx_delay_control`, the trial in `rx_delay_trial` and its five registers in
the register file. Nothing else in the RTL differs from release 2.0.

## Run 29: the trial's answer in the decode step

The first version decided the answer to a trial or confirm write in the
register file's decode step, and drove the trial's start and confirm
straight from the write status. Core missed on that path, nine LUT levels
from the registered value checks to the load enables of the trial's
counters and words:

```
ERROR: Max frequency for clock 'core_clk': 112.78 MHz (FAIL at 120.00 MHz)
Info:   clk-to-q  0.40  0.40 Source registers.write_status_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_TRELLIS_FF_Q.Q
Info:    routing  1.73  7.09 Net rx_trial_start (66,27) -> (66,29)
Info: 1.84 ns logic, 7.03 ns routing
```

## Fix

The register file now registers the request in the decode step and hands
it to the trial from flip-flops in the access step. There the trial's
running flag and the registered word compare decide both the answer and
the outcome in one LUT, so a time-out still cannot fall between them, and
the write status keeps only the format check. On the RTL of run 30,
`make test-host` passed (238 passed, 0 failed), `make mutate-host` caught
every planted fault, the four of the receive delay among them (18 passed,
0 failed), and `make test-tb-commands` passed (177 passed, 0 failed).

## Run 30

| Clock | Constraint | Release 2.0, seed 3 | Run 29 | Run 30 |
|---|---|---|---|---|
| link | 120 MHz | 149.6 MHz | 148.1 MHz | 157.9 MHz |
| core | 120 MHz | 122.5 MHz | 112.8 MHz (misses) | 136.4 MHz |
| sdram | 100 MHz | 105.7 MHz | 105.8 MHz | 110.9 MHz |
| eth_rx | 125 MHz | 167.0 MHz | 164.8 MHz | 170.5 MHz |
| eth_tx | 125 MHz | 162.4 MHz | 146.4 MHz | 134.7 MHz |
| tx | 51.2 MHz | 96.7 MHz | 79.7 MHz | 86.7 MHz |
| hold | | no violation | no violation | no violation |

Run 30 passed its report (27 passed, 0 failed). Its worst core path is in
the beam path's stream control (`request_waiting` into `load_allowed`,
1.84 ns logic, 5.50 ns routing). Every RGMII receive input reaches its
IDDRX1F through a DELAYF of word 39 whose `LOADN`, `MOVE` and
`DIRECTION` come from flip-flops:

```
PASS RGMII receive delay: rgmii_rx_ctl: DELAYF word 39 (DEL_VALUE=39) before rgmii_rx_ctl$tr_io$IOL
```

The configuration sets `LOADNMUX` to `LOADN` on 13 I/O logic sites, the
five receive inputs and the eight link lanes. `make crossings` passed on
both runs (13 passed, 0 failed), with core to eth_rx at 27 nets, worst
1.95 ns, and eth_rx to core at 38 nets, worst 1.94 ns, in run 30.

## Not run

Only seed 3 was placed. Seeds 1, 2 and 4, `make pack` and the release
parts were not run on this RTL, so the seed table of the sign-off rule is
open. The placement moves by several MHz from netlist to netlist, so run
30's core figure says little about the other seeds.
