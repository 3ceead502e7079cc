# Model unit tests

.PHONY: test-modeltest


test-modeltest:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q tests/model
