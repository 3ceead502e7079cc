# SDRAM controller, arbiter and table checker

SDRAM_BUILD := $(BUILD)/sdram
SDRAM_RTL   := rtl/sdram/sdram_pkg.sv rtl/sdram/sdram_controller.sv rtl/sdram/sdram_pins.sv \
               rtl/sdram/sdram_arbiter.sv
SDRAM_SIM   := tests/sdram/ecp5_cells.sv tests/sdram/sdram_chip_model.sv tests/sdram/traffic_client.sv \
               tests/sdram/tb_sdram.sv
SDRAM_VERILATOR := verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
SDRAM_LINT  := verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-SYNCASYNCNET --timescale 1ns/1ps
SDRAM_CELLS := read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v
SDRAM_SEEDS ?= 1 2 3

.PHONY: test-sdram lint-sdram synth-sdram ooc-sdram pack-sdram

$(SDRAM_BUILD)/sim/Vtb_sdram: $(SDRAM_RTL) $(SDRAM_SIM)
	mkdir -p $(SDRAM_BUILD)/sim
	$(SDRAM_VERILATOR) --top-module tb_sdram -Mdir $(SDRAM_BUILD)/sim -o Vtb_sdram $(SDRAM_RTL) $(SDRAM_SIM)

test-sdram: $(SDRAM_BUILD)/sim/Vtb_sdram
	@status=0; for seed in $(SDRAM_SEEDS); do \
	  $(SDRAM_BUILD)/sim/Vtb_sdram +seed=$$seed | tee $(SDRAM_BUILD)/sim/seed$$seed.log | grep -v '^- ' ; \
	  tail -n 20 $(SDRAM_BUILD)/sim/seed$$seed.log | grep -Eq '^[0-9]+ passed, 0 failed$$' || status=1; \
	done; exit $$status

# The second lint takes a controller whose restart counter is a bit short
# of T_RFC and must fail at elaboration
lint-sdram:
	$(SDRAM_LINT) --top-module sdram_timing_top $(SDRAM_RTL) tests/sdram/ecp5_cells.sv tests/sdram/sdram_timing_top.sv
	@echo "lint-sdram: restart counter one bit short"
	mkdir -p $(SDRAM_BUILD)/narrow
	sed 's/RESTART_BITS = $$clog2(T_RFC + 1);/RESTART_BITS = $$clog2(T_RFC + 1) - 1;/' rtl/sdram/sdram_controller.sv \
	  > $(SDRAM_BUILD)/narrow/sdram_controller.sv
	! cmp -s rtl/sdram/sdram_controller.sv $(SDRAM_BUILD)/narrow/sdram_controller.sv
	! $(SDRAM_LINT) --top-module sdram_timing_top $(filter-out rtl/sdram/sdram_controller.sv,$(SDRAM_RTL)) \
	  $(SDRAM_BUILD)/narrow/sdram_controller.sv tests/sdram/ecp5_cells.sv tests/sdram/sdram_timing_top.sv \
	  > $(SDRAM_BUILD)/narrow/lint.log 2>&1
	grep -q 'restart_count is too narrow to hold T_RFC' $(SDRAM_BUILD)/narrow/lint.log
	@echo "lint-sdram: passed, and the narrow restart counter failed elaboration"

synth-sdram:
	mkdir -p $(SDRAM_BUILD)/synth
	yosys -q -l $(SDRAM_BUILD)/synth/yosys.log -p "$(SDRAM_CELLS); read_slang $(SDRAM_RTL) tests/sdram/sdram_timing_top.sv --top sdram_timing_top; synth_ecp5 -top sdram_timing_top -json $(SDRAM_BUILD)/synth/sdram.json; tee -o $(SDRAM_BUILD)/synth/stat.txt stat"
	grep -E 'LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18|TRELLIS_IO|ODDRX1F' $(SDRAM_BUILD)/synth/stat.txt

# Out-of-context timing of the controller with the arbiter, and of the table
# checker, both with the static placer of the full design. A placer that does
# not settle runs into the time-out and fails.
SDRAM_CHECKER := rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                 rtl/common/pulse_sync.sv rtl/common/bus_sync.sv rtl/common/sdram_reader.sv \
                 rtl/sdram/table_checker.sv
SDRAM_PNR     := timeout 1800 nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static

