# Lane testbench: its generated cases, and its runs in Verilator (as the sign-off builds it)
# and in the four-state simulator

LANE_BENCH_DIR = $(BUILD)/bench/lane
LANE_BENCH_RUNS = integer float memory hazard chain spill reset random random_b
LANE_BENCH_SOURCES = rtl/macros/fakeregfile_128x64.sv $(wildcard tb/cells/*.sv) $(RTL_SOURCES) tb/vpu_lane_bench.sv
LANE_BENCH_THREADS ?= 2

.PHONY: lane-cases lane-bench lane-bench-fourstate

lane-cases:
	python3 model/gen_lane_cases.py

$(LANE_BENCH_DIR)/obj/vpu_lane_bench: $(LANE_BENCH_SOURCES)
	@mkdir -p $(LANE_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j $(LANE_BENCH_THREADS) --top-module vpu_lane_bench \
		--Mdir $(LANE_BENCH_DIR)/obj -o vpu_lane_bench $^ > $(LANE_BENCH_DIR)/build.log 2>&1 \
		|| { grep %Error $(LANE_BENCH_DIR)/build.log | head -20; exit 1; }

lane-bench: $(LANE_BENCH_DIR)/obj/vpu_lane_bench
	@failed=0; for run in $(LANE_BENCH_RUNS); do \
		$(LANE_BENCH_DIR)/obj/vpu_lane_bench +test=$$run +period_ns=0.9009 > $(LANE_BENCH_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS' $(LANE_BENCH_DIR)/$$run.log; then echo "pass $$run"; else echo "FAIL $$run"; failed=1; fi; \
	done; exit $$failed

lane-bench-fourstate:
	@failed=0; for run in $(LANE_BENCH_RUNS); do \
		CHECK_THREADS=$(LANE_BENCH_THREADS) tools/check_sim.sh $(CHECK_FOURSTATE_SIM) $(LANE_BENCH_DIR)/fourstate/$$run \
			vpu_lane_bench $(LANE_BENCH_SOURCES) -- +test=$$run +period_ns=0.9009; \
		if grep -q '^BENCH PASS' $(LANE_BENCH_DIR)/fourstate/$$run/run.log; then echo "pass $$run"; \
		else echo "FAIL $$run"; failed=1; fi; \
	done; exit $$failed
