# Reset probes, outside CI

PROBE_BUILD      := $(BUILD)/probes
PROBE_VERILATOR  := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
PROBE_TIME_LIMIT ?= 600
PROBE_NAMES      ?= stave_epoch cut_datagram checker_reset merge_weight run_shadow
PROBE_BASE       := tests/tb/check_pkg.sv rtl/common/sonar_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
                    rtl/common/registered_ram.sv

PROBE_RTL_stave_epoch   := tests/tb/check_pkg.sv rtl/common/sonar_pkg.sv rtl/generated/filter_coeffs.svh \
                           rtl/ddc/ddc_multiply.sv rtl/ddc/downconverter.sv rtl/ddc/halfband.sv
PROBE_RTL_cut_datagram  := $(PROBE_BASE) rtl/host/host_pkg.sv rtl/common/async_fifo.sv rtl/common/skid_buffer.sv \
                           rtl/common/payload_fifo.sv rtl/host/fifo_stage.sv rtl/host/datagram_sender.sv
PROBE_RTL_checker_reset := $(PROBE_BASE) rtl/common/bus_sync.sv rtl/common/sdram_reader.sv rtl/sdram/sdram_pkg.sv \
                           rtl/sdram/sdram_controller.sv rtl/sdram/sdram_pins.sv rtl/sdram/sdram_arbiter.sv \
                           tests/sdram/ecp5_cells.sv tests/sdram/sdram_chip_model.sv tests/fan2/memory_system.sv \
                           rtl/sdram/table_checker.sv
PROBE_RTL_merge_weight  := $(PROBE_BASE) rtl/common/pulse_sync.sv rtl/common/bus_sync.sv rtl/common/async_fifo.sv \
                           rtl/common/skid_buffer.sv rtl/common/payload_fifo.sv rtl/common/sdram_reader.sv \
                           rtl/fan/volume_merger.sv
PROBE_RTL_run_shadow    := $(PROBE_BASE) rtl/common/bus_sync.sv rtl/common/async_fifo.sv rtl/tx/ping_sequencer.sv

.PHONY: probe-resets

# Build each probe with Verilator
$(PROBE_BUILD)/stave_epoch/Vprobe: $(PROBE_RTL_stave_epoch) tests/probes/stave_epoch.sv
	mkdir -p $(@D)
	$(PROBE_VERILATOR) -Irtl/generated --top-module probe_stave_epoch -Mdir $(@D) -o Vprobe $^ \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

$(PROBE_BUILD)/cut_datagram/Vprobe: $(PROBE_RTL_cut_datagram) tests/probes/cut_datagram.sv
	mkdir -p $(@D)
	$(PROBE_VERILATOR) --top-module probe_cut_datagram -Mdir $(@D) -o Vprobe $^ \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

$(PROBE_BUILD)/checker_reset/Vprobe: $(PROBE_RTL_checker_reset) tests/probes/checker_reset.sv
	mkdir -p $(@D)
	$(PROBE_VERILATOR) --top-module probe_checker_reset -Mdir $(@D) -o Vprobe $^ \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

$(PROBE_BUILD)/merge_weight/Vprobe: $(PROBE_RTL_merge_weight) tests/probes/merge_weight.sv
	mkdir -p $(@D)
	$(PROBE_VERILATOR) --top-module probe_merge_weight -Mdir $(@D) -o Vprobe $^ \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

$(PROBE_BUILD)/run_shadow/Vprobe: $(PROBE_RTL_run_shadow) tests/probes/run_shadow.sv
	mkdir -p $(@D)
	$(PROBE_VERILATOR) --top-module probe_run_shadow -Mdir $(@D) -o Vprobe $^ \
	  >$(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

# Run every probe, even after a failure, and judge each by its exit code
# and its last summary line, so a crash, a time-out or a missing summary
# fails the probe
probe-resets: $(foreach probe,$(PROBE_NAMES),$(PROBE_BUILD)/$(probe)/Vprobe)
	@failed=0; results=""; \
	for probe in $(PROBE_NAMES); do \
	  log=$(PROBE_BUILD)/$$probe/run.log; \
	  rm -f $$log $$log.exit; \
	  echo "probe-resets: running $$probe"; \
	  { timeout $(PROBE_TIME_LIMIT) $(PROBE_BUILD)/$$probe/Vprobe 2>&1; echo $$? >$$log.exit; } | tee $$log | grep -v '^- '; \
	  code=$$(cat $$log.exit 2>/dev/null || echo none); \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ "$$code" = 0 ] && echo "$$summary" | grep -q ' 0 failed$$'; then verdict=passed; \
	  else verdict=FAILED; failed=$$((failed + 1)); fi; \
	  results="$$results$$probe $$verdict (exit $$code, $${summary:-no summary line})\n"; \
	done; \
	echo "probe-resets: results"; printf '%b' "$$results" | sed 's/^/  /'; \
	echo "probe-resets: $$failed of $(words $(PROBE_NAMES)) probes failed"; \
	[ $$failed -eq 0 ]
