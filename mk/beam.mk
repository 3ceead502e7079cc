# Beam path

BEAM_BUILD   := $(BUILD)/beam
BEAM_COMMON  := rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                rtl/common/pulse_sync.sv rtl/common/bus_sync.sv rtl/common/registered_ram.sv rtl/common/async_fifo.sv
BEAM_SOURCES := rtl/beam/beam_pkg.sv rtl/beam/beam_multiply.sv rtl/beam/beam_engine.sv rtl/beam/beam_chain.sv \
                rtl/beam/beam_expander.sv rtl/beam/beam_stream_control.sv \
                rtl/beam/table_reader.sv rtl/beam/beam_path.sv
BEAM_RTL     := $(firstword $(BEAM_COMMON)) rtl/beam/beam_pkg.sv \
                $(wordlist 2,99,$(BEAM_COMMON)) $(wordlist 2,99,$(BEAM_SOURCES))
BEAM_CASES   := basic256 switch280 underflow linklost linkpending corereset corereset_stream
BEAM_LINT    := -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET

# Request checks bound into the stream control of every simulation
BEAM_CHECKS  := tests/beam/stream_control_checks.sv tests/beam/expander_checks.sv
BEAM_SIM     := verilator --binary --timing --assert -j 4 -O2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

.PHONY: test-beam lint-beam synth-beam netlist-beam ooc-beam

lint-beam:
	verilator --lint-only $(BEAM_LINT) --top-module beam_path $(BEAM_RTL)
	@echo "lint-beam: clean"

# Simulation
$(BEAM_BUILD)/sim/tb_beam_path: $(BEAM_RTL) $(BEAM_CHECKS) tests/beam/tb_beam_path.sv
	mkdir -p $(BEAM_BUILD)/sim
	$(BEAM_SIM) --top-module tb_beam_path -Mdir $(BEAM_BUILD)/sim -o tb_beam_path \
	  $(BEAM_RTL) $(BEAM_CHECKS) tests/beam/tb_beam_path.sv > $(BEAM_BUILD)/sim/build.log

$(BEAM_BUILD)/slots/tb_slot_states: $(BEAM_RTL) $(BEAM_CHECKS) tests/beam/tb_slot_states.sv
	mkdir -p $(BEAM_BUILD)/slots
	$(BEAM_SIM) --top-module tb_slot_states -Mdir $(BEAM_BUILD)/slots -o tb_slot_states \
	  $(BEAM_RTL) $(BEAM_CHECKS) tests/beam/tb_slot_states.sv > $(BEAM_BUILD)/slots/build.log

$(BEAM_BUILD)/cases/done: tests/beam/beam_cases.py model/sonar/table_image.py model/sonar/params.py
	mkdir -p $(BEAM_BUILD)/cases
	$(PYTHON) tests/beam/beam_cases.py --out $(BEAM_BUILD)/cases --seed 1
	touch $@

test-beam: $(BEAM_BUILD)/sim/tb_beam_path $(BEAM_BUILD)/slots/tb_slot_states $(BEAM_BUILD)/cases/done
	$(PYTHON) tests/beam/run_beam_tests.py --model --binary $(BEAM_BUILD)/sim/tb_beam_path \
	  --slot-binary $(BEAM_BUILD)/slots/tb_slot_states \
	  --cases $(BEAM_BUILD)/cases $(BEAM_CASES)

# Synthesis and out-of-context timing; the multiplier primitive is taken
# from the blackbox cells installed with Yosys, and the block RAM, which
# they leave out, from the project's own declaration
BEAM_ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(BEAM_BUILD)/synth/beam_path.json: $(BEAM_RTL) scripts/ecp5_ram_cells.v
	mkdir -p $(BEAM_BUILD)/synth
	yosys -q -l $(BEAM_BUILD)/synth/yosys.log \
	  -p "read_slang -D SYNTHESIS -v $(BEAM_ECP5_CELLS) -v scripts/ecp5_ram_cells.v $(BEAM_RTL) --top beam_path" \
	  -p "synth_ecp5 -nowidelut -top beam_path -json $@" \
	  -p "tee -o $(BEAM_BUILD)/synth/stat.txt stat"

synth-beam: $(BEAM_BUILD)/synth/beam_path.json
	$(PYTHON) tests/beam/report_beam.py synth $(BEAM_BUILD)/synth/stat.txt

# Register copies of the engine write buses and registered block RAM
# outputs, read from the netlist
netlist-beam: $(BEAM_BUILD)/synth/beam_path.json tests/beam/check_netlist.py
	$(PYTHON) tests/beam/check_netlist.py $<

# nextpnr stops with an error when a clock misses its target; the report
# step after it reads the log and fails the target in that case. router2, as
# in the full flow: router1 left 46 arcs unrouted after 20 minutes of rip-up
# on the netlist of the fourth timing round. The engine multipliers and
# stave buffers take the sites of the full device's plan, because left to the
# placer an engine can land 49 columns from its multipliers.
ooc-beam: $(BEAM_BUILD)/synth/beam_path.json tests/beam/ooc_clocks.py tests/beam/ooc_plan.py constraints/dsp_plan.py
	mkdir -p $(BEAM_BUILD)/ooc
	rm -f $(BEAM_BUILD)/ooc/report.json $(BEAM_BUILD)/ooc/nextpnr.log $(BEAM_BUILD)/ooc/stdout.txt
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $< --out-of-context \
	  --placer static --router $(ROUTER) --pre-pack tests/beam/ooc_clocks.py --pre-place tests/beam/ooc_plan.py \
	  --report $(BEAM_BUILD)/ooc/report.json --detailed-timing-report \
	  --log $(BEAM_BUILD)/ooc/nextpnr.log -q | tee $(BEAM_BUILD)/ooc/stdout.txt
	$(PYTHON) tests/beam/report_beam.py ooc $(BEAM_BUILD)/ooc/report.json --log $(BEAM_BUILD)/ooc/nextpnr.log \
	  --plan $(BEAM_BUILD)/ooc/stdout.txt
