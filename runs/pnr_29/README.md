# Run 46: the layout of the half-band mend, every seed meeting

Run 46 ran `make pnr-seeds` on the netlist of commit 1ed47ff. Its RTL
differs from that of run 42 (commit 62c399c, `runs/pnr_25`) by the
half-band's zero half-samples of the lead outputs (commit 736f9b7, design
review R79) and by the three timing changes of runs 44 to 46:

- The beam expander registers the overtake of a ping record a cycle
  early, so the record write is one LUT from flip-flops (commits ebd77a5
  and ab3de8a, `runs/pnr_27` and `runs/pnr_28`).
- The table checker selects its counter bank as a sum of banks masked by
  a select register kept beside each RAM (commit ab3de8a).
- The register file flags the identify, check, decode and access steps in
  kept registers, so its state register, which drove 404 loads, drives
  the machine alone (commit 1ed47ff).

Each change carries a simulation check that compares the new form with
the one it replaces in every cycle, and each check was seen to stop its
unit testbench on a broken copy.

The netlist (sha256 68d432b6) maps to 22,615 LUT4 and 7,270 CCU2C (37,155
LUT4 equivalents), 47,722 flip-flops, 162 DP16KD and 131 MULT18X18D,
against 37,048, 47,696, 162 and 131 in run 42. `make synth` judged its
crossings before placement (20 passed, 0 failed). The four seeds ran side
by side, the last half of them beside a CI dry run.

| Seed | link | core | sdram | eth_rx | eth_tx | tx | hold | Result |
|---|---|---|---|---|---|---|---|---|
| target | 120.0 | 120.0 | 100.0 | 125.0 | 125.0 | 51.2 | | |
| 1 | 161.5 | 121.6 | 105.6 | 162.7 | 154.8 | 81.6 | 0 | meets |
| 2 | 161.5 | 134.3 | 110.7 | 143.4 | 158.6 | 114.8 | 0 | meets |
| 3 (committed) | 153.5 | 132.0 | 111.7 | 146.1 | 148.9 | 111.1 | 0 | meets |
| 4 | 147.3 | 131.3 | 105.8 | 179.4 | 149.8 | 100.9 | 0 | meets |

| | Run 42 (62c399c) | Run 43 (18a0dd2) | Run 46 (1ed47ff) |
|---|---|---|---|
| Seeds of 1 to 4 meeting every clock and hold | 2, 3, 4 | 3 | 1, 2, 3, 4 |
| Worst core of seeds 1 to 4 | 93.1 MHz | 118.1 MHz | 121.6 MHz |
| Worst sdram of seeds 1 to 4 | 104.3 MHz | 88.7 MHz | 105.6 MHz |
| Seed 3 core / sdram | 136.0 / 112.5 MHz | 123.6 / 105.3 MHz | 132.0 / 111.7 MHz |

The seed table gave 6 passed, 0 failed: the committed seed and all three
others meet every clock and hold, which meets release 2.0's sign-off rule
and release 3.0's aim of every seed. The worst paths of each seed:

```
seed 1 core:  registers.step_access -> registers.mac_address CE                  0.75 ns logic, 7.47 ns routing
seed 1 sdram: arbiter.head_select_next -> arbiter.eligible_next                  1.65 ns logic, 7.82 ns routing
seed 2 core:  engines[4].bank_s2 -> engines[4].code_s3                           1.46 ns logic, 5.99 ns routing
seed 3 core:  stream_control.state[3] -> host.commands.slot_writable             1.65 ns logic, 5.92 ns routing
seed 3 sdram: arbiter.open_next -> fans.position CE                              1.84 ns logic, 7.11 ns routing
seed 4 sdram: beams.reader.region_left -> beams.reader.offset                    1.84 ns logic, 7.62 ns routing
```

Seed 1's core margin is 1.3 %, on the new access flag, which enables
every scalar register of the register file. The arbiter's chains remain
the worst sdram paths of three seeds.

`make crossings-seeds` gave 20 passed, 0 failed on each seed. `make pack`
packed seed 3 (10 passed, 0 failed) with the identity words of commit
715f280, release 3.0 and seed 3 read back from the bitstream. No ECO was
made, and the kept patch `runs/pnr_17/header_emit.patch` is still named
with its commit 30c648d. Not run on this netlist: seeds 5 to 8, `make
survey` and `make release`. The placement picture is that of seed 3.
