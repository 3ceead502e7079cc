# Sonar head FPGA image

Production image of a Mills-cross survey sonar head on an LFE5U-85F-8BG381
(ECP5, speed grade 8, CABGA381). The image fires the 16-projector transmit
row, receives 64 staves over eight LVDS lanes, brings them down to complex
baseband at 100 kS/s, forms 256 dynamically focused azimuth beams (280 in
the second release, the same engines and RAM sizes) from segmented delay
tables streamed out of SDRAM, detects them into 3 cm bins, merges the eight
sector fans of a sweep into a volume and sends it to the topside host over
gigabit Ethernet (RGMII). All RTL is SystemVerilog, beside a bit-exact
Python model.

## Test command

```
make ci
```

`make ci` runs every lint target, every unit testbench, the model tests,
the pin check, the short top-level cases through the pins (a clean ping,
the three sound speeds at 256 and at 280 beams, each domain reset alone
with an access placed in the first cycle after it, link loss, the lane
eyes through a drop and a link reset with the identity words, the duty
limit, drifting clocks, the host port, the command case, the receive
delay case, a merged sweep
and an sdram and a core reset with 280-beam tables, a table selected while
pinging is held (while stopped at 256 and at 280 beams, during a link
outage, and with an sdram reset cutting its load), and the short rate
cases at 256 and 280 beams, which have Verilator builds of their own with
the rate monitors), the netlist checks of
the beam path,
down-converter and link receiver, the flow checks, the timing survey's own
check and the planted-fault check. Ten suites run side by side, and
suites that share a build folder run one after another. The top-level
cases link to one Verilator build of the testbench, which the first of
them makes under a lock, and each target runs its cases or parts side by
side (the two sound speeds, both drift directions, the link loss and
lane eye cases, and each reset case in two parts of its reset plan, each
from its own power-up). Beside them,
`make synth-pack` synthesizes the whole design with the checks of
`make synth` (among them the clock crossings of the synthesized netlist)
and runs nextpnr's packer alone on it (`--pack-only`, the
device, pin file and netlist of `make pnr`); its report fails unless the
packer ran to its end and every cell type that nextpnr reports fits the
device. It ends with a line `N passed, M failed` and exits non-zero on any
failure. `.ci/run` installs what the checks use and calls it. Yosys (with
read_slang), nextpnr-ecp5, ecppack, Verilator and Icarus Verilog are those
of the build machine; pytest is installed from PyPI.

Placement, routing and the bitstream run in `make release`. `make pnr`
judges every clock, hold and the routing without any option that lets a
failing run pass, and seals its verdict in the run's `summary.json`.
`make pack` never places or routes: it writes the release number, commit
and seed into a copy of that run's own configuration with `ecpbram`, packs
the copy with `ecppack` and reads the words back with `ecpunpack`. It fails
unless the sealed verdict passed, the configuration, log, reports and
synthesized netlist are still those that were judged, and the copy differs
from the sealed configuration only in the identity block RAM (interface,
"Image identity"). No make file or script of the flow carries
`--timing-allow-fail` or `--lpf-allow-unconstrained`, and
`make test-flowcheck` fails if one does.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | Place and route one seed at full size, with the engine multipliers bound in rows (`DSP_PLAN=0` leaves them free), judge every clock, hold and the routing, and seal the verdict in `summary.json` |
| `make pnr-seeds` | Seeds 1, 2, 3 (the committed seed) and 4 side by side, then one table of every clock of every seed |
| `make crossings` | Every routed clock crossing against its synchronizer rules and its delay bound |
| `make pack` | Bitstream `build/flow/seed3/sonar_top.bit` from the committed seed's own judged `make pnr` run, only when that run passed and is unchanged, with `IMAGE_RELEASE` from `RELEASE` (default 3.0), `IMAGE_COMMIT` from HEAD (or `COMMIT`) and `IMAGE_SEED` written into a copy of its configuration; the digests are kept in `identity.json` beside it (part of `make release`) |
| `make model` | Murphi models of the host protocol and the slot pipeline (needs Debian's `rumur`, which `.ci/run` does not install because CI does not run the models) |
| `make test-tb-full` | One full-length ping (20,000 samples, 256 beams) through the pins |
| `make test-tb-rates` | Two back-to-back full-length pings at 1,400 m/s on the densest near field with a snapshot armed for the first, and beside them a volume of eight full-size fans preloaded from the model, in two simulations, with engine cycles, FIFO levels, counters, SDRAM load of every client in each ping period, the volume read at the default `VOLUME_PACE` with overlapping merge weights, and RGMII occupancy judged against the specification (about five hours at the default pace of 5,000, estimated from the earlier runs and not yet run; `RATES_CASE=rates_full_1400_280` runs the 280-beam case, which `make release` runs; `RATES_PART=all` runs both parts in one simulation, about seven hours) |
| `make test-tb-sweep` | An abandoned and a merged sweep, a snapshot and SDRAM contention in the densest near field, and beside it the fan width swaps of `widths_1500` and `restart_widths_1500`, a 280-beam table selected while stopped in mid-sweep whose next sweep is merged at 280 beams (`TB_SWEEP_CASES` picks one) |
| `make test-tb-widths` | 256-beam and 280-beam tables swapped inside a sweep, at a sweep start and across a stop: every ping's table, beams and fan, the abandoned sweep and every volume datagram against the model (about 40 minutes, also run by `make test-tb-sweep`) |
| `make test-tb-link-power` | Link loss over two more power-ups with other lane skews, and range zero across them |
| `make test-tb-core-bins-280` | The two core resets of `resets_core_bins_1500` with 280-beam tables at 1,400 m/s |
| `make probe-resets` | Five unit probes of state that a reset leaves behind: the stave buffers at every phase start, and the four open rows R80 to R83 of the design review, which fail on this RTL (see known issues) |
| `make test-gate` | Smoke test of the synthesized netlist: one 280-beam ping through its pins, fan compared with the model (about 85 minutes) |
| `make test-gate-fault`, `test-gate-primitives` | The smoke test on a netlist with a planted fault, and the cell models against mapped RTL |
| `make coverage-tb` | RTL line coverage of the top-level testbench over the CI cases, the command case and the receive delay case, merged (about 35 minutes, four runs at a time); fails under 90 % |
| `make coverage-tb-report` | The merged coverage report of the last `coverage-tb` run again |
| `make xcheck-tb` | Four-state run in Icarus: every control output known from the first release of its domain, through a 256-sample ping from `RUN` to its fan on a preloaded table and then a reset of each domain. Its build alone starts the duty limiter cooled and trains each tap on 4 frames (`COOLED_AT_CONFIGURATION`, `TRAINING_FRAMES_PER_TAP`), as the short Verilator runs do, about an hour under load (see known issues) |
| `make survey SURVEY_RUN=<run folder>` | Every failing endpoint of a routed run, grouped by unit, with nextpnr's own delays; `SURVEY_MARGIN=0.6` groups every endpoint with less than 0.6 ns of slack instead |
| `make mutants-fan2`, `mutants-ddc`, `mutate-host` | Unit planted-fault lists |
| `make qstudy-tables` | Delay quantum study against the exact-delay beamformer |
| `make release` | The full-size runs from a clean checkout, seven chains side by side (`pack` and `crossings-seeds` after `pnr-seeds`), ending with one table of each part's counts and wall time and the total, also in `build/release/summary.txt`; fails if any part fails, cannot run, or a tool (rumur among them) is missing |

`build/` holds every output and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit boundaries, pins, clocks, delay quantum, SDRAM, Ethernet, protocol models, design review (`doc/index.rst`) |
| `rtl/` | The design, one folder per unit; `rtl/top` holds the top level and clocks, `rtl/generated` the filter taps written by the model |
| `constraints/` | Pin, bank and clock constraints |
| `model/` | Bit-exact model, table generator, loader checks, exact-delay beamformer, quantum study, Murphi models |
| `tests/` | Unit testbenches, model tests, top-level testbench and its models, cases |
| `faults/` | Planted-fault table |
| `scripts/` | Flow, report and check scripts |
| `runs/` | Records of the runs that decided something |

## Status

Figures name the run or command that made them. This checkout carries the
work of release 3.0 on top of release 2.0 and is not a release: `make
release` has not run on its RTL (see "Release 3.0" below). Its RTL
differs from that of release 2.0 (commit 64c3232) by the select at
restart, the RGMII receive delay set by register, the lane eye report,
the image identity memory, the SDRAM tRCD count, restart counter and
snapshot rule, the changes for timing margin in the beam path, the
command processor, the datagram sender and transmitter, the detector
and the table checker, and the mends of commits 740e4f6 to bdc0db5: the
session number kept through a core reset, a fan for every ping cut before
its first sweep, the merger reading every fan once with the volume sent
bin pair by bin pair, the merger's sweep record kept through an sdram
reset, `STATUS` synchronized, `VOLUME_PACE` 5,000 by default, and the pin
clock buffers named for their global lines, and the fan writer's count
of the fans that an sdram reset keeps from closing (commits cf3dcf9,
22d2624 and 7a56a2b), its end of a ping cut by a core reset (commit
62c399c), the half-band's zero half-samples of the lead outputs (commit
736f9b7), and the timing changes of the beam expander, the table checker
and the register file (commits ebd77a5 to 1ed47ff). Rows that name commit
64c3232, 30c648d or an earlier one give figures of earlier RTL that have
not been run again on this RTL. Release 2.0 passed `make release` from a
clean clone of commit 30c648d (`runs/release_5`, 1,408 passed, 0 failed
in 2 h 26 min); see "Release 2.0" below. `.ci/run` from a clean clone
with an empty HOME gave, on commit e55572d, the RTL and tests before the
mends, 5,294 passed, 0 failed in 20 min 13 s; on commit 6185cab 5,862
passed, 2 failed in 22 min 21 s (`merge_reads_1500` lost its last
datagrams at the new default pace, since fixed); on commit a185998,
beside four place and route seeds and a rate run, 5,865 passed, 0 failed
in 22 min 18 s; on commit 636d785 5,865 passed, 0 failed in 21 min 55 s; on commit
85fb9b7, with the fan writer's count of commit 22d2624, 5,992
passed, 0 failed in 22 min 36 s; on commit 7a56a2b, beside four place
and route seeds, 5,998 passed, 0 failed in 20 min 51 s; on commit 39ee940,
with the RTL of this checkout, 6,291 passed, 0 failed in 19 min 19 s; and
on commit 260c383, before the half-band mend, 6,291 passed, 0 failed in
22 min 15 s; on commit 1ed47ff, whose RTL is that of this checkout,
beside four place and route seeds, 6,520 passed, 0 failed in 18 min 20 s;
and on commit 50ac028, whose RTL and tests are those of this checkout,
6,520 passed, 0 failed in 17 min 7 s. The
release runs are recorded in `runs/release_1` to `runs/release_5`.

