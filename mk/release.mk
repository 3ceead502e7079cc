# Full-size runs of a release, from a clean checkout, outside CI

.PHONY: release release-check-clean release-check-tools crossings-seeds

RELEASE_BUILD   := $(BUILD)/release
RELEASE_SUMMARY ?= $(RELEASE_BUILD)/summary.txt

# Chains side by side on the 15 cores. pnr-seeds and coverage-tb take four
# cores each, test-tb-rates two and the others one or two, so seven chains
# keep the cores busy without sharing them; the longest chains start first.
RELEASE_JOBS  ?= 7
RELEASE_FIRST ?= test-tb-rates pnr-seeds test-gate coverage-tb test-tb-full test-tb-payload test-tb-sweep

# Seconds a part may take; pnr-seeds stops each seed at PNR_TIME_LIMIT, and
# test-tb-rates, the longest part, takes over two hours
RELEASE_TIMEOUT ?= 18000

# The rate part runs the 280-beam fan of the second release
RELEASE_RATES_CASE ?= rates_full_1400_280

release-check-clean:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "FAIL the checkout has uncommitted changes"; exit 1; }

release-check-tools:
	@status=0; for tool in yosys nextpnr-ecp5 ecppack ecpbram ecpunpack git verilator iverilog; do \
	  command -v $$tool > /dev/null || { echo "FAIL $$tool is not installed"; status=1; }; \
	done; \
	command -v rumur > /dev/null || { echo "FAIL rumur is not installed (make model needs Debian's rumur package)"; status=1; }; \
	exit $$status

# Parts of the release. The runner chains parts that share a build folder,
# so crossings-seeds and pack, which read the routed seeds of build/flow,
# run after pnr-seeds in this order, and every other part runs beside them.
release: release-check-clean release-check-tools
	$(PYTHON) scripts/run_tests.py --logs $(RELEASE_BUILD) --jobs $(RELEASE_JOBS) --timeout $(RELEASE_TIMEOUT) \
	  --make "make RATES_CASE=$(RELEASE_RATES_CASE)" \
	  --first $(RELEASE_FIRST) --summary $(RELEASE_SUMMARY) \
	  --counted pnr-seeds crossings-seeds pack test-tb-full test-tb-rates test-tb-sweep test-tb-payload \
	  test-tb-link-power test-gate coverage-tb xcheck-tb model

crossings-seeds:
	@status=0; for seed in $(SEEDS); do \
	  $(PYTHON) scripts/check_crossings.py $(FLOW_BUILD)/seed$$seed || status=1; \
	done; exit $$status