ooc-sdram:
	mkdir -p $(SDRAM_BUILD)/ooc
	rm -f $(SDRAM_BUILD)/ooc/nextpnr.log $(SDRAM_BUILD)/ooc/table_checker.log
	yosys -q -l $(SDRAM_BUILD)/ooc/yosys.log -p "read_slang $(filter-out rtl/sdram/sdram_pins.sv,$(SDRAM_RTL)) tests/sdram/sdram_pins_fabric.sv tests/sdram/sdram_timing_top.sv --top sdram_timing_top; synth_ecp5 -top sdram_timing_top -json $(SDRAM_BUILD)/ooc/sdram.json"
	yosys -q -l $(SDRAM_BUILD)/ooc/checker_yosys.log -p "read_slang $(SDRAM_CHECKER) --top table_checker; synth_ecp5 -top table_checker -json $(SDRAM_BUILD)/ooc/table_checker.json"
	@status=0; \
	echo "ooc-sdram: controller and arbiter"; \
	$(SDRAM_PNR) --json $(SDRAM_BUILD)/ooc/sdram.json --freq 133 --log $(SDRAM_BUILD)/ooc/nextpnr.log -q || status=1; \
	echo "ooc-sdram: table checker"; \
	$(SDRAM_PNR) --json $(SDRAM_BUILD)/ooc/table_checker.json --pre-pack tests/fan2/ooc_clocks.py \
	  --log $(SDRAM_BUILD)/ooc/table_checker.log -q || status=1; \
	$(PYTHON) tests/sdram/report_ooc.py --clock clk=133 --clock sdram_clk=133 --clock core_clk=160 \
	  controller=$(SDRAM_BUILD)/ooc/nextpnr.log table_checker=$(SDRAM_BUILD)/ooc/table_checker.log || status=1; \
	exit $$status

# Pack the controller with its SDRAM pins in the I/O cells. The timing top
# has 618 port bits, more than the device has pins, so every port but the
# SDRAM pins is turned into an internal net before packing and every pin left
# is placed by the pin plan.
pack-sdram: synth-sdram
	$(PYTHON) tests/sdram/pin_plan.py > $(SDRAM_BUILD)/synth/sdram.lpf
	yosys -q -p "read_json $(SDRAM_BUILD)/synth/sdram.json; delete -port sdram_timing_top/w:* sdram_timing_top/w:sdram_* %d; \
	  write_json $(SDRAM_BUILD)/synth/pack_input.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $(SDRAM_BUILD)/synth/pack_input.json --lpf $(SDRAM_BUILD)/synth/sdram.lpf --freq 100 --pack-only --write $(SDRAM_BUILD)/synth/packed.json --log $(SDRAM_BUILD)/synth/pack.log -q
	$(PYTHON) tests/sdram/check_io_registers.py $(SDRAM_BUILD)/synth/packed.json
	$(PYTHON) tests/sdram/check_pin_depth.py --limit 3 $(SDRAM_BUILD)/synth/sdram.json

# Bounded proof of the command timing at the pins, with a 12-cycle refresh
# interval so that several refreshes fall inside the depth. The second run
# arms PRECHARGE ALL for one cycle instead of tRP and must fail, which shows
# that the properties reach a REFRESH behind a PRECHARGE ALL. The third
# lowers T_RCD by one and must fail on the ACTIVE to access rule. The fourth
# lets the reset rise and fall in any cycle, and the fifth repeats it
# without the controller's wait after a reset and must fail.
SDRAM_FORMAL := $(SDRAM_BUILD)/formal

