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
the pin check, the top-level short runs through the pins, and the
planted-fault check, one after another, while synthesis, place and route
and packing of the whole design run beside them. It ends with a line
`N passed, M failed` and exits non-zero on any failure. `.ci/run` installs
what the checks use and calls it. Yosys (with read_slang), nextpnr-ecp5,
ecppack, Verilator and Icarus Verilog are those of the build machine;
pytest is installed from PyPI. The packing step lets nextpnr finish when a
clock misses its constraint (`--timing-allow-fail`) only to prove that the
design packs; timing is judged by `make pnr`, which has no such option.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | Place and route one seed at full size and judge every clock |
| `make pnr-seeds` | Four seeds side by side |
| `make crossings` | Routed delay of every clock crossing against its bound |
| `make pack` | Place, route and pack a bitstream |
| `make model` | Murphi models of the host protocol and the slot pipeline |
| `make test-tb-full` | One full-length ping (20,000 samples, 256 beams) through the pins |
| `make coverage-tb` | RTL line coverage of the short top-level run |
| `make qstudy-tables` | Delay quantum study against the exact-delay beamformer |
| `make release` | All of the above from a clean checkout |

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

Figures name the run or command that made them.

| Item | Status |
|---|---|
| Pin, bank and clock plan | Every port on its pin and I/O standard, checked against the Trellis database (`make test-pins`) |
| Bit-exact model | Whole chain, 253 unit tests written from the documents (`make test-modeltest`) |
| Delay quantum | q = T/64; the 0.5 dB, one-beam, one-bin bar holds for pulses of 8 carrier cycles or longer, worst loss 0.377 dB at 256 beams and 0.435 dB at 280 (`runs/delay_quantum.md`) |
| Beams bit-equal through the pins | Short pings at 1,400, 1,500 and 1,600 m/s with the worst near-field tables: beams, fans and projector edges equal to the model (`make test-tb`, `make test-tb-speeds`) |
| 280 beams | Beam path bit-equal to the model at 256 and 280 beams (`make test-beam`) |
| Protocol models | Host protocol and slot pipeline pass; broken variants caught (`make model`) |
| Full-device timing | Not met; see below |

## Full-device timing

| Clock | Constraint | Run 1 (`runs/pnr_01`) | Run 4, seed 2 (`runs/pnr_03`) |
|---|---|---|---|
| link | 120 MHz | 118.8 MHz | 158.8 MHz |
| core | 120 MHz | 70.1 MHz | 75.8 MHz |
| sdram | 100 MHz | 63.0 MHz | 73.2 MHz |
| eth_rx | 125 MHz | 144.0 MHz | 182.7 MHz |
| eth_tx | 125 MHz | 165.5 MHz | 152.4 MHz |
| tx | 51.2 MHz | 123.2 MHz | 131.8 MHz |

Run 4 is commit 51c1d7b, with every unit connected: 42,433 TRELLIS_COMB,
42,995 flip-flops, 157 DP16KD and 131 MULT18X18D. Its routed clock
crossings were checked (`make crossings`): 13 domain pairs synchronized,
worst 3.32 ns against 8.33 ns, and one fault, a decoded busy flag into a
synchronizer, fixed since. The full-length ping (`runs/tb_full_1500`,
commit 75cd000) gave every beam of 20,000 samples, the whole fan and every
projector edge equal to the model; four checks of its host script failed
because the script's waits are timed for short pings.

## Known issues

| Issue | Reason |
|---|---|
| Core and SDRAM clocks fail on the full device (75.8 and 73.2 MHz in run 4) | The worst paths run from FIFO reads straight out of block RAM (the ping tracker's descriptor FIFO, the fan writer's bin FIFO into the arbiter), mostly routing. The fan writer's FIFO now registers its output, not yet measured; the same change on the ping tracker failed a reset check and was taken back. Out of context the beam path reaches 135.0 MHz on its core clock (target 160) after three passes, and the table checker 103.3 MHz on its SDRAM clock (target 133) |
| Hold times are not checked | nextpnr reports none for ECP5 |
| Seeds 1, 3 and 4 not reported | Only seed 2 was routed to the end in run 4 |
| Pulses shorter than 8 carrier cycles miss the 0.5 dB bar | Loss is set by linear interpolation on the 5 µs grid, not by q (`runs/delay_quantum.md`) |
| The reply to `SLOT_SELECT` can disagree with its outcome in two races | The command processor decides the reply from the slot states before the beam path applies the select (design review R31) |
| Full-length run's host script fails four checks | Its waits are timed for short pings (`runs/tb_full_1500`); beams, fan and edges are equal |
| Link receiver and host port use more LUTs than estimated | About 4,430 and 7,100 LUT equivalents against 2,800 and 3,000; estimates of the requirements, neither padded nor cut |
| Icarus cannot read the generated filter package and some named-field patterns | Unpacked array parameters; the four-state run (`make xcheck-tb`) does not build |
| Gate-level smoke test not written | The synthesized netlist has not been simulated |
| Line coverage not shown to reach 90 % | 86.2 % in one short run before the last fixes; not repeated (`make coverage-tb`) |
| Merger and snapshot have no reset tests | Their units pass their functional tests only |
| The static placer does not settle the table checker alone | Its unit timing uses the heap placer; the full design uses the static placer |
| The full-length ping was not repeated after the last timing passes | It takes about two hours of simulation |