| Item | Status |
|---|---|
| Pin, bank and clock plan | Every port on its pin and I/O standard, checked against the Trellis database (`make test-pins`) |
| Interface timing budgets | The link, the sample clock and ping sync pairs, the projector drives, SDRAM, RGMII both ways and the PHY reset in `doc/io_timing.rst`, device figures from the speed-8 Trellis database and board or partner figures marked assumed; the tables are printed by `scripts/io_budget.py` and held to the document by `make test-flowcheck`. Every budget closes on its figures. The RGMII receive budget closes for a clock network delay Δ of 0.180 to 1.878 ns with the DELAYF cells of the five receive inputs at their built-in word of 39 taps, at the assumed 25 ps tap (see known issues) |
| Bit-exact model | Whole chain, 253 unit tests written from the documents (`make test-modeltest`) |
| Delay quantum | q = T/64; the 0.5 dB, one-beam, one-bin bar holds for pulses of 8 carrier cycles or longer, worst loss 0.377 dB at 256 beams and 0.435 dB at 280 (`runs/delay_quantum.md`) |
| Beams bit-equal through the pins | Short pings at 1,400, 1,500 and 1,600 m/s with the worst near-field tables: beams, fans and projector edges equal to the model (`make test-tb`, `make test-tb-speeds`) |
| 280 beams | Beam path bit-equal to the model at 256 and 280 beams (`make test-beam`). Through the pins, in CI on this RTL: short 280-beam pings at 1,400, 1,500 and 1,600 m/s on their worst near-field tables, beams, fans with headers and projector edges equal to the model (`make test-tb-speeds`, 350 passed with the two 256-beam cases); a sweep of eight 280-beam sectors merged with overlapping weights, every one of its 264 datagrams equal to the model, and an sdram and a core reset in mid-traffic with 280-beam tables, every ping after them equal, and the fan writer held off the SDRAM until its bin FIFO reaches the 280-beam room limit, the ping dropped by the room check and counted once in `COUNT_DROPPED`, its fan closed without the valid flag, every other ping equal (`make test-tb-280`, 244 passed, 0 failed in 1,123 s on commit fa8b77f and again on commit 64c3232 without the stall case; 316 passed, 0 failed in 684 s with it, on the working tree that became commit e6ed7cb); the short rate case at 280 beams, 1,124 engine cycles a sample, slack 75 (`make test-tb-rates-short-280`, 188 passed). The sizes that follow the beam count are tabled in the specification ("Beam count") |
| Fan width swaps | 256-beam and 280-beam tables swapped inside a sweep, at a sweep start and across a stop, with the outcome of each stated in the specification: a mixed sweep is abandoned and counted in `COUNT_ABANDONED`, sweeps of one width are merged at that width, every formed ping and every datagram equal to the model (`make test-tb-widths`, 292 passed, 0 failed in 2,415 s on the RTL of commit 8ad2077 with the case of commit c49c6a8). In the release 2.0 run on commit 64c3232 it ran inside `make test-tb-sweep` (538 passed, 0 failed for both cases, the width case in 3,868 s). On the RTL with the restart load, the two pings after the stop use the slot selected while stopped: 292 passed, 0 failed in 2,309 s (`make test-tb-widths` on the working tree of the restart cases); a copy of the RTL without the restart load fails its poll for slot 0 `LOADING` and "ping_24_table" (289 passed, 3 failed) |
| Select at restart through the pins | A table selected while pinging is held is used from the first ping after pinging resumes (interface specification, restart load). `make test-tb-restart` runs, in CI, a change from 1,400 to 1,600 m/s while stopped at 256 and at 280 beams, selected after the spare bank was loaded again with the old table and before the last ping ended, a select during a 1.5 ms outage of every lane with `RUN` set, and a restart load cut by an sdram reset and released together with `RUN`. Every fired ping is paired with exactly one fan by the ping number in its header, with the sweep, sector, slot and table identifier of the specification's rule and beams and bins equal to the model on that slot, and the first ping after the restart is on the new table. On the working tree of these cases `make test-tb-restart` gave 376 passed, 0 failed in 470 s of wall time (95, 95, 92 and 90 checks of `restart_1400_1600`, `restart_1400_1600_280`, `restart_link_1400` and `restart_sdram_1400`, 451 to 470 s each side by side). With `run_hold` and `select_restart` held low in a copy of the RTL, `restart_1400_1600` and `restart_1400_1600_280` failed 7 checks each, `restart_link_1400` 6 (the first ping after the restart on the old table in both) and `restart_sdram_1400` 2 (no load for the reset to cut). `restart_widths_1500` (`make test-tb-sweep`, release) changes from 256 to 280 beams while stopped in mid-sweep: sweep 1 merged at 280 beams, its 264 datagrams equal to the model, volume 0 missing and `COUNT_ABANDONED` 1, 109 passed, 0 failed in 1,624 s; with the copy 10 checks fail, among them `volume_1_datagrams_equal` (the first ping after the restart on the old 256-beam table, so sweep 1 mixes two widths and is abandoned) and `COUNT_ABANDONED` (2). The sdram case now also judges `SLOT_STATE` through the pins near the end of the reset, a probe of slot 1 in every core cycle against the bounds of the interface specification, and, in one run, `COUNT_ABANDONED`. On the working tree of that change, with `COUNT_ABANDONED` judged, `make test-tb-restart` gave 355 passed, 10 failed in 475 s: `restart_1400_1600` and `restart_1400_1600_280` 95 passed each, `restart_sdram_1400` 92 passed, 2 failed on that count (a defect of the merger, in the known issues), and `restart_link_1400` 69 passed, 8 failed on a PHY script parse fault since fixed |
| Sessions across a core reset | The session number survives a core reset (`CONTROL` bit 9 or a loss of lock of PLL A), so the first `OPEN` after it gets the previous number plus one and a delayed command of an earlier session is refused with `BAD_SESSION` (interface specification, "Sessions and replay"; review R63). The second simulation of `make test-tb-commands` runs the case through the pins after a `CONTROL` reset, after fourteen resets in a row and after a stop of the 25 MHz oscillator: 285 passed, 21 failed on the RTL before the mend, 306 passed, 0 failed on the tree of commit 740e4f6 and in the CI runs on commits 6185cab and a185998. `make test-host` 269 passed (257 passed, 12 failed before), and `make synth-host` checks that the session flip-flops have no set or reset and start at zero |
| A ping cut before its first sweep | Every ping that fired closes one fan. A ping start that overtakes a ping still waiting for its first sweep, after a link loss or a lane realign, closes that ping's fan invalid with its link flags (specification, "Delay expander and table stream"; review R64, R67, R71). `make test-beam` 320 passed (case `linkpending` 19 passed, 5 failed before). Through the pins, `outage_early_1400` (every lane silent from 60 µs after the mark for 300 frame periods) and `outage_lane0_1400` (lane 0 alone) gave 62 passed, 3 failed each before the mend and 65 passed, 0 failed after, with ping 0's fan flagged link lost and one fan header written per ping at the SDRAM pins; `outage_late_1400` passes on both (`make test-tb-restart`, 578 passed, 0 failed in the CI run on commit 6185cab) |
| Merger reads every fan once | The merger reads the pair's words of all eight fans once into a pair buffer and forms layers 0 to 7 from it, so a volume sends bin pair by bin pair, layers 0 to 7 within a pair (interface specification, "Data datagrams"; review R65). `merge_reads_1500` (`make test-tb-280`) merges a sweep with 34 nonzero weights and counts every fan read at the SDRAM model's pins: 4.25 reads a word on the RTL before the mend (104 passed, 1 failed), one read of each of 16,384 words after it, with every datagram equal to the model. `make test-fan2` counts the reads with those weights and with every weight nonzero. The merger takes 10 DP16KD instead of 5 |
| Fans lost to an sdram reset | Every ping that fires closes one fan or counts once in `COUNT_DROPPED`. The fan writer counts the end entries queued from pings not already counted (dropped for room or not loaded), less the fans closed from them, and when an sdram reset's hold releases each fan still queued counts once (specification, "Detector and fan writer"). `make test-fan`: resets at queued bins, the end entry alone, the header request, the header, the close, two whole pings queued, just after a close, a ping dropped for room, a core reset with fans queued and a ping not loaded (61 passed, 6 failed on the RTL before the mend; 72 passed, 1 failed on commit 22d2624, which counted a lost not-loaded ping a second time; 73 passed, 0 failed on commit 7a56a2b). Through the pins, `resets_fan_tail_1500` (`make test-tb-resets-tx`) resets the sdram domain midway through the 1.7 µs tail of the fans of pings 2 and 5 and reads `COUNT_DROPPED` 4 (76 passed, 2 failed before, reading 2; 78 passed, 0 failed after). In the CI run on commit 7a56a2b: `make test-fan` 73 passed, `make test-tb-resets-tx` 318 passed, `make test-tb-restart` 578 passed, `make test-tb-resets` 375 passed, `make test-tb-first-access` 60 passed and `make test-tb-280` 425 passed, each with 0 failed |
| Core reset in the fan writer | After a core reset the fan writer's sdram side takes nothing from its bin FIFO and drops its head stage while it sees the reset, ends the ping in hand, and finishes a segment already asked for with `wr_mask` 0, so the pings after the next `RUN` form their fans as before (specification, "Detector and fan writer"; review R78). `make test-fan`, core resets in TAKE with part of a bin queued, in ASK, in STREAM, with start entries at the head, in a header request, in a header and while idle, each followed by a ping whose fan must close within 2,000 sdram cycles: 119 passed, 17 failed on commit 17d0f9b; 136 passed, 0 failed on commit 62c399c. Through the pins, `resets_core_bins_1500` (`make test-tb-resets-tx`) sends `CONTROL` 0x200 in ping 3 while bin 14 waits in the FIFO (747.3 µs after E0) and, in its other part, while bin 43 is written (1,912.3 µs), then opens again, commits the kept table and runs four pings: on commit 17d0f9b no fan closed after the reset and `COUNT_DROPPED` read 4 (169 passed, 14 failed); on commit 571ac99 every fan of pings 4 to 7 is valid and equal to the model and `COUNT_DROPPED` reads 0 (`make test-tb-resets-tx` 505 passed, 0 failed in 714 s). The other sdram units whose FIFO a core reset empties were probed the same way: the table reader streaming (`corereset_stream`, `make test-beam` 356 passed), the snapshot capture (cases F0 to F3, `make test-fan2` 50 passed in its reset bench) and the slot writer with 128 beats left (`make test-host` 276 passed), each passing on this RTL and failing on a broken copy |
| Stave buffers after a phase start | The down-converter flags its six lead outputs and the half-band writes both half-samples of each as zero, midpoints included, also before eight outputs have arrived after a reset, so the 12 half-samples before output 0 of every phase are zero in every stave buffer, as the model's are, after power-up, a core reset, a realignment or a mark off the phase (specification, "Down-converter and half-band" and "Stave buffers and beam engines"; review R79). `make test-ddc`, with the lead flag, the zero half-samples and a reset in mid-stream whose modelled stave buffers must hold zero at addresses 0 to 11 before half-ready 10: 45 passed, 16 failed on the half-band and down-converter of commit 0ab8264 (lead flag tied low in a copy), 61 passed, 0 failed on commit 736f9b7. Through the pins, `resets_core_stale_1500` and `resets_core_stale_1500_280` (`make test-tb-resets-tx`) carry uniform noise in ±4,000 on every stave, send `CONTROL` 0x200 1,000 µs after E0 of ping 3 with every stave zero from the send on, open again with `DETECT_SHIFT` 0 and run two pings: on the RTL of 0ab8264 93 passed, 6 failed each, ping 4's bin 0 nonzero on 38 of 256 beams (largest 18,890) and on 42 of 280, and ping 0 off the model in 1,130 and 1,233 values at samples 0 to 3; on commit 736f9b7 99 passed, 0 failed each, every bin and beam sample of pings 4 and 5 zero, and `make test-tb-resets-tx` 705 passed, 0 failed. `make probe-resets`, probe `stave_epoch`: 22 passed on this RTL, 15 passed, 7 failed on the half-band of 0ab8264. `make test-tb-core-bins-280` (outside CI): 187 passed, 0 failed in 427 s on the RTL of commit 1ed47ff |
| Abandon count through an sdram reset | A sweep cut by a stop or by an sdram reset in its last ping is counted in `COUNT_ABANDONED` when the next sweep's first fan closes, because the merger keeps its record of the open sweep outside the sdram reset (review R62). `restart_sdram_1400` judges the count again (92 passed, 2 failed before, 94 passed after) and `resets_sweep_end_1500` (`make test-tb-resets-tx`) resets the sdram domain in ping 7 (82 passed, 2 failed before, 84 passed after) |
| STATUS crossing and the crossing check | SDRAM ready and the three PLL locks reach `STATUS` through a two-stage `sync_bits` (review R66). `scripts/check_crossings.py` fails a first destination flip-flop that drives anything but its next stage, a clockless source that reaches a flip-flop other than a `sync_bits` first stage and a cross-domain reset outside the `reset_sync` chains, and now also judges the synthesized netlist inside `make synth`, so CI runs it through `make synth-pack`: 20 passed, 4 failed on the netlist before the mend (the PLL locks and `status_seen[6]`), 20 passed, 0 failed after; its self-tests 33 passed, 13 of them failing against the earlier script |
| SDRAM load per ping period | The rate judge counts every client in the ping periods where its accesses fall, the volume read too, at the default `VOLUME_PACE`, now 5,000, with overlapping merge weights (specification, "SDRAM budget"). In the CI run on commit 6185cab, `make test-tb-rates-short` judged 39.4 MB/s against 68 (busiest ping 13.7 on the 200 ms basis, merger 25.7) and `make test-tb-rates-short-280` 43.1 MB/s (15.0 and 28.1), 193 passed, 0 failed each; these cases arm no snapshot, which the budget puts at 10.5 MB/s. At a pace of 40 the same judge gives 107 and 109 MB/s (`runs/tb_rates_pace`). At full length, the volume part of `make test-tb-rates RATES_CASE=rates_full_1400_280` on the RTL of commit 17c5006, which differs from that of bdc0db5 only in the place of two clock buffers (volume read at the default pace with the overlapping weights), read at 353 ms of simulated time while the read-out still ran, gave 26.5 MB/s as the merger's worst window of one ping period (1,529 windows of 200 ms, slid by 0.1 ms, from the start of its reads at 7.6 ms); with the pings part of the release 2.0 run (27.2 MB/s with the snapshot, not run again on this RTL) that is 53.7 MB/s against 68 (see known issues) |
| Protocol models | Host protocol and slot pipeline pass; broken variants caught, including the select reply race (`make model`, 8 passed, 0 failed on commit c9d966e, in the release run on commit 9cca48e and in the release 2.0 runs on commits 64c3232 and 30c648d); the slot pipeline model follows the stream control's decision formed in one cycle and applied in the next, and a decision formed on the registered states alone is caught. In the release run on commit 552e63d the broken nonce variant reported its other broken property first on four threads (7 passed, 1 failed); every run that must find an error now takes one thread |
| Resets of one domain | Each of the six domains reset alone in mid-traffic through the pins, ports closed in reset, and an access placed in the first cycle after each release where a port can carry one (`make test-tb-resets` 373 passed, `test-tb-resets-tx` 152 passed, in the CI run on commit c9d966e and on commit 64c3232, with each fan paired with its ping by the testbench's ping ordinal; a delay write that a core reset catches in its crossing is counted as cut and its entry must be sent again after the reset, which the run on commit 9a02132 saw once); an access placed through the pins on the cycle where each reset-held port opens, the receive FIFO after a core reset and the capture and bin FIFOs after an sdram reset (`make test-tb-first-access`, 59 passed in the same CI run and in the CI run on commit 64c3232); merger and snapshot reset on each side (`make test-fan2`); `bus_sync` reset on each side at every phase of its handshake (`make test-bus-sync`) |
| Link loss and range zero | Projectors stop 2.6 µs after a drop (bound 2.75 µs), no ping while down, pinging resumes without the host, range zero on the same sample over three power-ups (`make test-tb-link` in CI). `make test-tb-link-power`, two more power-ups with other lane skews: 247 passed, 0 failed on commit 9e42226, in the release runs on commits 552e63d and 9cca48e and in the release 2.0 runs on commits 64c3232 and 30c648d, range zero at sample 176 in all 18 pings of three runs |
| Duty limit | Longest pulse at the shortest period across a tx reset and a PLL C loss, duty at the pins under the limit (`make test-tb-duty`) |
| Drifting clocks | Every oscillator at its tolerance both ways, beams bit-equal, no FIFO counter moved (`make test-tb-drift`) |
| Host port | ARP, ICMP echo, bad FCS, foreign frames, session restart and delayed duplicates through the pins (`make test-tb-host`); every command and register through the pins against the model's executor (`make test-tb-commands`, 169 passed; 177 with the refused receive delay writes; 306 with the sessions across core resets); the reply to `SLOT_SELECT` is the beam path's decision (`make test-host`). Receive delay set by register: the cells step one tap per `MOVE` pulse to a trial word and back at its time-out, a confirm keeps the word, refused writes change nothing, the trial counts start when the cells hold the word, and three eth_rx resets, one in a trial, hold `LOADN` low and return the cells to their word. A trial of the working word started inside an eth_rx reset counts only once the cells hold the word again, at eight clock phases, and a frame received while the cells step back is counted. A confirm decided in the time-out cycle keeps the word and one a cycle later is refused, and a long core reset steps the cells to 39 while it lasts (`make test-host`, 259 passed, 0 failed on the working tree with the fixes of design review R58 to R61, and 5 of those checks fail on the RTL before them; seven receive delay faults among the 22 planted by `make mutate-host` are caught). `make crossings` now names the three receive delay crossing cells, but it has not been run on a routed netlist with them. Their synchronizer flip-flops were found under those names in the `make synth-host` netlist only. Through the pins, with the PHY model's data edge 2.86 ns behind its line clock (a clock network delay Δ of 1.140 ns, clean words 10 to 77 at the model's 25 ps tap by the I/O timing budget): trials at 9 and 78 lose every frame and at 10 and 77 count every frame, a trial at 100 loses its frames and the port answers the first command after its 2 ms time-out, a confirmed word of 62 holds over two `CONTROL` bit 11 resets and a stop of the PHY receive clock, one of them in a trial at 20, and a confirm after the time-out is refused (`make test-tb-rx-delay`, 181 passed, 0 failed, 10.5 ms simulated in 184 s on the working tree after commit 01b837e; the checks caught a `DEL_VALUE` of 40, a `LOADN` left high in reset, a late confirm taken, counts that run on after the trial and a missing `BUSY`) |
| Command processor reply header and descriptor, on the working tree | The header words are written into a distributed RAM one word a cycle in three registered steps (a one-hot select from a word step and one flag per reply kind, four OR groups, the word), the reply descriptor is copied into kept flip-flops that drive only its FIFO, the address halves of the IPv4 header sum are added ahead of `SUM`, and the station address compares are formed in 8-bit slices ahead of `COPY_END` (Ethernet document, "Reply header and descriptor"). Every reply word and descriptor, logged with its core cycle, equals that of the tree before the change: 6,292 words and 344 descriptors in `make test-host` (245 passed, 0 failed), 1,251 and 78 in `make test-tb-host` (97 passed, 0 failed) and 1,993 and 81 in `make test-tb-commands` (183 passed, 0 failed). `make synth-host` fails unless every descriptor bit comes from a flip-flop that drives only the descriptor FIFO (17 of 28 bits from logic before the change). `make ooc-host` with `HOST_SEED` 1, 2 and 3: core 167.3, 166.1 and 167.4 MHz against 160 (180.3, 174.7 and 178.0 before), eth_tx 170.4, 155.0 and 180.9 MHz against 166 (165.7, 174.9 and 166.4 before), seed 2 missing in the Ethernet transmitter's state logic. `make pnr SEED=2`: every clock but core and hold met, core 118.1 MHz on the slot commit into the table checker (see known issues) |
| Lane eye and image identity | `LANE_EYE` of each lane against the widest clean run of the trainer's own tap verdicts, through a retrain and link and core resets (`make test-link`, 34 passed, 0 failed), and the register rows with the testbench identity words (`make test-host`, 199 passed, 0 failed), on the working tree of commit 2951f32 with the change. `make pack` on seed 3 of that netlist wrote and read back the identity words and `make crossings` found both eye crossings (`runs/pnr_19`). Through the pins, the case `link_eye` of `make test-tb-link` reads the three identity words against the testbench build's block RAM and `LANE_EYE` of every lane five times, across a drop that returns with the clock and lane delays moved and across a link reset, against the taps of the lanes' delay cells and the eye predicted from the applied skew (243 passed, 0 failed beside `link_a`, 78 s of simulation; the target 325 passed, 0 failed in 15 min 34 s with the testbench build, on the working tree after commit c76aa54) |
| SDRAM controller and arbiter, on the working tree | `T_RCD` counts from the ACTIVE to the READ or WRITE as the controller issues them, so every access follows its ACTIVE by three cycles (30 ns) for the 20 ns of the part, a cycle sooner than in release 2.0, and a row change costs 9 cycles instead of 10. `make test-sdram` checks the shortest ACTIVE to access against `T_RCD` (3 cycles; 4 on the RTL of release 2.0, where the check fails). `make formal-sdram` states every rule in nanoseconds at the shortest sdram period, 10 ns less 50 ppm: the controller passes to depth 120 in 73 to 83 s, and copies with PRECHARGE ALL one cycle short, with `T_RCD` one cycle lower (step 76, on the ACTIVE to access rule) and without the wait after a reset all fail, as the target requires. `restart_count` is sized from `T_RFC`, and `make lint-sdram` fails unless a copy whose counter is a bit short fails elaboration. The arbiter puts client 2, asking with credit, ahead of client 0 once four chunks have been taken since its last one, so client 2 waits at most 174 cycles with credit and receives at least 128 words in any 1,000 cycles for any table read length, limit cycles included, and client 0 keeps at least 603.6 words for its 256-word reads (the SDRAM document). `make test-sdram`: 33 passed, 0 failed on each of seeds 1 to 3, worst windows 640 words for client 0 and 160 for client 2, and with 32-word table reads that each open a row 157 to 159 for client 2 (96 on seed 1 without the count, 64 to 69 on the RTL of release 2.0) and 608 for client 0. Through the pins on the same tree: `make test-tb` 205 passed, 0 failed; `make test-tb-280` 316 passed, 0 failed; `make test-tb-resets` 373 passed, 0 failed; `make test-tb-first-access` 59 passed, 0 failed; `make test-tb-rates-short` and `make test-tb-rates-short-280` 188 passed, 0 failed each, engine cycles and slack unchanged (1,028 and 171, 1,124 and 75), the SDRAM figures that moved in the specification ("SDRAM budget"). `make ooc-sdram`: controller with arbiter 144.8 MHz against 133 |
| Gate-level smoke test | One ping through the pins of the synthesized netlist, fan and projector edges equal to the model. Since commit 5b055ad the case is a 280-beam ping (`rates_short_1400_280`): 106 passed, 0 failed in the release 2.0 runs on commits 64c3232 (`make test-gate`, 5,034 s under load), 0623731 (1,289 s) and 30c648d (1,606 s), 35,840 of 35,840 fan bytes equal at gate level, as on the RTL of commit 8ad2077 before. On 256-beam pings: 106 passed in the release runs on commits 552e63d and 9cca48e and on commits c9c3655, ccdc6ca and 4088dcf. It found the fan writer's request synthesized as a read, now fixed |
| Sweeps and snapshots | An abandoned sweep with its gap, the next volume, a snapshot during beamforming and SDRAM contention equal to the model, 26 of 26 closed fans paired with their pings by ordinal, and the width swaps (`make test-tb-sweep`: 538 passed, 0 failed in the release 2.0 runs on commits 64c3232, 0623731 and 30c648d; 244 passed, 0 failed without the width case in the release runs on commits 552e63d and 9cca48e) |
| Line coverage | 90.4 % of the RTL's lines (5,467 of 6,045) over the CI top-level cases, the 280-beam ones included, and the command case, 14 runs, every case passing, in the release 2.0 runs on commits 64c3232 and 0623731 (`make coverage-tb`, 35 passed, 0 failed). With the stall case `fan_stall_1400_280` added to the case list, `make coverage-tb` on the tree of the commit that added it gave 90.5 % (5,471 of 6,045) over 15 runs, 37 passed, 0 failed in 25 min 45 s, and the release 2.0 run on commit 30c648d gave the same 90.5 % (37 passed, 0 failed); the fan writer is at 99.6 %. On the RTL of commit 01b837e with the receive delay case added, `make coverage-tb` on the working tree gave 90.6 % (5,588 of 6,168) over 16 runs, 39 passed, 0 failed in 1,783 s, with no line of `rx_delay_control` or `rx_delay_trial` left uncovered. Release 1.0: 90.4 % (5,420 of 5,995) over 11 runs on commits 552e63d and 9cca48e |
| Four-state run | One 256-sample ping from `RUN` to its fan, then a reset of each domain, every control output and the SDRAM data pins known throughout: `make xcheck-tb` 36 passed, 0 failed in 56 min of wall time on the RTL of commit 1ed47ff, that of this checkout (and in 63 min on commit 1ec5e50, before the half-band mend), `sdram_dq_never_x` 1,166,942 samples with none unknown, fan closed valid at 5,285.7 µs; the same counts in 78 min on the RTL of commit acfc679. The x on the data pins came from RAMs read before written, which the device clears at configuration; they now start at zero in simulation only (`runs/tb_xcheck_ping`). For this build the duty limiter starts cooled and training uses 4 frames per tap |
| Full-device timing, this RTL | `make pnr-seeds` on commit 1ed47ff (run 46, `runs/pnr_29`): every clock and hold met on all four seeds, core 121.6, 134.3, 132.0 (seed 3, committed) and 131.3 MHz against 120, sdram 105.6, 110.7, 111.7 and 105.8 MHz against 100; all four routed with every global net on its line. `make crossings-seeds` 20 passed on each seed, and `make pack` packed seed 3 (10 passed) with the identity words of commit 715f280 read back. Runs 43 to 45 led to it: run 43 on commit 18a0dd2, the half-band mend alone, met on seed 3 only of seeds 1 to 4 and on seeds 7 and 8 of 5 to 8, with three seeds missing core on the beam expander's record write (`runs/pnr_26`); run 44 on commit ebd77a5 met core on every seed and missed sdram on seeds 1, 3 and 4 on the table checker's bank select and the merger's weight read (`runs/pnr_27`); run 45 on commit ab3de8a met sdram on every seed and missed core on seeds 1 and 3 in the register file (`runs/pnr_28`). Run 42 on commit 62c399c, before the half-band mend, met on seeds 2, 3 and 4 (`runs/pnr_25`), run 41 on commit 7a56a2b on seeds 3 and 4 (`runs/pnr_24`), and runs 39 and 40 placed the earlier forms of the fan writer's sdram reset count (commits cf3dcf9 and 22d2624): run 39 met on all four seeds and on seeds 6 and 8 of 5 to 8, run 40 on seeds 1, 2 and 3. Run 38 on commit bdc0db5 met on seeds 1 and 3 (`runs/pnr_23`) |
| Full-device timing, release 2.0 | `make pnr-seeds` in the release 2.0 run, from a clean clone of commit 64c3232 (`runs/release_3`): every clock and hold met, every routing and RGMII receive delay check passed, on seeds 2, 3 (the committed seed) and 4, core 132.6, 122.5 and 129.4 MHz against 120; seed 1 misses core at 117.0 MHz on the command processor's reply header (see known issues); all four routed. `make crossings-seeds` 13 passed on each, and `make pack` packed seed 3 (10 passed, 0 failed). The release runs on commits 0623731 and 30c648d (`runs/release_4`, `runs/release_5`, the same RTL) repeated every figure of every seed. Run 28 (`runs/pnr_17`), a change for seed 1 not committed, is described under "Full-device timing" below. Run 27 (`runs/pnr_16`, commit 759f6bb) before the last three RTL changes: seeds 1, 3, 4 and 5 met |
| Full-device timing, release 1.0 | Every clock and hold met on seeds 1, 3 (the committed seed) and 4 of run 22 (`runs/pnr_15`, commit de84e76, the netlist of commit 8ad2077): core 121.7, 134.7 and 124.1 MHz against 120; all four seeds routed, and seed 2 misses core at 116.3 MHz. The release run on commit 9cca48e repeated every figure of every seed (`runs/release_2`); see below |
| Full-length ping | 20,000 samples, 256 beams through the pins, every check passing: 69 passed, 0 failed in the release 2.0 runs on commits 64c3232 (12,608 s under load), 0623731 (6,939 s) and 30c648d (7,781 s), in the release runs on commits 552e63d and 9cca48e (10,548 s and 9,288 s) and on commits 54f7734, df18a0c and 314c613 (`runs/tb_full_1500`) |
| Payload FIFOs after an eth_tx reset | `make test-tb-payload`: 141 passed, 0 failed in the release 2.0 runs on commits 64c3232 (2,796 s), 0623731 and 30c648d and in the release runs on commits 552e63d and 9cca48e (118 passed on commits 5584c64 and 9a02132, before fans were paired by ordinal) |
| Rates through the pins at 280 beams | Passed at full length. The rate part of the release 2.0 run on commit 30c648d (`make test-tb-rates RATES_CASE=rates_full_1400_280`, snapshot armed, `runs/release_5`): 199 passed, 0 failed in 8,751 s. Two back-to-back full-length 280-beam pings bit-equal to the model, fans and headers equal, every projector edge of both pings within one tick, 1,124 engine cycles per range sample in all 40,000 sweeps (1,120 of the budget and 4 to finish), slack 75 cycles, lowest record FIFO level 1,882 against the prediction of 1,646, bin FIFO high-water 137, every other FIFO under its depth and every drop, overflow, underflow and duty counter 0, marks 20,000 samples apart, SDRAM 27.2 MB/s in the ping with the snapshot and 16.7 in the other against 68 (its volume read at that release's pace of 40 is not within the target, see known issues), peak 213 MB/s against 340, 4,096 of 4,096 snapshot samples equal, and the volume of 20,000 datagrams equal, read out in 239 ms, RGMII 0.121 of a sweep (0.167 with the snapshots). The release run on commit 0623731 (`runs/release_4`) measured the same figures within 3 records and 0.1 MB/s but failed `tx_0_within_one_tick` and `COUNT_DUTY`: its first ping fired inside the production duty limiter's 31 ms cool-down, which commit ee8e807 fixed in the host script |
| Rates through the pins | `make test-tb-rates` from a clean clone of commit 0630d64 (the RTL of release 1.0): 188 passed, 0 failed in 4 h 22 min. Two back-to-back full-length pings bit-equal to the model, 1,028 of 1,028 engine cycles per range sample over 40,000 sweeps, schedule slack 171 cycles, lowest record FIFO level 1,902, every drop and overflow counter 0, marks 20,000 samples apart; SDRAM 15.3 MB/s a ping against 68 MB/s (the volume read at a pace of 40 is not within the target, see known issues), 172 MB/s peak over 1 ms; a volume of 20,000 datagrams equal to the model, read out in 219 ms against the 1.6 s sweep, RGMII 11.1 % of a sweep. The volume is formed in a second simulation from eight fans of the model (`runs/tb_rates`). Short form in CI (`make test-tb-rates-short`): 188 passed in the CI runs on commits 0630d64 and 7e37576; 280 beams at short length 1,124 cycles, slack 75 |

## Release 1.0

Release 1.0 is commit 9cca48e, whose RTL is that of commit 8ad2077. `make release` ran from a clean clone
of commit 9cca48e with an empty build folder and passed every part: 907
passed, 0 failed in 2 h 35 min of wall time, set by the full-length ping
(`runs/release_2`). The bitstream is packed at release from the committed
seed's judged run and is not committed. Commits after 0aad5b4 change the
RTL for the second release (see Status). The first release run, on commit 552e63d, failed place and route
and one Murphi variant (`runs/release_1`).

| Part | Result | Wall time |
|---|---|---|
| `pnr-seeds` | Seeds 1, 3 (committed) and 4 meet every clock and hold, seed 2 misses core at 116.3 MHz, all four routed: 6 passed, 0 failed | 1,605 s |
| `crossings-seeds` | 13 domain pairs synchronized and within their bounds on each of the four seeds | 25 s |
| `pack` | Bitstream of seed 3 from its judged run, 10 passed, 0 failed | 6 s |
| `test-tb-full` | One full-length ping, beams, fan and projector edges equal to the model: 69 passed, 0 failed | 9,288 s |
| `xcheck-tb` | Every control output known from the first release of its domain: 34 passed, 0 failed | 559 s |
| `test-tb-sweep` | 244 passed, 0 failed | 1,811 s |
| `test-tb-payload` | 141 passed, 0 failed | 1,641 s |
| `test-tb-link-power` | 247 passed, 0 failed | 752 s |
| `test-gate` | 106 passed, 0 failed | 2,705 s |
| `coverage-tb` | 90.4 % of the RTL's lines, 29 passed, 0 failed | 1,635 s |
| `model` | 8 passed, 0 failed | 302 s |

Met on this RTL: every clock and hold on the committed seed and two of
three others, all four reported, with no allow-fail or allow-unconstrained
option; every port on its pin and I/O standard; every clock crossing
listed, synchronized and bounded in the routed delays; a timing budget
for each external interface with its assumed figures marked
(`doc/io_timing.rst`); the bitstream packed from the judged run; 90.4 %
line coverage; the gate-level smoke test; the four-state run; beams, fans
and projector edges bit-equal to the model through the pins, at full
length too. Open: the RGMII receive hold, which needs a clock network
delay that no database gives, and the other known issues below. The rate
run (`make test-tb-rates`) was not a part of the release of commit 9cca48e.
It ran beside it from a clean clone of commit 0630d64, on the same RTL,
and passed (188 passed, 0 failed, `runs/tb_rates`); commit bb9f655 makes
it a part of the release, and release definitions with the rate run ran
as a whole from release 2.0's runs on (`runs/release_3` to `runs/release_5`).

## Release 2.0 (280 beams)

Release 2.0 is commit 30c648d, whose RTL is that of commit 64c3232. `make
release` ran from a clean clone of commit 30c648d with an empty build
folder and passed every part: 1,408 passed, 0 failed in 2 h 26 min of wall
time, set by the rate part (`runs/release_5`). The bitstream is packed at
release from the committed seed's judged run and is not committed. Two
earlier runs on the same RTL did not pass: on commit 64c3232 the rate part
did not end within its 18,000 s (`runs/release_3`), and on commit 0623731
the rate part's first ping fired inside the production duty limiter's
cool-down (`runs/release_4`, 1,404 passed, 2 failed); commit ee8e807 fixed
that in the host script. The first hour of the passing run shared the
machine with four place and route seeds of run 28 and two unit runs.

| Part | Result on commit 30c648d | Wall time |
|---|---|---|
| `pnr-seeds` | Seeds 2, 3 (committed) and 4 meet every clock and hold, seed 1 misses core at 117.0 MHz, all four routed: 6 passed, 0 failed | 1,243 s |
| `crossings-seeds` | 13 domain pairs synchronized and within their bounds on each of the four seeds | 17 s |
| `pack` | Bitstream of seed 3 from its judged run, 10 passed, 0 failed | 4 s |
| `test-tb-full` | One full-length 256-beam ping, beams, fan and projector edges equal to the model: 69 passed, 0 failed | 7,781 s |
| `test-tb-rates` | `rates_full_1400_280` with a snapshot, two full-length 280-beam pings and the volume: 199 passed, 0 failed | 8,751 s |
| `test-tb-sweep` | Sweep, snapshot and width swaps: 538 passed, 0 failed | 1,756 s |
| `test-tb-payload` | 141 passed, 0 failed | 1,398 s |
| `test-tb-link-power` | 247 passed, 0 failed | 720 s |
| `test-gate` | A 280-beam ping at gate level: 106 passed, 0 failed | 1,606 s |
| `coverage-tb` | 90.5 % of the RTL's lines (5,471 of 6,045) over the CI cases with the 280-beam ones, 15 runs, 37 passed, 0 failed | 1,749 s |
| `xcheck-tb` | 34 passed, 0 failed | 269 s |
| `model` | 8 passed, 0 failed | 255 s |

Met on this RTL: every clock and hold on the committed seed and two of
three others, all four reported, with no allow-fail or allow-unconstrained
option; the RGMII receive delay on all five inputs, checked in the routed
netlist of every seed, and the receive budget closed for a clock network
delay of 0.180 to 1.878 ns; every clock crossing synchronized and within
its bound; the bitstream packed from the judged run; 280-beam pings,
sweeps, resets and width swaps bit-equal to the model through the pins;
two back-to-back full-length 280-beam pings bit-equal, every projector
edge within a tick, with the engine cycles (1,124 a sample, slack 75),
the record FIFO level (lowest 1,882 against the predicted 1,646), the FIFO
high-waters, the counters, the SDRAM loads of the pings (27.2 and 16.7
MB/s against 68) and the volume read-out (239 ms, RGMII 0.121 of a sweep)
within their budgets; a 280-beam ping at gate level; 90.5 % line
coverage; the four-state run; the protocol models. Changed since release
1.0 besides the 280-beam cases: the SDRAM controller waits three cycles
for the 20 ns of tRP (and of tRCD, one cycle more than it needs) and holds
its first command for tRFC after any reset, both proved by `make
formal-sdram` with a mutant that must fail for each (R47, R48 in the
design review).

Open: core at 117.0 MHz on seed 1 from the command processor's reply
header, after three changes (the third, run 28, not committed); the beam
path's out-of-context figure; and the other known issues below.

## Release 3.0 (in progress)

Release 3.0 fixes the table select made while pinging is held, adds
timing margin, and gives the host what the first boards need: the lane
eye report, the RGMII receive delay set by register with a bench
procedure, and the image identity. `make release` has not run on it, so
no release 3.0 exists yet.

| Item | State on this checkout |
|---|---|
| Select at restart | Met. A slot selected while pinging is held is loaded before the run reaches the sequencer (interface specification, restart load; review R46, R53 to R55). Slot state checks (`make test-beam`), the slot pipeline model with the held state and its mutants (`make model`, 12 runs, 0 failed on the tree of commit 9e12d5a), and the cases through the pins at 256 and 280 beams, during a link outage, with an sdram reset cutting the load (`make test-tb-restart`) and across a width change (`restart_widths_1500` in `make test-tb-sweep`) |
| Beam path out of context | Open. The block RAM reads take their output register. `make ooc-beam` gives 141.9 MHz core against 160 and 150.7 MHz sdram against 133 on the RTL of commit 1ed47ff, one run, limited by the half-sample write into a group copy, and gave 159.7 MHz and 157.2 MHz on commit 1f44dd0, limited by an engine's delay bank read into `increment_s2` (142.5 MHz core before the mends of commits 740e4f6 to bdc0db5, `runs/ooc_beam_01`; 136.3 in release 2.0); engine cycles unchanged, 1,028 and 1,124 a sample |
| Command processor | The reply header is a distributed RAM written a word a cycle and the descriptor comes from flip-flops; neither limits a seed of run 35 |
| Every seed of four meets | Met on the RTL of commit 1ed47ff: run 46 (`runs/pnr_29`) meets every clock and hold on seeds 1 to 4, core 121.6 to 134.3 MHz and sdram 105.6 to 111.7 MHz. Not yet repeated by `make release` from a clean clone. Earlier runs met on two or three seeds, most recently run 42 (`runs/pnr_25`, commit 62c399c) on seeds 2, 3 and 4 and run 41 (`runs/pnr_24`, commit 7a56a2b) on seeds 3 and 4 |
| SDRAM | Met. tRCD counted from the ACTIVE as issued (30 ns), the proof's rules in nanoseconds with a mutant one cycle short failing, `restart_count` sized from `T_RFC` with an elaboration check, and the snapshot share for any table read length (`make test-sdram`, `make formal-sdram`) |
| Test weaknesses | Met: a fan for every compared ping, the 280-beam room limit case between the two limits (level 366), the fan writer's ping start from one definition, and the four-state run with one ping (36 passed, 0 failed on commit acfc679's RTL) |
| Lane eye report | Met. `LANE_EYE` per lane, unit checks (`make test-link`) and the case `link_eye` through the pins against the applied skews (`make test-tb-link`) |
| RGMII receive delay by register | Met. DELAYF stepped by the eth_rx controller, trial, confirm and time-out, `LOADN` held through every eth_rx reset (review R56, R58 to R61), the routed check, the cases through the pins (`make test-tb-rx-delay`) and the bench procedure in the I/O timing document |
| Image identity | Met. Written by `make pack` into a copy of the sealed configuration and read back (review R57), read through the pins in `link_eye` |
| Release run | Not run |

