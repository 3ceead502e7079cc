# Delay tables, exact beamformer and delay quantum study

TABLES_BUILD := $(BUILD)/tables
TABLES_CI_CASES := near_1500 near_1400 near_1600 near_1400_280 aperture_1500 sweep_1500

.PHONY: test-tables tables-report cases-tables stimulus-tables qstudy-tables full-tables


test-tables:
	$(PYTHON) model/check_tables.py

# Record counts of the six production tables
tables-report:
	mkdir -p $(TABLES_BUILD)
	cd model && $(PYTHON) -m sonar.tables --write ../$(TABLES_BUILD)

# Rewrite the committed case files
cases-tables:
	$(PYTHON) model/make_cases.py --check

# Stimulus and expected outputs of the CI cases
stimulus-tables:
	mkdir -p $(TABLES_BUILD)/stimulus
	for name in $(TABLES_CI_CASES); do \
	  (cd model && $(PYTHON) -m sonar.chain ../tests/cases/$$name.json ../$(TABLES_BUILD)/stimulus/$$name) || exit 1; \
	done

# Delay quantum study, about 15 minutes
qstudy-tables:
	mkdir -p $(TABLES_BUILD)
	$(PYTHON) model/qstudy.py --pulses 1 2 4 6 7 8 12 16 --output $(TABLES_BUILD)/qstudy_256.json
	$(PYTHON) model/qstudy.py --beams 280 --pulses 7 8 --quantum-pulses --output $(TABLES_BUILD)/qstudy_280.json

# Full-length ping, outside CI
full-tables:
	mkdir -p $(TABLES_BUILD)/stimulus
	cd model && $(PYTHON) -m sonar.chain ../tests/cases/full_1500.json ../$(TABLES_BUILD)/stimulus/full_1500
