# The project's own checks on each level's latest netlist and database, and their
# tests on the bad inputs in tests/cases/checks

include tools/checks.mk

CHECK_DIR = $(BUILD)/checks
CHECK_RTL = $(RTL_SOURCES) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv)
CHECK_MACROS = $(wildcard rtl/macros/*.sv)
LANE_LEF_VIEW = $(LANE_DIR)/views/vpu_lane.lef

# latest layout of each level: the final one once it exists, else the placed one
latest = $(firstword $(wildcard $(1)/final/$(2).$(3)) $(1)/$(4).$(3))
LANE_CHECK_DEF ?= $(call latest,$(LANE_DIR),vpu_lane,def,6_detail_place)
LANE_CHECK_NETLIST ?= $(call latest,$(LANE_DIR),vpu_lane,v,6_detail_place)
LANE_CHECK_CHAINS ?= $(LANE_DIR)/reports/chains.tsv
TOP_CHECK_DEF ?= $(call latest,$(TOP_DIR),vpu_top,def,6_detail_place)
TOP_CHECK_NETLIST ?= $(call latest,$(TOP_DIR),vpu_top,v,6_detail_place)
TOP_CHECK_CHAINS ?= $(TOP_DIR)/reports/chains.tsv

# final layouts and their extracted parasitics
LANE_CLOCK_DATABASE ?= $(LANE_DIR)/final/vpu_lane.def
LANE_CLOCK_SPEF ?= $(LANE_DIR)/final/vpu_lane.spef
TOP_CLOCK_DATABASE ?= $(TOP_DIR)/final/vpu_top.def
TOP_CLOCK_SPEF ?= $(TOP_DIR)/final/vpu_top.spef
CLOCK_CORNER ?= SS

# final netlists and parasitics of both levels, for flat timing
TOP_TIMING_NETLIST ?= $(TOP_DIR)/final/vpu_top.v
TOP_TIMING_SPEF ?= $(TOP_DIR)/final/vpu_top.spef
LANE_TIMING_NETLIST ?= $(LANE_DIR)/final/vpu_lane.v
LANE_TIMING_SPEF ?= $(LANE_DIR)/final/vpu_lane.spef

# Test description: chain order from the latest layouts, TAP and BIST tables from the
# RTL. The chain order files stay in the build; the small tables are copied into
# doc/test only from the final layouts.
TEST_DESCRIPTION_DIR = $(BUILD)/testdesc
TEST_DESCRIPTION_STAMP = $(TEST_DESCRIPTION_DIR)/generated
LANE_CHAIN_ORDER = $(TEST_DESCRIPTION_DIR)/vpu_lane_chains.tsv
TOP_CHAIN_ORDER = $(TEST_DESCRIPTION_DIR)/vpu_top_chains.tsv
TEST_DESCRIPTION_TABLES = chains.rst scan_chains.tsv tap.rst tap_registers.tsv bist.rst bist_macros.tsv
TEST_DESCRIPTION_RTL = $(addprefix rtl/,vpu_pkg.sv vpu_tap.sv vpu_bist_ctrl.sv vpu_mbist.sv vpu_lane.sv vpu_context.sv)

$(TEST_DESCRIPTION_STAMP): scripts/test_description.py scripts/scan_chains.py $(TEST_DESCRIPTION_RTL) doc/interface.rst \
		$(LANE_CHECK_DEF) $(LANE_CHECK_NETLIST) $(TOP_CHECK_DEF) $(TOP_CHECK_NETLIST) $(LANE_LEF_VIEW)
	@mkdir -p $(TEST_DESCRIPTION_DIR)
	python3 scripts/test_description.py --lane-def $(LANE_CHECK_DEF) --lane-netlist $(LANE_CHECK_NETLIST) \
		--lane-lef $(LANE_LEF_VIEW) --lane-chains $(LANE_CHECK_CHAINS) --top-def $(TOP_CHECK_DEF) \
		--top-netlist $(TOP_CHECK_NETLIST) --top-chains $(TOP_CHECK_CHAINS) --out $(TEST_DESCRIPTION_DIR)
	@touch $@

$(LANE_CHAIN_ORDER) $(TOP_CHAIN_ORDER): $(TEST_DESCRIPTION_STAMP)

.PHONY: test-description
test-description: $(TEST_DESCRIPTION_STAMP)
	@test -f $(LANE_DIR)/final/vpu_lane.def && test -f $(TOP_DIR)/final/vpu_top.def \
		|| { echo "FAIL test description: the final layouts are missing"; exit 1; }
	cp $(addprefix $(TEST_DESCRIPTION_DIR)/,$(TEST_DESCRIPTION_TABLES)) doc/test/

CHECKS = checks-scan-chains checks-scan-shift checks-xcheck checks-vt checks-clock checks-bist checks-flat-timing checks-spares
.PHONY: checks test-checks checks-bist-rtl checks-bist-synth checks-vt-final checks-flat-timing-early $(CHECKS)

checks:
	@failed=""; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; echo "PASS checks"

# chain lengths, balance and hops, traced through the placed connectivity
checks-scan-chains:
	@mkdir -p $(CHECK_DIR)/scan_chains
	python3 scripts/scan_chains.py --level vpu_lane --def $(LANE_CHECK_DEF) --report $(CHECK_DIR)/scan_chains/vpu_lane.tsv
	python3 scripts/scan_chains.py --level vpu_top --def $(TOP_CHECK_DEF) --lane-def $(LANE_CHECK_DEF) \
		--lane-lef $(LANE_LEF_VIEW) --report $(CHECK_DIR)/scan_chains/vpu_top.tsv

# shift through every chain of the netlists, each flop checked against the test description's order
checks-scan-shift: $(LANE_CHAIN_ORDER) $(TOP_CHAIN_ORDER)
	python3 scripts/scan_shift.py --level vpu_lane --netlist $(LANE_CHECK_NETLIST) --def $(LANE_CHECK_DEF) \
		--chains $(LANE_CHECK_CHAINS) --order $(LANE_CHAIN_ORDER) --work $(CHECK_DIR)/scan_shift/vpu_lane \
		--simulator $(CHECK_NETLIST_SIM)
	python3 scripts/scan_shift.py --level vpu_top --netlist $(TOP_CHECK_NETLIST) --def $(TOP_CHECK_DEF) \
		--chains $(TOP_CHECK_CHAINS) --order $(TOP_CHAIN_ORDER) --lane-netlist $(LANE_CHECK_NETLIST) \
		--lane-def $(LANE_CHECK_DEF) --lane-lef $(LANE_LEF_VIEW) --lane-chains $(LANE_CHECK_CHAINS) \
		--work $(CHECK_DIR)/scan_shift/vpu_top --simulator $(CHECK_NETLIST_SIM)

# control outputs known after reset, on the RTL and on the netlists
checks-xcheck: $(BUILD)/rtl.f
	python3 scripts/xcheck.py --sources $(CHECK_RTL) --work $(CHECK_DIR)/xcheck/rtl --simulator $(CHECK_FOURSTATE_SIM)
	python3 scripts/xcheck.py --sources $(CHECK_MACROS) --netlists $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST) \
		--label "$(notdir $(TOP_CHECK_NETLIST)) netlists" --work $(CHECK_DIR)/xcheck/netlist --simulator $(CHECK_FOURSTATE_SIM)

# SLVT share over all levels, and the starting utilization at scan insertion
TOP_START_DEF ?= $(TOP_DIR)/3_scan_swap.def
LANE_START_DEF ?= $(LANE_DIR)/3_scan_swap.def
checks-vt:
	python3 scripts/vt_utilization.py --top-def $(TOP_CHECK_DEF) --lane-def $(LANE_CHECK_DEF) \
		--top-start-def $(TOP_START_DEF) --lane-start-def $(LANE_START_DEF) --lane-lef $(LANE_LEF_VIEW)

# skew and insertion delay of the built trees
checks-clock:
	python3 scripts/clock_tree.py --lane-database $(LANE_CLOCK_DATABASE) --lane-spef $(LANE_CLOCK_SPEF) \
		--top-database $(TOP_CLOCK_DATABASE) --top-spef $(TOP_CLOCK_SPEF) --lane-lef $(LANE_LEF_VIEW) \
		--corner $(CLOCK_CORNER) --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/clock_tree

# March C- on all 36 macros through the TAP, fault-free and with a stuck bit in lane 3's
# bank 6 and in restore buffer 0, on the RTL, the latest or the synthesized netlists
checks-bist-rtl: $(BUILD)/rtl.f
	python3 scripts/bist_tap.py --sources $(CHECK_RTL) --work $(CHECK_DIR)/bist/rtl --simulator $(CHECK_FOURSTATE_SIM)

checks-bist:
	python3 scripts/bist_tap.py --sources $(CHECK_MACROS) --netlists $(TOP_CHECK_NETLIST) $(LANE_CHECK_NETLIST) \
		--label "$(notdir $(TOP_CHECK_NETLIST)) netlists" --work $(CHECK_DIR)/bist/latest --simulator $(CHECK_FOURSTATE_SIM)

checks-bist-synth:
	python3 scripts/bist_tap.py --sources $(CHECK_MACROS) --netlists $(TOP_DIR)/synth/vpu_top.v $(LANE_DIR)/synth/vpu_lane.v \
		--label "synthesized netlists" --work $(CHECK_DIR)/bist/synth --simulator $(CHECK_FOURSTATE_SIM)

# the lanes flat in the top, by their own netlist and parasitics, every mode at SS and FF
checks-flat-timing:
	python3 scripts/flat_timing.py --top-netlist $(TOP_TIMING_NETLIST) --top-spef $(TOP_TIMING_SPEF) \
		--lane-netlist $(LANE_TIMING_NETLIST) --lane-spef $(LANE_TIMING_SPEF) --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/flat_timing

# SLVT share of the final netlists, all levels counted
checks-vt-final:
	python3 scripts/flat_timing.py --census --top-netlist $(TOP_TIMING_NETLIST) --lane-netlist $(LANE_TIMING_NETLIST) \
		--timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/vt_final

# The same before the top is routed, never a sign-off result: the top's newest
# database with parasitics estimated from its placement.
TOP_STAGE_DATABASES = $(wildcard $(foreach stage,10_eco 9_detail_route 8_global_route 7_1_test_clocks 7_clock_tree 6_detail_place,$(TOP_DIR)/$(stage).odb))
TOP_ESTIMATE_DATABASE ?= $(firstword $(if $(TOP_STAGE_DATABASES),$(shell ls -t $(TOP_STAGE_DATABASES))) $(TOP_DIR)/6_detail_place.odb)
checks-flat-timing-early:
	python3 scripts/flat_timing.py --development --estimate-from $(TOP_ESTIMATE_DATABASE) \
		--lane-netlist $(LANE_TIMING_NETLIST) --lane-spef $(LANE_TIMING_SPEF) --timer "$(CHECK_TIMER)" --work $(CHECK_DIR)/flat_timing_early

# every check above, seen to fail on its bad input
test-checks: $(BUILD)/rtl.f
	@python3 scripts/test_checks.py --simulator $(CHECK_NETLIST_SIM) --fourstate $(CHECK_FOURSTATE_SIM) --timer "$(CHECK_TIMER)" \
		--rtl $(RTL_SOURCES) --bench-cells $(wildcard tb/cells/*.sv) --work $(CHECK_DIR)/tests

# Spare cells: the farthest any cell stands from a spare of each kind, at
# most one and a half tile pitches of the spare grid, and spares within reach
# of each gate of the vfmul zero addend in the lane, whose form is derived
# again from the lane's layout
SPARE_LEFS = $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
LANE_SPARE_REACH_UM = 30.7
TOP_SPARE_REACH_UM = 61.4
LANE_SPARES ?= $(LANE_DIR)/final/vpu_lane_spares.tsv
TOP_SPARES ?= $(TOP_DIR)/final/vpu_top_spares.tsv
checks-spares:
	@mkdir -p $(CHECK_DIR)/spares
	python3 scripts/spare_reach.py --level vpu_lane --def $(LANE_CHECK_DEF) --lef $(SPARE_LEFS) --spares $(LANE_SPARES) \
		--limit $(LANE_SPARE_REACH_UM) --json $(CHECK_DIR)/spares/vpu_lane.json
	python3 scripts/spare_reach.py --level vpu_top --def $(TOP_CHECK_DEF) --lef $(SPARE_LEFS) $(LANE_LEF_VIEW) --spares $(TOP_SPARES) \
		--limit $(TOP_SPARE_REACH_UM) --json $(CHECK_DIR)/spares/vpu_top.json
	python3 scripts/spare_fix_reach.py form --def $(LANE_CHECK_DEF) --spef $(LANE_CLOCK_SPEF) \
		--out $(CHECK_DIR)/spares/vfmul_zero_addend.tsv --work $(CHECK_DIR)/spares/form
	python3 scripts/spare_fix_reach.py check --def $(LANE_CHECK_DEF) --spares $(LANE_SPARES) --form $(CHECK_DIR)/spares/vfmul_zero_addend.tsv
