# Top testbench: its generated cases and its runs in the simulator

BENCH_DIR = $(BUILD)/bench/top
BENCH_RUNS = workload spill_stall integer float memory context reset_core reset_ring bist backpressure random lane_export
BENCH_SOURCES = tb/vpu_tb_l2.sv tb/vpu_tb_ring.sv tb/vpu_tb_jtag.sv tb/vpu_tb_op.sv tb/vpu_tb_scoreboard.sv tb/vpu_tb.sv

.PHONY: cases bench

cases:
	python3 model/gen_cases.py

$(BENCH_DIR)/obj/vpu_tb: $(RTL_SOURCES) $(wildcard rtl/macros/*.sv) $(wildcard tb/cells/*.sv) $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -j 4 --top-module vpu_tb --Mdir $(BENCH_DIR)/obj -o vpu_tb $^ > $(BENCH_DIR)/build.log 2>&1 || { grep %Error $(BENCH_DIR)/build.log | head -20; exit 1; }

bench: $(BENCH_DIR)/obj/vpu_tb
	@failed=0; for run in $(BENCH_RUNS); do \
		$(BENCH_DIR)/obj/vpu_tb +test=$$run +period_ns=0.9009 > $(BENCH_DIR)/$$run.log 2>&1; \
		if grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log; then echo "pass $$run"; else echo "FAIL $$run"; failed=1; fi; \
		grep '^FIGURE' $(BENCH_DIR)/$$run.log || true; \
	done; exit $$failed