.PHONY: formal-sdram
formal-sdram:
	mkdir -p $(SDRAM_FORMAL)/mutant
	@echo "formal-sdram: controller"
	sby -f -d $(SDRAM_FORMAL)/bmc tests/sdram/sdram_formal.sby bmc > $(SDRAM_FORMAL)/bmc.log 2>&1 || true
	grep -qx 'PASS.*' $(SDRAM_FORMAL)/bmc/status
	@echo "formal-sdram: controller with PRECHARGE ALL one cycle short"
	sed "s/rc_next\[b\] = 3'(T_RP - 1)/rc_next[b] = 3'(T_RP - 2)/" rtl/sdram/sdram_controller.sv \
	  > $(SDRAM_FORMAL)/mutant/sdram_controller.sv
	! cmp -s rtl/sdram/sdram_controller.sv $(SDRAM_FORMAL)/mutant/sdram_controller.sv
	sed "s|^rtl/sdram/sdram_controller.sv|$(SDRAM_FORMAL)/mutant/sdram_controller.sv|" tests/sdram/sdram_formal.sby \
	  > $(SDRAM_FORMAL)/mutant/sdram_formal.sby
	sby -f -d $(SDRAM_FORMAL)/mutant/bmc $(SDRAM_FORMAL)/mutant/sdram_formal.sby bmc > $(SDRAM_FORMAL)/mutant.log 2>&1 || true
	grep -qx 'FAIL.*' $(SDRAM_FORMAL)/mutant/bmc/status
	@echo "formal-sdram: controller with T_RCD one cycle short"
	mkdir -p $(SDRAM_FORMAL)/rcd
	perl -pe 's/(T_RCD\s*=\s*)(\d+);/$$1.($$2 - 1).";"/e' rtl/sdram/sdram_pkg.sv > $(SDRAM_FORMAL)/rcd/sdram_pkg.sv
	! cmp -s rtl/sdram/sdram_pkg.sv $(SDRAM_FORMAL)/rcd/sdram_pkg.sv
	sed "s|^rtl/sdram/sdram_pkg.sv|$(SDRAM_FORMAL)/rcd/sdram_pkg.sv|" tests/sdram/sdram_formal.sby \
	  > $(SDRAM_FORMAL)/rcd/sdram_formal.sby
	sby -f -d $(SDRAM_FORMAL)/rcd/bmc $(SDRAM_FORMAL)/rcd/sdram_formal.sby bmc > $(SDRAM_FORMAL)/rcd.log 2>&1 || true
	grep -qx 'FAIL.*' $(SDRAM_FORMAL)/rcd/bmc/status
	grep -q 'access_after_trcd' $(SDRAM_FORMAL)/rcd.log
	@echo "formal-sdram: controller with the reset free in any cycle"
	sby -f -d $(SDRAM_FORMAL)/reset tests/sdram/sdram_formal.sby reset > $(SDRAM_FORMAL)/reset.log 2>&1 || true
	grep -qx 'PASS.*' $(SDRAM_FORMAL)/reset/status
	@echo "formal-sdram: the same without the wait after a reset"
	mkdir -p $(SDRAM_FORMAL)/restart
	sed "s/if ((wait_done || powered_up) \&\& restart_done)/if (wait_done || powered_up)/" \
	  rtl/sdram/sdram_controller.sv > $(SDRAM_FORMAL)/restart/sdram_controller.sv
	! cmp -s rtl/sdram/sdram_controller.sv $(SDRAM_FORMAL)/restart/sdram_controller.sv
	sed "s|^rtl/sdram/sdram_controller.sv|$(SDRAM_FORMAL)/restart/sdram_controller.sv|" tests/sdram/sdram_formal.sby \
	  > $(SDRAM_FORMAL)/restart/sdram_formal.sby
	sby -f -d $(SDRAM_FORMAL)/restart/reset $(SDRAM_FORMAL)/restart/sdram_formal.sby reset \
	  > $(SDRAM_FORMAL)/restart.log 2>&1 || true
	grep -qx 'FAIL.*' $(SDRAM_FORMAL)/restart/reset/status
	@echo "formal-sdram: passed, and every mutant failed"

# Two-cycle spans of the forwarded SDRAM clock in the top-level testbench
# clock models, with every span under the tRP of the SDRAM model listed
.PHONY: clock-pairs-sdram
clock-pairs-sdram:
	mkdir -p $(SDRAM_BUILD)/clock_pairs
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 2 \
	  --top-module clock_pairs -Mdir $(SDRAM_BUILD)/clock_pairs -o Vclock_pairs \
	  tests/tb/check_pkg.sv tests/tb/oscillator.sv tests/sim/ecp5/EHXPLLL.sv tests/sim/ecp5/clock_buffers.sv \
	  tests/sim/ecp5/ODDRX1F.sv tests/sdram/clock_pairs.sv
	$(SDRAM_BUILD)/clock_pairs/Vclock_pairs | tee $(SDRAM_BUILD)/clock_pairs/clock_pairs.log
