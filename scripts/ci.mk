# Continuous integration: what a landing must pass. The README's test command is `make ci`.

SIGNOFF = signoff run
CI_TOP_STAGE ?= route-top
CI_LANE_STAGE ?= route-lane

.PHONY: ci ci-parallel ci-function ci-function-lane ci-function-top ci-flow ci-early ci-equiv ci-floorplan ci-gate test-ci-gate

# lock, design, bench, coverage and mutants of both levels, each with its own bench
ci-function: ci-function-lane ci-function-top

ci-function-lane:
	$(SIGNOFF) signoff/vpu_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_lane_function

ci-function-top:
	$(SIGNOFF) signoff/vpu_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/ci_top_function

# the flow at full size, each level as far as it goes
ci-flow:
	$(MAKE) $(CI_LANE_STAGE)
	$(MAKE) $(CI_TOP_STAGE)

ci-early: ci-flow
	$(SIGNOFF) signoff/vpu_lane.toml --early $(LANE_DIR)/6_detail_place.def --out $(BUILD)/signoff/ci_lane_early
	$(SIGNOFF) signoff/vpu_top.toml --early $(TOP_DIR)/6_detail_place.def --out $(BUILD)/signoff/ci_top_early

ci-equiv: ci-flow
	$(MAKE) equiv-lane equiv-top

ci-floorplan: ci-flow
	$(MAKE) check-floorplan

ci-gate: ci-flow
	python3 scripts/ci_gate.py vpu_lane=$(LANE_DIR) vpu_top=$(TOP_DIR)

# the gate must fail on a report with an unlisted negative slack
test-ci-gate:
	! python3 scripts/ci_gate.py bad=tests/cases/ci_gate --pending /dev/null > /dev/null
	! python3 scripts/ci_gate.py missing=tests/cases/ci_gate/none --pending /dev/null > /dev/null

# The function checks and the flow share no files, so they run side by side.
ci-parallel:
	$(MAKE) -j 3 ci-function-lane ci-function-top ci-flow

ci: lint test-checks checks-bist-rtl test-ci-gate
	$(MAKE) ci-parallel
	$(MAKE) ci-early ci-equiv ci-floorplan ci-gate
