# Full-design place and route, runs 5 to 7

Run 5 measured the registered output of the fan writer's bin FIFO, which
was the only change after run 4. Runs 6 and 7 placed working copies of
the design during the unit timing passes that followed, to find the paths
that the full device adds to the out-of-context figures. All used
Yosys 0.69 (`synth_ecp5 -nowidelut`), nextpnr-ecp5 0.11.1 and the static
placer, while other jobs shared the machine.

| Run | Netlist | Seeds | Router | Outcome |
|---|---|---|---|---|
| 5 | commit 0462e60 | 2 (1 stopped) | router1 | Routed, seed 2 below |
| 6 | commit c78fe0e with the working tree of the unit passes | 2, 3 | router1 | Stopped in routing, over 170,000 overused wires after 25 minutes on both seeds |
| 7 | commit 9555109 with the working tree of the unit passes | 2, 3 | router1, then router2 | router1 stalled on both seeds; router2 on seed 2 went from 76,541 to 7,488 overused wires in eight iterations before the run was stopped for the final netlist |

## Run 5 result

| Clock | Run 4 | Run 5 | Constraint | Verdict |
|---|---|---|---|---|
| link | 158.8 MHz | 150.9 MHz | 120 MHz | pass |
| core | 75.8 MHz | 81.5 MHz | 120 MHz | fail |
| sdram | 73.2 MHz | 82.2 MHz | 100 MHz | fail |
| eth_rx | 182.7 MHz | 173.5 MHz | 125 MHz | pass |
| eth_tx | 152.4 MHz | 152.5 MHz | 125 MHz | pass |
| tx | 131.8 MHz | 123.6 MHz | 51.2 MHz | pass |

42,465 TRELLIS_COMB, 43,054 flip-flops, 157 DP16KD and 131 MULT18X18D.
The log holds no hold-violation line. The run predates the recorded
version and exit status, so `scripts/report_pnr.py` now fails it on those
two checks and does not count its hold as established.

The registered bin FIFO moved the SDRAM clock from 73.2 to 82.2 MHz. The
core path was the same as in run 4, and the SDRAM clock's new worst path
ran through three units:

```
core_clk   12.27 ns (logic 5.72, routing 6.55)  pings.desc_fifo.memory -> pings.drop_desc -> pings.desc_fifo.pop -> pings.ping_sample
sdram      12.16 ns (logic 1.84, routing 10.33) snapshots.sdram_busy -> arbiter.chunk_write -> arbiter.write_take -> snapshots.words_written
```

## Fixes after run 5

Both paths were removed at their cause. The ping tracker's FIFO registers
its output and its pop. The arbiter and the controller register every
request, grant and ready between them, with a skid buffer per client for
write data (design review R39). Every other unit was brought to about a
third above its clock out of context, and every block RAM read in the core
and SDRAM domains now ends at a register (see the unit timing table in the
timing sign-off document).

## Routing of runs 6 and 7

The netlists of runs 6 and 7 had 44,700 to 45,800 flip-flops and about the
same logic as run 5, but router1 could not route them. Its overuse stayed
near 170,000 wires on every seed for over half an hour, where run 5 had
converged in 25 minutes. router2 on the same placement converged steadily,
so the flow now routes with router2. Run 6's post-placement estimate of
52.9 MHz for the core clock, against run 5's 81.0 MHz at the same stage,
came with this congestion. The runs were stopped before their critical
paths were reported, so which paths the congestion lengthened was not
seen.

## Not checked

Seed 1 of run 5 was stopped with 111,000 overused wires. No crossings were
checked on these runs, and no run here reached the end of routing after
the unit passes.
