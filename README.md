# Sonar head FPGA image

Production image of a Mills-cross survey sonar head on an LFE5U-85F-8BG381
(ECP5, speed grade 8, CABGA381). The image fires the 16-projector transmit
row, receives 64 staves over eight LVDS lanes, brings them down to complex
baseband at 100 kS/s, forms 256 dynamically focused azimuth beams (280 in
the second release) from segmented delay tables streamed out of SDRAM,
detects them into 3 cm bins, merges the eight sector fans of a sweep into a
volume and sends it to the topside host over gigabit Ethernet (RGMII). All
RTL is SystemVerilog, beside a bit-exact Python model.

## Test command

```
make ci
```

`make ci` runs the lint targets, the unit testbenches, the model tests,
the pin check, the planted-fault check and full synthesis, one after
another, and ends with a line `N passed, M failed`. `.ci/run` installs what
the checks use and calls it. The tools (Yosys with read_slang, nextpnr-ecp5,
ecppack, Verilator, Icarus Verilog) are those of the build machine; pytest
is installed from PyPI.

Runs outside CI:

| Target | What it does |
|---|---|
| `make pnr SEED=n` | Place and route one seed at full size, report every clock |
| `make pnr-seeds` | Four seeds side by side |
| `make pack` | Place, route and pack a bitstream |
| `make model` | Murphi models of the host protocol and the slot pipeline |
| `make test-tb` | Short top-level run through the pins |
| `make test-tb-full` | One full-length ping through the pins |
| `make qstudy-tables` | Delay quantum study against the exact-delay beamformer |

`build/` holds every output; it is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, unit boundaries, pins, clocks, delay quantum, SDRAM, Ethernet, protocol models, design review |
| `rtl/` | The design, one folder per unit, `rtl/top` for the top level and clocks |
| `constraints/` | Pin, bank and clock constraints |
| `model/` | Bit-exact model, table generator, exact-delay beamformer, Murphi models |
| `tests/` | Unit testbenches, model tests, top-level testbench, cases |
| `faults/` | Planted-fault table |
| `scripts/` | Flow, report and check scripts |
| `runs/` | Records of the runs that decided something |

## Status

Figures below name the run that made them.

| Item | Status |
|---|---|
| Pin, bank and clock plan | Every port placed and checked against the Trellis database (`make test-pins`) |
| Bit-exact model | Whole chain, with 253 unit tests (`make test-modeltest`) |
| Delay quantum | q = T/64 holds the bar for pulses of 8 carrier cycles or longer, worst loss 0.377 dB at 256 beams (`runs/delay_quantum.md`) |
| Beam path | Bit-equal to the model at 256 and 280 beams in its unit testbench |
| Full-device timing | Not met: run 1 (`runs/pnr_01`) failed link, core and SDRAM clocks |
| Top-level testbench | Harness written; the short run against the real top level is open |

## Known issues

| Issue | Reason |
|---|---|
| Core, SDRAM and link clocks fail on the full device | Run 1: block RAM reads without output registers in the beam path, table checker and lane FIFOs |
| Volume merger and snapshot not connected in the top level | Units under way |
| Pulses shorter than 8 carrier cycles miss the 0.5 dB bar | Loss is set by linear interpolation on the 5 µs grid, not by q (`runs/delay_quantum.md`) |
| Link receiver and host port use about twice their LUT estimates | Estimates of the requirements; neither padded nor cut |
| nextpnr reports no hold times for ECP5 | Hold is not checked by the flow |
| Routed delays of clock crossings are not checked | A release script that reads them from the routed report is not written |
| Icarus cannot read the generated filter package | Unpacked array parameters; the four-state run is open |
