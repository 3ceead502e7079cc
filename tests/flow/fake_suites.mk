# Stand-in suites for the runner tests

BUILD ?= build
SHARED := $(BUILD)/shared
ALONE  := $(BUILD)/alone

.PHONY: fake-pass fake-fail fake-silent fake-exit fake-hang fake-first fake-second fake-lone fake-lint

fake-pass:
	@echo "PASS one"
	@echo "PASS two"
	@echo "2 passed, 0 failed"

fake-fail:
	@echo "PASS one"
	@echo "FAIL two"
	@echo "1 passed, 1 failed"

# Counted suite that prints its checks but no summary
fake-silent:
	@echo "PASS one"

# Summary says clean, exit status does not
fake-exit:
	@echo "1 passed, 0 failed"
	@exit 2

fake-hang:
	@sleep 30

# Two suites writing one folder, which must not overlap
fake-first:
	@mkdir -p $(SHARED)
	@echo "start first" >> $(SHARED)/order.txt; sleep 1; echo "end first" >> $(SHARED)/order.txt
	@echo "1 passed, 0 failed"

fake-second:
	@mkdir -p $(SHARED)
	@echo "start second" >> $(SHARED)/order.txt; sleep 1; echo "end second" >> $(SHARED)/order.txt
	@echo "1 passed, 0 failed"

fake-lone:
	@mkdir -p $(ALONE)
	@sleep 1
	@echo "1 passed, 0 failed"

fake-lint:
	@echo "fake-lint: clean"
