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
with an access placed in the first cycle after it, link loss, the duty
limit, drifting clocks, the host port, the command case, a merged sweep
and an sdram and a core reset with 280-beam tables, and the short rate
cases at 256 and 280 beams, which have Verilator builds of their own with
the rate monitors), the netlist checks of
the beam path,
down-converter and link receiver, the flow checks, the timing survey's own
check and the planted-fault check. Ten suites run side by side, and
suites that share a build folder run one after another. The top-level
cases link to one Verilator build of the testbench, which the first of
them makes under a lock, and each target runs its cases or parts side by
side (the two sound speeds, both drift directions, and each reset case in
two parts of its reset plan, each from its own power-up). Beside them,
`make synth-pack` synthesizes the whole design with the checks of
`make synth` and runs nextpnr's packer alone on it (`--pack-only`, the
device, pin file and netlist of `make pnr`); its report fails unless the
packer ran to its end and every cell type that nextpnr reports fits the
device. It ends with a line `N passed, M failed` and exits non-zero on any
failure. `.ci/run` installs what the checks use and calls it. Yosys (with
read_slang), nextpnr-ecp5, ecppack, Verilator and Icarus Verilog are those
of the build machine; pytest is installed from PyPI.

Placement, routing and the bitstream run in `make release`. `make pnr`
judges every clock, hold and the routing without any option that lets a
failing run pass, and seals its verdict in the run's `summary.json`.
`make pack` never places or routes: it packs that run's own configuration
with `ecppack`, and fails unless the sealed verdict passed and the
configuration, log, reports and synthesized netlist are still those that
were judged. No make file or script of the flow carries
`--timing-allow-fail` or `--lpf-allow-unconstrained`, and
`make test-flowcheck` fails if one does.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | Place and route one seed at full size, with the engine multipliers bound in rows (`DSP_PLAN=0` leaves them free), judge every clock, hold and the routing, and seal the verdict in `summary.json` |
| `make pnr-seeds` | Seeds 1, 2, 3 (the committed seed) and 4 side by side, then one table of every clock of every seed |
| `make crossings` | Routed delay of every clock crossing against its bound |
| `make pack` | Bitstream `build/flow/seed3/sonar_top.bit` from the committed seed's own judged `make pnr` run, only when that run passed and is unchanged (part of `make release`) |
| `make model` | Murphi models of the host protocol and the slot pipeline (needs Debian's `rumur`, which `.ci/run` does not install because CI does not run the models) |
| `make test-tb-full` | One full-length ping (20,000 samples, 256 beams) through the pins |
| `make test-tb-rates` | Two back-to-back full-length pings at 1,400 m/s on the densest near field with a snapshot armed for the first, and beside them a volume of eight full-size fans preloaded from the model, in two simulations, with engine cycles, FIFO levels, counters, SDRAM load of every client and RGMII occupancy judged against the specification (about four and a half hours; `RATES_CASE=rates_full_1400_280` runs the 280-beam case, which `make release` runs; `RATES_PART=all` runs both parts in one simulation, about six hours) |
| `make test-tb-sweep` | An abandoned and a merged sweep, a snapshot and SDRAM contention in the densest near field, and beside it the fan width swaps of `widths_1500` (`TB_SWEEP_CASES` picks one) |
| `make test-tb-widths` | 256-beam and 280-beam tables swapped inside a sweep, at a sweep start and across a stop: every ping's table, beams and fan, the abandoned sweep and every volume datagram against the model (about 40 minutes, also run by `make test-tb-sweep`) |
| `make test-tb-link-power` | Link loss over two more power-ups with other lane skews, and range zero across them |
| `make test-gate` | Smoke test of the synthesized netlist: one 280-beam ping through its pins, fan compared with the model (about 85 minutes) |
| `make test-gate-fault`, `test-gate-primitives` | The smoke test on a netlist with a planted fault, and the cell models against mapped RTL |
| `make coverage-tb` | RTL line coverage of the top-level testbench over the CI cases and the command case, merged (about 35 minutes, four runs at a time); fails under 90 % |
| `make coverage-tb-report` | The merged coverage report of the last `coverage-tb` run again |
| `make xcheck-tb` | Four-state run in Icarus: every control output known from the first release of its domain, through a reset of each domain (about 15 minutes) |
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

Figures name the run or command that made them. The RTL of this checkout
is that of commit 759f6bb (with two later commits that change no logic,
see below), the first RTL of the second release: release
1.0's RTL (commit 8ad2077) with the RGMII receive delay and the changes of
runs 23 to 27 for timing margin (`runs/pnr_16`). Rows that name commit
8ad2077, 9cca48e or an earlier one give figures of release 1.0's RTL that
have not been run again on this RTL. Every suite of `make ci` passed in one
run of `.ci/run` from a clean clone with an empty HOME on commit 9a3734d:
4,080 passed, 0 failed in 25 min 51 s, beside six place and route seeds
(the runner counts the last summary line of each suite). On
commit bed366f, with eight place and route seeds and the rate run beside
it, the same run gave 3,834 passed, 0 failed in 17 min 12 s. The release
runs of release 1.0 are recorded in `runs/release_1` and `runs/release_2`.

| Item | Status |
|---|---|
| Pin, bank and clock plan | Every port on its pin and I/O standard, checked against the Trellis database (`make test-pins`) |
| Interface timing budgets | The link, the sample clock and ping sync pairs, the projector drives, SDRAM, RGMII both ways and the PHY reset in `doc/io_timing.rst`, device figures from the speed-8 Trellis database and board or partner figures marked assumed; the tables are printed by `scripts/io_budget.py` and held to the document by `make test-flowcheck`. Every budget closes on its figures. The RGMII receive budget closes for a clock network delay Δ of 0.180 to 1.878 ns with the DELAYG of 39 taps on the five receive inputs, at the assumed 25 ps tap (see known issues) |
| Bit-exact model | Whole chain, 253 unit tests written from the documents (`make test-modeltest`) |
| Delay quantum | q = T/64; the 0.5 dB, one-beam, one-bin bar holds for pulses of 8 carrier cycles or longer, worst loss 0.377 dB at 256 beams and 0.435 dB at 280 (`runs/delay_quantum.md`) |
| Beams bit-equal through the pins | Short pings at 1,400, 1,500 and 1,600 m/s with the worst near-field tables: beams, fans and projector edges equal to the model (`make test-tb`, `make test-tb-speeds`) |
| 280 beams | Beam path bit-equal to the model at 256 and 280 beams (`make test-beam`). Through the pins, in CI on this RTL: short 280-beam pings at 1,400, 1,500 and 1,600 m/s on their worst near-field tables, beams, fans with headers and projector edges equal to the model (`make test-tb-speeds`, 350 passed with the two 256-beam cases); a sweep of eight 280-beam sectors merged with overlapping weights, every one of its 264 datagrams equal to the model, and an sdram and a core reset in mid-traffic with 280-beam tables, every ping after them equal (`make test-tb-280`, 244 passed, 0 failed in 1,123 s on commit fa8b77f); the short rate case at 280 beams, 1,124 engine cycles a sample, slack 75 (`make test-tb-rates-short-280`, 188 passed). The sizes that follow the beam count are tabled in the specification ("Beam count") |
| Fan width swaps | 256-beam and 280-beam tables swapped inside a sweep, at a sweep start and across a stop, with the outcome of each stated in the specification: a mixed sweep is abandoned and counted in `COUNT_ABANDONED`, sweeps of one width are merged at that width, every formed ping and every datagram equal to the model (`make test-tb-widths`, 292 passed, 0 failed in 2,415 s on the RTL of commit 8ad2077 with the case of commit c49c6a8; part of `make test-tb-sweep`, not run on this RTL) |
| Protocol models | Host protocol and slot pipeline pass; broken variants caught, including the select reply race (`make model`, 8 passed, 0 failed on commit c9d966e and in the release run on commit 9cca48e); the slot pipeline model follows the stream control's decision formed in one cycle and applied in the next, and a decision formed on the registered states alone is caught. In the release run on commit 552e63d the broken nonce variant reported its other broken property first on four threads (7 passed, 1 failed); every run that must find an error now takes one thread |
| Resets of one domain | Each of the six domains reset alone in mid-traffic through the pins, ports closed in reset, and an access placed in the first cycle after each release where a port can carry one (`make test-tb-resets` 373 passed, `test-tb-resets-tx` 152 passed, in the CI run on commit c9d966e, with each fan paired with its ping by the testbench's ping ordinal; a delay write that a core reset catches in its crossing is counted as cut and its entry must be sent again after the reset, which the run on commit 9a02132 saw once); an access placed through the pins on the cycle where each reset-held port opens, the receive FIFO after a core reset and the capture and bin FIFOs after an sdram reset (`make test-tb-first-access`, 59 passed in the same CI run); merger and snapshot reset on each side (`make test-fan2`); `bus_sync` reset on each side at every phase of its handshake (`make test-bus-sync`) |
| Link loss and range zero | Projectors stop 2.6 µs after a drop (bound 2.75 µs), no ping while down, pinging resumes without the host, range zero on the same sample over three power-ups (`make test-tb-link` in CI). `make test-tb-link-power`, two more power-ups with other lane skews: 247 passed, 0 failed on commit 9e42226 and again in the release runs on commits 552e63d and 9cca48e, range zero at sample 176 in all 18 pings of three runs |
| Duty limit | Longest pulse at the shortest period across a tx reset and a PLL C loss, duty at the pins under the limit (`make test-tb-duty`) |
| Drifting clocks | Every oscillator at its tolerance both ways, beams bit-equal, no FIFO counter moved (`make test-tb-drift`) |
| Host port | ARP, ICMP echo, bad FCS, foreign frames, session restart and delayed duplicates through the pins (`make test-tb-host`); every command and register through the pins against the model's executor (`make test-tb-commands`, 169 passed); the reply to `SLOT_SELECT` is the beam path's decision (`make test-host`) |
| Gate-level smoke test | One ping through the pins of the synthesized netlist, fan and projector edges equal to the model: 106 passed, 0 failed in the release runs on commits 552e63d and 9cca48e (`make test-gate`, 4,170 s and 2,705 s), as on commits c9c3655, ccdc6ca and 4088dcf before. It found the fan writer's request synthesized as a read, now fixed. Since commit 5b055ad the case is a 280-beam ping (`rates_short_1400_280`): 106 passed, 0 failed on the RTL of commit 8ad2077, 35,840 of 35,840 fan bytes equal, in 83 minutes; not run on this RTL |
| Sweeps and snapshots | An abandoned sweep with its gap, the next volume, a snapshot during beamforming and SDRAM contention equal to the model, 25 of 25 closed fans paired with their pings by ordinal (`make test-tb-sweep`: 244 passed, 0 failed in the release runs on commits 552e63d and 9cca48e) |
| Line coverage | 90.4 % of the RTL's lines (5,420 of 5,995) over the CI top-level cases and the command case, 11 runs, every case passing, in the release runs on commits 552e63d and 9cca48e (`make coverage-tb`, 2,651 s and 1,635 s) |
| Four-state run | Every control output at the pins known from the first release of its domain through a reset of each domain, 34 passed, 0 failed in Icarus on commit 8ad2077 (`make xcheck-tb`, 1,669 s beside other runs) and in the release run on commit 9cca48e (559 s); no ping. Commits 9e42226 and 8ad2077 rewrote five RTL forms that Icarus 13 rejected or crashed on, added by the timing rounds after commit 5e438ea |
| Full-device timing, this RTL | Run 27 (`runs/pnr_16`, the netlist of commit 759f6bb, six seeds side by side): every clock and hold met, every routing and RGMII receive delay check passed, on seeds 1, 3 (the committed seed), 4 and 5, core 131.5, 131.3, 125.1 and 137.3 MHz; seed 2 misses core at 116.5 MHz (command processor) and seed 6 at 79.8 MHz (down-converter control); `make crossings-seeds` 13 passed on each of the six, and `make pack` packed seed 3 (10 passed, 0 failed). Not run again through `make pnr-seeds` from a clean clone |
| Full-device timing, release 1.0 | Every clock and hold met on seeds 1, 3 (the committed seed) and 4 of run 22 (`runs/pnr_15`, commit de84e76, the netlist of commit 8ad2077): core 121.7, 134.7 and 124.1 MHz against 120; all four seeds routed, and seed 2 misses core at 116.3 MHz. The release run on commit 9cca48e repeated every figure of every seed (`runs/release_2`); see below |
| Full-length ping | 20,000 samples, 256 beams through the pins, every check passing: 69 passed, 0 failed on commits 54f7734, df18a0c and 314c613 (`runs/tb_full_1500`, fourth to sixth runs), and 69 passed, 0 failed in the release runs on commits 552e63d and 9cca48e, the RTL of this checkout (seventh and eighth runs, 10,548 s and 9,288 s) |
| Payload FIFOs after an eth_tx reset | `make test-tb-payload`: 141 passed, 0 failed in the release runs on commits 552e63d and 9cca48e (118 passed on commits 5584c64 and 9a02132, before fans were paired by ordinal) |
| Rates through the pins at 280 beams | `make test-tb-rates RATES_CASE=rates_full_1400_280` from a clean clone of commit 0aad5b4 (the RTL of release 1.0) was stopped after 13,275 s, at the end of its first ping, on a machine loaded with other runs, so it gives no verdict (`runs/tb_rates_280`). Its first 280-beam ping through the pins is byte-equal to the model (20,000 samples, 11,200,000 beam values). Its volume part ended: 20,000 datagrams and 8 fan headers equal to the model, read out in 239 ms against the 1.6 s sweep, RGMII 12.1 % of a sweep, merger 14.0 MB/s over a sweep, 157 MB/s peak over 1 ms, every counter 0, and one fault of the SDRAM model (see known issues) |
| Rates through the pins | `make test-tb-rates` from a clean clone of commit 0630d64 (the RTL of release 1.0): 188 passed, 0 failed in 4 h 22 min. Two back-to-back full-length pings bit-equal to the model, 1,028 of 1,028 engine cycles per range sample over 40,000 sweeps, schedule slack 171 cycles, lowest record FIFO level 1,902, every drop and overflow counter 0, marks 20,000 samples apart; SDRAM 15.3 MB/s a ping and 28.1 MB/s with the volume read against 68 MB/s, 172 MB/s peak over 1 ms; a volume of 20,000 datagrams equal to the model, read out in 219 ms against the 1.6 s sweep, RGMII 11.1 % of a sweep. The volume is formed in a second simulation from eight fans of the model (`runs/tb_rates`). Short form in CI (`make test-tb-rates-short`): 188 passed in the CI runs on commits 0630d64 and 7e37576; 280 beams at short length 1,124 cycles, slack 75 |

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
it a part of the release, and that release definition has not yet run as
a whole.

## Second release (280 beams), in progress

The RTL of this checkout (commit 759f6bb, with commit a628f63, which adds
a parameter with the old default to the SDRAM controller, and commit
52eda09, which forms the register file's page compares once, neither
placed) is the first RTL of release 2.0. It adds the RGMII receive delay, the register file's held
table read and the timing changes of `runs/pnr_16`. On it: CI passes
(4,080 passed, 0 failed on commit 9a3734d), the committed seed and seeds 1,
4 and 5 meet every clock (run 27), the 280-beam cases of CI pass through
the pins, and `make formal-sdram` passes. Not yet run on it: `make
release`, and with it the full-length ping, the full-length 280-beam rate
run with the snapshot, the sweep with the width swaps, the payload and
link-power runs, the gate-level test, coverage, the four-state run and
the protocol models. Release 2.0 needs all of them from a clean clone of
one commit. The core path of the command processor and the SDRAM model's
tRP tolerance (known issues) are the changes expected before it.

## Full-device timing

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
`runs/pnr_01` to `runs/pnr_15` with its cause, fix and report lines. Out of
context every unit but the beam path reaches its figure, about a third
above its clock, on the RTL of commit 8ad2077; the table is in the
specification ("Timing").

## Known issues

| Issue | Reason |
|---|---|
| Core misses 120 MHz on some seeds | In run 27 (commit 759f6bb) seed 2 misses core at 116.5 MHz on the command processor, a state flag of fan-out 88 through the reply descriptor FIFO's write data into the reply base and read address, 7.47 ns of routing; the same path failed seed 8 of run 25 and seed 3 of run 26. Seed 6 misses at 79.8 MHz on a down-converter control bit routed 73 columns to a read address. Neither is changed yet (`runs/pnr_16`). The register file's table read (seed 2 of run 22) is now held beside its block RAM. With the link reset on a DCCA, every seed of run 26 left `core_clk` unrouted, so the link reset stays on fabric routing, 7.72 ns to the far lane on seed 4 of run 25 |
| The static placer is not repeatable on every seed, and seed 2 missed core on release 1.0 | On the netlist of commit 8ad2077 (the same digest) seed 1 placed differently in runs 20 and 21 (wirelength after the first legalisation 410,032 and 396,377; core 123.7 and 130.0 MHz), while seeds 2, 3 and 4 repeated exactly, so a figure of one seed may not repeat. Seed 2 of run 22 misses core at 116.3 MHz, from the register file's table memory read into `registers.merge_weight_data` 45 columns away (4.26 ns in the block RAM, 4.33 ns of routing); it missed without the stave buffer binding too. Seeds 5 and 6 were not routed with the binding (`runs/pnr_15`) |
| The beam path misses its out-of-context figure | 136.3 MHz core and 141.7 MHz sdram against 160 and 133 (`make ooc-beam` on commit dd5d0d6, twice, with the full device's multiplier and stave buffer plan now applied out of context; 141.8 MHz core on seed 2). The limit is a block RAM read whose output is not registered inside the RAM, placed far from its register: the expander's `vectors_even` read, 4.26 ns in the RAM and 3.08 ns of routing, then the record FIFO (6.79 ns) and the weight RAM (6.29 ns). Turning on the RAMs' output registers would add a cycle of read latency in the expander, which is not done. Before the plan was applied, 124.0 MHz (commit 8ad2077) |
| Without the multiplier plan router2 does not converge on most seeds | With `DSP_PLAN=0` the static placer spreads each engine's multipliers over all three rows, and router2's overused wires rise again after falling to a few hundred: no seed of six routed in run 17 and three of eight in run 18. With the plan all four seeds of run 18 routed. Router2's alternate weights and the heap placer at a lower density did not help (`runs/pnr_13`) |
| The rate run forms its volume apart from its pings | `make test-tb-rates` runs the two pings and the volume in two simulations, so that it ends in about four and a half hours: the volume is formed from eight fans of the model through the SDRAM model's backdoor, its read overlaps no ping, and its load is added to the busiest ping by arithmetic. The row cost is the budget's 7 cycles per ACTIVE. The full cases now arm a snapshot during the first ping and judge its clients (commit ff3bbe9), but no full-length run has been made with it; the short cases of CI arm none, because its 41 ms of capture made the short run take 30 minutes |
| RGMII receive closes over a range of clock network delay only | A DELAYG of 39 taps (the word nextpnr sets for `SCLK_CENTERED`, written as `USER_DEFINED` because synthesis writes `DEL_VALUE` 0 into the netlist and nextpnr lets it override a fixed mode) now sits on `rgmii_rxd[3:0]` and `rgmii_rx_ctl` (commit 28ad6db). Setup and hold close for a clock network delay Δ of 0.180 to 1.878 ns at the assumed 25 ps tap, and 0.375 to 1.683 ns for any tap from 20 to 30 ps (`scripts/io_budget.py`, `doc/io_timing.rst`). Δ and the tap step are in no database, so the window needs the device data sheet or a board measurement; the lower end is 20 ps below the 200 ps of clock pips that nextpnr already counts. `make pnr` fails unless all five inputs carry the word (`scripts/check_rgmii_delay.py`, seen to fail on the routed netlist of commit 0aad5b4) |
| DELAYF and DELAYG tap step assumed at 25 ps | The step is in neither Trellis database, and the RGMII receive window rests on it too. At 25 ps the 128-tap sweep is 0.992 ns shorter than one bit, so training sees a cut eye at some phases and the link budget closes with 0.278 ns; it closes for any step of 16 ps or more (`doc/io_timing.rst`) |
| Hold is checked for flip-flops, block RAM, distributed RAM and registered multipliers only | nextpnr has no hold data for the pins, the unregistered multipliers, ALU54B and the PLLs, uses a fixed zero hold on I/O registers and does not check crossings between asynchronous domains (`doc/timing_signoff.rst`) |
| The four-state run covers no ping | A ping needs about 4 ms of simulated time before it fires, over an hour in Icarus, so the run ends about 40 µs after the last domain reset and sees the projector drives idle only |
| Link receiver and host port use more LUTs than estimated | About 4,430 and 7,650 LUT equivalents against 2,800 and 3,000; estimates of the requirements, neither padded nor cut |
| The gate-level smoke test runs one ping with the short-run parameters | One 280-beam ping of `rates_short_1400_280` since commit 5b055ad (106 passed, 0 failed on the RTL of commit 8ad2077, 83 minutes); no domain reset, no volume and no timing at gate level; the production duty limiter needs 31 ms of simulated time (`tests/gate/README.md`). It has not run on the RTL of this checkout, and `make test-gate-fault` was not run on the 280-beam case |
| Not every first access after a reset is taken in the first cycle | No port behind an `async_fifo` takes an entry before the writer's fourth cycle, and the receiver and fan writer add their own holds, so these accesses are placed on the cycle where the port opens and checked there (specification, resets of one domain). The capture and bin FIFOs are placed through the pins after an sdram reset in `first_access_1500` (`make test-tb-first-access`, 59 passed in the CI run on commit c9d966e). The payload FIFOs of the merger and snapshot are placed through the pins only in the case `payload_1500` (`make test-tb-payload`), which runs outside CI because a volume needs eight pings of one sweep and a snapshot 4,096 baseband samples: 118 passed, 0 failed in 1,761 s of wall time on commit 5584c64 |
| The stream control's outcome for a host slot write and a select of that slot decided in one cycle is not specified | The command processor carries out one command at a time, so the two never meet through the pins. An assertion bound into the stream control (`write_wait & select_wait` is zero in every cycle out of reset, `tests/beam/stream_control_checks.sv`) runs in every top-level RTL testbench case, both beam testbenches and the host testbench, and stops the run if they meet. `make test-beam` drives the pair in one cycle and passes only when the assertion fires (252 passed). Without the assertion that case answers the select as accepted but leaves the slot empty, not pending |
| The host port's eth_rx clock missed its out-of-context figure on one seed of an earlier netlist | 159.4 MHz against 166 on seed 2 before commit 314c613 (`make ooc-host`); on the RTL of commit 8ad2077 seed 1 gives 193.9 MHz and seed 2 was not run again. The Ethernet clocks move by 20 to 40 MHz with the seed out of context, and on the full device eth_rx passes on every seed of run 22 (149.7 to 175.4 MHz against 125) |
| Release 2.0 has not been run | The release definition of this checkout runs the rate part on the 280-beam case, the gate-level test on a 280-beam ping and coverage over the 280-beam CI cases, and no `make release` has run on it or on the RTL of this checkout. The release definition of commit 0aad5b4 (release 1.0's RTL with the 256-beam rate run) was run once from a clean clone outside the project's records |
| The top-level SDRAM model can fault tRP by 2 ps | In the 280-beam rate run's volume part the model reported "tRP before REFRESH" on all four banks once, at 81,761.535 µs (`runs/tb_rates_280`). The controller waits two 10 ns cycles, proved to depth 120 by `make formal-sdram` (commit 9ac86ac, outside CI; a copy one cycle short fails), and is built for the 18 ns of the SDRAM document, while the model takes the 20 ns of a typical -7 part with 1 ps of tolerance. With the 25 MHz oscillator at +30 ppm the testbench PLL model's 1 ps edge grid gives two-cycle spans of 19,998 ps about once in 1.1 ms (`make clock-pairs-sdram`), and a REFRESH two cycles after PRECHARGE ALL on such a span faults. On a real 20 ns part two cycles at +30 ppm are 0.6 ps short, so `T_RP` must become 3 cycles if the board takes such a part. The model is left at 20 ns and the fault can recur in any long run |
| A reset of the SDRAM domain shorter than tRFC can break tRFC | The formal check's `reset` task, with the reset free to rise in any cycle, fails at step 8: a one-cycle reset right after a REFRESH brings the controller's initial PRECHARGE ALL three cycles later, inside tRFC, because a reset of that domain alone skips the power-up wait. The length of the domain reset in the full design is not covered by the proof, and the task is not part of `make formal-sdram` (`doc/sdram.rst`) |
| The full-length rate run at 280 beams has not ended | The run of `runs/tb_rates_280` was stopped after its first ping under the load of other runs. Engine cycles and slack against the 1,120-cycle budget, the lowest record FIFO level at 280 beams against the specification's prediction, the second ping, the loads of the pings with the volume and the snapshot armed during the pings (commit ff3bbe9) are not measured at full length; the specification's budgets still cite the 256-beam run and the 280-beam short run |
| A select made while pinging is stopped misses the first ping after the restart | The spare bank was loaded with the active table after the last ping before the stop, and no ping boundary comes while stopped, so the new slot stays `PENDING` and the first ping after `RUN` takes the old table. With tables of two widths that sweep is abandoned. Design review R46; `make test-tb-widths` checks this outcome (ping 24 on the old slot), and a change would touch the stream control and its Murphi model |
| The fan writer's bin room at 280 beams is not reached | No case fills the bin FIFO to its 280-beam room limit of 359 entries: the highest level seen is 245 (`rates_short_1400_280`), and the sdram reset of `resets_1400_280` drops its ping through the refused path when the FIFO closes, not through the room check |
| The review table's check matches check names loosely | `tests/flow/test_review_table.py` accepts a quoted check name that is a prefix of a printed name or is cut at a bracket or comma, so it catches typos but can pass a near miss |
| The timing survey names units by cell name | Synthesis names merged cells after nearby nets, so a group can be given to the wrong unit (run 11's `interpolator -> snapshots` group lay wholly in the half-band); read the cells' source lines in the routed netlist before acting on a group |
| CI wall time measured on a loaded machine | `.ci/run` took 530 s (3,050 passed) on commit 5584c64, 957 s (3,062 passed) on commit 331eef8 and 963 s on commit b326133 1,062 s (3,229 passed) on commit 4088dcf, 1,086 s (3,364 passed) on commit c9d966e 845 s (3,355 passed) on commit 1ad7491 and 917 s (3,354 passed) on commit 3e0e529, on this 15-core machine while place-and-route runs and full-length pings shared it; on a smaller machine the top-level cases, test-tb-link with 30 ms of simulation the longest, set the time |
