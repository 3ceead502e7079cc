# Run 43: the layout after the half-band's lead-output zeros

Run 43 ran `make pnr-seeds` on the RTL of commit 18a0dd2, whose only RTL
change from run 42 (commit 62c399c) is in `rtl/ddc`. The down-converter
flags its six lead outputs, and the half-band writes both half-samples of
each as zero, also before eight outputs have arrived after a reset, so
that no sweep of the first ping after a core reset reads a half-sample of
the ping that the reset cut (design review R79).

The netlist (sha256 cfe92a40) maps to 37,096 LUT4 equivalents, 47,711
flip-flops and 162 DP16KD, against 37,048, 47,696 and 162 in run 42.
`make synth` judged its crossings before placement (20 passed, 0 failed).
Seeds 1 to 4 ran side by side beside three testbench jobs, and seeds 5 to
8 after them on the same netlist.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 153.6 | 118.1 | 100.4 | 169.2 | 159.5 | 108.7 | 0 | fails core |
| 2 | 158.5 | 118.9 | 96.4 | 151.1 | 139.5 | 112.8 | 0 | fails core, sdram |
| 3 (committed) | 160.0 | 123.6 | 105.3 | 172.3 | 148.1 | 101.9 | 0 | meets |
| 4 | 141.1 | 131.4 | 88.7 | 170.0 | 143.8 | 98.1 | 0 | fails sdram |
| 5 | 158.8 | 118.0 | 109.5 | 145.9 | 159.1 | 90.9 | 0 | fails core |
| 6 | 139.7 | 118.6 | 110.1 | 180.2 | 147.4 | 112.0 | 0 | fails core |
| 7 | 137.9 | 131.6 | 108.3 | 166.8 | 153.4 | 103.5 | 0 | meets |
| 8 | 144.2 | 123.0 | 104.0 | 173.6 | 132.2 | 113.7 | 0 | meets |

The seed table gave 5 passed, 1 failed: only the committed seed of seeds
1 to 4 meets, so release 2.0's sign-off rule is not met.

Seeds 1, 2 and 6 miss core on one path of the beam expander, which run 38
had also shown on its seed 2: `ping_take` through the boundary and
`ping_info_write` into the clock enables of `info_flags`. `make survey` on
seed 1 finds two failing core endpoints:

```
beams.expander -> beams.expander: slack -0.135 ns, 1.295 ns logic, 7.173 ns routing
  net beams.expander.ping_take (fan-out 101)             1.106 ns
  net ...request_valid..._Z[1] -> ping_info_write_LUT4_Z  2.307 ns  (64,71) -> (83,55)
  net beams.expander.ping_info_write (fan-out 114)        2.073 ns  (83,55) -> (63,60)
interpolator -> beams.expander: slack -0.020 ns, 1.655 ns logic, 6.698 ns routing
  half_ready_sample[1] through eight LUTs of the start compare into start_match_q
```

The `ping_info_write` LUT sits between the expander's control and the
records, which it enables about a hundred flip-flops of, so both of its
nets are long. The sdram misses are on the merger's weight block RAM read
into the layer weights (seed 2, 4.26 ns clock-to-out and 6.11 ns of
routing) and on a chain of the arbiter (seed 4, ten LUTs, 2.02 ns of logic
and 9.26 ns of routing). Seed 5 misses core on a path of the event counters
that synthesis named after `count_duty`, four LUTs placed across 49
columns.

The fix that follows, in run 44, takes the record write of the expander
back to flip-flops. The arbiter chain, the merger's weight read and the
counter path were left as they are. `make crossings-seeds` and `make
pack` were not run on this netlist, since its sign-off failed. The
placement picture is that of seed 3.
