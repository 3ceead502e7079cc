# Flow scripts: place-and-route report, seed table, test runner, floorplan

FLOWCHECK_BUILD := $(BUILD)/flowcheck
CI_JOBS ?= 10

# Suites that run longest, started first
CI_FIRST ?= test-tb-resets test-tb-link test-tb-drift test-tb-duty test-tb-resets-tx test-tb-speeds \
            test-tb test-faults test-beam

.PHONY: test-flowcheck

test-flowcheck:
	mkdir -p $(FLOWCHECK_BUILD)
	$(PYTHON) tests/flow/test_flow.py --work $(FLOWCHECK_BUILD)/test