## Full-device timing

Run 46 (`runs/pnr_29`) placed the netlist of commit 1ed47ff, the RTL of
this checkout, on seeds 1 to 4 with the multiplier plan, the last half of
it beside a CI run:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 161.5 MHz | 161.5 MHz | 153.5 MHz | 147.3 MHz |
| core | 120 MHz | 121.6 MHz | 134.3 MHz | 132.0 MHz | 131.3 MHz |
| sdram | 100 MHz | 105.6 MHz | 110.7 MHz | 111.7 MHz | 105.8 MHz |
| eth_rx | 125 MHz | 162.7 MHz | 143.4 MHz | 146.1 MHz | 179.4 MHz |
| eth_tx | 125 MHz | 154.8 MHz | 158.6 MHz | 148.9 MHz | 149.8 MHz |
| tx | 51.2 MHz | 81.6 MHz | 114.8 MHz | 111.1 MHz | 100.9 MHz |
| hold | | no violation | no violation | no violation | no violation |

Every seed meets every clock and hold, which is release 3.0's aim and more
than release 2.0's sign-off rule. Seed 1's core margin is 1.3 %, on the
register file's new access flag into the enables of its scalar registers
(0.75 ns of logic, 7.47 ns of routing), and the arbiter's chains are the
worst sdram paths of three seeds. `make crossings-seeds` gave 20 passed,
0 failed on each seed, and `make pack` packed seed 3 with its identity
words read back. The half-band mend alone (run 43, commit 18a0dd2) met on
seed 3 only of seeds 1 to 4, and three changes for the paths that its
seeds and those of runs 44 and 45 showed came before this run: the beam
expander's record write from flip-flops, the table checker's counter bank
selected as a sum of masked banks, and the register file's steps flagged
in registers of their own (`runs/pnr_26` to `runs/pnr_28`).

