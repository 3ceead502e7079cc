# Room limit window of the 280-beam stall case

`fan_stall_1400_280` holds SDRAM client 1 off so that the fan writer's bin
FIFO reaches its room limit. With the release 2.0 stall (600 µs into ping 1
for 200 µs) the levels at the beam 0 of bins 16, 17 and 18 were 137, 277
and 417, and bin 18 was refused at 417. A room limit left at its 256-beam
value (371) refuses it too, so the case could not tell the two limits
apart. The testbench now writes a level trace (`fan_levels.txt`) and checks
that the level at the drop is at most 371
(`fan_stall_drop_under_256_beam_limit`), which failed on the old stall:

```
FAIL fan_stall_drop_under_256_beam_limit  level 417 at the drop, room limits 359 at 280 beams and 371 at 256 beams
```

## Cause

While the writer is held, every level at a beam 0 is 137 plus whole bins
less the words of a granted page-split segment. The page splits of a
140-word bin in this fan leave 24 to 136 words before the page end, and
none of them gives a level between 360 and 371. No start time of a stall
that lasts past the drop can reach the window.

## Fix

The stall now ends just before a beam 0, so that the writer streams part of
the oldest queued bin (bin 15) by the time bin 18 is judged. A first run
with a length of 149,000 ns released the port at 6,027.044 µs. The trace
showed the level leaving 417 0.10 µs after the release and falling one word
in about 10 ns (365 at 6,027.741 µs), and bin 18 met 332 and was taken.
Moving the release by 375 ns puts 365 on the cycle before the beam 0 at
6,028.124 µs, so the length is now 149,375 ns.

| Stall | Release | Level at bin 18 | Real RTL | Limit at 371 |
|---|---|---|---|---|
| 200 µs (release 2.0) | 6,078.043 µs | 417 | refused, 71 passed, 1 failed (the new check) | refused, not run again (the stall case's commit passed it) |
| 149,000 ns | 6,027.044 µs | 332 | taken, 7 checks failed | not run |
| 149,375 ns | 6,027.414 µs | 364 | refused, 72 passed, 0 failed | taken, 64 passed, 8 failed |

The runs were `python3 tests/tb/run_tb.py --build build/tb_280 top
fan_stall_1400_280` alone (about 260 s each). The room limit mutant was the
line `room_limit <= ... - int'(beams) / 2 - 5` of `rtl/fan/fan_writer.sv`
changed to `- 128 - 5` in a copy of the tree outside the checkout; the
checkout's RTL was not changed. The mutant failed:

```
FAIL fan_stall_ping_dropped_for_room  0 pings dropped, ...
FAIL bin_fifo_room_rule  204 bins judged, 204 taken, 46 against the rule, first ping 1 bin 18 at level 364 against 359, 140 of 140 words pushed
FAIL fan_stall_drop_under_256_beam_limit  level -1 at the drop, room limits -1 at 0 beams and 371 at 256 beams
FAIL ping_1_fan_closed_invalid  ping 1, testbench drop in ping -1 after 0 bins, 1 fans closed, number 1, sweep 0, flags 0x1, bins before the drop equal
```

and four more (the drop report, no bins after the drop, `COUNT_DROPPED`
and the host script).

## Not checked

The window is 12 words, about 120 ns of streaming, and the release time is
fixed. A change of the beam path's latency or of the arbiter's grants in
that microsecond moves the level, and the case then fails until the stall
is set again from the trace.
