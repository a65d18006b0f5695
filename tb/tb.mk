# testbench, pulse-count and four-state reset simulations

BENCH_DIR := $(BUILD)/tb/bench
BENCH_TOP := barite_srch_tb
BENCH_PERIOD := 1.0
BENCH_JOBS ?= 3
BENCH_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.sv) $(wildcard tb/*.sv)

# one word per run, plusargs joined by commas as the sign-off command names them
BENCH_RUNS := \
  test=workload \
  test=registers,seed=3 \
  test=reset_core \
  test=reset_cap \
  test=reset_cfg \
  test=reset_all,seed=5 \
  test=reset_sweep,seed=7 \
  test=refused \
  test=crossing,seed=13 \
  test=limits \
  test=scan_modes

.PHONY: bench bench-build pulse-count reset-x

$(BENCH_DIR)/vsim: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(BENCH_JOBS) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o ../vsim $(BENCH_SOURCES)

bench-build: $(BENCH_DIR)/vsim

# every run must end with BENCH PASS; the simulator's own closing lines start with "- "
bench: $(BENCH_DIR)/vsim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="+$${run//,/ +}"; \
	  TIMEFORMAT='%R %U'; \
	  { time $(BENCH_DIR)/vsim $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$run.log 2>&1; } \
	    2> $(BENCH_DIR)/$$run.time || true; \
	  read -r wall cpu < $(BENCH_DIR)/$$run.time; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -n 1); \
	  printf '%-24s %6.1f s wall %6.1f s cpu  %s\n' "$$run" "$$wall" "$$cpu" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; then failed=1; fi; \
	done; \
	exit $$failed

pulse-count:
	bash scripts/pulse_count.sh

reset-x:
	bash scripts/reset_x.sh