Run 41 (`runs/pnr_24`) placed the netlist of commit 7a56a2b, before the
fan writer's core reset mend, on seeds 1 to 4 with the multiplier plan,
beside a CI run:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 154.4 MHz | 152.8 MHz | 160.5 MHz | 129.7 MHz |
| core | 120 MHz | 130.6 MHz | 104.1 MHz (misses) | 128.4 MHz | 132.9 MHz |
| sdram | 100 MHz | 98.5 MHz (misses) | 107.1 MHz | 100.8 MHz | 109.9 MHz |
| eth_rx | 125 MHz | 174.4 MHz | 162.3 MHz | 182.5 MHz | 157.2 MHz |
| eth_tx | 125 MHz | 155.9 MHz | 162.0 MHz | 133.6 MHz | 158.3 MHz |
| tx | 51.2 MHz | 114.8 MHz | 103.2 MHz | 113.7 MHz | 92.0 MHz |
| hold | | no violation | no violation | no violation | no violation |

Seeds 3 and 4 meet every clock and hold, so release 2.0's sign-off rule
holds. Seed 1 misses sdram on a chain of the fan writer's sdram side,
from a carry through eight LUT levels to a clock enable (2.48 ns of
logic, 7.67 ns of routing), and seed 2 misses core on the detector's
accumulator block RAM, read without its output register (4.10 ns
clock-to-out, 5.33 ns of routing). The committed seed's sdram margin is
0.8 %. `make crossings-seeds` gave 20 passed, 0 failed on each seed, and
`make pack` packed seed 3 with its identity words read back. Run 40
(commit 22d2624, before the not-loaded ping was left out of the count)
met on seeds 1, 2 and 3, core 139.2, 132.6 and 132.3 MHz, and seed 4
missed core at 115.8 MHz on a command processor path. Run 39 (commit
cf3dcf9, whose fan writer registered the drop pulse once more) met on all
four seeds, core 121.6 to 129.5 MHz, and on seeds 6 and 8 of seeds 5 to
8.

