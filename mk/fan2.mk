# Table checker, volume merger and snapshot

FAN2_BUILD  := $(BUILD)/fan2
FAN2_COMMON := rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
               rtl/common/pulse_sync.sv rtl/common/bus_sync.sv rtl/common/async_fifo.sv \
               rtl/common/skid_buffer.sv rtl/common/sdram_reader.sv rtl/common/payload_fifo.sv \
               rtl/common/registered_ram.sv
FAN2_MEMORY := rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_pins.sv \
               rtl/sdram/sdram_arbiter.sv tests/sdram/ecp5_cells.sv tests/sdram/sdram_chip_model.sv \
               tests/fan2/memory_system.sv
FAN2_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
FAN2_LINT   := verilator --lint-only -Wall -Wno-UNUSEDPARAM
FAN2_RESULT := grep -Eq '^[0-9]+ passed, 0 failed$$'

.PHONY: test-fan2 lint-fan2 synth-fan2 netlist-fan2 ooc-fan2 mutants-fan2 test-fan2-checker test-fan2-merger test-fan2-snapshot \
        test-fan2-merger-reset test-fan2-snapshot-reset test-fan2-payload-fifo

# Table checker
$(FAN2_BUILD)/checker_sim/Vtb_table_checker: $(FAN2_COMMON) $(FAN2_MEMORY) rtl/sdram/table_checker.sv \
    tests/fan2/tb_table_checker.sv
	mkdir -p $(FAN2_BUILD)/checker_sim
	$(FAN2_VERILATOR) --top-module tb_table_checker -Mdir $(FAN2_BUILD)/checker_sim -o Vtb_table_checker $^

$(FAN2_BUILD)/checker/cases.txt: tests/fan2/make_checker_cases.py model/sonar/tables.py model/sonar/loader.py
	$(PYTHON) tests/fan2/make_checker_cases.py $(FAN2_BUILD)/checker $(FAN2_CHECKER_OPTIONS)

test-fan2-checker: $(FAN2_BUILD)/checker_sim/Vtb_table_checker $(FAN2_BUILD)/checker/cases.txt
	$(FAN2_BUILD)/checker_sim/Vtb_table_checker +cases=$(FAN2_BUILD)/checker | tee $(FAN2_BUILD)/checker.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/checker.log

test-fan2: test-fan2-checker

# Fan writer and volume merger
$(FAN2_BUILD)/merger_sim/Vtb_volume_merger: $(FAN2_COMMON) $(FAN2_MEMORY) rtl/fan/fan_writer.sv \
    rtl/fan/volume_merger.sv tests/fan2/tb_volume_merger.sv
	mkdir -p $(FAN2_BUILD)/merger_sim
	$(FAN2_VERILATOR) --top-module tb_volume_merger -Mdir $(FAN2_BUILD)/merger_sim -o Vtb_volume_merger $^

$(FAN2_BUILD)/merger/payloads.txt: tests/fan2/make_merger_case.py model/sonar/fans.py model/sonar/datagrams.py
	$(PYTHON) tests/fan2/make_merger_case.py $(FAN2_BUILD)/merger

test-fan2-merger: $(FAN2_BUILD)/merger_sim/Vtb_volume_merger $(FAN2_BUILD)/merger/payloads.txt
	$(FAN2_BUILD)/merger_sim/Vtb_volume_merger +case=$(FAN2_BUILD)/merger | tee $(FAN2_BUILD)/merger.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/merger.log

test-fan2: test-fan2-merger

# Snapshot
$(FAN2_BUILD)/snapshot_sim/Vtb_snapshot: $(FAN2_COMMON) $(FAN2_MEMORY) rtl/fan/snapshot.sv tests/fan2/tb_snapshot.sv
	mkdir -p $(FAN2_BUILD)/snapshot_sim
	$(FAN2_VERILATOR) --top-module tb_snapshot -Mdir $(FAN2_BUILD)/snapshot_sim -o Vtb_snapshot $^

