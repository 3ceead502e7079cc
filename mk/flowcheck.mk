# Flow scripts: place-and-route report, seed table, test runner, floorplan

FLOWCHECK_BUILD := $(BUILD)/flowcheck
CI_JOBS ?= 6

# Suites known to run longest, started first by the parallel CI runner
CI_FIRST ?= test-tb test-faults test-beam

.PHONY: test-flowcheck

test-flowcheck:
	mkdir -p $(FLOWCHECK_BUILD)
	$(PYTHON) tests/flow/test_flow.py --work $(FLOWCHECK_BUILD)/test
