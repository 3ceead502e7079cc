# Stave link receiver

LINK_BUILD   := $(BUILD)/link
LINK_RTL     := rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/common/bus_sync.sv \
                rtl/link/link_lane.sv rtl/link/lane_aligner.sv rtl/link/link_receiver.sv
LINK_CAPTURE := rtl/link/link_capture.sv
LINK_MODELS  := tests/sim/ecp5/DELAYF.sv tests/sim/ecp5/IDDRX1F.sv
LINK_LINT    := -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --timing tests/link/lint.vlt
LINK_FREQ    ?= 160

.PHONY: test-link lint-link synth-link netlist-link ooc-link mutants-link

$(LINK_BUILD)/tb_link/Vtb_link: $(LINK_RTL) $(LINK_CAPTURE) $(LINK_MODELS) tests/link/tb_link.sv
	mkdir -p $(LINK_BUILD)/tb_link
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --Mdir $(LINK_BUILD)/tb_link --top-module tb_link $(LINK_MODELS) $(LINK_RTL) $(LINK_CAPTURE) tests/link/tb_link.sv \
	  >$(LINK_BUILD)/tb_link.build.log 2>&1 || (tail -30 $(LINK_BUILD)/tb_link.build.log; false)

test-link: $(LINK_BUILD)/tb_link/Vtb_link
	$(PYTHON) tests/link/run_tests.py $(LINK_BUILD)/tb_link/Vtb_link

lint-link:
	verilator --lint-only $(LINK_LINT) --top-module link_receiver $(LINK_MODELS) $(LINK_RTL) $(LINK_CAPTURE)
	@echo "lint-link: link_receiver clean"

$(LINK_BUILD)/link_receiver.json: $(LINK_RTL) $(LINK_CAPTURE)
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth.log -p "read_slang --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
	  $(LINK_RTL) $(LINK_CAPTURE) --top link_receiver; \
	  synth_ecp5 -top link_receiver -json $@; tee -o $(LINK_BUILD)/link_receiver.stat.txt stat"

synth-link: $(LINK_BUILD)/link_receiver.json
	$(PYTHON) tests/ddc/report_synth.py $(LINK_BUILD)/link_receiver.stat.txt

# The bank shift and beat copies of the aligner, each lane's reset stages
# and its bad frame register stay apart in synthesis
netlist-link: $(LINK_BUILD)/link_receiver.json tests/link/check_netlist.py
	$(PYTHON) tests/link/check_netlist.py $<

# Out-of-context placement has no I/O cells, so the capture is in fabric here
$(LINK_BUILD)/ooc/link_receiver.json: $(LINK_RTL) tests/link/link_capture_fabric.sv
	mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/synth.log -p "read_slang $(LINK_RTL) tests/link/link_capture_fabric.sv \
	  --top link_receiver; synth_ecp5 -top link_receiver -json $@"

# Old reports are removed first, so a crashed run leaves nothing for the
# checks to pass on. A timing failure still lists the slowest paths.
ooc-link: $(LINK_BUILD)/ooc/link_receiver.json
	rm -f $(LINK_BUILD)/ooc/timing.json $(LINK_BUILD)/ooc/routed.sdf
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $< --pre-pack tests/link/ooc_clocks.py --threads 4 \
	  --report $(LINK_BUILD)/ooc/timing.json --sdf $(LINK_BUILD)/ooc/routed.sdf \
	  -l $(LINK_BUILD)/ooc/nextpnr.log -q || echo "ooc-link: nextpnr exited with an error"
	$(PYTHON) tests/link/slow_paths.py $< $(LINK_BUILD)/ooc/routed.sdf
	$(PYTHON) tests/ddc/report_timing.py $(LINK_FREQ) $(LINK_BUILD)/ooc/timing.json

mutants-link:
	$(PYTHON) tests/link/mutants.py --work $(LINK_BUILD)/mutants

# Crossing cells alone, the FIFO as every unit uses it and as the link uses it
COMMON_RTL := rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/registered_ram.sv \
              rtl/common/async_fifo.sv
COMMON_TB  := $(LINK_BUILD)/tb_common_0_0_0/Vtb_common $(LINK_BUILD)/tb_common_1_0_0/Vtb_common \
              $(LINK_BUILD)/tb_common_1_1_0/Vtb_common $(LINK_BUILD)/tb_common_1_1_1/Vtb_common \
              $(LINK_BUILD)/tb_common_1_1_0_1/Vtb_common

.PHONY: test-common

# The numbers in the folder name set FAST_FLAGS, OUTPUT_REG, INPUT_REG and,
# where there is a fourth, RAM_OUTPUT (the record FIFO of the beam path)
$(LINK_BUILD)/tb_common_%/Vtb_common: $(COMMON_RTL) tests/link/tb_common.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  -GFAST_FLAGS=$(word 1,$(subst _, ,$*)) -GOUTPUT_REG=$(word 2,$(subst _, ,$*)) \
	  -GINPUT_REG=$(word 3,$(subst _, ,$*)) -GRAM_OUTPUT=$(or $(word 4,$(subst _, ,$*)),0) \
	  --Mdir $(@D) --top-module tb_common $(COMMON_RTL) tests/link/tb_common.sv \
	  >$(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

test-common: $(COMMON_TB)
	$(PYTHON) tests/link/run_tests.py $^
