# Sign-off of the whole unit: every level rebuilt to GDS, the sign-off command on
# each level, then the project's own checks on the final views

SIGNOFF_RUN = signoff run
SIGNOFF_JOBS ?= 4
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run's figures
SIGNOFF_RECORD ?=
SIGNOFF_ITEM_DIR = $(BUILD)/signoff/items
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
TOP_FINAL = $(TOP_DIR)/final

# The own checks read the final views only. A missing one fails its check
# instead of falling back to a placed database.
FINAL_VIEWS = LANE_CHECK_DEF=$(LANE_FINAL)/vpu_lane.def LANE_CHECK_NETLIST=$(LANE_FINAL)/vpu_lane.v \
	TOP_CHECK_DEF=$(TOP_FINAL)/vpu_top.def TOP_CHECK_NETLIST=$(TOP_FINAL)/vpu_top.v \
	LANE_CLOCK_DATABASE=$(LANE_FINAL)/vpu_lane.def TOP_CLOCK_DATABASE=$(TOP_FINAL)/vpu_top.def \
	LANE_CLOCK_SPEF=$(LANE_FINAL)/vpu_lane.spef TOP_CLOCK_SPEF=$(TOP_FINAL)/vpu_top.spef \
	LANE_LEF_VIEW=$(LANE_DIR)/views/vpu_lane.lef

# in this order; one sign-off run at a time
SIGNOFF_ITEMS = route-lane route-top signoff-lane signoff-top $(filter-out checks-vt,$(CHECKS)) \
	checks-vt-placed checks-vt-final checks-clock-fast test-checks test-description handoff test-handoff

.PHONY: signoff signoff-lane signoff-top checks-vt-placed checks-clock-fast

# Every item runs, whatever failed before it, and the summary names each one.
signoff:
	@mkdir -p $(SIGNOFF_ITEM_DIR)
	@rm -f $(SIGNOFF_ITEM_DIR)/*.log $(SIGNOFF_ITEM_DIR)/*.code $(SIGNOFF_ITEM_DIR)/summary.txt
	@for item in $(SIGNOFF_ITEMS); do \
		echo "==== $$item"; \
		{ $(SIGNOFF_MAKE) $$item $(FINAL_VIEWS); echo $$? > $(SIGNOFF_ITEM_DIR)/$$item.code; } 2>&1 | tee $(SIGNOFF_ITEM_DIR)/$$item.log; \
		code=$$(cat $(SIGNOFF_ITEM_DIR)/$$item.code 2>/dev/null || echo 1); \
		verdict=$$(grep -E '^(SIGNOFF [A-Z]+|PASS|FAIL)' $(SIGNOFF_ITEM_DIR)/$$item.log | tail -1); \
		[ -n "$$verdict" ] || verdict=$$(tail -1 $(SIGNOFF_ITEM_DIR)/$$item.log); \
		if [ "$$code" = 0 ]; then result=PASS; else result=FAIL; fi; \
		printf '%s %-20s %s\n' $$result $$item "$$verdict" >> $(SIGNOFF_ITEM_DIR)/summary.txt; \
	done
	@echo "==== summary"
	@cat $(SIGNOFF_ITEM_DIR)/summary.txt
	@if grep -q '^FAIL' $(SIGNOFF_ITEM_DIR)/summary.txt; then echo "FAIL signoff: $$(grep -c '^FAIL' $(SIGNOFF_ITEM_DIR)/summary.txt) items failed"; exit 1; fi
	@echo "PASS signoff: every item passed"

signoff-lane:
	$(SIGNOFF_RUN) signoff/vpu_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vpu_lane

signoff-top:
	$(SIGNOFF_RUN) signoff/vpu_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/vpu_top

# The starting utilization is judged at scan insertion and the placed one printed
# beside it; the final cells' SLVT share is judged on the final netlists.
checks-vt-placed:
	$(SIGNOFF_MAKE) checks-vt TOP_CHECK_DEF=$(TOP_DIR)/6_detail_place.def LANE_CHECK_DEF=$(LANE_DIR)/6_detail_place.def \
		LANE_LEF_VIEW=$(LANE_DIR)/placed_views/vpu_lane.lef

# the clock trees at the fast corner too
checks-clock-fast:
	$(SIGNOFF_MAKE) checks-clock CLOCK_CORNER=FF
