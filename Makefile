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

ci:
	bash scripts/ci.sh

check-vectors:
	python3 model/gen_cases.py --lanes $(LANES) --check --out tests/cases/srch

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(CORES) --out $(BUILD)/signoff/ci_early

# flow through placement, with the checks of the flow's own scripts
ci-flow: flow-check flow-check-fail place

check-floorplan: floorplan-check floorplan-check-fail

# Full rebuild: GDS, the ECO and the views, the whole sign-off run, then the
# own checks. Every part runs even after one has failed, and the closing line
# names each part that failed. A part that needs the routed database is
# counted as failed, not run, when the flow to GDS fails. The sign-off run
# exits 0 for SIGNOFF OPEN and PARTIAL, so its verdict line is read and only
# SIGNOFF PASS counts as a pass.
SIGNOFF_LOG = $(BUILD)/signoff/full.log
OWN_CHECKS = pulse-count reset-x floorplan-check clock-report vt-share scan-enable scan-shift pulse-count-netlist
ROUTED_PARTS = eco views signoff-run clock-report vt-share scan-enable scan-shift pulse-count-netlist

signoff:
	@failed=(); \
	routed=1; \
	$(MAKE) gds || { routed=0; failed+=(gds); }; \
	for part in eco views signoff-run $(OWN_CHECKS); do \
		echo "signoff: $$part"; \
		if [ $$routed -eq 0 ] && [[ " $(ROUTED_PARTS) " == *" $$part "* ]]; then \
			echo "$$part: not run, the flow to GDS failed"; \
			failed+=($$part); \
		elif [ $$part = signoff-run ]; then \
			mkdir -p $(dir $(SIGNOFF_LOG)); \
			$(MAKE) --no-print-directory signoff-run 2>&1 | tee $(SIGNOFF_LOG); \
			status=$${PIPESTATUS[0]}; \
			verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_LOG) | tail -n 1); \
			[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]] || failed+=($$part); \
		else \
			$(MAKE) $$part || failed+=($$part); \
		fi; \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff: failed: $${failed[*]}"; exit 1; fi; \
	echo "signoff: every part passed"
