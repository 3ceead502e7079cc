# Transmit domain

TX_BUILD   = $(BUILD)/tx
TX_COMMON  = rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
             rtl/common/pulse_sync.sv rtl/common/bus_sync.sv rtl/common/async_fifo.sv
TX_RTL     = rtl/tx/duty_limiter.sv rtl/tx/link_watchdog.sv rtl/tx/ping_sequencer.sv \
             rtl/tx/transmitter.sv rtl/tx/tx_domain.sv
TX_WAIVERS = -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-TIMESCALEMOD -Wno-UNUSEDPARAM \
             -Wno-PROCASSINIT
ECP5_BLACKBOXES = $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: lint-tx synth-tx ooc-tx test-tx test-clock-reset

lint-tx:
	verilator --lint-only -Wall $(TX_WAIVERS) $(TX_COMMON) $(TX_RTL) --top-module tx_domain
	verilator --lint-only -Wall --timing $(TX_WAIVERS) -Wno-ZERODLY tests/tx/lint.vlt $(TX_COMMON) \
	  tests/sim/ecp5/EHXPLLL.sv tests/sim/ecp5/clock_buffers.sv rtl/top/clock_reset.sv --top-module clock_reset
	@echo "lint-tx: tx_domain and clock_reset clean"

$(TX_BUILD)/obj/Vtx_tb: $(TX_COMMON) $(TX_RTL) tests/tx/tx_tb.sv tests/tb/check_pkg.sv
	mkdir -p $(TX_BUILD)
	verilator --binary --timing -O2 -Wno-fatal $(TX_WAIVERS) --top-module tx_tb \
	  -Mdir $(TX_BUILD)/obj -j 4 tests/tb/check_pkg.sv $(TX_COMMON) $(TX_RTL) tests/tx/tx_tb.sv

test-tx: $(TX_BUILD)/obj/Vtx_tb
	$(PYTHON) tests/tx/test_tx.py --binary $(TX_BUILD)/obj/Vtx_tb --events $(TX_BUILD)/events.txt

synth-tx:
	mkdir -p $(TX_BUILD)
	yosys -q -l $(TX_BUILD)/synth.log -p "read_slang --empty-blackboxes -v $(ECP5_BLACKBOXES) \
	  $(TX_COMMON) $(TX_RTL); synth_ecp5 -top tx_domain -json $(TX_BUILD)/tx_domain.json; \
	  tee -o $(TX_BUILD)/utilization.txt stat"
	$(PYTHON) tests/tx/check_synth.py $(TX_BUILD)/tx_domain.json $(TX_BUILD)/utilization.txt

# Out of context the pins have no I/O cells, so the I/O register request is dropped
ooc-tx: synth-tx
	yosys -q -p "read_json $(TX_BUILD)/tx_domain.json; attrmap -remove syn_useioff; \
	  write_json $(TX_BUILD)/tx_domain_ooc.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
	  --json $(TX_BUILD)/tx_domain_ooc.json --pre-pack tests/tx/ooc_clocks.py \
	  --write $(TX_BUILD)/tx_domain_routed.json -l $(TX_BUILD)/ooc.log -q
	grep -E "Max frequency|ERROR" $(TX_BUILD)/ooc.log


$(TX_BUILD)/clock_obj/Vclock_reset_tb: rtl/top/clock_reset.sv tests/sim/ecp5/clock_buffers.sv tests/tx/clock_reset_tb.sv $(TX_COMMON)
	mkdir -p $(TX_BUILD)
	verilator --binary --timing -O2 -Wno-fatal $(TX_WAIVERS) --top-module clock_reset_tb \
	  -Mdir $(TX_BUILD)/clock_obj -j 4 tests/tb/check_pkg.sv $(TX_COMMON) \
	  tests/sim/ecp5/EHXPLLL.sv tests/sim/ecp5/clock_buffers.sv rtl/top/clock_reset.sv tests/tx/clock_reset_tb.sv

test-clock-reset: $(TX_BUILD)/clock_obj/Vclock_reset_tb
	$(TX_BUILD)/clock_obj/Vclock_reset_tb | tee $(TX_BUILD)/clock_reset.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TX_BUILD)/clock_reset.log | tail -1 | grep -q " 0 failed$$"

