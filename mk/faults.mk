# Planted faults, each of which the tests must catch

.PHONY: test-faults

test-faults:
	mkdir -p $(BUILD)/faults
	$(PYTHON) scripts/plant_faults.py check --work $(BUILD)/faults --jobs 4
