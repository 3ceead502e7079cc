# Sonar head image

BUILD ?= build
PYTHON ?= python3

.PHONY: all test lint sim synth pnr pack model release clean

all: test

$(BUILD):
	mkdir -p $(BUILD)

-include mk/*.mk

clean:
	rm -rf $(BUILD)/*

# Checks run by continuous integration, side by side except where suites
# share a build folder; synthesis and the packer run beside the others, and
# the routed pack is left to the release
CI_SINGLE     := lint-tx lint-sdram lint-fan lint-fan2 lint-link lint-ddc lint-beam lint-host
CI_COUNTED    := test-pins test-model test-modeltest test-tables test-tx test-clock-reset \
                 test-sdram test-fan test-fan2 test-link test-common test-ddc test-beam test-host \
                 netlist-beam netlist-ddc netlist-link netlist-fan2 test-bus-sync test-tb test-tb-speeds test-tb-resets test-tb-resets-tx test-tb-first-access test-tb-280 test-tb-link \
                 test-tb-duty test-tb-drift test-tb-host test-tb-commands test-tb-rx-delay test-tb-rates-short test-tb-rates-short-280 \
                 test-tb-restart \
                 test-faults test-flowcheck test-survey
CI_BACKGROUND := synth-pack

ci:
	$(PYTHON) scripts/run_tests.py --jobs $(CI_JOBS) --first $(CI_FIRST) --background $(CI_BACKGROUND) \
	  --single $(CI_SINGLE) \
	  --counted $(CI_COUNTED)

test: ci
