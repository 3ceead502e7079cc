# Full-size runs of a release, from a clean checkout, outside CI

.PHONY: release release-check-clean

release-check-clean:
	@test -z "$$(git status --porcelain --untracked-files=no)" || \
	  { echo "FAIL the checkout has uncommitted changes"; exit 1; }

release: release-check-clean
	$(PYTHON) scripts/run_tests.py --logs $(BUILD)/release \
	  --counted pnr-seeds crossings-seeds test-tb-full test-tb-sweep test-tb-payload test-tb-link-power test-gate \
	  coverage-tb xcheck-tb model pack

crossings-seeds:
	@status=0; for seed in $(SEEDS); do \
	  $(PYTHON) scripts/check_crossings.py $(FLOW_BUILD)/seed$$seed || status=1; \
	done; exit $$status
