# Gate-level smoke test of the synthesized netlist

GATE_DIR := $(BUILD)/gate
GATE_NETLIST_DIR := $(GATE_DIR)/netlist
GATE_SNAPSHOT := $(GATE_NETLIST_DIR)/source
GATE_PACKAGES := rtl/generated/filter_coeffs.svh $(sort $(wildcard rtl/*/*_pkg.sv))
GATE_RTL := $(GATE_PACKAGES) $(filter-out $(GATE_PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
GATE_YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5
GATE_LIBRARY := -v $(GATE_YOSYS_CELLS)/cells_bb.v -v scripts/ecp5_io_cells.v -v scripts/ecp5_ram_cells.v

.PHONY: gate-netlist gate-build gate-reference-build gate-fault-build test-gate test-gate-fault \
	test-gate-primitives

# Synthesize as the flow does, but with the short-run values of the two
# top-level parameters that the top-level testbench also shortens, because
# the production duty limiter alone needs 31 ms of simulated time to cool.
# The RTL is copied first, so that the reference run simulates exactly the
# sources of the netlist while the tree moves on.
GATE_PARAMETERS := -G COOLED_AT_CONFIGURATION=1 -G TRAINING_FRAMES_PER_TAP=4

$(GATE_NETLIST_DIR)/sonar_top.v: $(GATE_RTL)
	rm -rf $(GATE_SNAPSHOT)
	mkdir -p $(GATE_SNAPSHOT)
	cp --parents $(GATE_RTL) $(GATE_SNAPSHOT)
	yosys -q -l $(GATE_NETLIST_DIR)/synth.log -p "read_slang --empty-blackboxes $(GATE_LIBRARY) \
	  $(addprefix $(GATE_SNAPSHOT)/,$(GATE_RTL)) --top sonar_top $(GATE_PARAMETERS); \
	  synth_ecp5 -top sonar_top -nowidelut -json $(GATE_NETLIST_DIR)/sonar_top.json; \
	  tee -q -o $(GATE_NETLIST_DIR)/utilization.txt stat; \
	  write_verilog -noattr $@.part"
	mv $@.part $@

gate-netlist: $(GATE_NETLIST_DIR)/sonar_top.v

# Yosys cell models are read as libraries, so that the project's models of
# the I/O, clock and PLL cells and the block RAM, multiplier and pad models of
# this folder take the place of any cell of the same name
GATE_CELLS := -v $(GATE_YOSYS_CELLS)/cells_sim.v -v $(shell yosys-config --datdir)/simcells.v
GATE_MODELS := $(shell cat tests/sim/ecp5/models.f)
GATE_PRIMITIVES := $(GATE_MODELS) tests/gate/DP16KD.sv tests/gate/MULT18X18D.sv tests/gate/TRELLIS_IO.sv
GATE_BENCH := tests/tb/check_pkg.sv tests/tb/transport_delay.sv tests/tb/board_model.sv tests/tb/phy_model.sv \
	tests/tb/sdram_model.sv tests/tb/projector_monitor.sv tests/tb/oscillator.sv tests/gate/tb_gate.sv
GATE_SONAR_PKG := $(GATE_SNAPSHOT)/rtl/common/sonar_pkg.sv
GATE_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -j 4 --threads 1 -Wno-fatal -Wno-lint \
	-Wno-style -Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -I$(GATE_YOSYS_CELLS) \
	-MAKEFLAGS OPT_FAST=-O1

# Build a testbench around the netlist of its folder, which takes about
# 14 minutes and 3.5 GB
$(GATE_DIR)/%/tb_gate: $(GATE_DIR)/%/sonar_top.v $(GATE_PRIMITIVES) $(GATE_BENCH)
	$(GATE_VERILATOR) --top-module tb_gate -Mdir $(@D)/obj -o ../tb_gate \
		$(GATE_CELLS) $(GATE_PRIMITIVES) $< $(GATE_SONAR_PKG) $(GATE_BENCH) > $(@D)/build.log 2>&1 \
		|| (tail -30 $(@D)/build.log; false)

gate-build: $(GATE_NETLIST_DIR)/tb_gate

# The same testbench on the copied RTL, in the order of the top-level testbench
GATE_REFERENCE_DIR := $(GATE_DIR)/reference
GATE_REFERENCE_RTL = $(addprefix $(GATE_SNAPSHOT)/,rtl/common/sonar_pkg.sv rtl/generated/filter_coeffs.svh \
	$(filter-out rtl/common/sonar_pkg.sv rtl/generated/filter_coeffs.svh,$(GATE_RTL)))

$(GATE_REFERENCE_DIR)/tb_gate: $(GATE_NETLIST_DIR)/sonar_top.v $(GATE_MODELS) $(GATE_BENCH)
	mkdir -p $(@D)
	$(GATE_VERILATOR) +define+RTL_REFERENCE -I$(GATE_SNAPSHOT)/rtl/generated --top-module tb_gate \
		-Mdir $(@D)/obj -o ../tb_gate $(GATE_MODELS) $(GATE_REFERENCE_RTL) $(GATE_BENCH) \
		> $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

gate-reference-build: $(GATE_REFERENCE_DIR)/tb_gate

# The first ping of the 280-beam rate smoke case, from its preloaded slot
GATE_CASE := tests/cases/rates_short_1400_280.json

test-gate:
	$(PYTHON) tests/gate/run_gate.py --build $(GATE_NETLIST_DIR) --target gate-build \
		--reference $(GATE_REFERENCE_DIR) --make "$(MAKE)" --case $(GATE_CASE)

# The same run on a copy of the netlist with a planted fault, which passes
# only when the comparison with the model catches it
GATE_FAULT_DIR := $(GATE_DIR)/fault

$(GATE_FAULT_DIR)/sonar_top.v: $(GATE_NETLIST_DIR)/sonar_top.v tests/gate/plant_fault.py
	$(PYTHON) tests/gate/plant_fault.py $< $@

gate-fault-build: $(GATE_FAULT_DIR)/tb_gate

test-gate-fault:
	$(PYTHON) tests/gate/run_gate.py --build $(GATE_FAULT_DIR) --target gate-fault-build --make "$(MAKE)" \
		--case $(GATE_CASE) --planted-fault

# Block RAM and multiplier models against the RTL that Yosys maps onto them
GATE_PROBE_DIR := $(GATE_DIR)/primitives

$(GATE_PROBE_DIR)/primitive_probe.v: tests/gate/primitive_probe.sv rtl/ddc/ddc_multiply.sv rtl/common/registered_ram.sv \
		scripts/ecp5_ram_cells.v
	mkdir -p $(GATE_PROBE_DIR)
	yosys -q -l $(GATE_PROBE_DIR)/synth.log -p "read_slang --empty-blackboxes $(GATE_LIBRARY) \
	  rtl/ddc/ddc_multiply.sv rtl/common/registered_ram.sv tests/gate/primitive_probe.sv --top primitive_probe; \
	  synth_ecp5 -top primitive_probe -nowidelut; \
	  rename primitive_probe primitive_probe_netlist; \
	  tee -q -o $(GATE_PROBE_DIR)/utilization.txt stat; \
	  write_verilog -noattr $@"

$(GATE_PROBE_DIR)/tb_primitives: $(GATE_PROBE_DIR)/primitive_probe.v $(GATE_PRIMITIVES) tests/gate/tb_primitives.sv \
		mk/gate.mk
	$(GATE_VERILATOR) --top-module tb_primitives -Mdir $(GATE_PROBE_DIR)/obj -o ../tb_primitives \
		$(GATE_CELLS) tests/gate/DP16KD.sv tests/gate/MULT18X18D.sv tests/gate/TRELLIS_IO.sv \
		$(GATE_PROBE_DIR)/primitive_probe.v tests/tb/check_pkg.sv rtl/ddc/ddc_multiply.sv \
		rtl/common/registered_ram.sv tests/gate/primitive_probe.sv tests/gate/tb_primitives.sv \
		> $(GATE_PROBE_DIR)/build.log 2>&1 || (tail -30 $(GATE_PROBE_DIR)/build.log; false)

test-gate-primitives: $(GATE_PROBE_DIR)/tb_primitives
	$(GATE_PROBE_DIR)/tb_primitives | tee $(GATE_PROBE_DIR)/run.log
	grep -q '^[0-9]* passed, 0 failed$$' $(GATE_PROBE_DIR)/run.log
