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

# Timing survey of a routed run, and its own check on a small routed probe
SURVEY_BUILD := $(BUILD)/survey
SURVEY_RUN   ?= $(PNR_BUILD)

.PHONY: test-survey survey

test-survey:
	mkdir -p $(SURVEY_BUILD)
	$(PYTHON) tests/flow/test_timing_survey.py --work $(SURVEY_BUILD)/test

survey:
	mkdir -p $(SURVEY_BUILD)/$(notdir $(SURVEY_RUN))
	$(PYTHON) scripts/timing_survey.py $(SURVEY_RUN) --work $(SURVEY_BUILD)/$(notdir $(SURVEY_RUN)) \
	  --output $(SURVEY_BUILD)/$(notdir $(SURVEY_RUN))/survey.txt
