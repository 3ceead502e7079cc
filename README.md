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
the three sound speeds, each domain reset alone, link loss, the duty
limit, drifting clocks and the host port), the beam netlist check, the
flow checks and the planted-fault check. Ten suites run side by side, and
suites that share a build folder run one after another. Synthesis, place
and route and packing of the whole design run beside them. It ends with a
line `N passed, M failed` and exits non-zero on any failure. `.ci/run`
installs what the checks use and calls it. Yosys (with read_slang),
nextpnr-ecp5, ecppack, Verilator and Icarus Verilog are those of the build
machine; pytest is installed from PyPI. The packing step lets nextpnr
finish when a clock misses its constraint (`--timing-allow-fail`) only to
prove that the design packs; timing is judged by `make pnr`, which has no
such option.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | Place and route one seed at full size and judge every clock and hold (`FLOORPLAN=1` adds the region constraints) |
| `make pnr-seeds` | Seeds 1 (the committed seed), 2, 3 and 4 side by side, then one table of every clock of every seed |
| `make crossings` | Routed delay of every clock crossing against its bound |
| `make pack` | Place, route and pack a bitstream |
| `make model` | Murphi models of the host protocol and the slot pipeline |
| `make test-tb-full` | One full-length ping (20,000 samples, 256 beams) through the pins |
| `make test-tb-sweep` | An abandoned and a merged sweep, a snapshot and SDRAM contention in the densest near field |
| `make test-tb-link-power` | Link loss over two more power-ups with other lane skews, and range zero across them |
| `make test-gate` | Smoke test of the synthesized netlist: one ping through its pins, fan compared with the model |
| `make test-gate-fault`, `test-gate-primitives` | The smoke test on a netlist with a planted fault, and the cell models against mapped RTL |
| `make coverage-tb` | RTL line coverage of the short top-level run |
| `make mutants-fan2`, `mutants-ddc`, `mutate-host` | Unit planted-fault lists |
| `make qstudy-tables` | Delay quantum study against the exact-delay beamformer |
| `make release` | The full-size runs from a clean checkout |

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

Figures name the run or command that made them. Unless a row names a run,
they come from commit c9c3655, the RTL of this checkout, where every
suite of `make ci` passed in one run.

| Item | Status |
|---|---|
| Pin, bank and clock plan | Every port on its pin and I/O standard, checked against the Trellis database (`make test-pins`) |
| Bit-exact model | Whole chain, 253 unit tests written from the documents (`make test-modeltest`) |
| Delay quantum | q = T/64; the 0.5 dB, one-beam, one-bin bar holds for pulses of 8 carrier cycles or longer, worst loss 0.377 dB at 256 beams and 0.435 dB at 280 (`runs/delay_quantum.md`) |
| Beams bit-equal through the pins | Short pings at 1,400, 1,500 and 1,600 m/s with the worst near-field tables: beams, fans and projector edges equal to the model (`make test-tb`, `make test-tb-speeds`) |
| 280 beams | Beam path bit-equal to the model at 256 and 280 beams (`make test-beam`) |
| Protocol models | Host protocol and slot pipeline pass; broken variants caught, including the select reply race (`make model`) |
| Resets of one domain | Each of the six domains reset alone in mid-traffic through the pins, ports closed in reset and the first access after release taken (`make test-tb-resets`, `test-tb-resets-tx`: 379 passed); merger and snapshot reset on each side (`make test-fan2`) |
| Link loss and range zero | Projectors stop 2.6 µs after a drop (bound 2.75 µs), no ping while down, pinging resumes without the host, range zero on the same sample over three power-ups (`make test-tb-link`, `test-tb-link-power`) |
| Duty limit | Longest pulse at the shortest period across a tx reset and a PLL C loss, duty at the pins under the limit (`make test-tb-duty`) |
| Drifting clocks | Every oscillator at its tolerance both ways, beams bit-equal, no FIFO counter moved (`make test-tb-drift`) |
| Host port | ARP, ICMP echo, bad FCS, foreign frames, session restart and delayed duplicates through the pins (`make test-tb-host`); the reply to `SLOT_SELECT` is the beam path's decision (`make test-host`) |
| Gate-level smoke test | One ping through the pins of the synthesized netlist, fan and projector edges equal to the model, 106 passed on commit c9c3655 in about 45 minutes (`make test-gate`); it found the fan writer's request synthesized as a read, now fixed |
| Sweeps and snapshots | An abandoned sweep with its gap, the next volume, a snapshot during beamforming and SDRAM contention equal to the model (`make test-tb-sweep`) |
| Full-device timing | Not met; see below |

## Full-device timing

