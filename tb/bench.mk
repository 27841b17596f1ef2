# Testbench of match_engine: every run in Verilator, or in the four-state simulator

BENCH_RUNS ?= workload restores paced interleave store_full config_mid distances spill_fill backpressure resets \
	store_spill backlog
BENCH_DIR := $(BUILD)/tb
BENCH_THREADS ?= 2
BENCH_PERIOD_NS := 0.909
BENCH_SOURCES = $(TOP_RTL) $(sort $(wildcard rtl/macros/*.v)) $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/*.sv))

# Prints each run's verdict line and time, and fails if any run did not end with BENCH PASS.
# $(1) command that runs one bench run, with the run's name in $$run
define bench_loop
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		start=$$(date +%s.%N); \
		$(1) > $(BENCH_DIR)/$(2)$$run.log 2>&1; \
		seconds=$$(awk -v start=$$start -v stop=$$(date +%s.%N) 'BEGIN { print stop - start }'); \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_DIR)/$(2)$$run.log | tail -n 1); \
		figures=$$(grep -E "^FIGURE (latency|lane|restore|port|rehash|backlog)" $(BENCH_DIR)/$(2)$$run.log | cut -d' ' -f2- | paste -sd, -); \
		printf "%-14s %-60s %6.1f s  %s\n" "$$run" "$${verdict:-no verdict}" "$$seconds" "$$figures"; \
		if [ "$$verdict" != "BENCH PASS" ]; then \
			failed=1; \
			grep -m 3 "^ERROR" $(BENCH_DIR)/$(2)$$run.log | sed 's/^/    /'; \
		fi; \
	done; \
	exit $$failed
endef

$(BENCH_DIR)/verilator/Vmatch_engine_tb: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_THREADS) \
		--top-module match_engine_tb -Mdir $(@D) $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| { grep -m 20 "%Error" $(BENCH_DIR)/verilator.log; exit 1; }

.PHONY: bench bench-four-state
bench: $(BENCH_DIR)/verilator/Vmatch_engine_tb
	$(call bench_loop,$< +test=$$run +period_ns=$(BENCH_PERIOD_NS),)

$(BENCH_DIR)/files.f: $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@printf "%s\n" $(BENCH_SOURCES) > $@

bench-four-state: $(BENCH_DIR)/files.f
	$(call bench_loop,$(call SIM_RUN,$<,match_engine_tb,1,--timescale 1ns/1ps +test=$$run +period_ns=$(BENCH_PERIOD_NS)),four_state_)
