# Detector shift in two cycles

Seed 4 of run 34 (`runs/pnr_20`) had the detector's shift of the bin sum
within 0.19 ns of the core clock. The path left `bin_sum` over a 3.96 ns
route and passed six LUT levels of the 51-bit shifter into `shifted`:

```
detect -> detect: slack -0.191 ns, 4 endpoints, 1.475 ns logic, 7.049 ns routing
  routing     3.960   4.355  (106,42)   net detect.bin_sum[37] (fan-out 3) -> detect.shifted_..._LUT4_Z.C
```

The timing survey with a margin of 0.5 ns (`--margin 0.5`) on the routed
runs of the four seeds found no other detector endpoint within 0.5 ns. Seed 4 has 10, all of them
reached through `bin_sum[37]` into `shifted`, and seeds 1 to 3 have none.

## Fix

The shift and its saturation now take two cycles. The first shifts the bin
sum by whole bytes into a 24-bit window and marks the nonzero bytes above
it. The second shifts by the last 0 to 7 bits, tests the window's top byte
through a mask made in the first cycle, and picks the marked bytes at or
above the byte step. The output register then saturates on either test.
The bins and the ping events each gain one cycle (10 and 11 cycles), so
their order is unchanged. The LUT levels below were counted in the netlist
of `make synth-fan` as LUT4 cells between registers, with the wide-function
multiplexers not counted.

| Figure | Before | After |
|---|---|---|
| `make ooc-fan` core (target 160 MHz) | 181.9 MHz, worst path `bin_sum` to `shifted` | 182.4 MHz, worst path in the fan writer |
| `make ooc-fan` sdram (target 133 MHz) | 162.8 MHz | 174.2 MHz (placement only) |
| Latest arrival into the shift registers, out of context | 5.50 ns (`shifted`) | 4.10 ns (`over_fine`) |
| LUT levels | 6 into `shifted`, 4 into `bin_value` | 3 into `coarse`, `fine` and `over_fine`, 2 into `over_coarse`, 1 into `bin_value` |
| LUT4 and flip-flops of `make synth-fan` | 1,252 and 1,599 | 1,149 and 1,632 |
| `make test-fan` | 5 and 19 passed (656 bins) | 5 and 19 passed (816 bins) |
| `make test-tb` | 207 passed | 207 passed |
| Level at bin 18 of `fan_stall_1400_280` | 362 (72 passed) | 361 (72 passed) |
| `make test-tb-280` | not run | 319 passed, 0 failed |

The detector testbench gained ten short pings with shifts of 2 to 63 whose
sums lie around the saturation point. A copy with the fine mask stuck at
all ones, one whose byte test ignores the byte step, one without the top
byte's mark and the detector of the old tree each failed it (45, 186 and 41
bins wrong, and the two latency checks). A fan writer with its room limit
left at the 256-beam value took bin 18 at 361 and failed 8 checks of the
stall case (64 passed), as before.

## Not checked

The full device was not placed and routed with the change, so the slack
of the new path on the four seeds is not known. The level at bin 18 is one
word inside the window, so a cycle or two more of latency before the fan
writer takes the stall case out of it.
