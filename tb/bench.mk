# Testbench: make bench (Verilator, every run) and make bench-4state (the four-state simulator)

BENCH_DIR := build/bench
BENCH_TOP := penola_dsc_tb
BENCH_SRC := tb/penola_dsc_tb.sv
BENCH_TESTS := workload unaligned_step one_lane_step table_access presetn_transfer deferral \
               rst_mid_traffic resets_together saturation late_epoch registers long_count
BENCH_SEED ?= 1
BENCH_PERIOD_NS := 7.8125
BENCH_RAND_RESET ?= 0

# Kit models, read in place
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MODELS := \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

BENCH_FILELIST ?= rtl/files.f
BENCH_RTL := $(shell cat $(BENCH_FILELIST) 2>/dev/null)
BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
VERILATOR ?= verilator
BENCH_SIM = env SIM_TOOL=$(SIM_TOOL) tools/sim_bench.sh

.PHONY: bench bench-4state bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SRC) $(BENCH_RTL) $(BENCH_FILELIST) tb/bench.mk
	@mkdir -p $(BENCH_DIR)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j 8 \
		--top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
		-f $(BENCH_FILELIST) $(BENCH_MODELS) $(BENCH_SRC) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

# Each run passes only if its last line is BENCH PASS
bench: $(BENCH_BIN)
	@fail=0; for t in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/$$t.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BIN) +test=$$t +seed=$(BENCH_SEED) +verilator+rand+reset+$(BENCH_RAND_RESET) \
			+period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		secs=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			printf '%-18s pass  %6.2f s\n' $$t $$secs; \
		else \
			printf '%-18s FAIL  %6.2f s  %s\n' $$t $$secs "$$(grep -m1 -E 'ERROR|%Error' $$log)"; fail=1; \
		fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log; \
	exit $$fail

# The same runs in four states, each from a random start of the design's registers
bench-4state:
	@mkdir -p $(BENCH_DIR)/four_state
	@fail=0; for t in $(BENCH_TESTS); do \
		log=$(BENCH_DIR)/four_state/$$t.log; \
		$(BENCH_SIM) $(BENCH_TOP) penola_dsc $(BENCH_SEED) -f $(BENCH_FILELIST) $(BENCH_MODELS) $(BENCH_SRC) -- \
			+test=$$t +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
			echo "$$t pass"; \
		else \
			echo "$$t FAIL: $$(grep -m1 -E 'ERROR|rror' $$log)"; fail=1; \
		fi; \
	done; \
	exit $$fail
