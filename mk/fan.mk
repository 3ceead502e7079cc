# Detector and fan writer

FAN_BUILD  := $(BUILD)/fan
FAN_COMMON := rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
              rtl/common/skid_buffer.sv
FAN_RTL    := rtl/beam/beam_multiply.sv rtl/fan/detector.sv rtl/fan/fan_writer.sv
FAN_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
FAN_LINT   := verilator --lint-only -Wall -Wno-UNUSEDPARAM
FAN_SEED   ?= 1
FAN_ECP5_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: test-fan lint-fan synth-fan ooc-fan

$(FAN_BUILD)/detector/Vtb_detector: rtl/common/sonar_pkg.sv rtl/beam/beam_multiply.sv rtl/fan/detector.sv \
    tests/fan/tb_detector.sv
	mkdir -p $(FAN_BUILD)/detector
	$(FAN_VERILATOR) --top-module tb_detector -Mdir $(FAN_BUILD)/detector -o Vtb_detector $^

$(FAN_BUILD)/writer/Vtb_fan_writer: $(FAN_COMMON) rtl/fan/fan_writer.sv tests/fan/tb_fan_writer.sv
	mkdir -p $(FAN_BUILD)/writer
	$(FAN_VERILATOR) --top-module tb_fan_writer -Mdir $(FAN_BUILD)/writer -o Vtb_fan_writer $^

test-fan: $(FAN_BUILD)/detector/Vtb_detector $(FAN_BUILD)/writer/Vtb_fan_writer
	$(PYTHON) tests/fan/make_detector_case.py $(FAN_BUILD)/cases $(FAN_SEED)
	@status=0; \
	$(FAN_BUILD)/detector/Vtb_detector +cases=$(FAN_BUILD)/cases | tee $(FAN_BUILD)/detector.log | grep -v '^- '; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FAN_BUILD)/detector.log || status=1; \
	$(FAN_BUILD)/writer/Vtb_fan_writer | tee $(FAN_BUILD)/writer.log | grep -v '^- '; \
	grep -Eq '^[0-9]+ passed, 0 failed$$' $(FAN_BUILD)/writer.log || status=1; \
	exit $$status

lint-fan:
	$(FAN_LINT) --top-module detector rtl/common/sonar_pkg.sv rtl/beam/beam_multiply.sv rtl/fan/detector.sv
	$(FAN_LINT) --top-module fan_writer $(FAN_COMMON) rtl/fan/fan_writer.sv

synth-fan:
	mkdir -p $(FAN_BUILD)/synth
	yosys -q -l $(FAN_BUILD)/synth/yosys.log -p "read_slang -v $(FAN_ECP5_CELLS) $(FAN_COMMON) $(FAN_RTL) tests/fan/fan_timing_top.sv --top fan_timing_top; synth_ecp5 -top fan_timing_top -json $(FAN_BUILD)/synth/fan.json; tee -o $(FAN_BUILD)/synth/stat.txt stat"
	grep -E 'LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18' $(FAN_BUILD)/synth/stat.txt

# Each clock about a third above its own domain
ooc-fan: synth-fan
	mkdir -p $(FAN_BUILD)/ooc
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(FAN_BUILD)/synth/fan.json --out-of-context --placer static \
	  --pre-pack tests/fan/ooc_clocks.py --log $(FAN_BUILD)/ooc/fan.log -q; status=$$?; \
	  $(PYTHON) tests/fan2/report_timing.py $(FAN_BUILD)/ooc/fan.log || status=1; exit $$status
