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

| Clock | Constraint | Run 1 (`runs/pnr_01`) |
|---|---|---|
| link | 120 MHz | 118.8 MHz |
| core | 120 MHz | 70.1 MHz |
| sdram | 100 MHz | 63.0 MHz |
| eth_rx | 125 MHz | 144.0 MHz |
| eth_tx | 125 MHz | 165.5 MHz |
| tx | 51.2 MHz | 123.2 MHz |

## Known issues

| Issue | Reason |
|---|---|
| Core and SDRAM clocks fail on the full device | Run 1 and later units out of context: the beam path reaches 135.0 MHz on its core clock out of context (target 160) after three passes on its control paths, and the table checker 103.3 MHz on its SDRAM clock (target 133) |
| Pulses shorter than 8 carrier cycles miss the 0.5 dB bar | Loss is set by linear interpolation on the 5 µs grid, not by q (`runs/delay_quantum.md`) |
| The reply to `SLOT_SELECT` can disagree with its outcome in two races | The command processor decides the reply from the slot states before the beam path applies the select (design review R31) |
| Link receiver and host port use more LUTs than estimated | 4,430 and about 7,100 LUT equivalents against 2,800 and 3,000; estimates of the requirements, neither padded nor cut |
| nextpnr reports no hold times for ECP5 | Hold is not checked by the flow |
| Icarus cannot read the generated filter package and some named-field patterns | Unpacked array parameters; the four-state run (`make xcheck-tb`) does not build |
| Gate-level smoke test not written | The synthesized netlist has not been simulated |
| Line coverage below 90 % | 86.2 % in one short run before the last fixes (`make coverage-tb`) |
| Merger and snapshot have no reset tests | Their units pass their functional tests only |
| The static placer does not settle the table checker alone | Its unit timing uses the heap placer; the full design uses the static placer |
