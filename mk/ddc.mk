# Down-converter, half-band and ping tracker

DDC_BUILD   := $(BUILD)/ddc
DDC_COEFFS  := rtl/generated/filter_coeffs.svh
DDC_SOURCES := rtl/common/sonar_pkg.sv $(DDC_COEFFS) rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
               rtl/common/async_fifo.sv rtl/ddc/ddc_multiply.sv rtl/ddc/downconverter.sv rtl/ddc/halfband.sv rtl/ddc/ping_tracker.sv
DDC_LINT    := -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME
DDC_FREQ    ?= 160

.PHONY: test-ddc lint-ddc synth-ddc netlist-ddc ooc-ddc plant-ddc mutants-ddc

$(DDC_BUILD)/tb_ddc/Vtb_ddc: $(DDC_SOURCES) tests/ddc/tb_ddc.sv
	mkdir -p $(DDC_BUILD)/tb_ddc
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --Mdir $(DDC_BUILD)/tb_ddc --top-module tb_ddc $(DDC_SOURCES) tests/ddc/tb_ddc.sv >$(DDC_BUILD)/tb_ddc.build.log 2>&1 \
	  || (tail -30 $(DDC_BUILD)/tb_ddc.build.log; false)

# The same testbench on the DSP instance of the multiplier, with a stand-in block
$(DDC_BUILD)/tb_dsp/Vtb_ddc: $(DDC_SOURCES) tests/ddc/tb_ddc.sv tests/ddc/mult18x18d_standin.sv
	mkdir -p $(DDC_BUILD)/tb_dsp
	verilator --binary --timing -DSYNTHESIS -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --Mdir $(DDC_BUILD)/tb_dsp --top-module tb_ddc tests/ddc/mult18x18d_standin.sv $(DDC_SOURCES) \
	  tests/ddc/tb_ddc.sv >$(DDC_BUILD)/tb_dsp.build.log 2>&1 || (tail -30 $(DDC_BUILD)/tb_dsp.build.log; false)

$(DDC_BUILD)/tb_ping/Vtb_ping: $(DDC_SOURCES) tests/ddc/tb_ping.sv
	mkdir -p $(DDC_BUILD)/tb_ping
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --Mdir $(DDC_BUILD)/tb_ping --top-module tb_ping $(DDC_SOURCES) tests/ddc/tb_ping.sv >$(DDC_BUILD)/tb_ping.build.log 2>&1 \
	  || (tail -30 $(DDC_BUILD)/tb_ping.build.log; false)

test-ddc: $(DDC_BUILD)/tb_ddc/Vtb_ddc $(DDC_BUILD)/tb_dsp/Vtb_ddc $(DDC_BUILD)/tb_ping/Vtb_ping
	$(PYTHON) tests/ddc/run_tests.py --ddc-sim $(DDC_BUILD)/tb_ddc/Vtb_ddc --dsp-sim $(DDC_BUILD)/tb_dsp/Vtb_ddc \
	  --ping-sim $(DDC_BUILD)/tb_ping/Vtb_ping --work $(DDC_BUILD)/run

plant-ddc: $(DDC_BUILD)/tb_ddc/Vtb_ddc $(DDC_BUILD)/tb_ping/Vtb_ping
	$(PYTHON) tests/ddc/run_tests.py --ddc-sim $(DDC_BUILD)/tb_ddc/Vtb_ddc \
	  --ping-sim $(DDC_BUILD)/tb_ping/Vtb_ping --work $(DDC_BUILD)/run --plant

lint-ddc:
	verilator --lint-only $(DDC_LINT) --top-module downconverter $(DDC_SOURCES)
	verilator --lint-only $(DDC_LINT) --top-module halfband $(DDC_SOURCES)
	verilator --lint-only $(DDC_LINT) --top-module ping_tracker $(DDC_SOURCES)
	@echo "lint-ddc: 3 tops clean"

$(DDC_BUILD)/%.json: $(DDC_SOURCES)
	mkdir -p $(DDC_BUILD)
	yosys -q -l $(DDC_BUILD)/$*.synth.log -p "read_slang --empty-blackboxes -v $(shell yosys-config --datdir)/ecp5/cells_bb.v \
	  $(DDC_SOURCES) --top $*; \
	  synth_ecp5 -top $* -json $@; tee -o $(DDC_BUILD)/$*.stat.txt stat"

synth-ddc: $(DDC_BUILD)/downconverter.json $(DDC_BUILD)/halfband.json $(DDC_BUILD)/ping_tracker.json
	$(PYTHON) tests/ddc/report_synth.py $(DDC_BUILD)/downconverter.stat.txt \
	  $(DDC_BUILD)/halfband.stat.txt $(DDC_BUILD)/ping_tracker.stat.txt

# Every multiplier takes its operands from flip-flops and hands its product
# to flip-flops, read from the netlists
netlist-ddc: $(DDC_BUILD)/downconverter.json $(DDC_BUILD)/halfband.json tests/ddc/check_netlist.py
	$(PYTHON) tests/ddc/check_netlist.py $(DDC_BUILD)/downconverter.json:downconverter:12 \
	  $(DDC_BUILD)/halfband.json:halfband:1

# nextpnr exits non-zero when a clock misses, so every unit is placed and
# the report script judges them all, a missing report included
DDC_OOC := $(DDC_BUILD)/downconverter.ooc.json $(DDC_BUILD)/halfband.ooc.json $(DDC_BUILD)/ping_tracker.ooc.json

ooc-ddc: $(DDC_BUILD)/downconverter.json $(DDC_BUILD)/halfband.json $(DDC_BUILD)/ping_tracker.json
	rm -f $(DDC_OOC)
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(DDC_BUILD)/downconverter.json --freq $(DDC_FREQ) --threads 4 \
	  --report $(DDC_BUILD)/downconverter.ooc.json -l $(DDC_BUILD)/downconverter.ooc.log -q
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(DDC_BUILD)/halfband.json --freq $(DDC_FREQ) --threads 4 \
	  --report $(DDC_BUILD)/halfband.ooc.json -l $(DDC_BUILD)/halfband.ooc.log -q
	-nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(DDC_BUILD)/ping_tracker.json --freq $(DDC_FREQ) --threads 4 \
	  --report $(DDC_BUILD)/ping_tracker.ooc.json -l $(DDC_BUILD)/ping_tracker.ooc.log -q
	$(PYTHON) tests/ddc/report_timing.py $(DDC_FREQ) $(DDC_OOC)

mutants-ddc:
	$(PYTHON) tests/ddc/mutants.py --work $(DDC_BUILD)/mutants