Run 38 (`runs/pnr_23`) placed the netlist of commit bdc0db5, before the
fan writer's count, on seeds 1 to 4 with the multiplier plan, beside a CI run
and a rate run:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 144.1 MHz | 146.9 MHz | 160.1 MHz | 145.7 MHz |
| core | 120 MHz | 130.2 MHz | 117.6 MHz (misses) | 125.4 MHz | 112.2 MHz (misses) |
| sdram | 100 MHz | 117.1 MHz | 112.9 MHz | 111.5 MHz | 110.9 MHz |
| eth_rx | 125 MHz | 185.3 MHz | 160.4 MHz | 164.2 MHz | 187.6 MHz |
| eth_tx | 125 MHz | 146.5 MHz | 160.4 MHz | 154.1 MHz | 139.2 MHz |
| tx | 51.2 MHz | 110.0 MHz | 115.6 MHz | 113.9 MHz | 115.7 MHz |
| hold | | no violation | no violation | no violation | no violation |

Seeds 1 and 3 meet every clock and hold, so release 2.0's sign-off rule
holds. Seed 2 misses core on the overtaken ping's record write in the
expander, and seed 4 on a command processor path. `make crossings-seeds`
gave 20 passed, 0 failed on each seed with the rules on first flip-flops,
sources without a clock and reset chains, and `make pack` packed seed 3
with its identity words read back. Run 37 (commit 17c5006, the same RTL
with the pin clock buffers inside `clock_reset`) left `core_clk` and
`core_reset` off the global network and unrouted on every seed, which the
routed check failed and `scripts/check_global_lines.py` now finds before
placement.

