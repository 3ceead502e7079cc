# Rates of full-length runs through the pins of the top level

RATES_DIR := $(BUILD)/tb_rates
RATES_SOURCES = $(TB_MODELS) $(TB_COMMON) $(TB_HARNESS) $(TB_RTL) tests/tb/rate_monitor.sv $(TB_TOP)
RATES_DEPENDS := $(shell cat tests/sim/ecp5/models.f 2>/dev/null) $(wildcard rtl/*/*.sv rtl/generated/*.svh) \
	$(wildcard tests/tb/*.sv tests/beam/*_checks.sv tests/host/*_checks.sv)

.PHONY: rates-build-short rates-build-full test-tb-rates test-tb-rates-short test-tb-rates-short-280

# The tb.mk variables are used in the recipes only, because this file is
# read before tb.mk
$(RATES_DIR)/short/tb_top: $(RATES_DEPENDS)
	mkdir -p $(@D)
	$(TB_VERILATOR) $(TB_DEFINES) +define+RATE_MONITOR $(TB_FAST) --top-module tb_top -Mdir $(@D)/obj \
		-o ../tb_top $(RATES_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

$(RATES_DIR)/full/tb_top: $(RATES_DEPENDS)
	mkdir -p $(@D)
	$(TB_VERILATOR) $(TB_DEFINES) +define+RATE_MONITOR $(TB_FAST) -GSHORT_RUN=0 --top-module tb_top \
		-Mdir $(@D)/obj -o ../tb_top $(RATES_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

rates-build-short: $(RATES_DIR)/short/tb_top
rates-build-full: $(RATES_DIR)/full/tb_top

# Two back-to-back full-length pings on the densest near-field table with a
# snapshot of the first, and a volume of eight full-size fans preloaded from
# the model, in two simulations side by side, with the load of every shared
# resource. Outside CI. The volume leaves at the default VOLUME_PACE in about
# 0.85 s of simulated time, about five hours of wall time, and the pings
# take over two. RATES_PART=all runs the pings and the volume in one
# simulation (about seven hours).
RATES_CASE ?= rates_full_1400
RATES_PART ?= split
test-tb-rates:
	$(PYTHON) tests/tb/rates.py --build $(RATES_DIR) --make "$(MAKE)" --part $(RATES_PART) --full $(RATES_CASE)

# The same monitors and parts on short pings, under ten minutes. The short
# cases arm no snapshot, whose 4,096 samples would take half an hour here.
RATES_SHORT_CASE ?= rates_short_1400
test-tb-rates-short:
	$(PYTHON) tests/tb/rates.py --build $(RATES_DIR) --make "$(MAKE)" --part $(RATES_PART) $(RATES_SHORT_CASE)

# The short case at 280 beams, in a build folder of its own so that it runs
# beside the 256-beam case
RATES_SHORT_280_CASE ?= rates_short_1400_280
test-tb-rates-short-280:
	$(PYTHON) tests/tb/rates.py --build $(BUILD)/tb_rates_280 --make "$(MAKE)" --part $(RATES_PART) \
	  $(RATES_SHORT_280_CASE)
