# Pin, bank and clock plan

PINS_BUILD = $(BUILD)/pins

.PHONY: test-pins check-pins

check-pins:
	$(PYTHON) scripts/check_pins.py constraints/sonar.lpf

test-pins:
	mkdir -p $(PINS_BUILD)
	$(PYTHON) tests/pins/test_pins.py --scratch $(PINS_BUILD)

