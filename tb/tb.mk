# testbench, pulse-count and four-state reset simulations

BENCH_DIR := $(BUILD)/tb/bench
BENCH_TOP := barite_srch_tb
BENCH_PERIOD := 1.0
BENCH_JOBS ?= 3
BENCH_SOURCES := $(wildcard rtl/*.sv) $(wildcard tb/cells/*.v) $(wildcard tb/macros/*.sv) $(filter-out tb/scan_shift_tb.sv,$(wildcard tb/*.sv))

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
  test=reset_refs \
  test=scan_modes

.PHONY: bench bench-build pulse-count reset-x scan-shift scan-shift-fail scan-shift-fail-broken scan-shift-fail-bridged \
  pulse-count-netlist pulse-count-netlist-fail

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

# gate-level simulations, on a Verilog netlist or a database (.odb)
NETLIST ?= build/eco/results/6_final.v
NETLIST_BUILD ?= build/tb/netlist

pulse-count-netlist:
	bash scripts/pulse_count.sh --netlist $(NETLIST) --build $(NETLIST_BUILD)/pulse_count

# scan_en moved while scan_clk is high must give wrong root pulses
pulse-count-netlist-fail:
	@mkdir -p $(NETLIST_BUILD)/pulse_count_case
	@status=0; bash scripts/pulse_count.sh --netlist $(NETLIST) --build $(NETLIST_BUILD)/pulse_count_case \
		tests/cases/pulse_count/scan_en_while_high.txt > $(NETLIST_BUILD)/pulse_count_case/check.log || status=$$?; \
	cat $(NETLIST_BUILD)/pulse_count_case/check.log; \
	if [ $$status -eq 0 ]; then echo "pulse count passed scan_en moved in the high phase"; exit 1; fi
	grep -q 'PULSE FAIL mode capture' $(NETLIST_BUILD)/pulse_count_case/check.log

# every chain at once, each scan input from its own stream of SCAN_SEED, for
# the longest chain plus SCAN_MARGIN cycles
SCAN_SEED ?= 1
SCAN_MARGIN ?= 64
SCAN_PLUSARGS = +seed=$(SCAN_SEED) +margin=$(SCAN_MARGIN)

scan-shift:
	bash scripts/scan_shift.sh $(NETLIST) $(NETLIST_BUILD)/scan_shift $(SCAN_PLUSARGS)

# Both cases must fail, side by side with make -j 2.
scan-shift-fail: scan-shift-fail-broken scan-shift-fail-bridged

# A copy of the netlist with chain 3 forked by a moved scan input and a scan
# enable of chain 9 tied low: chain 3 in the trace and chains 3 and 9 in the
# simulation, every other chain passing.
scan-shift-fail-broken:
	@mkdir -p $(NETLIST_BUILD)/scan_shift_case
	@status=0; bash scripts/scan_shift.sh --edit tests/cases/broken_scan.py $(NETLIST) \
		$(NETLIST_BUILD)/scan_shift_case $(SCAN_PLUSARGS) > $(NETLIST_BUILD)/scan_shift_case/check.log || status=$$?; \
	cat $(NETLIST_BUILD)/scan_shift_case/check.log; \
	if [ $$status -eq 0 ]; then echo "scan shift passed a broken netlist"; exit 1; fi
	grep -q '^FAIL chain  3 .*forks at net' $(NETLIST_BUILD)/scan_shift_case/check.log
	grep -q '^chain  9 .* inverters' $(NETLIST_BUILD)/scan_shift_case/check.log
	grep -q '^chain  3 FAIL, not traced' $(NETLIST_BUILD)/scan_shift_case/check.log
	grep -q '^chain  9 length .* FAIL' $(NETLIST_BUILD)/scan_shift_case/check.log
	grep -q '^scan shift: 14 passed, 2 failed$$' $(NETLIST_BUILD)/scan_shift_case/check.log

# A copy whose chain 4 takes chain 5's ones at its first flop, as a bridge
# that pulls high would. The trace sees every chain whole, and with chain 5
# held low chain 4 shifts correctly, so only chain 4 under all chains at once
# may fail.
scan-shift-fail-bridged:
	@mkdir -p $(NETLIST_BUILD)/scan_shift_bridged
	@status=0; bash scripts/scan_shift.sh --edit tests/cases/bridged_scan.py $(NETLIST) \
		$(NETLIST_BUILD)/scan_shift_bridged $(SCAN_PLUSARGS) > $(NETLIST_BUILD)/scan_shift_bridged/check.log || status=$$?; \
	cat $(NETLIST_BUILD)/scan_shift_bridged/check.log; \
	if [ $$status -eq 0 ]; then echo "scan shift passed a bridged netlist"; exit 1; fi
	! grep -q '^FAIL' $(NETLIST_BUILD)/scan_shift_bridged/check.log
	grep -q '^chain  4 .* inverters' $(NETLIST_BUILD)/scan_shift_bridged/check.log
	grep -q '^chain  4 length .* FAIL' $(NETLIST_BUILD)/scan_shift_bridged/check.log
	grep -q '^scan shift: 15 passed, 1 failed$$' $(NETLIST_BUILD)/scan_shift_bridged/check.log

reset-x:
	bash scripts/reset_x.sh