Run 36 (`runs/pnr_22`) placed the netlist of commit 2a6b2a4 on seeds 1 to
4 with the multiplier plan, beside other jobs:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 166.0 MHz | 138.6 MHz | 138.7 MHz | 154.8 MHz |
| core | 120 MHz | 129.4 MHz | 109.5 MHz (misses) | 127.1 MHz | 133.5 MHz |
| sdram | 100 MHz | 107.6 MHz | 103.5 MHz | 103.1 MHz | 107.4 MHz |
| eth_rx | 125 MHz | 160.1 MHz | 157.4 MHz | 152.6 MHz | 157.6 MHz |
| eth_tx | 125 MHz | 135.4 MHz | 153.2 MHz | 145.6 MHz | 153.2 MHz |
| tx | 51.2 MHz | 94.7 MHz | 90.2 MHz | 107.4 MHz | 90.4 MHz |
| hold | | no violation | no violation | no violation | no violation |

Run 35 (`runs/pnr_21`) placed the netlist of commit e9960fe:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 112.8 MHz (misses) | 145.1 MHz | 145.6 MHz | 149.4 MHz |
| core | 120 MHz | 125.2 MHz | 124.4 MHz | 118.7 MHz (misses) | 115.5 MHz (misses) |
| sdram | 100 MHz | 117.7 MHz | 116.1 MHz | 104.1 MHz | 109.0 MHz |
| eth_rx | 125 MHz | 154.8 MHz | 162.5 MHz | 165.2 MHz | 166.3 MHz |
| eth_tx | 125 MHz | 142.9 MHz | 157.3 MHz | 159.0 MHz | 154.4 MHz |
| tx | 51.2 MHz | 74.5 MHz | 93.1 MHz | 109.2 MHz | 106.1 MHz |
| hold | | no violation | no violation | no violation | no violation |

Run 34 (`runs/pnr_20`, commit c76aa54) met on seed 1 only, with the reply
descriptor's write data limiting seeds 1 to 3. The release 2.0 figures
follow.

The release 2.0 run (`runs/release_3`) placed the netlist of commit
64c3232 on seeds 1 to 4 with the multiplier plan:

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 (committed) | Seed 4 |
|---|---|---|---|---|---|
| link | 120 MHz | 140.5 MHz | 148.2 MHz | 149.6 MHz | 153.7 MHz |
| core | 120 MHz | 117.0 MHz (misses) | 132.6 MHz | 122.5 MHz | 129.4 MHz |
| sdram | 100 MHz | 105.0 MHz | 111.2 MHz | 105.7 MHz | 105.4 MHz |
| eth_rx | 125 MHz | 161.2 MHz | 162.4 MHz | 167.0 MHz | 180.5 MHz |
| eth_tx | 125 MHz | 148.4 MHz | 144.3 MHz | 162.4 MHz | 142.7 MHz |
| tx | 51.2 MHz | 89.6 MHz | 106.7 MHz | 96.7 MHz | 113.1 MHz |
| hold | | checked, no violation | checked, no violation | checked, no violation | checked, no violation |

The runs of release 1.0 and before:

| Clock | Constraint | Run 1 (`runs/pnr_01`) | Run 11, seed 1 (`runs/pnr_08`) | Run 18, seed 3 (`runs/pnr_13`) | Run 19, seed 3 (`runs/pnr_14`) | Run 22, seed 1 | Run 22, seed 2 | Run 22, seed 3 (`runs/pnr_15`) | Run 22, seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| link | 120 MHz | 118.8 MHz | 152.6 MHz | 151.8 MHz | 135.3 MHz | 139.5 MHz | 138.0 MHz | 130.4 MHz | 122.1 MHz |
| core | 120 MHz | 70.1 MHz | 100.5 MHz | 123.1 MHz | 129.4 MHz | 121.7 MHz | 116.3 MHz (misses) | 134.7 MHz | 124.1 MHz |
| sdram | 100 MHz | 63.0 MHz | 102.4 MHz | 110.3 MHz | 110.2 MHz | 106.1 MHz | 109.0 MHz | 111.7 MHz | 113.3 MHz |
| eth_rx | 125 MHz | 144.0 MHz | 164.3 MHz | 168.2 MHz | 180.4 MHz | 149.7 MHz | 170.8 MHz | 175.4 MHz | 172.4 MHz |
| eth_tx | 125 MHz | 165.5 MHz | 129.2 MHz | 129.3 MHz | 137.6 MHz | 126.9 MHz | 135.5 MHz | 129.6 MHz | 139.0 MHz |
| tx | 51.2 MHz | 123.2 MHz | 86.6 MHz | 112.1 MHz | 105.7 MHz | 106.1 MHz | 105.1 MHz | 110.2 MHz | 108.7 MHz |
| hold | | not recorded | checked, no violation | checked, no violation | checked, no violation | checked, no violation | checked, no violation | checked, no violation | checked, no violation |

Run 22 (`runs/pnr_15`) is `make pnr-seeds`, `make crossings-seeds` and
`make pack` from a clean clone of commit de84e76: the netlist of commit
8ad2077, the RTL of this checkout, placed with the 112 engine multipliers
bound to seven neighbouring sites per engine in the multiplier rows and,
new in that commit, both stave buffer copies of each engine bound in the
block RAM row below them (`constraints/dsp_plan.py`, which `make pnr`
applies unless `DSP_PLAN=0`). All four seeds routed, in 32 to 62 router2
iterations. Seeds 1, 3 (the committed seed) and 4 meet every clock and
hold, so the sign-off rule of the committed seed and one of three others
is met. Seed 2 misses core at 116.3 MHz (the register file's table memory
read into its weight merge, 45 columns away). Routed crossings: 13 domain
pairs synchronized on each seed, every one within its bound, with the core
and sdram resets traced through their global buffers (`make
crossings-seeds`, 13 passed on each). `make pack` packed the bitstream of
seed 3 from that run's own configuration (10 passed, 0 failed).

