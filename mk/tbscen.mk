# Top-level scenarios through the pins

# Each target has its own build folder, so targets can run side by side.
# The folder is named to the inner make too, which does not see TB_DIR
# when it is set on the command line of the outer one.
TBSCEN_RUN = $(PYTHON) tests/tb/run_scenario.py --build $(TBSCEN_DIR) --make "$(MAKE) TB_DIR=$(TBSCEN_DIR)"

.PHONY: test-tb-link test-tb-link-power test-tb-duty test-tb-drift test-tb-host test-tb-scenarios

# Link dropped during a pulse and during reception, and beside it the lane
# eyes through a drop and a link reset, with the identity words
test-tb-link: TBSCEN_DIR := $(BUILD)/tb_link
test-tb-link:
	$(TBSCEN_RUN) link_a link_eye

# The same after two more power-ups, one with two bit periods of lane skew,
# and range zero compared across these and a run of test-tb-link's case,
# which is run again here so that a release run has it from this RTL
test-tb-link-power: TBSCEN_DIR := $(BUILD)/tb_link
test-tb-link-power:
	$(TBSCEN_RUN) link_a link_b link_skew --range-zero link_a link_b link_skew

# Longest pulse at the shortest ping period across a tx reset and a PLL C loss
test-tb-duty: TBSCEN_DIR := $(BUILD)/tb_duty
test-tb-duty:
	$(TBSCEN_RUN) duty

# Oscillators at the ends of their tolerances, in both directions
test-tb-drift: TBSCEN_DIR := $(BUILD)/tb_drift
test-tb-drift:
	$(TBSCEN_RUN) drift_up drift_down

# ARP, ICMP echo, bad frames, session restart and delayed duplicates
test-tb-host: TBSCEN_DIR := $(BUILD)/tb_host
test-tb-host:
	$(TBSCEN_RUN) host

# Every scenario, each run whatever the others gave, failing if any failed
test-tb-scenarios:
	status=0; for target in test-tb-link test-tb-link-power test-tb-duty test-tb-drift test-tb-host; do \
	  $(MAKE) $$target || status=1; done; exit $$status
