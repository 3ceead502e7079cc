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

# Checks run by continuous integration, in one list
CI_SINGLE  := lint-tx lint-sdram lint-fan
CI_COUNTED := test-pins test-model test-tables test-tx test-clock-reset test-sdram test-fan \
              test-faults synth

ci:
	$(PYTHON) scripts/run_tests.py --single $(CI_SINGLE) --counted $(CI_COUNTED)

test: ci
