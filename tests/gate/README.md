# Gate-level smoke test

The smoke test runs one short ping through the pins of the synthesized
netlist and compares its fan in SDRAM with the bit-exact model. Run it with

```
make test-gate
```

The target copies the RTL into `build/gate/netlist/source` and synthesizes
`sonar_top` from the copy with the commands of the flow's synthesis step,
then `write_verilog -noattr`. The netlist is made again only when a file
under `rtl/` is newer than it. Synthesis takes about six minutes of one
core, and the Verilator build of the netlist about 14 minutes and 3.5 GB.
The same testbench is first built on the copied RTL and run as a reference,
which takes about three minutes and tells a fault of the RTL from one of
the netlist. The gate-level run simulates about 5 µs per second. With the
280-beam case the netlist run took 4,158 s and the reference run 837 s on
the RTL of commit 8ad2077 (83 minutes for the target, two cores, beside
other runs).

Two top-level parameters are set to the values of the short top-level run
(`COOLED_AT_CONFIGURATION=1`, `TRAINING_FRAMES_PER_TAP=4`), because the
production duty limiter needs 31 ms of simulated time to cool before the
first ping. Every other part of the netlist is that of the flow.

## The case

The case is the first ping of `rates_short_1400_280` (256 samples, 64 bins,
280 beams, the densest near-field table of the second release) with its
preloaded table in slot 0. The host script answers ARP, opens a
session, reads `ID`, waits for the eight lanes to lock, writes the
registers, commits and selects the table, writes `RUN` and waits for the
first valid fan in SDRAM. It then reads the counters and the slot states.

| Check | Compared with |
|---|---|
| Every command of the host script answered with its status | The script |
| Fan bins and header read from SDRAM through the backdoor | Model's `fan_0.bin` |
| Projector edges of the ping | Model's `tx_0.json`, within one transmit tick |
| SDRAM commands, timing and refresh | SDRAM model rules |
| RGMII frames, gaps and pin timing | PHY model rules |
| Projector bridge never shorted, duty within the limit | Projector monitor |

Check names carry `reference_` or `gate_` for the run they belong to.

## What the netlist cannot show

The beam stream, the Ethernet receive reset and the crossing FIFO ports are
probed inside the RTL hierarchy by the top-level testbench, and a flat
netlist no longer has them. Here the beams are checked only through the
detected fan. No domain reset is applied, and the run is too short for a
volume, which needs eight pings. The simulation has no delays, so it checks
function and not timing, and Verilator holds two states, so it cannot show
an unknown value.

## Checking the check

`make test-gate-fault` runs the case on a copy of the netlist in which one
beam multiplier has product bits 20 and 21 swapped. It passes only when the
fan comparison fails. To see the comparison fail on a wrong expected file
without simulating again, run

```
python3 tests/gate/run_gate.py --compare-only --expected FOLDER
```

with a copy of `build/gate/netlist/run/model` in which a byte of
`fan_0.bin` is changed. `--as-built` runs the testbenches without bringing
the netlist up to date, for when the RTL is being edited.

## Cell models

Yosys ships no behaviour for `DP16KD` and no model of `MULT18X18D`, and its
`TRELLIS_IO` cannot be built by Verilator on a bidirectional pin. This
folder holds models of the three. The Yosys models are read as libraries,
so these and the project's models of the PLL, DDR and delay cells take
their place. The block RAM model keeps the word layout that the Yosys
mapping assumes and stops the run on any setting it does not cover (chip
select decode, mixed 36-bit widths). Run

```
make test-gate-primitives
```

to check the models against the RTL that Yosys maps onto them. It covers
every block RAM width and write mode that the netlist uses, byte enables,
ROM contents, LUT RAM and signed, unsigned and registered multipliers.
