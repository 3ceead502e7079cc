# Top-level testbench and ECP5 simulation models

TB_DIR := $(BUILD)/tb
TB_VERILATOR := verilator --binary --timing --assert --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-MULTIDRIVEN -Wno-ZERODLY -Wno-TIMESCALEMOD -Irtl/generated

# One thread, because most time steps carry only a few edges and threads
# cost more to wake than the work they share
TB_FAST := --threads 1 -MAKEFLAGS OPT_FAST=-O2
TB_MODELS := $(shell cat tests/sim/ecp5/models.f)
TB_COMMON := tests/tb/check_pkg.sv tests/tb/clock_meter.sv tests/tb/transport_delay.sv
TB_HARNESS := tests/tb/board_model.sv tests/tb/link_probe_rx.sv tests/tb/phy_model.sv \
	tests/tb/sdram_model.sv
TB_RTL_PACKAGES := rtl/common/sonar_pkg.sv $(wildcard rtl/generated/*.svh) $(filter-out rtl/common/sonar_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
TB_RTL := $(TB_RTL_PACKAGES) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
TB_TOP := tests/tb/oscillator.sv tests/tb/projector_monitor.sv tests/tb/port_check.sv tests/tb/domain_resets.sv \
	tests/tb/fan_stall.sv tests/tb/rx_delay_cells.sv tests/tb/restart_watch.sv tests/tb/reset_aim.sv tests/tb/fan_tail.sv tests/tb/core_bins.sv \
	tests/beam/stream_control_checks.sv tests/beam/expander_checks.sv tests/host/command_processor_checks.sv \
	tests/host/eth_tx_checks.sv tests/tb/tb_top.sv
TB_BEAM_PATH := $(shell grep -o '^ *beam_path [a-z_0-9]*' rtl/top/sonar_top.sv 2>/dev/null | awk '{print $$2}' | head -1)
TB_DEFINES := $(if $(TB_BEAM_PATH),+define+BEAM_PATH=dut.$(TB_BEAM_PATH))

.PHONY: tb-models tb-harness tb-build tb-build-full test-tb test-tb-full coverage-tb gate-tb xcheck-tb \
	test-tb-resets test-tb-resets-tx test-tb-first-access test-tb-280 test-tb-sweep test-tb-payload \
	test-tb-commands test-tb-rx-delay coverage-tb-report test-tb-restart test-tb-core-bins-280

$(TB_DIR)/models/ecp5_models_tb: $(TB_MODELS) $(TB_COMMON) tests/tb/ecp5_models_tb.sv
	mkdir -p $(TB_DIR)/models
	$(TB_VERILATOR) --top-module ecp5_models_tb -Mdir $(TB_DIR)/models/obj -o ../ecp5_models_tb \
		$(TB_MODELS) $(TB_COMMON) tests/tb/ecp5_models_tb.sv > $(TB_DIR)/models/build.log 2>&1 \
		|| (tail -30 $(TB_DIR)/models/build.log; false)

$(TB_DIR)/harness/tb_harness: $(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) tests/tb/tb_harness.sv
	mkdir -p $(TB_DIR)/harness
	$(TB_VERILATOR) --top-module tb_harness -Mdir $(TB_DIR)/harness/obj -o ../tb_harness \
		$(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) tests/tb/tb_harness.sv > $(TB_DIR)/harness/build.log 2>&1 \
		|| (tail -30 $(TB_DIR)/harness/build.log; false)

tb-models: $(TB_DIR)/models/ecp5_models_tb
tb-harness: $(TB_DIR)/harness/tb_harness

# Top level against the model, built only when the RTL is present
tb-build: $(TB_DIR)/top/tb_top

TB_TOP_SOURCES := $(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) $(TB_RTL) $(TB_TOP)

# TB_COVERAGE=1 adds line coverage and builds from the copy of the sources
# that the coverage run keeps in its folder, so that every case runs the
# same build while the tree moves on
TB_COVERAGE ?=
TB_BUILD_SOURCES := $(if $(TB_COVERAGE),$(addprefix $(TB_DIR)/source/,$(shell cat $(TB_DIR)/source/sources.f)),$(TB_TOP_SOURCES))

# Every case folder links to one shared build, so that the cases of CI
# compile the top level once. The build runs in a make of its own under a
# lock, so the cases that wait for it find it up to date and never compile
# into the same objects. The coverage build keeps its own folder.
TB_SHARED_DIR := $(abspath $(BUILD)/tb_top)
TB_OWN_BUILD := $(or $(TB_COVERAGE),$(filter $(TB_SHARED_DIR),$(abspath $(TB_DIR))))

.PHONY: tb-build-shared

ifeq ($(TB_OWN_BUILD),)
$(TB_DIR)/top/tb_top: tb-build-shared
	mkdir -p $(TB_DIR)/top
	ln -sfn $(TB_SHARED_DIR)/top/tb_top $@

tb-build-shared:
	mkdir -p $(TB_SHARED_DIR) && flock $(TB_SHARED_DIR)/build.lock \
	  $(MAKE) --no-print-directory TB_DIR=$(TB_SHARED_DIR) tb-build
else
$(TB_DIR)/top/tb_top: $(TB_BUILD_SOURCES)
	mkdir -p $(TB_DIR)/top
	$(TB_VERILATOR) $(TB_DEFINES) $(if $(TB_COVERAGE),--coverage-line) $(TB_FAST) --top-module tb_top \
		-Mdir $(TB_DIR)/top/obj -o ../tb_top $(TB_BUILD_SOURCES) > $(TB_DIR)/top/build.log 2>&1 \
		|| (tail -30 $(TB_DIR)/top/build.log; false)
endif

# Production parameters of the top level, for the full-length ping
tb-build-full: $(TB_DIR)/full/tb_top

$(TB_DIR)/full/tb_top: $(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) $(TB_RTL) $(TB_TOP)
	mkdir -p $(TB_DIR)/full
	$(TB_VERILATOR) $(TB_DEFINES) $(TB_FAST) -GSHORT_RUN=0 --top-module tb_top -Mdir $(TB_DIR)/full/obj \
		-o ../tb_top $(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) $(TB_RTL) $(TB_TOP) > $(TB_DIR)/full/build.log 2>&1 \
		|| (tail -30 $(TB_DIR)/full/build.log; false)

test-tb:
	$(PYTHON) tests/tb/run_tb.py --build $(TB_DIR) --make "$(MAKE)" short

# Refused commands, every register and the receive counter through the pins,
# then sessions across core resets and a loss of lock of PLL A
test-tb-commands:
	$(PYTHON) tests/tb/run_commands.py --build $(BUILD)/tb_commands --make "$(MAKE)"

# Receive delay trials, a confirm and three eth_rx resets, with the PHY's
# data edge moved against RXC
test-tb-rx-delay:
	$(PYTHON) tests/tb/run_rx_delay.py --build $(BUILD)/tb_rx_delay --make "$(MAKE)"

test-tb-full:
	$(PYTHON) tests/tb/run_tb.py --build $(TB_DIR) --make "$(MAKE)" full

# Line coverage of the RTL over the top-level cases of CI and the command
# port case, merged. A line is left out only when it cannot hold code, that
# is blank, a comment alone or a block keyword alone (begin, end, endcase,
# endgenerate, join), because a block's count says nothing of such a line.
COVERAGE_DIR := $(BUILD)/tb_coverage
COVERAGE_JOBS ?= 4
COVERAGE_CASES ?= resets_1500 resets_tx_core_1500 tb_1500 near_1400 near_1600 near_1400_280 near_1500_280 near_1600_280 \
	fan_stall_1400_280 restart_1400_1600 restart_1400_1600_280 restart_link_1400 restart_sdram_1400
COVERAGE_SCENARIOS ?= link_a link_eye duty host drift_up drift_down
COVERAGE_RUNNERS ?= commands rx_delay
COVERAGE_NOT_CODE := --not-code '^\s*(//.*)?$$' \
	--not-code '^\s*(begin|end|endcase|endgenerate|join|join_any|join_none)\s*(:\s*\w+)?\s*(//.*)?$$'
COVERAGE_RUN = $(PYTHON) tests/tb/run_coverage.py --build $(COVERAGE_DIR) --source $(COVERAGE_DIR)/source \
	--make "$(MAKE) TB_COVERAGE=1" \
	--jobs $(COVERAGE_JOBS) --minimum 90 --cases $(COVERAGE_CASES) --scenarios $(COVERAGE_SCENARIOS) \
	--runners $(COVERAGE_RUNNERS) \
	$(COVERAGE_NOT_CODE)

coverage-tb:
	rm -rf $(COVERAGE_DIR)/source
	mkdir -p $(COVERAGE_DIR)/source
	cp --parents $(TB_TOP_SOURCES) $(COVERAGE_DIR)/source
	echo $(TB_TOP_SOURCES) > $(COVERAGE_DIR)/source/sources.f
	$(MAKE) --no-print-directory TB_DIR=$(COVERAGE_DIR) TB_COVERAGE=1 tb-build
	$(COVERAGE_RUN)

# Merge and report what the last coverage run left, without running again
coverage-tb-report:
	$(COVERAGE_RUN) --report-only

# Four-state check of the control outputs after reset, in a build folder
# of its own so that it runs beside the Verilator cases
XCHECK_DIR := $(BUILD)/tb_xcheck

xcheck-tb:
	mkdir -p $(XCHECK_DIR)/xcheck
	rm -f $(XCHECK_DIR)/xcheck/tb_xcheck.vvp
	iverilog -g2012 -Irtl/generated -s tb_xcheck -o $(XCHECK_DIR)/xcheck/tb_xcheck.vvp $(TB_MODELS) $(TB_RTL) \
		tests/tb/xcheck_models.sv tests/tb/tb_xcheck.sv > $(XCHECK_DIR)/xcheck/build.log 2>&1 \
		|| (grep -v 'qualities are ignored\|constant selects in always_' $(XCHECK_DIR)/xcheck/build.log | tail -30; false)
	$(PYTHON) tests/tb/run_tb.py --build $(XCHECK_DIR) xcheck

# Short pings at the two ends of the sound speed range, worst near-field
# tables, and the three sound speeds at 280 beams, side by side
test-tb-speeds:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_speeds --make "$(MAKE)" top near_1400 near_1600 \
	  near_1400_280 near_1500_280 near_1600_280

# Each domain reset alone in mid-traffic, short pings. Each case runs its
# reset plan in two parts side by side, each part from its own power-up,
# because the whole plan in one run sets the wall time of CI.
test-tb-resets:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_resets --make "$(MAKE)" top \
	  resets_1500@eth_rx,eth_tx,sdram resets_1500@link,sdram_upload

# The tx and core resets alone, and beside them an sdram reset in the last
# ping of a sweep, sdram resets in the tails of two fans, core resets while
# a bin waits in the fan writer and while it is written to SDRAM, and a core
# reset after noisy staves, whose next pings must form from zero staves
# alone, at 256 and 280 beams
test-tb-resets-tx:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider tests/tb/test_compare.py \
	  tests/tb/test_compare_core_bins.py tests/tb/test_compare_core_stale.py
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_resets_tx --make "$(MAKE)" top \
	  resets_tx_core_1500@tx resets_tx_core_1500@core resets_sweep_end_1500 resets_fan_tail_1500 \
	  resets_core_bins_1500@core_bins_queued resets_core_bins_1500@core_bins_writing \
	  resets_core_stale_1500 resets_core_stale_1500_280

# The core resets of resets_core_bins_1500 with 280-beam tables at 1,400
# m/s, outside CI
test-tb-core-bins-280:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_core_bins_280 --make "$(MAKE)" top \
	  resets_core_bins_1400_280@core_bins_queued resets_core_bins_1400_280@core_bins_writing

# sdram resets released so that a ping start reaches the snapshot, then the
# fan writer, on the core edge where the capture or bin FIFO opens; each
# release is aimed from the pings before it, 16 ms of simulated time
test-tb-first-access:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_first_access --make "$(MAKE)" top first_access_1500

# Abandoned and merged sweeps, a snapshot and SDRAM contention in the densest
# near field, about 60 ms of simulated time, and beside it the fan width
# swaps of test-tb-widths and the width change while stopped, whose merged
# sweep needs eight pings. TB_SWEEP_CASES=widths_1500 runs one alone.
TB_SWEEP_CASES ?= sweep_1400 widths_1500 restart_widths_1500
test-tb-sweep:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_sweep --make "$(MAKE)" top $(TB_SWEEP_CASES)

# A sweep of 280-beam fans merged with overlapping weights, an sdram and a
# core reset with 280-beam tables, and the fan writer held off the SDRAM
# until its bin FIFO reaches the room limit, each from its own power-up.
# Beside them, a 256-beam sweep whose fan reads are counted at the SDRAM
# pins.
test-tb-280:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_280 --make "$(MAKE)" top \
	  sweep_1400_280 resets_1400_280@sdram resets_1400_280@core fan_stall_1400_280 merge_reads_1500

# A table selected while pinging is held: a sound speed change while
# stopped at 256 and 280 beams, a select during a link outage and a restart
# load cut by an sdram reset, each from its own power-up. Beside them, link
# outages with RUN set that cut ping 0 before and after its first bin.
test-tb-restart:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_restart --make "$(MAKE)" top \
	  restart_1400_1600 restart_1400_1600_280 restart_link_1400 restart_sdram_1400 \
	  outage_early_1400 outage_lane0_1400 outage_late_1400

# eth_tx reset while a volume and a snapshot datagram are being formed, the
# payload FIFOs placed through the pins (outside CI: a volume needs eight
# pings of one sweep)
test-tb-payload:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_payload --make "$(MAKE)" top payload_1500

# Tables of 256 and 280 beams swapped inside a sweep, between sweeps and
# across a stop, with the upload and selects sent during pings
.PHONY: test-tb-widths

test-tb-widths:
	$(PYTHON) tests/tb/run_tb.py --build $(BUILD)/tb_widths --make "$(MAKE)" top widths_1500