| Clock | Constraint | Run 1 (`runs/pnr_01`) | Run 4, seed 2 (`runs/pnr_03`) | Run 5, seed 2 (`runs/pnr_04`) | Run 8, seed 3 (`runs/pnr_05`) | Run 9, seed 1 (`runs/pnr_06`) |
|---|---|---|---|---|---|---|
| link | 120 MHz | 118.8 MHz | 158.8 MHz | 150.9 MHz | 148.9 MHz | 147.3 MHz |
| core | 120 MHz | 70.1 MHz | 75.8 MHz | 81.5 MHz | 75.8 MHz | 78.1 MHz |
| sdram | 100 MHz | 63.0 MHz | 73.2 MHz | 82.2 MHz | 90.4 MHz | 92.0 MHz |
| eth_rx | 125 MHz | 144.0 MHz | 182.7 MHz | 173.5 MHz | 166.2 MHz | 154.5 MHz |
| eth_tx | 125 MHz | 165.5 MHz | 152.4 MHz | 152.5 MHz | 123.9 MHz | 144.4 MHz |
| tx | 51.2 MHz | 123.2 MHz | 131.8 MHz | 123.6 MHz | 109.1 MHz | 105.8 MHz |
| hold | | not recorded | not recorded | no line in the log | checked, no violation | checked, no violation |

Run 9 is the netlist of commit beeb9f7, which is the RTL of this
checkout, routed with router2 on the committed seed 1: 41,582
TRELLIS_COMB, 44,709 flip-flops, 157 DP16KD and 131 MULT18X18D. Its
routed clock crossings were checked (`make crossings`): 13 domain pairs
synchronized, worst 3.59 ns, no fault. Seeds 2, 3 and 4 of run 9 were
still routing after about 55 minutes, with 2,800 to 14,400 overused wires,
and were stopped; they are reported as such in its record. Out of context every
unit reaches about a third above its clock except the beam path
(157.6 MHz against 160); the table is in the specification ("Timing").
The worst full-device paths are distance, not logic depth: the core and
sdram resets routed across the die into unit logic, registers of the
table checker spread over 45 rows, and in run 8 a detector multiplier
placed 70 columns from its registers.

## Known issues

| Issue | Reason |
|---|---|
| Core and sdram clocks fail on the full device (78.1 and 92.0 MHz in run 9 on the committed seed; eth_tx also failed in run 8 at 123.9 MHz) | Three attempts are recorded: the beam path's control passes (run 4), registered block RAM reads and one-boundary paths in every unit (runs 5 to 8), and a floorplan of region constraints (run 8, which did not get through legalisation). The remaining worst paths are distance across the die (`runs/pnr_05`, `runs/pnr_06`). Local register copies of the domain resets for units that use them in logic, and region constraints that hold units near their block RAM and multiplier sites, are the next steps, not yet built |
| Beam path misses its out-of-context figure | 157.6 MHz against 160, on the slot-state decision of the stream control (eight logic levels) |
| No second seed routes to the end | Seeds 2, 3 and 4 of run 9 were still routing after about 55 minutes with 2,800 to 14,400 overused wires, two of them rising; router1 stalled on every seed of the netlists after run 5 |
| Floorplan run does not place | The first region proposal kept the static placer in strict legalisation for over 40 minutes |
| Hold is checked for flip-flops, block RAM, distributed RAM and registered multipliers only | nextpnr has no hold data for the pins, the unregistered multipliers, ALU54B and the PLLs, uses a fixed zero hold on I/O registers and does not check crossings between asynchronous domains (`doc/timing_signoff.rst`) |
| Full-length ping not repeated since the last changes | It takes about two hours of simulation; its host script's waits now scale with the ping period (633 ms for `full_1500`), checked by arithmetic only |
| Line coverage below 90 % | 87.7 % in the short run on commit 1e83b19 (`make coverage-tb`) |
| Icarus cannot read the generated filter package and some named-field patterns | Unpacked array parameters; the four-state run (`make xcheck-tb`) does not build |
| Link receiver and host port use more LUTs than estimated | About 4,430 and 7,650 LUT equivalents against 2,800 and 3,000; estimates of the requirements, neither padded nor cut |
| An eth_tx reset loses more datagrams than the ones on the wire | The merger's and snapshot's sdram sides go on forming datagrams while the output FIFO is held and drop them; a 450 µs PLL B loss drops about 100 volume or 190 snapshot datagrams (design review R38) |
| The volume merger and the table checker repeat their SDRAM read-request logic | Not yet one shared unit. The output stage of the merger and the snapshot is shared (`rtl/common/skid_buffer.sv`), but the output FIFO around it is still written twice |
| The gate-level smoke test runs one ping with the short-run parameters | No domain reset, no volume and no timing at gate level; the production duty limiter needs 31 ms of simulated time (`tests/gate/README.md`) |
| The first access after a core, sdram, eth_tx or tx reset is not placed in the first cycle at the top level | Every unit drops its offer instead of holding it, so the top-level test follows the first access after release; the unit tests place it in the first cycle |
| Top-level wall time | The reset, link and sweep cases take 15 to 30 minutes each, so CI runs them side by side and the whole run took 30 minutes on commit c9c3655 with packing beside it (2,334 checks passed), above the 20-minute aim |
