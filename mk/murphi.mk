# Murphi models of the host protocol and the slot pipeline, outside CI

.PHONY: model

model:
	mkdir -p $(BUILD)/murphi
	$(PYTHON) scripts/run_murphi.py $(BUILD)/murphi