$(FAN2_BUILD)/snapshot/payloads.txt: tests/fan2/make_snapshot_case.py model/sonar/datagrams.py
	$(PYTHON) tests/fan2/make_snapshot_case.py $(FAN2_BUILD)/snapshot

test-fan2-snapshot: $(FAN2_BUILD)/snapshot_sim/Vtb_snapshot $(FAN2_BUILD)/snapshot/payloads.txt
	$(FAN2_BUILD)/snapshot_sim/Vtb_snapshot +case=$(FAN2_BUILD)/snapshot | tee $(FAN2_BUILD)/snapshot.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/snapshot.log

test-fan2: test-fan2-snapshot

# Fan writer and volume merger with each reset in mid-traffic
$(FAN2_BUILD)/merger_reset_sim/Vtb_merger_reset: $(FAN2_COMMON) $(FAN2_MEMORY) rtl/fan/fan_writer.sv \
    rtl/fan/volume_merger.sv tests/fan2/output_monitor.sv tests/fan2/tb_merger_reset.sv
	mkdir -p $(FAN2_BUILD)/merger_reset_sim
	$(FAN2_VERILATOR) --top-module tb_merger_reset -Mdir $(FAN2_BUILD)/merger_reset_sim -o Vtb_merger_reset $^

$(FAN2_BUILD)/merger_reset/payloads.txt: tests/fan2/make_merger_reset_case.py model/sonar/fans.py model/sonar/datagrams.py
	$(PYTHON) tests/fan2/make_merger_reset_case.py $(FAN2_BUILD)/merger_reset

test-fan2-merger-reset: $(FAN2_BUILD)/merger_reset_sim/Vtb_merger_reset $(FAN2_BUILD)/merger_reset/payloads.txt
	$(FAN2_BUILD)/merger_reset_sim/Vtb_merger_reset +case=$(FAN2_BUILD)/merger_reset | tee $(FAN2_BUILD)/merger_reset.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/merger_reset.log

test-fan2: test-fan2-merger-reset

# Snapshot with each reset in mid-traffic
$(FAN2_BUILD)/snapshot_reset_sim/Vtb_snapshot_reset: $(FAN2_COMMON) $(FAN2_MEMORY) rtl/fan/snapshot.sv \
    tests/fan2/output_monitor.sv tests/fan2/tb_snapshot_reset.sv
	mkdir -p $(FAN2_BUILD)/snapshot_reset_sim
	$(FAN2_VERILATOR) --top-module tb_snapshot_reset -Mdir $(FAN2_BUILD)/snapshot_reset_sim -o Vtb_snapshot_reset $^

$(FAN2_BUILD)/snapshot_reset/payloads.txt: tests/fan2/make_snapshot_reset_case.py model/sonar/datagrams.py
	$(PYTHON) tests/fan2/make_snapshot_reset_case.py $(FAN2_BUILD)/snapshot_reset

test-fan2-snapshot-reset: $(FAN2_BUILD)/snapshot_reset_sim/Vtb_snapshot_reset $(FAN2_BUILD)/snapshot_reset/payloads.txt
	$(FAN2_BUILD)/snapshot_reset_sim/Vtb_snapshot_reset +case=$(FAN2_BUILD)/snapshot_reset | tee $(FAN2_BUILD)/snapshot_reset.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/snapshot_reset.log

test-fan2: test-fan2-snapshot-reset

# Payload FIFO with holds around and inside datagrams
$(FAN2_BUILD)/payload_fifo_sim/Vtb_payload_fifo: $(FAN2_COMMON) tests/fan2/tb_payload_fifo.sv
	mkdir -p $(FAN2_BUILD)/payload_fifo_sim
	$(FAN2_VERILATOR) --top-module tb_payload_fifo -Mdir $(FAN2_BUILD)/payload_fifo_sim -o Vtb_payload_fifo $^

