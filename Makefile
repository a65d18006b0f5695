# barite_srch: RTL to GDS
#
# make ci        what CI runs on every landing
# make signoff   full rebuild to GDS and the hand-off views, then the sign-off command and the own checks

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
SIGNOFF_CONFIG := signoff/barite_srch.toml
CORES ?= 8

.PHONY: help vectors model-test lock ci ci-function ci-flow ci-early check-floorplan check-vectors signoff

help:
	@sed -n '3,5p' Makefile

# reference model and test vectors, for the LANES of the top
LANES := $(shell sed -n 's/.*parameter int LANES = \([0-9]*\).*/\1/p' rtl/barite_srch.sv)

vectors:
	python3 model/gen_cases.py --lanes $(LANES) --out tests/cases/srch

model-test:
	python3 model/test_model.py

# sign-off command, function group
lock:
	signoff lock

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(CORES) --out $(BUILD)/signoff/ci_function

-include tb/tb.mk
-include flow/flow.mk
-include flow/closure.mk
-include flow/views.mk
-include flow/image.mk
-include flow/power.mk

ci:
	bash scripts/ci.sh

check-vectors:
	python3 model/gen_cases.py --lanes $(LANES) --check --out tests/cases/srch

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CORES) --out $(BUILD)/signoff/ci_early

# flow through placement, with the checks of the flow's own scripts
ci-flow: flow-check flow-check-fail place

check-floorplan: floorplan-check floorplan-check-fail

# Full rebuild: GDS, the ECO, then side by side the whole sign-off run (10
# threads) and, one after another, the views and the own checks (1 to 4
# threads). Every part runs even after one has failed, each part's output
# goes to build/signoff/parts/PART.log and is printed once all have ended,
# and the closing line names each part that failed. A part that needs the
# routed database is counted as failed, not run, when the flow to GDS or the
# ECO fails (each of them would otherwise start the ECO again, side by side).
# The sign-off run exits 0 for SIGNOFF OPEN and PARTIAL, so its verdict line
# is read and only SIGNOFF PASS counts as a pass.
SIGNOFF_LOG = $(BUILD)/signoff/full.log
SIGNOFF_PARTS = $(BUILD)/signoff/parts
OWN_CHECKS = pulse-count reset-x floorplan-check clock-report vt-share scan-enable scan-shift pulse-count-netlist
ROUTED_PARTS = eco views signoff-run clock-report vt-share scan-enable scan-shift pulse-count-netlist

signoff:
	@failed=(); routed=1; rm -rf $(SIGNOFF_PARTS); mkdir -p $(SIGNOFF_PARTS) $(dir $(SIGNOFF_LOG)); \
	$(MAKE) gds || { routed=0; failed+=(gds); }; \
	part_run() { \
		if [ $$routed -eq 0 ] && [[ " $(ROUTED_PARTS) " == *" $$1 "* ]]; then \
			echo "$$1: not run, the flow to GDS failed"; return 1; \
		elif [ $$eco_ok -eq 0 ] && [[ " $(ROUTED_PARTS) " == *" $$1 "* ]]; then \
			echo "$$1: not run, the ECO failed"; return 1; \
		elif [ $$1 = signoff-run ]; then \
			$(MAKE) --no-print-directory signoff-run 2>&1 | tee $(SIGNOFF_LOG); \
			status=$${PIPESTATUS[0]}; \
			verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -n 1); \
			[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]; \
		else \
			$(MAKE) --no-print-directory $$1; \
		fi; \
	}; \
	echo "signoff: eco"; eco_ok=1; \
	part_run eco > $(SIGNOFF_PARTS)/eco.log 2>&1 || { failed+=(eco); eco_ok=0; }; \
	cat $(SIGNOFF_PARTS)/eco.log; \
	echo "signoff: signoff-run, then side by side views $(OWN_CHECKS)"; \
	( part_run signoff-run > $(SIGNOFF_PARTS)/signoff-run.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/signoff-run.status ) & \
	for part in views $(OWN_CHECKS); do \
		part_run $$part > $(SIGNOFF_PARTS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/$$part.status; \
	done; \
	wait; \
	for part in signoff-run views $(OWN_CHECKS); do \
		echo "signoff: $$part"; cat $(SIGNOFF_PARTS)/$$part.log; \
		[ "$$(cat $(SIGNOFF_PARTS)/$$part.status 2>/dev/null)" = 0 ] || failed+=($$part); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff: failed: $${failed[*]}"; exit 1; fi; \
	echo "signoff: every part passed"