Without the stave buffer binding the same netlist routed on seeds 1, 2
and 4 only (runs 20 and 21): the static placer's block RAM legalisation
left some engines' buffers 50 to 70 columns from their interpolators, and
their read buses filled the block RAM row between the middle and bottom
multiplier rows until router2 stopped converging. The wirelength that step
added separated the seeds that routed from those that did not on all ten
seeds of runs 19 and 20 (`runs/pnr_15`).

Every earlier full-device run, failed ones too, is recorded in
`runs/pnr_01` to `runs/pnr_15` with its cause, fix and report lines.
No routed layout has been changed after routing, so there is no ECO
script. The one patch kept in `runs/`, `runs/pnr_17/header_emit.patch`,
records run 28's change to the command processor. No make target or CI
applies it, and it applies to commit 30c648d. Out of
context every unit but the beam path reaches its figure, about a third
above its clock, on the RTL of commit 8ad2077; the table is in the
specification ("Timing").

## Known issues

| Issue | Reason |
|---|---|
| Two timing assumptions of the command processor have no assertion | Since commit e9960fe the IP checksum's address halves are added two cycles behind the station and source addresses, which is right only while a write of `IP_ADDRESS` lands at least five cycles before the `SUM` step of a reply, and the station address compares see a `MAC_HIGH`, `MAC_LOW` or `IP_ADDRESS` write a cycle after the rest of the port. The replies of `make test-host`, `test-tb-host` and `test-tb-commands` were logged equal to the tree before the change cycle for cycle, but no check states either bound |
| The static placer is not repeatable on every seed, and seed 2 missed core on release 1.0 | On the netlist of commit 8ad2077 (the same digest) seed 1 placed differently in runs 20 and 21 (wirelength after the first legalisation 410,032 and 396,377; core 123.7 and 130.0 MHz), while seeds 2, 3 and 4 repeated exactly, so a figure of one seed may not repeat. Seed 2 of run 22 misses core at 116.3 MHz, from the register file's table memory read into `registers.merge_weight_data` 45 columns away (4.26 ns in the block RAM, 4.33 ns of routing); it missed without the stave buffer binding too. Seeds 5 and 6 were not routed with the binding (`runs/pnr_15`) |
| The beam path misses its out-of-context figure | 141.9 MHz core against 160 and 150.7 MHz sdram against 133 on the RTL of commit 1ed47ff (`make ooc-beam` on the working tree of commit 715f280, one run), limited by one net, the half-sample write register into a group copy's enable, 6.47 ns of routing and 0.57 ns of logic; 159.7 MHz core and 157.2 MHz sdram on commit 1f44dd0 (one run; a placement of the same netlist can move these by 20 MHz), limited by an engine's delay bank read into `increment_s2`. Before the mends of this checkout: 142.5 MHz core and 147.0 MHz sdram (`make ooc-beam` on the working tree of the third round of `runs/ooc_beam_01`), and 139.0 to 150.1 MHz core on seeds 1 to 4 of the same netlist (124.1 to 141.7 MHz in the second round, 151.6 MHz on seed 1 after the first, 136.3 MHz on the RTL of release 2.0). Every block RAM read of the beam path, the engines' delay banks included, now ends at the DP16KD output register, and `make netlist-beam` fails unless those RAMs carry `REGMODE` `OUTREG`. The expander's batch decision and vector read decode and the loader's state decode were taken off the worst paths without moving a cycle (1,028 and 1,124 engine cycles, slack 171 and 75). On that netlist every seed was limited by the stream control's slot state decision (6.66 to 7.20 ns), which the slot pipeline model follows cycle by cycle, and then by the engines' delay decrement into `code_s3` (up to 6.67 ns) |
| Without the multiplier plan router2 does not converge on most seeds | With `DSP_PLAN=0` the static placer spreads each engine's multipliers over all three rows, and router2's overused wires rise again after falling to a few hundred: no seed of six routed in run 17 and three of eight in run 18. With the plan all four seeds of run 18 routed. Router2's alternate weights and the heap placer at a lower density did not help (`runs/pnr_13`) |
| The rate run forms its volume apart from its pings | `make test-tb-rates` runs the two pings and the volume in two simulations: the volume is formed from eight fans of the model through the SDRAM model's backdoor, its read overlaps no ping, and its load is added to the busiest ping by arithmetic. The judge's row cost is 9 cycles per ACTIVE now that an access follows its ACTIVE by three cycles (10 from commit 0d05111 to release 2.0, 9 before it, 7 before commit 58c3269). The short cases of CI arm no snapshot, because its 41 ms of capture made the short run take 30 minutes |
| RGMII receive closes over a range of clock network delay only | A DELAYF on `rgmii_rxd[3:0]` and `rgmii_rx_ctl` starts at the built-in word of 39 taps (the word nextpnr sets for `SCLK_CENTERED`, written as `USER_DEFINED` because synthesis writes `DEL_VALUE` 0 into the netlist and nextpnr lets it override a fixed mode). Setup and hold close for a clock network delay Δ of 0.180 to 1.878 ns at the assumed 25 ps tap, and 0.375 to 1.683 ns for any tap from 20 to 30 ps (`scripts/io_budget.py`, `doc/io_timing.rst`). Δ and the tap step are in no database. The host can now move the word with a trial that returns by itself (`RX_DELAY_TRIAL`, `RX_DELAY_CONFIRM`), and the bench procedure in `doc/io_timing.rst` finds the window's edges on the board, which give Δ and a figure for the step, but no board has been measured. `make pnr` fails unless all five inputs carry a DELAYF of the built-in word driven by flip-flops (`scripts/check_rgmii_delay.py`, seen to fail on DELAYG netlists and on another word in `make test-flowcheck`). Through the pins, `make test-tb-rx-delay` stands in the budget's window for the PHY model's ideal edges by widening the setup and hold of the five receive IDDRX1F models, so the simulated window is only as good as the budget's assumed figures, and the model has no jitter or duty error |
| DELAYF and DELAYG tap step assumed at 25 ps | The step is in neither Trellis database, and the RGMII receive window rests on it too. At 25 ps the 128-tap sweep is 0.992 ns shorter than one bit, so training sees a cut eye at some phases and the link budget closes with 0.278 ns; it closes for any step of 16 ps or more (`doc/io_timing.rst`) |
| Hold is checked for flip-flops, block RAM, distributed RAM and registered multipliers only | nextpnr has no hold data for the pins, the unregistered multipliers, ALU54B and the PLLs, uses a fixed zero hold on I/O registers and does not check crossings between asynchronous domains (`doc/timing_signoff.rst`) |
| Link receiver and host port use more LUTs than estimated | 4,380 and 7,439 LUT4 equivalents on the RTL of release 2.0 (the specification's Resources) against 2,800 and 3,000; estimates of the requirements, neither padded nor cut |
| The gate-level smoke test runs one ping with the short-run parameters | One 280-beam ping of `rates_short_1400_280` since commit 5b055ad (106 passed, 0 failed in the release 2.0 run on commit 64c3232); no domain reset, no volume and no timing at gate level; the production duty limiter needs 31 ms of simulated time (`tests/gate/README.md`). `make test-gate-fault` on the 280-beam case caught its planted fault (one fan check failed, the target 1 passed, 0 failed in 45 min, on a clone whose RTL is that of commit 64c3232) |
| Not every first access after a reset is taken in the first cycle | No port behind an `async_fifo` takes an entry before the writer's fourth cycle, and the receiver and fan writer add their own holds, so these accesses are placed on the cycle where the port opens and checked there (specification, resets of one domain). The capture and bin FIFOs are placed through the pins after an sdram reset in `first_access_1500` (`make test-tb-first-access`, 59 passed in the CI run on commit c9d966e). The payload FIFOs of the merger and snapshot are placed through the pins only in the case `payload_1500` (`make test-tb-payload`), which runs outside CI because a volume needs eight pings of one sweep and a snapshot 4,096 baseband samples: 118 passed, 0 failed in 1,761 s of wall time on commit 5584c64 |
| The stream control's outcome for a host slot write and a select of that slot decided in one cycle is not specified | The command processor carries out one command at a time, so the two never meet through the pins. An assertion bound into the stream control (`write_wait & select_wait` is zero in every cycle out of reset, `tests/beam/stream_control_checks.sv`) runs in every top-level RTL testbench case, both beam testbenches and the host testbench, and stops the run if they meet. `make test-beam` drives the pair in one cycle and passes only when the assertion fires (252 passed). Without the assertion that case answers the select as accepted but leaves the slot empty, not pending |
| The host port's eth_rx clock missed its out-of-context figure on one seed of an earlier netlist | 159.4 MHz against 166 on seed 2 before commit 314c613 (`make ooc-host`); on the RTL of commit 8ad2077 seed 1 gives 193.9 MHz and seed 2 was not run again. The Ethernet clocks move by 20 to 40 MHz with the seed out of context, and on the full device eth_rx passes on every seed of run 22 (149.7 to 175.4 MHz against 125) |
| The table stream's share is derived for its 256-word reads only | With client 2 put ahead of it after four chunks, client 0 receives at least 603.6 words in any 1,000 cycles for the records' page-aligned 256-word reads. The shorter reads of the initial block and reads that each open a row are not covered: with 32-word reads that each open a row, client 0 needs 40 cycles for 32 words and cannot keep 600 while client 2 takes every fifth slot, and `make test-sdram` measured 608. Before that rule, only the bound of client 2 depended on the read length. The elaboration checks of the controller stop lint, synthesis, the formal flow and Icarus, but the Verilator testbench builds, which turn off fatal warnings, only print them |
| The SDRAM load with the volume read is measured at full length only in part | The target is an average over each ping period, with the merger's reads counted where they happen (specification, "SDRAM budget"). At the default `VOLUME_PACE` of 5,000 and with overlapping merge weights it is met in the short rate cases of CI (see the status table), and at full length it is derived from the pings part of the release 2.0 run and the paced merger rate: 27.2 + 26.4 = 53.6 MB/s at 280 beams with a snapshot. The full-length rate run at the new pace takes about five hours and has not been run to its end: its volume part was read at 353 ms of simulated time, of about 880, and gave 26.5 MB/s as the merger's worst window (status table), so the datagrams of that volume, its RGMII occupancy and the pings part on this RTL are not judged at full length. A host that writes a `VOLUME_PACE` under about 3,300 exceeds the target, and at 40, the default of releases 1.0 and 2.0, the merger alone reads about 94 MB/s in the ping period of the read-out. The judge adds the worst volume window to the busiest ping of a separate simulation, which overstates the load, and the short cases understate the full-length table stream by about 1.6 MB/s |
| A third ping in a row cut before its first sweep closes no fan | The beam expander holds up to two pings that a ping start overtook before their first sweep and closes their fans at the next down-converter output (specification, "Delay expander and table stream"). A third such ping before that output is given up with no fan and no count. It needs three link losses or lane realigns in a row, each before the first sweep of its ping |
| A lane realign without a link loss can leave wrong bins in the ping before | The link watchdog watches lane 0 only. A lock change on lanes 1 to 7 restarts the lane aligner and stops the half-sample stream until the next mark, while pinging goes on. The overtaken ping's fan closes invalid, but the last sweeps of the ping before it are formed from samples after the gap, and its fan stays valid (design review R67, open). A lane lock change that restarts the aligner was also found, by reading the RTL only, not to pulse `COUNT_REALIGN` |
| A transmit reset restarts the sweep numbers that the merger tracks | The merger compares sweep numbers only, so a transmit reset during sweep 0 makes the first fan of the new sweep 0 look like the cut sweep: the cut sweep is not counted in `COUNT_ABANDONED`, and the volume's first-ping field can come from the old sweep (design review R70, open) |
| Session numbers restart at configuration, and a PLL A glitch can disturb them | The session number survives a core reset in flip-flops that only configuration sets, so after a reconfiguration the first `OPEN` gets session 1 again and a delayed copy of a command of the earlier session 1 could run (design review R72, open). A clock glitch of PLL A while an `OPEN` reaches its `COMMAND` step, before `LOCK` falls, can leave the number at an earlier value. Found by reading; no test can show either. The testbench stops the 25 MHz oscillator, which drops PLL B's lock too, so PLL A alone is never made to lose lock |
| The fan tail case is aimed from the fans before it | `resets_fan_tail_1500` aims each sdram reset at the middle of a tail of about 1.7 µs, from the header times of earlier fans at the SDRAM pins and a measured frame delay. It fails its aim checks if the header delay drifts by more than 0.2 µs between fans, and it reads the start of the tail, the end entry entering the bin FIFO, inside the fan writer rather than at the pins. In this case the bins do not wait in the FIFO, so the reset finds only the end entry and the header queued. Queued bins are reset in the unit testbench only (`make test-fan`, case a) |
| A fan header cut by an sdram reset can still pass the merger's check | The header is one burst of eight words, and the merger checks the magic word, the sweep number, the beam count, the valid flag and the bin count. A reset after words 0 to 2 are written and before the close leaves words 3 to 7 of the fan two sweeps before in the same slot, which pass the check when the configuration has not changed. The fan counts in `COUNT_DROPPED`, but its sweep is merged rather than abandoned, with the overlap bin and table identifier of the older fan. The window is about six sdram cycles of each fan. Conversely, a reset in the cycle after a sweep's last fan closes can clear the close before the merger sees it, so that sweep is abandoned with no `COUNT_DROPPED`. Found in review, not simulated |
| The bin FIFO's hold asserts asynchronously into the fan writer's core side | An sdram reset asserts the hold at once through `reset_sync`, so `wr_ready` can fall inside the setup window of the core side's flip-flops. If that happens in the cycle that pushes a ping's end entry, the refusal and the queued-fan count can disagree, and the ping may count twice or not at all. The same holds for the ping state that the refusal sets, as before the lost-fan count. Found in review, not simulated |
| A ping start in the cycle of a refused end entry loses that count | The fan writer's ping start has priority over a refusal, so a ping start that arrives in the one core cycle where an sdram reset refuses the previous ping's end entry clears that ping's state, and its fan counts nowhere. It needs an overtaken ping's start and end, which the beam path sends close together, to meet a reset in that cycle. Found in review, not simulated |
| `COUNT_DROPPED` counts two drops in one core cycle once | The counter takes the OR of three pulses: a ping not loaded, the fan writer's drop and a descriptor with no mark. The fan writer pulses once a cycle for the fans that an sdram reset lost, starting a few core cycles after the reset releases, so one of these pulses can meet a not-loaded ping or an orphan descriptor in the same cycle. Found by reading, not simulated |
| The judges assume real staves before most marks | The testbench's models of a ping take 64 outputs of real stave data before its mark, while after a core reset or a lane retrain the down-converter starts from zero history. Since commit 383e127 the reset judge takes zero history for the ping at stave offset 0, the first after power-up, but not after a core reset or a retrain, and the restart and rate judges take real staves before every mark. Only `resets_core_stale_1500` and its 280-beam twin carry noise, and they check that the staves are zero for at least 1,024 stave samples before each mark after the reset, so no case shows a difference. Found by reading |
| Limits of the checks of the half-band mend and of the reset probes | `make test-ddc` models the stave buffers as 64 half-samples a stave without the engines' pair copies and group registers, resets the down-converter and half-band together at one position in mid-frame (none during the zero half-samples or before the first phase set), and bounds the streams before the reset by length, not exact counts. `resets_core_stale_1500` sends the reset at one time, 1,000 µs after E0, and its check that the staves fall silent on the first sample edge after the send has never been seen to fail; `COUNT_ABANDONED` reads 1 at its end (ping 3 lost from sweep 0) and is logged, not judged. The probes of `make probe-resets` read internal signals and test single units; `stave_epoch` models the sweep reads rather than running the beam path, and its stale check cannot fail at power-up, where the buffers start at zero; `cut_datagram` covers the merger's stream, not the snapshot's; `checker_reset` uses one slot and one reset point; `run_shadow` measures the window in which the sequencer may fire rather than landing an announcement point in it |
| Four places where a reset leaves earlier state that a later read takes as current | A datagram cut one word short by an sdram reset is sent with its last word zero (review R80); a table check cut by a core reset answers the next commit of its slot, so a slot can read `COMMITTED` on an image that was not checked (R81); a merge weight lost to an sdram reset in the cycle after it arrives is never delivered again (R82); and the sequencer sees the old `RUN` for 2 to 3 tx cycles after a core reset (R83). Each is shown by a probe of `make probe-resets` (outside CI), which fails 4 of its 5 probes on this RTL, and each probe passed with a small change in a scratch copy. Found by an audit of every memory that a reset does not clear, and not mended yet. The audit also found by reading, not simulated, that fan headers left in SDRAM from before a tx reset or a configuration can pass the merger's check after sweep numbers restart (R84, beside R70) |
| Found by reading, not simulated | After an sdram reset while the host port takes a merger datagram, the host port may wait on that datagram until the next volume, delaying snapshot datagrams. After an sdram reset the merger's volume number restarts with its valid bit clear, so a later core reset can show `VOLUME_NUMBER` 0 until the next volume. A snapshot with `SNAP_START` of 8 or less carries the table identifier of the ping before (stated in the interface specification) |
| The crossing check relies on names | `scripts/check_crossings.py` takes the `reset_sync` and `bus_sync` instances from lists kept by hand (a new instance fails until it is added), exempts a `bus_sync`'s word and fresh flag by name, and takes any net named `.meta` as a `sync_bits` first stage. On the synthesized netlist it judges no delays, and a pin fails only when it feeds a core flip-flop directly. When a check inside `make synth` fails, the netlist stays in place and a second `make` skips the checks |
| The restart and outage cases add seven simulations to CI | `make test-tb-restart` runs four restart cases of 21 ms of simulated time side by side, 450 to 770 s each beside other runs under a load of 10 to 30, and about 1,500 s under a load of 50, close to the runner's limit of 1,800 s a suite. Beside them it runs three link outage cases of 12.5 ms, which took 221 to 223 s each, three at a time, on the working tree that added them. In the CI runs on commits 6185cab and a185998, beside the other suites and four place and route seeds, the suite took 1,185 s and 1,172 s, and `make test-tb-280` with the merger read case took 1,337 s and 1,333 s. The width change with a merged sweep after it needs eight pings and runs at the release only (`restart_widths_1500` in `make test-tb-sweep`) |
| `IMAGE_COMMIT` names the commit of the pack | `make pack` takes HEAD when it runs, not the commit that was synthesized and routed, so a run routed before a later commit is packed with the later digits, and a tree with uncommitted changes is packed with HEAD's digits and only a `NOTE` line and `"tree_modified": true` in `identity.json` show it. A release packs from a clean clone in one run, where the two agree |
| The fan writer's room limit is reached at 280 beams only by a forced stall with a release time set to the nanosecond | `fan_stall_1400_280` (`make test-tb-280`) reaches the 280-beam room limit by forcing the arbiter's `req_ready` of client 1 low from the testbench, because no traffic at the pins holds the fan writer back that long. The stall is 149,425 ns long, so that bin 18 meets a level of 366, between the 280-beam limit (359) and the 256-beam one (371) (`make test-tb-280`, 319 passed, 0 failed, on the tree of the commit that set it, after the detector's added cycle had moved the level to 361 at 149,375 ns); a copy of the fan writer with the 256-beam limit failed 8 checks of the case at levels 364 and 361. The release time was set from the level trace and is fixed, so a change of the beam path's latency or of the arbiter can move the level out of the window, which fails `fan_stall_drop_under_256_beam_limit` |
| The review table's check matches check names loosely | `tests/flow/test_review_table.py` accepts a quoted check name that is a prefix of a printed name or is cut at a bracket or comma, so it catches typos but can pass a near miss |
| The timing survey names units by cell name | Synthesis names merged cells after nearby nets, so a group can be given to the wrong unit (run 11's `interpolator -> snapshots` group lay wholly in the half-band); read the cells' source lines in the routed netlist before acting on a group |
| CI wall time measured on a loaded machine | `.ci/run` took 530 s (3,050 passed) on commit 5584c64, 957 s (3,062 passed) on commit 331eef8 and 963 s on commit b326133 1,062 s (3,229 passed) on commit 4088dcf, 1,086 s (3,364 passed) on commit c9d966e 845 s (3,355 passed) on commit 1ad7491 and 917 s (3,354 passed) on commit 3e0e529, on this 15-core machine while place-and-route runs and full-length pings shared it; on a smaller machine the top-level cases, test-tb-link with 30 ms of simulation the longest, set the time; on commit 64c3232, beside the release run under a load of up to 52, four top-level suites reached the runner's 1,800 s limit per suite and were run again alone, so that run took 40 min 29 s and did not pass as one run; on commit ee8e807, alone on the machine, 14 min 58 s (4,154 passed) |
