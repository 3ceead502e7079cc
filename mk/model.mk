# Bit-exact model

.PHONY: test-model coeffs-model break-model


test-model: | $(BUILD)
	$(PYTHON) tests/model_smoke/run_smoke.py --work $(BUILD)/model/smoke

coeffs-model:
	$(PYTHON) model/gen_coeffs.py

# Feed each check a bad input in turn, which it must reject
break-model: | $(BUILD)
	@for check in $$($(PYTHON) tests/model_smoke/run_smoke.py --list); do \
	  if $(PYTHON) tests/model_smoke/run_smoke.py --work $(BUILD)/model/smoke --only $$check --break $$check >/dev/null; then \
	    echo "NOT CAUGHT $$check"; exit 1; \
	  else echo "caught $$check"; fi; \
	done
