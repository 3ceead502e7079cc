# Flow scripts: place-and-route report, seed table, pack gate, test runner, flow options

FLOWCHECK_BUILD := $(BUILD)/flowcheck

# Chains side by side on the 15 cores of the CI machine. Once the shared
# testbench build exists, the nine top-level suites run 13 simulations of
# one core each, so with synthesis and one more chain the cores are full.
# More chains would share the cores with test-tb-link, whose 30 ms of
# simulated time set the wall time of CI.
CI_JOBS ?= 10

# Suites started first: every top-level suite, so that all of them wait for
# the one shared build, then the longest of the others
CI_FIRST ?= test-tb-link test-tb-speeds test-tb-280 test-tb-restart test-tb-resets-tx test-tb-resets test-tb-first-access test-tb-duty test-tb \
            test-tb-drift test-tb-host test-tb-commands test-tb-rx-delay test-fan2 test-faults test-beam

.PHONY: test-flowcheck

test-flowcheck:
	mkdir -p $(FLOWCHECK_BUILD)
	$(PYTHON) tests/flow/test_flow.py --work $(FLOWCHECK_BUILD)/test
	$(PYTHON) tests/flow/test_identity.py --work $(FLOWCHECK_BUILD)/identity
	$(PYTHON) tests/flow/test_check_crossings.py --work $(FLOWCHECK_BUILD)/crossings
	$(PYTHON) tests/flow/test_review_table.py --work $(FLOWCHECK_BUILD)/review
	$(PYTHON) tests/flow/test_io_budget.py --work $(FLOWCHECK_BUILD)/io_budget
	$(PYTHON) tests/flow/test_congestion_report.py --work $(FLOWCHECK_BUILD)/congestion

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
	  --output $(SURVEY_BUILD)/$(notdir $(SURVEY_RUN))/survey.txt $(if $(SURVEY_MARGIN),--margin $(SURVEY_MARGIN))