test-fan2-payload-fifo: $(FAN2_BUILD)/payload_fifo_sim/Vtb_payload_fifo
	$(FAN2_BUILD)/payload_fifo_sim/Vtb_payload_fifo | tee $(FAN2_BUILD)/payload_fifo.log
	@$(FAN2_RESULT) $(FAN2_BUILD)/payload_fifo.log

test-fan2: test-fan2-payload-fifo

# Lint, synthesis and out-of-context timing, one unit at a time
FAN2_UNITS := table_checker volume_merger snapshot
FAN2_SOURCE_table_checker := rtl/sdram/table_checker.sv
FAN2_SOURCE_volume_merger := rtl/fan/volume_merger.sv
FAN2_SOURCE_snapshot      := rtl/fan/snapshot.sv

lint-fan2:
	@for unit in $(FAN2_UNITS); do \
	  case $$unit in table_checker) source=rtl/sdram/table_checker.sv;; *) source=rtl/fan/$$unit.sv;; esac; \
	  echo "lint-fan2: $$unit"; \
	  $(FAN2_LINT) --top-module $$unit tests/fan2/lint.vlt $(FAN2_COMMON) $$source || exit 1; \
	done
	@echo "lint-fan2: table_checker, volume_merger and snapshot clean"

# The merger's pair buffer instantiates the block RAM cell, which the
# project declares itself
$(FAN2_BUILD)/synth/%.json: $(FAN2_COMMON) rtl/sdram/table_checker.sv rtl/fan/volume_merger.sv rtl/fan/snapshot.sv \
    scripts/ecp5_ram_cells.v
	mkdir -p $(FAN2_BUILD)/synth
	yosys -q -l $(FAN2_BUILD)/synth/$*.log -p "read_slang -v scripts/ecp5_ram_cells.v $(FAN2_COMMON) $(FAN2_SOURCE_$*) --top $*; \
	  synth_ecp5 -top $* -json $@; tee -o $(FAN2_BUILD)/synth/$*_stat.txt stat"

synth-fan2: $(foreach unit,$(FAN2_UNITS),$(FAN2_BUILD)/synth/$(unit).json)
	$(PYTHON) tests/fan2/report_resources.py $(foreach unit,$(FAN2_UNITS),$(FAN2_BUILD)/synth/$(unit)_stat.txt)

# The table checker's counter banks write from registers of their own, its
# commit crossing takes its valid from a flip-flop, and each merger
# multiplier has a weight register of its own, read from the netlists
netlist-fan2: $(FAN2_BUILD)/synth/table_checker.json $(FAN2_BUILD)/synth/volume_merger.json \
    tests/fan2/check_netlist.py tests/beam/check_netlist.py
	$(PYTHON) tests/fan2/check_netlist.py $(filter %.json,$^)

FAN2_PLACER_table_checker := static
FAN2_PLACER_volume_merger := static
FAN2_PLACER_snapshot      := static

$(FAN2_BUILD)/ooc/%.log: $(FAN2_BUILD)/synth/%.json tests/fan2/ooc_clocks.py
	mkdir -p $(FAN2_BUILD)/ooc
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer $(FAN2_PLACER_$*) \
	  --json $< --pre-pack tests/fan2/ooc_clocks.py -l $@.part -q; status=$$?; mv $@.part $@; exit $$status

ooc-fan2: $(foreach unit,$(FAN2_UNITS),$(FAN2_BUILD)/ooc/$(unit).log)
	$(PYTHON) tests/fan2/report_timing.py $^

# Planted faults, each of which a testbench must catch; outside test-fan2 for its run time
mutants-fan2: $(FAN2_BUILD)/checker/cases.txt $(FAN2_BUILD)/merger/payloads.txt $(FAN2_BUILD)/snapshot/payloads.txt \
    $(FAN2_BUILD)/merger_reset/payloads.txt $(FAN2_BUILD)/snapshot_reset/payloads.txt
	$(PYTHON) tests/fan2/mutants.py --work $(FAN2_BUILD)/mutants --cases $(FAN2_BUILD) $(FAN2_MUTANT_OPTIONS)
