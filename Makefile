# barite_srch: RTL to GDS
#
# make ci        what CI runs on every landing
# make signoff   full rebuild to GDS and the hand-off views, the own checks, then the record and the release sign-off runs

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
include tests/reset_split/reset_split.mk
include tests/cfg_reset/cfg_reset.mk
-include flow/flow.mk
-include flow/closure.mk
-include flow/vt.mk
-include flow/mend.mk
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

# Full rebuild and release: GDS, the ECO and the threshold-voltage stage,
# then side by side the record sign-off run (10 threads) and, one after
# another, the views and the own checks (1 to 4 threads), and last the
# release sign-off run on its own, held to the figures that the record run
# has just written to runs/signoff.csv. Every part runs even after one has
# failed, each part's output goes to build/signoff/parts/PART.log and is
# printed once all have ended, and the closing line names each part that
# failed. A part that needs the final database is counted as failed, not
# run, when the flow to GDS or a stage after it fails (each of them would
# otherwise start that stage again, side by side). The sign-off run exits 0
# for SIGNOFF OPEN and PARTIAL, so its verdict line is read and only SIGNOFF
# PASS counts as a pass.
SIGNOFF_PARTS = $(BUILD)/signoff/parts
OWN_CHECKS = pulse-count reset-x reset-split cfg-reset floorplan-check clock-report vt-share scan-enable scan-shift pulse-count-netlist leakage
FINAL_NETLIST = $(patsubst $(FLOW_ROOT)/%,%,$(FINAL_RESULTS))/6_final.v
FINAL_PARTS = views signoff-record signoff-release clock-report vt-share scan-enable scan-shift pulse-count-netlist leakage

signoff:
	@failed=(); final=1; rm -rf $(SIGNOFF_PARTS); mkdir -p $(SIGNOFF_PARTS); \
	part_run() { \
		if [ $$final -eq 0 ] && [[ " $(FINAL_PARTS) " == *" $$1 "* ]]; then \
			echo "$$1: not run, the flow to the final database failed"; return 1; \
		elif [ $$1 = signoff-record ] || [ $$1 = signoff-release ]; then \
			local settings="RECORD=1 RELEASE="; [ $$1 = signoff-release ] && settings="RECORD= RELEASE=1 SIGNOFF_OUT=$(BUILD)/signoff/release"; \
			$(MAKE) --no-print-directory signoff-run $$settings 2>&1 | tee $(SIGNOFF_PARTS)/$$1.run; \
			status=$${PIPESTATUS[0]}; \
			verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_PARTS)/$$1.run | tail -n 1); \
			[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]; \
		elif [ $$1 = scan-shift ] || [ $$1 = pulse-count-netlist ]; then \
			$(MAKE) --no-print-directory $$1 NETLIST=$(FINAL_NETLIST); \
		else \
			$(MAKE) --no-print-directory $$1; \
		fi; \
	}; \
	for stage in gds eco vt mend; do \
		echo "signoff: $$stage"; \
		if [ $$final -eq 1 ]; then \
			part_run $$stage > $(SIGNOFF_PARTS)/$$stage.log 2>&1 || { failed+=($$stage); final=0; }; \
			cat $(SIGNOFF_PARTS)/$$stage.log; \
		else \
			echo "$$stage: not run, an earlier stage failed"; failed+=($$stage); \
		fi; \
	done; \
	echo "signoff: signoff-record, then side by side views $(OWN_CHECKS)"; \
	( part_run signoff-record > $(SIGNOFF_PARTS)/signoff-record.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/signoff-record.status ) & \
	for part in views $(OWN_CHECKS); do \
		part_run $$part > $(SIGNOFF_PARTS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/$$part.status; \
	done; \
	wait; \
	echo "signoff: signoff-release"; \
	part_run signoff-release > $(SIGNOFF_PARTS)/signoff-release.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/signoff-release.status; \
	for part in signoff-record views $(OWN_CHECKS) signoff-release; do \
		echo "signoff: $$part"; cat $(SIGNOFF_PARTS)/$$part.log; \
		[ "$$(cat $(SIGNOFF_PARTS)/$$part.status 2>/dev/null)" = 0 ] || failed+=($$part); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff: failed: $${failed[*]}"; exit 1; fi; \
	echo "signoff: every part passed"
