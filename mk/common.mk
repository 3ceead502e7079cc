# Crossing cells with testbenches of their own

BUS_SYNC_BUILD := $(BUILD)/bus_sync
BUS_SYNC_RTL   := rtl/common/sync_bits.sv rtl/common/bus_sync.sv

.PHONY: test-bus-sync

$(BUS_SYNC_BUILD)/Vtb_bus_sync: $(BUS_SYNC_RTL) tests/common/tb_bus_sync.sv
	mkdir -p $(@D)
	verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -O2 -j 4 \
	  --Mdir $(@D)/obj -o ../Vtb_bus_sync --top-module tb_bus_sync $^ >$(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; false)

test-bus-sync: $(BUS_SYNC_BUILD)/Vtb_bus_sync
	$(PYTHON) tests/link/run_tests.py $<
