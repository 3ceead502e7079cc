# Host port and register file

HOST_BUILD := $(BUILD)/host
HOST_RTL := rtl/common/sonar_pkg.sv rtl/host/host_pkg.sv \
  rtl/common/async_fifo.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/common/pulse_sync.sv rtl/common/bus_sync.sv \
  rtl/host/rx_delay_control.sv rtl/host/rx_delay_trial.sv \
  rtl/host/rgmii_rx.sv rtl/host/rgmii_tx.sv rtl/host/eth_receiver.sv rtl/host/eth_transmitter.sv \
  rtl/host/datagram_sender.sv rtl/host/command_processor.sv rtl/host/slot_writer.sv \
  rtl/host/fifo_stage.sv rtl/host/image_identity.sv rtl/host/register_file.sv rtl/host/host_port.sv
HOST_TB := rtl/beam/beam_pkg.sv rtl/beam/beam_stream_control.sv tests/host/ecp5_io_models.sv tests/host/host_tb_top.sv
HOST_CHECKS := tests/beam/stream_control_checks.sv tests/host/command_processor_checks.sv tests/host/eth_tx_checks.sv
HOST_LINT_WAIVERS := -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY -Wno-DECLFILENAME -Wno-SYNCASYNCNET -Wno-PROCASSINIT
HOST_SEED ?= 1
HOST_PNR := nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --pre-pack tests/host/ooc_clocks.py --seed $(HOST_SEED)

.PHONY: lint-host test-host synth-host ooc-host mutate-host cases-host

lint-host:
	@mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall $(HOST_LINT_WAIVERS) --top-module host_tb_top \
	  tests/host/beam_lint.vlt $(HOST_RTL) $(HOST_TB)
	@echo "lint-host: clean"

$(HOST_BUILD)/obj/Vhost_tb_top: $(HOST_RTL) $(HOST_TB) $(HOST_CHECKS) tests/host/host_tb.cpp
	@mkdir -p $(HOST_BUILD)
	verilator --cc --exe --build -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style --public-flat-rw \
	  --top-module host_tb_top -Mdir $(HOST_BUILD)/obj -o Vhost_tb_top \
	  $(HOST_RTL) $(HOST_TB) $(HOST_CHECKS) tests/host/host_tb.cpp > $(HOST_BUILD)/verilator.log 2>&1 \
	  || (tail -30 $(HOST_BUILD)/verilator.log; false)

test-host: $(HOST_BUILD)/obj/Vhost_tb_top tests/cases/host_commands.txt
	$(HOST_BUILD)/obj/Vhost_tb_top

# Regenerate the golden command cases from the model
cases-host:
	$(PYTHON) tests/host/golden_commands.py

synth-host:
	@mkdir -p $(HOST_BUILD)
	yosys -q -l $(HOST_BUILD)/synth_host_port.log -p "read_slang --empty-blackboxes \
	  -v $(shell yosys-config --datdir)/ecp5/cells_bb.v $(HOST_RTL) --top host_port; hierarchy -check -top host_port; \
	  synth_ecp5 -top host_port -json $(HOST_BUILD)/host_port.json; tee -q -o $(HOST_BUILD)/host_port.stat stat"
	yosys -q -l $(HOST_BUILD)/synth_register_file.log -p "read_slang $(HOST_RTL) --top register_file; \
	  synth_ecp5 -top register_file -json $(HOST_BUILD)/register_file.json; \
	  tee -q -o $(HOST_BUILD)/register_file.stat stat"
	$(PYTHON) tests/host/resources.py $(HOST_BUILD)/host_port.stat $(HOST_BUILD)/register_file.stat
	$(PYTHON) tests/host/check_netlist.py $(HOST_BUILD)/register_file.json

# Out of context the DDR cells are fabric stand-ins, because nextpnr places
# the real ones only at pins. nextpnr stops with an error on a missed clock,
# so both runs go on and timing.py gives the verdict.
ooc-host: synth-host
	yosys -q -l $(HOST_BUILD)/synth_ooc.log -p "read_slang tests/host/ooc_io_standins.sv $(HOST_RTL) --top host_port; \
	  synth_ecp5 -top host_port -json $(HOST_BUILD)/host_port_ooc.json"
	-$(HOST_PNR) --json $(HOST_BUILD)/host_port_ooc.json -l $(HOST_BUILD)/host_port_pnr.log --quiet
	-$(HOST_PNR) --json $(HOST_BUILD)/register_file.json -l $(HOST_BUILD)/register_file_pnr.log --quiet
	$(PYTHON) tests/host/timing.py $(HOST_BUILD)/host_port_pnr.log $(HOST_BUILD)/register_file_pnr.log

mutate-host:
	BUILD=$(BUILD) $(PYTHON) tests/host/mutants.py
