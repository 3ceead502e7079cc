# Full-design place and route, run 4

The first routed run of the whole design with every unit connected (volume
merger, snapshot and table checker included) and after the timing passes
on the beam path, link receiver, host port and table checker. It ran on
commit 51c1d7b ("Beam path third timing pass") with seed 2, static placer,
Yosys 0.69 (`synth_ecp5 -nowidelut`) and nextpnr 0.11.1, while other jobs
shared the machine. Synthesis took 7 minutes, placement about 10 and
routing 25 (router1, 1,501 s). A seed 1 run of the same netlist was
stopped after 20 minutes of routing with 177,000 overused wires left,
which is why seed 2 is now the committed seed.

## Result

| Clock | Run 1 | Run 4 | Constraint | Verdict |
|---|---|---|---|---|
| link | 118.8 MHz | 158.8 MHz | 120 MHz | pass |
| core | 70.1 MHz | 75.8 MHz | 120 MHz | fail |
| sdram | 63.0 MHz | 73.2 MHz | 100 MHz | fail |
| eth_rx | 144.0 MHz | 182.7 MHz | 125 MHz | pass |
| eth_tx | 165.5 MHz | 152.4 MHz | 125 MHz | pass |
| tx | 123.2 MHz | 131.8 MHz | 51.2 MHz | pass |

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 42,433 | 83,640 |
| TRELLIS_FF | 42,995 | 83,640 |
| DP16KD | 157 | 208 |
| MULT18X18D | 131 | 156 |
| EHXPLLL | 3 | 4 |
| TRELLIS_IO | 117 | 365 |

`placement.png` shows the placement (red beam path, blue link receiver,
cyan down-converter and ping tracker, green host port, orange SDRAM, purple
fans, merger and snapshot, grey transmit).

## Causes

Both failing paths start at an asynchronous FIFO read straight out of
block RAM, as in run 1, but in units whose FIFOs had not been given the
registered output that the link and host FIFOs now use. Routing is more
than 80 % of each path.

```
core_clk   13.19 ns (logic 1.62, routing 7.47)  pings.desc_fifo.memory -> pings.drop_desc -> pings.ping_sample
sdram      13.66 ns (logic 1.44, routing 7.96)  fans.bin_fifo.memory -> arbiter.chunk_write -> memory.command -> memory.ready
```

The beam path, whose control paths limited run 1, is no longer on the
worst core path.

## Crossings

`scripts/check_crossings.py` on this run: 13 domain pairs synchronized,
the worst crossing 3.32 ns (core to sdram) against its 8.33 ns bound, 93
reset assertions into reset chains, and one fault: the snapshot unit's
busy flag was decoded from its state and fed a synchronizer without a
register, so a glitch could be sampled. The flag is now registered.

## Fixes after this run

- The fan writer's bin FIFO uses the registered flags and output
  (`FAST_FLAGS`, `OUTPUT_REG`) that the link and host FIFOs use; its unit
  tests and the top-level short run pass with the change. No place and
  route has run since, so its effect on the SDRAM clock is not measured.
- The same change on the ping tracker's descriptor FIFO failed one check
  of `make test-ddc` ("pairing resumes after core reset"), so it was taken
  back, and the core clock's worst path is still there.
- The snapshot busy flag is registered before its synchronizer.

## Not checked

Hold was not reported. nextpnr 0.11.1 prints a hold line only when it
finds a violation, and this log has none, but the run predates the
recorded version and exit status that the report now needs to count hold
as checked. Seeds 1, 3 and 4 were not run to the end.
