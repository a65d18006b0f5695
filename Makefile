# barite_srch: RTL to GDS
#
# make ci        what CI runs on every landing
# make signoff   full rebuild to GDS and the hand-off views, the own checks and the record sign-off run
# make release   the release sign-off run on that build, once its record is committed

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := build
SIGNOFF_CONFIG := signoff/barite_srch.toml
CORES ?= 8

.PHONY: help vectors model-test lock ci ci-function ci-flow ci-early check-floorplan check-vectors signoff release

help:
	@sed -n '3,6p' Makefile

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
include tests/cfg_reset_split/cfg_reset_split.mk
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

# Full rebuild: GDS, the ECO, the threshold-voltage stage and the last
# master swaps, with the own checks of the RTL one after another beside them
# (4 threads), then side by side the record sign-off run (10 threads) and,
# one after another, the views and the own checks of the layout (1 to 4
# threads). The record run renews runs/signoff.csv. The release run is held
# to that record once it is committed, so it is a step of its own: `make
# release` on the same build.
# Every part runs even after one has failed, each part's output goes to
# build/signoff/parts/PART.log and is printed once all have ended, and the
# closing line names each part that failed. A part that needs the final
# database is counted as failed, not run, when the flow to GDS or a stage
# after it fails (each of them would otherwise start that stage again, side
# by side). The sign-off run exits 0 for SIGNOFF OPEN and PARTIAL, so its
# verdict line is read and only SIGNOFF PASS counts as a pass.
SIGNOFF_PARTS = $(BUILD)/signoff/parts
RTL_CHECKS = pulse-count reset-x reset-split cfg-reset cfg-reset-split
LAYOUT_CHECKS = floorplan-check clock-report vt-share scan-enable scan-shift pulse-count-netlist leakage
OWN_CHECKS = $(RTL_CHECKS) $(LAYOUT_CHECKS)
FINAL_NETLIST = $(patsubst $(FLOW_ROOT)/%,%,$(FINAL_RESULTS))/6_final.v
FINAL_PARTS = views signoff-record clock-report vt-share scan-enable scan-shift pulse-count-netlist leakage

signoff:
	@failed=(); final=1; rm -rf $(SIGNOFF_PARTS); mkdir -p $(SIGNOFF_PARTS); \
	part_run() { \
		if [ $$final -eq 0 ] && [[ " $(FINAL_PARTS) " == *" $$1 "* ]]; then \
			echo "$$1: not run, the flow to the final database failed"; return 1; \
		elif [ $$1 = signoff-record ]; then \
			$(MAKE) --no-print-directory signoff-run RECORD=1 RELEASE= 2>&1 | tee $(SIGNOFF_PARTS)/$$1.run; \
			status=$${PIPESTATUS[0]}; \
			verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_PARTS)/$$1.run | tail -n 1); \
			[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]; \
		elif [ $$1 = scan-shift ] || [ $$1 = pulse-count-netlist ]; then \
			$(MAKE) --no-print-directory $$1 NETLIST=$(FINAL_NETLIST); \
		else \
			$(MAKE) --no-print-directory $$1; \
		fi; \
	}; \
	echo "signoff: side by side with the flow, $(RTL_CHECKS)"; \
	( for part in $(RTL_CHECKS); do \
		part_run $$part > $(SIGNOFF_PARTS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/$$part.status; \
	done ) & \
	for stage in gds eco vt mend; do \
		echo "signoff: $$stage"; \
		if [ $$final -eq 1 ]; then \
			part_run $$stage > $(SIGNOFF_PARTS)/$$stage.log 2>&1 || { failed+=($$stage); final=0; }; \
			cat $(SIGNOFF_PARTS)/$$stage.log; \
		else \
			echo "$$stage: not run, an earlier stage failed"; failed+=($$stage); \
		fi; \
	done; \
	echo "signoff: signoff-record, then side by side views $(LAYOUT_CHECKS)"; \
	( part_run signoff-record > $(SIGNOFF_PARTS)/signoff-record.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/signoff-record.status ) & \
	for part in views $(LAYOUT_CHECKS); do \
		part_run $$part > $(SIGNOFF_PARTS)/$$part.log 2>&1; echo $$? > $(SIGNOFF_PARTS)/$$part.status; \
	done; \
	wait; \
	for part in signoff-record views $(OWN_CHECKS); do \
		echo "signoff: $$part"; cat $(SIGNOFF_PARTS)/$$part.log; \
		[ "$$(cat $(SIGNOFF_PARTS)/$$part.status 2>/dev/null)" = 0 ] || failed+=($$part); \
	done; \
	if [ $${#failed[@]} -gt 0 ]; then echo "signoff: failed: $${failed[*]}"; exit 1; fi; \
	echo "signoff: every part passed"

# The sign-off run exits 0 for SIGNOFF OPEN, so only its verdict line
# counts.
RELEASE_RUN = $(BUILD)/signoff/release.run

release:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory signoff-run RECORD= RELEASE=1 SIGNOFF_OUT=$(BUILD)/signoff/release \
		SIGNOFF_THREADS=14 2>&1 | tee $(RELEASE_RUN); \
	status=$${PIPESTATUS[0]}; \
	verdict=$$(grep '^SIGNOFF ' $(RELEASE_RUN) | tail -n 1); \
	[ $$status -eq 0 ] && [[ "$$verdict" == "SIGNOFF PASS"* ]]
